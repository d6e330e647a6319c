..
   ----------------------------------------------------------------------
   2026-12-22-release-1.0.rst
   Release run of commit 8a72a0c: make signoff from a clean checkout
   ----------------------------------------------------------------------

=====================================================
Release 1.0: make signoff from a clean checkout
=====================================================

How it ran
==========

Commit 8a72a0c was cloned into an empty folder on 2026-12-22 and
``make -k signoff`` was started at 18:34 UTC with an empty ``build/``
(``NUM_THREADS`` 8 for the engine, the top's tree at 8 threads, its route,
ECO and fix stages at 14). No file of the checkout was changed while it
ran. The commit differs from 1913a68, the design of R-12 and R-15, only in
the top's route stage running at 14 threads instead of 8 (``flow/top.mk``);
two earlier release runs, of c29a819/1913a68, were lost with their
machines before their top had finished (``runs/README.rst``).

After make's own sign-off of each level, ``signoff run
signoff/NAME.toml --release`` was run on the same build, with its own
output folder (``build/signoff_release/NAME``).

Stage times (make's log):

.. code-block:: text

   engine  synth 30 s, floorplan 4, pdn 3, place 112, cts 126, route 1,307,
           eco 1,209, final 127, views 97
   top     synth 6 s, floorplan 3, pdn 5, place 48, cts 266, route 6,343,
           eco 5,627, fix 5,323, final 24, gds 11

Engine
======

make's ``signoff run signoff/lsd_engine.toml -j 8 --record``, 19:27 to
19:40 UTC: ``SIGNOFF PASS lsd_engine: 28 passed``. ``signoff run
signoff/lsd_engine.toml --release -j 4``, 19:40 to 20:03 UTC:
``SIGNOFF PASS lsd_engine: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (the ``record`` check, 17 items, passes only
under ``--release``).

Every figure of the engine's report equals R-12's: setup +14.6 ps SS,
+324.8 TT, +427.7 FF; hold +24.2 ps SS, +13.1 TT, +3.1 FF; shift setup
+4,617.6 ps SS; port skew 24.0 / 23.0 / 21.7 ps SS/TT/FF (limit 62.5);
insertion 325.9 ps SS, skew 55.7 ps, clock slew 57.9 ps TT; slew worst
309.5 ps SS, capacitance 18.4 fF; IR 0.24% VDD, 0.21% VSS (limit 0.8%);
router 0, DRC 0; utilization 55.31% (50,952 cells, 44,838 at
synthesis); wire 392,022 um; power 32.8 mW at TT; mutants 86.7% and
85.0% (control); lines and branches 100%. Hold buffers, from the
resizer's RSZ-0032 lines of the stage logs: 2,738 at the tree, 352 at the
route stage, 66 in the ECO, 3,156 in all, as in R-12; the ECO added 67
cells (``build/lsd_engine/eco_summary.rpt``).

Top
===

Tree stage (``build/lsd_top/cts_summary.rpt``, estimated): setup
+51.2 ps SS, hold +14.4 ps SS and +5.0 ps FF; mean register arrival
648.8 ps at SS against 644.3 ps at the engines' clock pins; 3,825 hold
buffers.

Route stage, 6,343 s at 14 threads, 89 minutes of it in the detailed
router. Its violations by iteration, with each iteration's time:

.. code-block:: text

   iteration   0      1      2      3      4      5      6      7      8 on
   violations  8,443  1,073  645    137    93     21     20     20     1
   minutes     13.7   23.3   14.0   9.2    5.7    13.3   2.0    2.1    5.4 together

(49 iterations reported their time in the log.) The first three
iterations took 51 of the 89 minutes; those at one violation took 5.4,
so stopping the router earlier would save little. The route stage ended with 1 violation
and 0 antenna violations (the ECO routes every signal net again). The
counts of the first three iterations are those that R-14's record gives
for the earlier release run at 8 threads.

ECO stage, 5,627 s, 5,287 s of it in the router
(``build/lsd_top/eco_summary.rpt``): the clock ECO moved one leaf buffer
to its 13 sinks; strip and resizer 175 buffers on 144 nets, 45 hold
buffers; 463 new, 39 resized, 1 moved cell; 399 changed nets and 20,638
more routed again (8,385, 871, 564, 21, 3, 1, 1, 0 violations). R-14's
ECO made the same changes and reached 8,364, 878, 550, 17, 9, 7, 7, 0.
On its extraction: setup +31.3 ps SS, hold +25.0 ps SS and -11.4 ps FF
(12 endpoints, TNS -64.6 ps), 7 slew pins, worst 511.1 ps, which the fix
stage repairs (R-14: +31.3, +25.2, -11.3, 8 pins, 510.9 ps).

Fix stage, 5,323 s, 5,107 s of it in the router
(``build/lsd_top/fix_summary.rpt``): the clock fix added 11 pads and
took 1 out, leaving no bank-port side outside its window; the strip step
put 10 repeaters on the 7 loads over slew and its second pass 13 more on
13 of the 14 loads within 15% of the limit (``near_strip_repeaters``
counts 23 for both passes); hold repair lifted the estimated hold at FF
from -11.4 ps to +4.1 ps and could not reach its margin on all endpoints
(RSZ-0064), with no hold buffer inserted; 67 new, 4 resized, 0 moved
cells (R-15: 65, 5, 0), then 21,339 more nets routed again (8,133, 780,
422, 20, 11, 11, 0 violations).

.. code-block:: text

   figure (ps)               ECO extracted  fix extracted  R-15 fix extracted
   func setup WNS, SS                 31.3           31.0                38.5
   func hold WNS, SS                  25.0           33.1                27.6
   func hold WNS, FF                 -11.4            2.6                 1.2
   slew pins over 320 ps                 7              0                   0
   worst slew                        511.1          286.6               293.7

The release's top is thus a run of its own from the ECO on, a few
picoseconds from R-15 either way. Final stage 24 s, GDS merge 11 s.

Sign-off of the top
-------------------

make's ``signoff run signoff/lsd_top.toml -j 8 --record``, 00:35 to
01:20 UTC (DRC 2,669 s), ``SIGNOFF PASS lsd_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``:

.. code-block:: text

   slack        setup +31.2 ps SS (u_engine_4/scan_out[3] to scan_out[19]), +122.8 TT, +179.2 FF;
                hold +33.1 ps SS, +17.5 TT, +2.6 FF (u_scheduler.line_next[87] to line_next[86]);
                shift setup +4,406.2 ps SS, +4,497.8 TT, +4,554.2 FF, hold as func; TNS 0
   electrical   0 pins over; slew worst 286.6 ps SS (input262/Y), capacitance 10.2 fF
   clocks       port skew 45.9 / 36.0 / 29.8 ps SS/TT/FF (limit 62.5), mean insertion 649.8 ps SS,
                513.1 TT, 438.3 FF; skew 68.1 ps; clock slew 43.3 ps TT
   ir           1.75% VDD, 1.71% VSS (limit 2.2%)
   routing      0 opens of 22,477 signal nets, 0 violations, 0 shorts, nothing above M7
   drc          0 (258 rules on 491 of 2,451 windows); lvs passed
   mutants      100% (30 of 30), control 95% (19 of 20); lines 766 of 766, branches 203 of 203

Power 278.9 mW at TT (262.8 mW in the engines); 20,228 placed cells, cell
area 3,265.6 um2 without the engines; wire 765,134 um. Hold buffers:
3,825 at the tree, 45 in the ECO, none in the fix stage (3,870, as R-15).

``signoff run signoff/lsd_top.toml --release -j 6`` on the same build,
00:37 to 01:33 UTC beside make's sign-off and the own checks (DRC
3,366 s): ``SIGNOFF PASS lsd_top: 30 passed; not applicable: frozen,
antenna, rebuilt, faults`` (``record``, 18 items, passes under
``--release``). Its figures equal those of make's run.

