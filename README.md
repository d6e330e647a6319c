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

![Routed lsd_top](runs/lsd_top_final.png)

Final top R-15, signed off: engines in grey with their
SRAMs in green, ingress and scheduler in red, request hops in the spine
in orange, return chains in blue, response register in purple, clock,
hold and repair buffers in grey (`runs/2026-12-22-top-r15.rst`). The
engine of record is pictured in `runs/lsd_engine_final.png` (its
placement is that of R-08 and R-12).

## Targets and results

The engine is **signed off**: `SIGNOFF PASS lsd_engine` on R-12 (28
checks); the engine's own checks run on its final database pass
(utilization, SLVT share, port-register clock, scan shift, four-state
reset, bank access latency). The top is **signed off**:
`SIGNOFF PASS lsd_top` on R-15 (29 checks), with the bank-port windows
(`make hier-clock`, SS and FF), flat timing (`make flat-timing`, both
modes at SS and FF) and the top's own checks passing on the same
database. R-15 took R-13's routed database through the ECO of R-14,
which estimates the nets it changes from placement and carries the
extracted wire to the clock pads it adds, and then through the fix
stage, which mends the windows without changing a tap net, puts strip
repeaters on the long runs over or within 15% of the slew limit and
repairs hold, each time with every signal net but the unchanged clock
nets routed again (`runs/2026-12-21-top-r14.rst`,
`runs/2026-12-22-top-r15.rst`). `signoff/pending` has no row. Both levels
were signed off in the working build; the release run from a clean
checkout is not finished (below), so release 1.0 is not declared. The
RTL is frozen at 25c0256. The next table
gives the specification's targets against what was measured, with the
run of each.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, func, engine | 1.25 ns at SS, 5% OCV | setup +14.6 ps SS, +324.8 TT, +427.7 FF; hold +24.2 ps SS, +13.1 TT, +3.1 FF (sign-off, extracted) | R-12, 0eff93b |
| clock, func, top | 1.25 ns at SS, 5% OCV | setup +40.0 ps SS, +132.5 TT, +190.5 FF; hold +27.6 ps SS, +10.1 TT, +1.2 FF; TNS 0 (sign-off, extracted) | R-15 final, 418ab71 |
| clock, shift | 10 ns | engine setup +4,617.6 ps SS, hold +3.1 ps FF; top setup +4,415.0 ps SS (sign-off; +4,379.5 flat), hold as in func | R-12, R-15 final |
| flat timing | as per level | func SS setup +13.3 ps, hold +24.2 ps; func FF +158.4 / +1.2 ps; shift SS +4,379.5 / +27.6 ps; shift FF +4,528.8 / +1.2 ps; PASS in every mode and corner | R-15 final with R-12, `make flat-timing` |
| bank-port clock across the hierarchy | request side 0 to 20 ps after, return side 0 to 20 ps before the engine's port registers | every side within its window: SS +5.1 to +17.7 ps, FF +5.2 to +13.9 ps (own check PASS; R-13: 6 and 8 sides out) | R-15 final, `make hier-clock` |
| vector rate | 4 cycles per vector | 4.00 | bench `test=workload`, 65670db |
| output latency | at most 320, constant | 320 for every vector (max = min) | bench `test=workload`, 65670db |
| bank access | 7 cycles, every engine | 7 (assertions, unit tests, `checks/bank_latency.sh`) | R-12 |
| cells per engine | 45,000 planned | 44,838 at synthesis | R-12 |
| cells at the top | 12,000 planned | 8,460 at synthesis | R-12b |
| engine outline | fixed at freeze | die 123.66 x 195.21 um, core 119.34 x 190.89 um | R-12 |
| engine utilization | 53% | 55.31% routed (own check PASS, band 50% to 56%; R-08: 57.29%) | R-12 |
| hold buffers | well under a tenth of R-08's 9,620 (engine) and 5,250 (top) | engine 3,156 (2,738 tree, 352 route, 66 ECO); top 3,870 (3,825 tree, 45 ECO, none in the fix stage) | R-12, R-15 |
| top outline | about 4:3 | die 564.192 x 426.060 um (1.324), core 563.112 x 424.980 um | R-10 |
| channels between engines | at most 12 um | 11.88 um widest | R-10 |
| clock skew, engine | port registers within 5% of the period | 24.0 ps port skew, 55.7 ps skew, 325.9 ps insertion at SS | R-12 |
| clock, top | trunk delay plus the engine's insertion; port registers within 62.5 ps | port skew 46.2 ps at SS, 36.3 TT, 30.0 FF; mean insertion 649.5 ps at SS (target about 645 ps; R-10: 856 ps); skew 68.3 ps; clock slew 43.3 ps at TT | R-15 final |
| slew and capacitance, top | 320 ps, library capacitance | 0 pins over; worst slew 293.7 ps at SS, capacitance 10.3 fF (R-14: 1 pin at 345.3 ps) | R-15 final |
| routing and DRC | no violation | engine R-12: 0 router, 0 DRC, LVS passed; top R-15 final: 0 router (fix stage), 0 DRC, LVS passed | R-12, R-15 final |
| SLVT share | at most 32% per level | engine 0% of 50,952 cells (R-12); top 0.32% of 20,226 cells, SLVT being kept from logic by the flow (R-15 final) | R-12, R-15 final |
| layers | engine M1-M6, top M7, M8-M9 power | engine up to M6 (sign-off routing) | R-12 |
| static IR drop | 0.8% engine, 2.2% top | engine 0.24% VDD, 0.21% VSS (R-12); top 1.75% VDD, 1.71% VSS (R-15 final) | R-12, R-15 final |
| mutants | 85% of 30, 70% of 20 in control | engine 86.7% and 85.0%; top 100% and 95.0% | R-08, R-10 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R-08, R-10 |
| sign-off | SIGNOFF PASS at both levels | engine PASS (28 checks, R-12; a clean build of c29a819 gave bit-identical views and final database and passed again); top PASS (29 checks, R-15 final) | R-12, R-15 final |
| power | no target; activity from the workload | top 278.9 mW at TT, engines included (sign-off power) | R-15 final |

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
project's own bench build with the clock-gate load check
(`tests/run_bench.sh`), the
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
598 s on 6 cores. In a fresh clone of commit 64f4371, beside the project's own checks, `.ci/run` took
447 s and ended `10 passed, 0 failed`.

