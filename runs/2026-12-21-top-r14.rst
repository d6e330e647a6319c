..
   ----------------------------------------------------------------------
   2026-12-21-top-r14.rst
   Top with changed nets estimated in the ECO and a fix stage (R-14)
   ----------------------------------------------------------------------

==============================================================
Top R-14: changed nets estimated in the ECO, fix stage
==============================================================

R-14 takes R-13's routed database (route stage of cf9f56c, R-12 engine
views) through the ECO of commit c29a819 and the new fix stage of commit
aced8e1, at 14 threads, then the final and GDS stages, all under make.
It answers R-13's diagnosis (runs/2026-12-21-top-r13.rst): the ECO judged
its repairs on nets whose old extraction no longer reached their new
pins, routed the clock nets again after the windows and hold had been
judged, and let the resizer buffer long runs before the strip step.

Stamps. The route stage was not run again: its database is R-13's. The
change to ``flow/top/route.tcl`` since (05d8e47) touches only the count
of violations that the stage accepts, and the change to
``flow/top/clock_groups.tcl`` (c29a819) adds code that runs only when the
ECO sets ``clock_groups_carry_wire``; the tree stage does not set it. The
stamps of the tree and route stages were therefore written from their
present inputs by hand, so that make took up the flow at the ECO. A
clean checkout runs both stages again (the release run below does).

How the timer reads a changed net
=================================

Probes on R-13's routed database and extraction (scratch sessions, 8
threads):

- ``est::set_parasitics_src placement`` followed by ``repair_design``
  leaves the extraction of nets the resizer does not touch as read
  (14 sampled nets, wire capacitance unchanged), and re-estimates the
  nets it changes. ``est::estimate_parasitic_net`` takes effect only
  after ``sta::delays_invalid``.
- Signal nets estimated from placement came within about 20 to 50% of
  their extracted wire capacitance (14 sampled nets, both ways).
- Clock nets estimated from placement read far late: with every clock net
  estimated, the engines' clock pins moved +48.6 to +55.7 ps and the
  group roots +63.2 to +110.1 ps at SS against the extraction. A clock
  net is therefore never estimated.

Changes
=======

- ``flow/top/eco.tcl`` (c29a819): after the clock ECO and the strip
  steps the source of estimates is set to placement; signal nets whose
  pins changed are estimated, and the resizer estimates the nets it
  changes; clock nets keep their extraction. The figures before the
  router are read with the nets that the legalization moved estimated
  again. The wires of unchanged clock nets are kept through the full
  reroute (ee33eb3).
- ``flow/top/clock_groups.tcl`` (c29a819): on extracted parasitics the
  wire's delay and slew at the pin a pad stands in front of, read at each
  corner before the edit, are assigned to the pad's input
  (``set_assigned_delay -net``, ``set_assigned_transition``), and taken
  off again before the ECO's own extraction is read.
- ``flow/top/eco_fix.tcl``, ``flow/top/eco_procs.tcl`` and
  ``flow/top/clock_fix.tcl`` (aced8e1): a fix stage on the ECO's database
  and extraction (below); ``flow/top/final.tcl`` reads its database.

ECO
===

``make top-gds`` from the ECO stage; the ECO took 5,793 s, 5,498 s of it
in the router (8,364, 878, 550, 17, 9, 7, 7, 0 violations), with the
release run's engine and route stages running beside it at a lower
priority.

The clock ECO added 23 pads, removed 3 and trimmed 55 keys, and carried
the tap's wire to 26 pins. The strip step put 19 repeaters on 13 loads
over slew and 185 repeaters at 123 engine-output loads; the resizer then
found 145 nets over the 20% slew margin (R-13: 208) and inserted 175
buffers, and hold repair 45: 463 new, 39 resized and 1 moved cell, 862
nets to route. Estimated before the router: setup +41.4 ps at SS, hold
+32.8 ps at SS and +10.0 ps at FF, no slew miss (worst 317.4 ps).

Extracted after the ECO, in ps (``build/lsd_top/eco_summary.rpt``):

.. code-block:: text

   extracted_func_setup_wns_SS_ps     31.3
   extracted_func_hold_wns_SS_ps      25.2
   extracted_func_hold_wns_FF_ps     -11.3   (12 endpoints, TNS -63.6; u_xbar_hop_1.wr_addr_out[5])
   extracted_slew_violations             8   (worst 510.9, wire3377/A)

Against R-13's ECO (hold -26.4 ps at FF on 50 endpoints, 34 slew pins,
893.7 ps), hold improved by 15 ps and the slew misses by three quarters.
What is left has two causes read from the extracted database:

