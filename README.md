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

The routed top of release 1.0: engines in grey with their SRAMs in
green, ingress and scheduler in red, request hops in the spine in orange,
return chains in blue, response register in purple, clock, hold and
repair buffers in grey (`runs/2026-12-22-release-1.0.rst`). The engine is
pictured in `runs/lsd_engine_final.png`.

## Release 1.1, in progress

Release 1.1 takes the hold buffers out at their causes: the kit's delay
cells in hold repair at both levels, the engine's SRAMs clocked ahead of
the registers that write them, and a bank input minimum delay of 20 ps
measured from the top's launch and held by `make flat-timing`
(`runs/2026-12-23-hold-recovery.rst`). Release 1.0 carried 4,564 hold
buffers in each engine and 3,893 at the top, counted in the databases;
its record's 3,156 and 3,870 came from log lines that undercount.

A `make -k -j2 signoff` from a clean checkout of c2389a3 with an empty
build (2026-12-23, 14:08 UTC, resumed from `build/` at 16:49) built both
levels to GDS and signed off the engine (`SIGNOFF PASS lsd_engine`, 28
checks, and 29 with `--release`): 1,280 hold buffers (the aim was 1,050
at most), setup +21.8 ps at SS, hold +6.0 ps at FF, 47,685 cells, 32.5
mW at TT. The top ended its ECO and fix stages with 0 router violations
and 1,125 hold buffers (1.0: 3,893), setup +44.0 ps at SS and hold +8.2
ps at FF on the fix stage's extraction. Release 1.1 is not declared:
`make flat-timing` fails in `func` at SS with setup -175.6 ps and -76.4
ps at two scan data pins in `u_engine_2`, the worst from the top's
`scan_in[11]` port. Its input buffer (`BUFx4`) drives 64.2 fF of the
top's wire to `u_engine_2`'s `scan_in[3]` pin, and the engine's first
delay cell, about 18 um inside that pin, sees a slew of 844 ps after 283
ps of wire and then takes 279 ps itself. The engine's timing view gives
that pin no slew limit and a single setup value (-129.5 ps at SS), so
the top's own sign-off, which times the engine by its view, neither
flags the slew nor sees the slower cell. `make hier-clock` fails at FF
too: `u_engine_1`'s return side sits at -0.0 ps against its window of 0
to 20 ps. The top's own sign-off passed (`SIGNOFF
PASS lsd_top`, 29 checks, and 30 with `--release`: setup +44.3 ps at SS,
hold +8.2 ps at FF, 17,477 cells, 276.2 mW against 1.0's 278.9). The run
also found two faults in the project's own checks, now mended: the
engine's port budgets gave the reset and scan inputs the bank port's 20
ps (`make handoff` failed; the engine was signed off again with the
mended configuration, 29 checks with and without `--release`), and
`flat_timing.tcl` stopped on infinite clock arrivals in `shift` (both
corners then passed).

Both misses are now fixed in the flow (d0b8265). Every input of the
engine's timing views but `clk` carries a `max_transition` of 320 ps, the
kit's own limit for every cell pin, so that the top buffers such wires
and its sign-off checks their slew (`flow/view_limits.tcl`; 69 more
buffers at the top's placement, and at its tree stage the worst
`scan_in` path read +68.6 ps flat at SS on estimated wires). The top's
fix stage mends bank-port sides within 3 ps of their windows' edges
rather than 1 ps. A fourth clean run, of d0b8265, began on 2026-12-23 at 23:42 UTC
(`runs/2026-12-23-hold-recovery.rst`): its engine passed sign-off again
with the third run's figures (27 checks, and 28 with `--release`), its
top routed clean, and flat timing on the top's route-stage extraction
passed in `func` at SS (setup +12.1 ps, hold +6.8 ps; the worst
`scan_in` path at +99.2 ps), with hold at FF still -8.0 ps on ten top
endpoints ahead of the ECO. The run stopped in the top's ECO and resumes
from `build/` in the next session. Release 1.1 is declared only when it
passes sign-off at both levels and every own check. The release 1.0
figures below stand.

## Release 1.0

Release 1.0 is commit 8a72a0c, tagged `v1.0`. To rebuild it, check out
the tag in a clean clone, with `build/` empty, and run `make signoff`
there (about 7.5 hours on 15 cores):

    git clone REPOSITORY lsd-1.0 && cd lsd-1.0 && git checkout v1.0   # or 8a72a0c
    make signoff

Release 1.0 is commit 8a72a0c. `make signoff` from a clean checkout of
it, begun on 2026-12-22 at 18:34 UTC, built both levels from the RTL to
GDS, ended `SIGNOFF PASS lsd_engine` (28 checks) and
`SIGNOFF PASS lsd_top` (29 checks), and ran the project's own checks
on both final databases, all passing: utilization, SLVT share,
port-register clock, scan shift on the final netlists, four-state reset
at both levels, bank access latency, flat timing (`make flat-timing`,
both modes at SS and FF), the bank-port windows (`make hier-clock`) and
the top's routing layers. `signoff run signoff/NAME.toml --release` on
the same build then passed at both levels (engine 29 checks, top
30 checks). `signoff/pending` has no row. The run is recorded in
`runs/2026-12-22-release-1.0.rst`.

The release run followed the closure runs of the working build stage
by stage: its engine's figures are R-12's, and its top's ECO made the
same changes as R-14's (463 new, 39 resized and 1 moved cell) with
router counts a few violations apart. From there on it is a run of its
own: the fix stage added 67 cells where R-15 added 65, and the top ends
within 9 ps of R-15 (setup +31.2 ps against +40.0 at SS, hold +2.6 ps
against +1.2 at FF). The RTL is frozen at
25c0256.

Closed: every target in the next table but the hold-buffer count, which
is above the tenth aimed at. Open: that count, a thin hold margin at FF
on the top (+2.6 ps) and the items under Open below.

| target | specification | release 1.0 (8a72a0c) |
|---|---|---|
| clock, func, engine | 1.25 ns at SS, 5% OCV | setup +14.6 ps SS, +324.8 TT, +427.7 FF; hold +24.2 ps SS, +13.1 TT, +3.1 FF; TNS 0 (sign-off, extracted) |
| clock, func, top | 1.25 ns at SS, 5% OCV | setup +31.2 ps SS, +122.8 TT, +179.2 FF; hold +33.1 ps SS, +17.5 TT, +2.6 FF; TNS 0 (sign-off, extracted) |
| clock, shift | 10 ns | engine setup +4,617.6 ps SS, hold +3.1 ps FF; top setup +4,406.2 ps SS, hold as in func (sign-off) |
| flat timing | as per level | func SS setup +10.6 ps, hold +24.2 ps; func FF +151.8 / +2.6 ps; shift SS +4,376.8 / +30.3 ps; shift FF +4,522.6 / +2.6 ps; PASS in every mode and corner (`make flat-timing`) |
| bank-port clock across the hierarchy | request side 0 to 20 ps after, return side 0 to 20 ps before the engine's port registers | every side within its window: SS +6.5 to +18.4 ps, FF +4.5 to +15.0 ps (`make hier-clock` PASS) |
| vector rate | 4 cycles per vector | 4.00 (sign-off bench) |
| output latency | at most 320, constant | 320 for every vector (max = min, sign-off bench) |
| bank access | 7 cycles, every engine | 7 (assertions, unit tests, `checks/bank_latency.sh` PASS) |
| cells per engine | 45,000 planned | 44,838 at synthesis, 50,952 placed |
| cells at the top | 12,000 planned | 8,460 at synthesis |
| engine outline | fixed at freeze | die 123.66 x 195.21 um, core 119.34 x 190.89 um |
| engine utilization | 53% | 55.31% routed (own check PASS, band 50% to 56%) |
| hold buffers | well under a tenth of R-08's 9,620 (engine) and 5,250 (top) | engine 3,156 (2,738 tree, 352 route, 66 ECO); top 3,870 (3,825 tree, 45 ECO, none in the fix stage): not met |
| top outline | about 4:3 | die 564.192 x 426.060 um (1.324), core 563.112 x 424.980 um |
| channels between engines | at most 12 um | 11.88 um widest |
| clock skew, engine | port registers within 5% of the period | port skew 24.0 ps at SS, 23.0 TT, 21.7 FF; skew 55.7 ps, insertion 325.9 ps at SS |
| clock, top | trunk delay plus the engine's insertion; port registers within 62.5 ps | port skew 45.9 ps at SS, 36.0 TT, 29.8 FF; mean insertion 649.8 ps at SS (target about 645 ps); skew 68.1 ps; clock slew 43.3 ps at TT |
| slew and capacitance | 320 ps, library capacitance | 0 pins over at either level; worst slew 309.5 ps (engine), 286.6 ps (top) at SS; capacitance 18.4 fF (engine), 10.2 fF (top) |
| routing and DRC | no violation | 0 router violations, 0 DRC, LVS passed at both levels |
| SLVT share | at most 32% per level | engine 0% of 50,952 cells; top 0.32% of 20,228 cells |
| layers | engine M1-M6, top M7, M8-M9 power | engine up to M6, top up to M7 (sign-off routing, own check) |
| static IR drop | 0.8% engine, 2.2% top | engine 0.24% VDD, 0.21% VSS; top 1.75% VDD, 1.71% VSS |
| mutants | 85% of 30, 70% of 20 in control | engine 86.7% and 85.0%; top 100% and 95.0% |
| coverage | 90% of lines and branches | 100% and 100% at both levels |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels, with and without `--release` |
| power | no target; activity from the workload | top 278.9 mW at TT, engines included; engine 32.8 mW (sign-off power) |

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
about 7.5 hours from empty on a 15-core machine (release run: the engine's
stages 50 minutes, its sign-off 13; the top's route, ECO and fix stages
106, 94 and 89 minutes at 14 threads, its sign-off 45) and runs
outside CI. `make handoff` is meant to follow it, because on its own it
builds the top against whatever engine views exist
(`doc/integration.rst`).

`signoff` (version 1.6d) is the project's sign-off. Utilization, SLVT share,
clock skew at the bank port across the hierarchy, flat timing, scan shift,
the four-state reset simulation and the bank access latency are the
project's own scripts in `checks/` (`doc/checks.rst`), each seen to fail on a
faulty input.

## Open

`signoff/pending` has no row: both levels pass `signoff` and
`signoff --release` in the release run. What is left:

- `make signoff` from empty takes about 7.5 hours on this 15-core
  machine (release run: engine 50 minutes to its views and 13 for its
  sign-off; the top's route, ECO and fix stages 106, 94
  and 89 minutes; the top's sign-off 45; the own checks about 40), close
  to a working session. Two
  earlier release runs, of 1913a68, were lost with their machines before
  their top had finished: the first after the top's `signoff` PASS (29
  checks) and the engine's `signoff --release` PASS, the second after the
  top's route stage; their figures are used nowhere
  (`runs/README.rst`).
- Top hold at FF passes by +2.6 ps in the release run (R-15: +1.2 ps),
  sign-off and flat timing, on scheduler and scan hops that the fix
  stage's hold repair cannot lift to its 8 ps margin on its estimate
  (RSZ-0064).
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
- `make handoff` builds all 36 views of both levels, last on the release
  run's build (`runs/2026-12-22-release-1.0.rst`); they were not compared
  with flat timing (`doc/integration.rst`).
- The engine's cell count is 1.6 times the specification's first estimate
  at every legal list length (`runs/2026-12-20-list-size.rst`).