Other targets:

    make signoff                                  # both levels to GDS, sign-off, own checks
    make engine-gds engine-timing engine-routed-views   # engine to GDS and its views
    make top-gds top-sources                      # top to GDS with the routed engines
    make checks flat-timing hier-clock            # the project's own checks
    make handoff                                  # hand-off views of both levels, build/handoff
    make engine-place engine-check engine-views   # engine through placement
    make top                                      # top through placement
    python3 -m unittest discover model            # model tests
    bash tests/run_bench.sh                       # top-level bench, every run

`build/` holds every result and is rebuilt from committed files. Each stage
runs again when the content of its inputs changes. `make signoff` takes
several hours (on an unloaded machine at 8 threads in R-12 the engine's
route and ECO stages took 33 and 25 minutes, the top's route stage 155
minutes, 137 of them in detailed routing) and runs
outside CI. `make handoff` is meant to follow it, because on its own it
builds the top against whatever engine views exist
(`doc/integration.rst`).

`signoff` (version 1.6d) is the project's sign-off. Utilization, SLVT share,
clock skew at the bank port across the hierarchy, flat timing, scan shift,
the four-state reset simulation and the bank access latency are the
project's own scripts in `checks/` (`doc/checks.rst`), each seen to fail on a
faulty input.

## Open

`signoff/pending` has no row: both levels pass `signoff` in the working
build (engine R-12, top R-15). What is left:

- Release 1.0 is not declared. A first release run from a clean checkout
  (started at c29a819, taken to 418ab71 after the top's route stage and
  to 1913a68 before the top's sign-off) passed `signoff --release` on the
  engine (29 checks, final database bit-identical to R-12's) and
  `signoff` on the top (29 checks) on 2026-12-22, but its machine was
  replaced before the top's own checks and its `--release` run had ended,
  and its build folder and logs went with it, so none of its figures is
  used here.
  A second release run, `make signoff` from a clean checkout of 1913a68
  with nothing changed between its stages, began on 2026-12-22 at 14:14
  UTC. Its engine passed `signoff` (28 checks) and `signoff --release`
  (29 checks), with setup +14.6 ps and hold +3.1 ps as in R-12. At about
  7.5 hours from empty (of which the top's route, ECO and fix stage take
  6.4) the run outlasts one working session and resumes from its last
  finished stage where its build folder is kept.
- The stamps of the top's tree and route stages in the working build were
  written by hand for R-14, after changes that leave those stages'
  databases as they were (`runs/2026-12-21-top-r14.rst`); R-15 reuses
  them. The release run builds every stage from its checkout.
- Top hold at FF passes by +1.2 ps (R-15, sign-off and flat timing), on
  scan hops that the fix stage's hold repair cannot lift above +4.5 ps
  on its estimate (RSZ-0064).
- Routing only the changed nets among kept wires does not converge on
  the top (2,012 violations after the first pass for 121 nets on R-13's
  ECO database), so the ECO and the fix stage each route every signal net
  but the unchanged clock nets again (about 95 minutes at 14 threads).
  A second round of the fix stage on its own output, with only the
  changed nets routed, stopped with signal 11 after its strip step in a
  scratch trial of R-14; the cause was not traced.
- Hold buffers: the engine needs 3,156 (R-08: 9,620) and the top 3,870
  (5,250), a third and three quarters of the earlier counts, not the
  tenth aimed at.
- `make handoff` builds all 36 views of both levels, last from the R-12
  engine and the R-15 top (`doc/integration.rst`).
- The engine's cell count is 1.6 times the specification's first estimate
  at every legal list length (`runs/2026-12-20-list-size.rst`).