- Hold: every miss is a request register of column 1, captured from
  ``clk_tap_1_2``. The clock ECO put a pad at the head of that tap's
  chain (``clkpad10757``), so the tap net changed and was routed again;
  its wire to the new pad reads 36.5 ps at FF, where the carried wire had
  been read from the old route. Column 1's request registers came out
  10 to 17 ps later against their engines than the ECO had read them,
  and the data path into them is one inverter.
- Slew: each of the 8 loads is a route-stage repeater fed by a buffer
  that the ECO's resizer put across an engine from it (``wire10922`` at
  x = 425 um drives ``wire3377/A`` at x = 550 um over 40 fF of wire round
  the engine). The placement estimate takes the straight line.

Sign-off of the ECO's database
------------------------------

The final and GDS stages then ran on the ECO's database (this was the
make chain of c29a819), and ``signoff run signoff/lsd_top.toml -j 8
--record`` read it (recorded in runs/signoff.csv):

.. code-block:: text

   OPEN  slack        hold/func/FF -11.3 ps, 12 of 9149 endpoints, -63.7 ps in all; TT +5.1 ps; SS +25.2 ps;
                      setup +31.6 ps SS (scan_out[19]), +123.7 ps TT, +179.9 ps FF
   OPEN  electrical   slew/func/SS 8 pins over, worst wire3377/A 510.9 ps; TT 7, FF 6
   PASS  clocks       port skew 46.6 / 36.5 / 30.1 ps SS/TT/FF (limit 62.5), clock slew 43.3 ps at TT (limit 60)
   PASS  ir, drc (2,733 s), routing, lvs, and 22 more
   SIGNOFF OPEN lsd_top (not signed off): 27 passed; open: slack, electrical

``make hier-clock`` on the same database: at SS u_engine_1 request
+29.4 ps, u_engine_5 request +27.9 ps and return +21.4 ps outside the 0
to 20 ps window; at FF u_engine_0 request -2.0 ps, u_engine_1 +23.2 ps,
u_engine_4 -2.5 ps, u_engine_5 +21.7 ps (R-13: 6 and 8 sides out).
``make flat-timing``: func SS +10.6 / +24.2 ps, func FF +151.5 /
-11.9 ps (13 endpoints), shift SS +4,377.0 / +24.2 ps, shift FF
+4,522.6 / -11.9 ps.

Fix stage
=========

``make top-gds`` from the new fix stage (aced8e1), 6,264 s, 6,018 s of
it in the router (8,263, 770, 414, 13, 4, 4, 0 violations), with the
release run's route beside it at a lower priority. Its first attempt, in
which the clock ECO of ``flow/top/clock_groups.tcl`` mended the windows,
was stopped in the router after a trial showed that ECO adding pads at
the head of tap chains again (7 pads, 4 removed, 43 keys trimmed); the
stage was rerun with ``flow/top/clock_fix.tcl``.

On the ECO's extraction ``clock_fix.tcl`` found 19 sides near or outside
their windows and left every group within 7.7 ps of its window's middle
at both corners, with 11 pads added and 1 taken out, none on a tap net.
Pads that a trial took out and put back carry new names, so the stage
counts 54 new cells (11 pads, 11 strip repeaters, and pads put back) and
5 resized. The strip step put 11 repeaters on the 8 loads over slew; the
resizer, at no margin, found nothing left; hold repair found no endpoint
under 0 ps and could not lift the 17 under its 8 ps margin further than
+4.5 ps at FF (RSZ-0064), inserting no buffer.

.. code-block:: text

   figure (ps)               ECO extracted  fix estimated  fix extracted
   func setup WNS, SS                 31.3           30.7           38.5
   func hold WNS, SS                  25.2           34.1           28.6
   func hold WNS, FF                 -11.3            4.5            1.7
   hold endpoints below 0               12              0              0
   slew pins over 320 ps                 8              0              1
   worst slew                        510.9          313.7          345.3

Hold came out 2.8 ps under its estimate at FF, where the ECO's estimate
of R-13 missed by 36 ps and R-14's by 21 ps: the clock nets kept their
wires. The one slew pin, ``wire3131/A`` (345.3 ps at SS), hangs on a net
from ``wire10921``, a buffer that the ECO's resizer put at x = 488 um,
across an engine from its load at x = 550 um (32.5 fF of wire round the
engine). On the ECO's extraction that load was under the limit, so the
strip step did not take it; the full reroute put it over.

Sign-off of the final database
==============================

Final stage 30 s, GDS merge with the R-12 engine's GDS 12 s. ``signoff
run signoff/lsd_top.toml -j 10 --record --out build/signoff/lsd_top``
(recorded in runs/signoff.csv):

