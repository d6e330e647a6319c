# Vasteras-LSD

Vasteras-LSD is an eight-engine soft-output list sphere detector for one
100 MHz carrier of a 5G uplink turbo receiver, four layers at 64-QAM,
implemented in ASAP7 at 800 MHz. Each engine partition (`lsd_engine`) runs
four interleaved depth-first searches over a real-valued 8-level tree with a
restricted node store and an 8-entry candidate list, and derives 24 extrinsic
LLRs per vector. The top level (`lsd_top`) holds the ingress parser, the
vector scheduler and a systolic crossbar, and places the eight engines as
hardened blocks, each with three 64x256 SRAMs. The subsystem takes one vector
every 4 cycles and returns its LLRs exactly *L* cycles later (170 to 320).

![Trial placement of lsd_top](runs/lsd_top_place.png)

Engines in grey with their SRAMs in green, ingress and scheduler in red,
request hops in the spine in orange, return chains in blue, response register
in purple (trial placement, `runs/2026-12-20-trial-placement.rst`).

## Targets and results

The design is **not signed off**. It has reached trial placement at both
levels, and the engine has a first clock tree, route and GDS (R-07, 0 router
violations, extracted SS setup +51.9 ps, FF hold -3.2 ps); the top's back
end and the full sign-off are open. The next
table gives the specification's targets against what was measured, with the
run and commit of each.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, func | 1.25 ns at SS, 5% OCV | engine WNS +1.9 ps, top +19.0 ps (placed, ideal clock) | R-05, R-06, f60f974 |
| hold | met at SS and FF | top +15.7 ps at SS (placed); FF not run | R-06, f60f974 |
| vector rate | 4 cycles per vector | 4.00 | bench `test=workload`, 65670db |
| output latency | at most 320, constant | 320 for every vector (max = min) | bench `test=workload`, 65670db |
| bank access | 7 cycles, every engine | 7 (assertions, unit tests) | `tests/top`, `tests/engine` |
| cells per engine | about 28,000 | 44,838 at synthesis, 47,494 placed (`LIST_SIZE` 8) | R-01, R-05 |
| cells at the top | about 12,000 | 5,539 at synthesis, 11,361 placed | R-06 |
| engine utilization | 53% | 52.46% (123.66 x 195.21 um) | R-05 |
| top outline | about 4:3 | 564.19 x 426.06 um, 1.324 | R-06 |
| channels between engines | at most 12 um | 11.88 um widest | R-06 |
| top global route | no overflow | 0 on M2 to M7 (estimate after placement) | R-06 |
| SLVT share | at most 32% per level | engine 0% (LVT flow); top not counted | R-05 |
| layers | engine M1-M6, top M7, M8-M9 power | not routed yet | open |
| static IR drop | 0.8% engine, 2.2% top | engine 0.24% (sign-off, workload, first routed engine); top not run | R-07 |
| mutants | 85% of 30, 70% of 20 in control | engine 26/30 and 17/20, top 30/30 and 19/20 | `signoff run --only mutants`, b8ab85e |
| coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 100% | `signoff run --only coverage`, b8ab85e |
| sign-off | SIGNOFF PASS at both levels | engine: 19 checks pass incl. drc, lvs, ir; slack (FF hold -3.2 ps), electrical, rtl, record fail; top: lock, design, bench, mutants pass | R-07; `signoff run --only`, f1dc59c |

Figures that rest on the SRAM's typical-only Liberty (every path through an
SRAM) are estimates.

## Repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, model, verification plan, flow datasheets |
| `model/` | bit-exact reference model in Python and its unit tests |
| `rtl/` | SystemVerilog, one module per file; `rtl/engine.f`, `rtl/top.f` |
| `tb/` | top-level testbench and simulation models of the SRAM and clock gate |
| `tests/` | case generator and cases, unit tests of the search core, engine and top |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and make rules |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. Sign-off is the installed `signoff`
command (version 1.6d); only its SIGNOFF PASS counts as signed off.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's unit tests,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
engine flow through placement with its checks, the engine's views and the
top's synthesis, `signoff run --early` at both levels and the engine's
floorplan check. `make ci-quick` leaves out the mutants.

Coverage must reach 90% of the RTL's lines and of its branches over all bench
runs at each level. With
`signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage` on
commit b8ab85e, both levels reached 100% of lines and of branches (engine 624
lines and 151 branches, top 758 and 199). The sign-off tool runs coverage
beside the mutants, so it adds little to the function steps. Each was timed
on its own on a shared machine, the engine in 284 s on 4 cores and the top in
598 s on 6 cores. Before coverage was added, `make ci` took 640 s in a fresh
clone and ended `9 passed, 0 failed`. The whole command has not been run
again since.

Other targets:

    make engine-place engine-check engine-views   # engine through placement
    make top                                      # top through placement
    python3 -m unittest discover model            # model tests
    bash tests/run_bench.sh                       # top-level bench, every run

`build/` holds every result and is rebuilt from committed files. Each stage
runs again when the content of its inputs changes.

## Open

- The top's clock tree, routing and GDS, the engine's FF hold (-3.2 ps) and
  static drop (2.01% estimate against 0.8%), and the full sign-off.
- The engine's cell count is 1.6 times the specification's estimate at every
  legal list length (`runs/2026-12-20-list-size.rst`).
- The locked limits plan 56,000 cells for the engine and 24,000 for the top,
  twice the requirements' 28,000 and 12,000; the project counts against the
  requirements' figures (`signoff/pending`).
