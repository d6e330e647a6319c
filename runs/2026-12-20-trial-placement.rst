..
   ----------------------------------------------------------------------
   2026-12-20-trial-placement.rst
   Trial placement of both levels at 800 MHz
   ----------------------------------------------------------------------

=====================================
Trial placement of both levels
=====================================

Both levels were placed on the designed floorplan from the RTL of commit
f60f974 (``LIST_SIZE`` = 8), with ``NUM_THREADS`` = 8, in a build folder of
their own::

   make engine-place engine-views BUILD_DIR=build/trial
   make -f flow/top.mk top top-route-estimate BUILD_DIR=build/trial

The top used the engine's abstract and timing views written from the placed
engine, one corner a session. Timing is at SS with 5% OCV, 40 ps setup and
10 ps hold uncertainty, placement parasitics and an ideal clock, with scan
flip-flops and clock gates in.

Results
=======

The figures are given in the next table.

===============================  =====================  =====================
figure                           ``lsd_engine``         ``lsd_top``
===============================  =====================  =====================
cells after synthesis            44,838                 5,539
flip-flops                       9,680                  3,466
cells after placement            47,494                 11,361 (taps aside)
cell area after placement        7,282.9 um2            2,390.5 um2
die                              123.660 x 195.210 um   564.192 x 426.060 um
utilization                      52.46%                 n/a
aspect ratio                     n/a                    1.324
widest gap between engines       n/a                    11.880 um
setup WNS, func                  +1.9 ps                +19.0 ps
setup TNS, func                  0                      0
hold WNS at SS, func             not reported           +15.7 ps
setup WNS, shift                 not reported           +4,394 ps
scan chains                      4 x 2,420              4 of 865 to 867
static drop estimate (OpenSTA)   1.81%                  not run
global-route overflow            not run                0 on M2 to M7
floorplan check                  pass                   pass
===============================  =====================  =====================

Both levels are within the 5% of the period (-62 ps) that the trial allows,
and the engine's setup is met. The engine's worst path now runs in the LLR
unit (``select_group`` to ``other_dist``), after the search core was
rebalanced in commit f60f974. Before that, the same flow gave -3.2 ps on an
intermediate RTL and -350 ps on the first one (Vasteras-LSD Flow, section 8).

Global route of the top
=======================

``global_route -allow_congestion`` on M2 to M7 with a layer adjustment of
0.25 ended without overflow, as the final report of the tool gives::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1490407        392633           26.34%             0 /  0 /  0
   M3             1854363        510195           27.51%             0 /  0 /  0
   M4             1417254        315097           22.23%             0 /  0 /  0
   M5             1362387        233719           17.16%             0 /  0 /  0
   M6              932054        152851           16.40%             0 /  0 /  0
   M7              870324         45367            5.21%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1001094 um
   [INFO GRT-0303] Global routing runtime = 01:36:49

The router needed all 50 of its extra iterations to reach that, which took
most of the 97 minutes, so the first pass had overflow in places that this
run does not report. The 13,601 nets include the 3,456-terminal clock net,
which is routed here without a tree. The crossbar's request bus in the
12 um spine and the return buses in the outer strips fit, which covers
design review row R6 at the level of a global-route estimate.

Weaknesses seen
===============

- One slew violation at the top (473 ps against 320 ps on a load-slew
  buffer input) is left for the repair after the clock tree.
- The placement check written for CI found 5,412 supply pins of port and
  repair buffers not on VDD or VSS in the engine database, because those
  buffers are added after the supply connection. The check fails the stage
  until the placement script connects them.
- The engine's static drop estimate uses OpenSTA's default activity and is
  above the 0.8% budget; the sign-off figure needs the workload's activity
  and the grid of the routed design.
- Hold at FF and the clock trees are not in this run.

The placed top is pictured in ``runs/lsd_top_place.png`` and the engine in
``runs/lsd_engine_place.png``.