.. code-block:: text

   FAIL  slack        30 of 31 items passed; the one failure is the pending row lsd_top:slack, which covers
                      no miss any more (removed)
                      setup +38.8 ps SS (scan_out[3]), +132.2 TT, +189.6 FF;
                      hold +28.6 ps SS, +10.7 TT, +1.7 FF (south_chain[266] to llr_valid SI); shift as func
   OPEN  electrical   slew/func/SS 1 pin over, wire3131/A 345.3 ps (at most 320); TT and FF 342.3 ps
   PASS  clocks       port skew 46.0 / 36.1 / 29.9 ps SS/TT/FF (limit 62.5), clock slew 43.3 ps at TT,
                      mean insertion 649.6 ps at SS
   PASS  ir           1.75% VDD, 1.71% VSS (limit 2.2%)
   PASS  drc          0 violations (258 rules); routing 0 opens, 0 shorts, nothing above M7; lvs
   SIGNOFF FAIL lsd_top (not signed off): 27 passed; failed: slack; open: electrical

With the stale row removed, the top's one open item is the slew pin.

``make hier-clock``: PASS at SS and FF, every side within its window
(difference of means in ps; request side top after engine, return side
engine after top):

.. code-block:: text

   engine      request SS  return SS   request FF  return FF
   u_engine_0      +13.9      +17.9         +5.8       +6.7
   u_engine_1      +10.3      +11.9        +11.4       +5.8
   u_engine_2      +14.4      +10.1         +9.2       +7.0
   u_engine_3       +9.9       +6.3        +11.8      +14.1
   u_engine_4      +16.5      +14.0         +5.3       +5.2
   u_engine_5       +8.7      +13.2         +9.9       +5.7
   u_engine_6      +10.9      +13.1         +8.6       +7.9
   u_engine_7      +10.8       +5.4        +12.6      +13.3

``make flat-timing`` (R-14 final with the R-12 engines): PASS in every
mode and corner.

.. code-block:: text

   mode   corner setup_wns_ps  hold_wns_ps
   func   SS             13.0         24.2
   func   FF            158.2          1.7
   shift  SS           4378.7         28.6
   shift  FF           4529.2          1.7

The project's other checks on the final database, each run once: SLVT
share PASS (0.32% of 20,215 cells; the trim pads are SLVT), routing
layers PASS (22,463 routed nets, signal and clock up to M7, supply up to
M9), scan shift PASS (4 chains of the final netlist), four-state reset
PASS (runs traffic and config, 996 cycles).

Hold buffers at the top: 3,870 (3,825 from the tree, 45 from the ECO,
none from the fix stage).

Release run
===========

A clean clone of c29a819 with its own build folder runs ``make -k
signoff`` at a lower priority beside the runs above. The engine's stages
and sign-off are done: its views, its final database and GDS came out
bit-identical to R-12's, and ``SIGNOFF PASS lsd_engine`` (27 passed; the
record check does not apply without ``--record``). The top's synthesis,
floorplan, grid, placement and tree are done, the tree's database
bit-identical to R-13's, and its route was running
later; its route stage ended after 9,553 s with one violation, as R-13's
did, but its database differs from R-13's (first router iterations 8,443,
1,073, 645 violations against R-13's 6,952, 805, 543), so the release's
top is a run of its own from the route on. Its make was started from c29a819, which has
no fix stage; it is to be started again from the release commit once the
route stage is done, so that the content stamps take the stages whose
inputs did not change and run the ECO, fix, final and sign-off.

What failed and what is next
============================

- One slew pin is left (above). Next: let the strip step take, besides
  loads over slew, every net whose driver stands across an engine from a
  load (the resizer's straight-line buffers), in the ECO and in the fix
  stage, so that no such net is left to a reroute.
- A second round of the fix stage on its own database (scratch, changed
  nets only routed, 8 threads) stopped with signal 11 right after the
  strip step put 1 repeater on ``wire3131/A``'s net, in the parasitics
  estimate that follows; the cause was not traced.
- The clock fix's trials take pads out and put new ones back, so pads
  that end as they were are counted as new cells and their short nets
  are routed again; harmless here, but it can be avoided.
- Hold repair in the fix stage could not lift 17 endpoints between 0 and
  8 ps above +4.5 ps at FF (RSZ-0064); the extraction read +1.7 ps. The
  margin that sign-off leaves is therefore thin at FF.

Hand-off views
==============

``make handoff`` on the R-12 engine and the R-14 top, in the working build
with every stage up to date, wrote the 36 views of the manifest (top
timing views 11 to 12 s each). The views were not compared with flat
timing on this run.