Own checks
==========

``make -k signoff-checks`` on the final databases of both levels, run as a
make of its own beside the top's sign-off (00:37 to 01:23 UTC); make's
``signoff`` target then ran the same targets again after the top's
sign-off. Every check passed:

.. code-block:: text

   reset_x: PASS, runs traffic config at level rtl, engine (final netlist), top (final netlist)
   scan_shift: PASS, engine, 4 chains (final); top, 4 chains (final and tree databases)
   vt_share: PASS, lsd_engine SLVT 0.00% of 50952 cells; lsd_top SLVT 0.32% of 20228 cells, limit 32.0%
   utilization: PASS, lsd_engine 55.31%, band 50.0% to 56.0%
   routing_layers: PASS, lsd_engine: 51863 routed nets, signal and clock up to M6, supply up to M6
   routing_layers: PASS, lsd_top: 22476 routed nets, signal and clock up to M7, supply up to M9
   bank_latency: PASS, 7 cycles for every engine
   port_clock: PASS, lsd_engine: every port register within 50.0 ps of the mean register arrival of 355.7 ps
   flat_timing: PASS, func SS, setup WNS 10.6 ps, hold WNS 24.2 ps
   flat_timing: PASS, func FF, setup WNS 151.8 ps, hold WNS 2.6 ps
   flat_timing: PASS, shift SS, setup WNS 4376.8 ps, hold WNS 30.3 ps
   flat_timing: PASS, shift FF, setup WNS 4522.6 ps, hold WNS 2.6 ps
   hier_clock: PASS, SS, every bank port within its 0 to 20 ps window (+6.5 to +18.4 ps)
   hier_clock: PASS, FF, every bank port within its 0 to 20 ps window (+4.5 to +15.0 ps)

What was not run
================

- ``make handoff`` was run on this build after the sign-off (01:37 to
  01:44 UTC) and wrote the 36 views of its manifest: engine database
  96 MB, GDS 70 MB, SPEF 84 MB, LEF 81 kB, netlists 6.3 and 13 MB,
  Liberty 383 kB to 385 kB; top database 110 MB, GDS 117 MB, SPEF 37 MB,
  LEF 139 kB, netlists 2.3 and 14 MB, Liberty 570 kB to 572 kB. The
  views were not compared with flat timing.
- Flat timing was run at SS and FF only, not at TT.
- make's second pass over the own checks, after the top's sign-off, had
  not ended when this record was written; the results above are those
  of the separate make on the same databases.
