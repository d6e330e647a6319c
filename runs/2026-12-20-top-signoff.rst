..
   ----------------------------------------------------------------------
   2026-12-20-top-signoff.rst
   Routed top with hardened engines and its sign-off
   ----------------------------------------------------------------------

=======================================
Routed top and its sign-off (R-10)
=======================================

The top was built in ``build/lsd_top`` from the frozen RTL with 6 threads,
with the engine views of R-08 from before its ECO::

   make top-gds top-sources TOP_THREADS=6

The flow is that of commit 85d4485: synthesis with the merged logic library,
engine scan outputs on the north and south edges, scan inputs of engines 2,
3, 6 and 7 on the east edge, leaf balancing after the tree, hold repair in
``func`` and ``shift`` mode after the tree only, and the lower global-route
adjustments of R-09. The engine views changed by up to 0.2 ps in their arcs
after the engine's ECO. Only the top's synthesis lists them as an input, and
its netlist came out identical, so the later stages were not run again. The
sign-off reads the views from after the ECO and the engine GDS from after it.

Stages
======

The main figures of each stage are given in the next table (func mode, with
the stage's own parasitics).

==========  ==========================================================
stage       result
==========  ==========================================================
placement   setup 0 ps WNS at SS with an ideal clock, 2,579 buffers for
            915 slew violations
tree        1,548 balancing buffers, groups 830 to 857 ps at SS; 5,250
            hold buffers; setup +18.4 ps SS, hold +9.6 ps SS, +4.9 ps FF
route       global route 0 overflow in 9 min; 1,665 buffers for 923 slew
            violations; setup +34.0 ps SS, hold -5.8 ps SS, -38.8 ps FF
            (no hold repair at this stage); detailed route 0 violations
            in 47 min
final       1,544 balancing buffers renamed, SPEF written
==========  ==========================================================

The clock arrivals after the tree at SS and FF were those in the next table.

=======  =======================  =======================
corner   top registers (ps)       engines, pin + insertion
=======  =======================  =======================
SS       830.1 to 857.1, mean     832.3 to 848.0, mean
         842.8                    840.7
FF       510.8 to 556.0, mean     529.0 to 541.8, mean
         529.3                    533.9
=======  =======================  =======================

Sign-off
========

``signoff run signoff/lsd_top.toml -j 8 --record`` ran for 66 minutes, 61
of them in the DRC deck over 491 windows, and ended::

   SIGNOFF FAIL lsd_top (not signed off): 25 passed; failed: ir, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
   record

It passed lock, size, structure, placement, design, equiv, crossings, grid,
parasitics, macros, corners, bench, rtl, exceptions, constrained, power, sdc,
coverage, gatesim, routing, lvs, mutants, drc, levels and goals. The rows of
``signoff/pending`` for the top were written while the run went on. A second
run of the four failing checks alone (``--only slack,clocks,electrical,ir``)
with the committed list marked each of them OPEN, with the same figures. The
main figures are given in the next table.

==============================  ==========================================
figure                          value
==============================  ==========================================
die, core                       564.192 x 426.060 um, 563.112 x 424.980 um
placed cells                    20,751 (8,455 logic, 3,466 flip-flops)
cells of the assembly           345,903
utilization (sign-off's count)  82.2%, engines included
clock latency, skew, slew       856.0 ps, 114.8 ps, 45.3 ps at SS
power (workload, TT)            279.8 mW, of which the engines 263.1 mW
wire length                     762,334 um
DRC, router violations          0, 0
mutants, control mutants        100%, 95.0%
==============================  ==========================================

The failing checks are given in the next table.

==========  ==============================================================
check       failing items
==========  ==============================================================
slack       setup -90.8 ps at SS, 2 endpoints (``u_engine_7/bank_rd_data``
            to the response register); hold -44.6 ps at SS, -58.9 ps at
            TT and -68.1 ps at FF, 217 endpoints at FF, worst on the south
            return chain's scan path
electrical  222 pins over the 320 ps slew limit at SS, worst 600.5 ps
clocks      port-register skew 80.7 ps at SS and 68.5 ps at TT (limit
            62.5 ps), 6 of 733 port registers, all in the response register
ir          16.0% on VDD and 6.8% on VSS against 2.2%
==========  ==============================================================

The hold misses were expected, because hold repair on global-route
parasitics stalled (R-09 and the route stage's comment) and the flow has no
ECO on the extracted top yet. The slew misses and the late response register
both lie in the east strip, whose cells drive the long return buses.

The VDD drop lies along the spine band. Over 190,936 supply pins the lowest
voltage in each 50 um bin of the spine row is 0.588 V to 0.650 V, lowest in
the middle of the die (x from 300 um to 400 um), while every other bin stays
at or above 0.685 V. The spine has one full-width M6 strap of each net and
62 M6 to M7 vias of VDD along it, so the cause is not yet understood.

Flat timing
===========

``make flat-timing`` read both final netlists, the top SPEF and the engine
SPEF once for each of the eight instances, one ``sta`` session a mode and
corner (250 s to 363 s each). The results are given in the next table. The
worst paths are those of the top's sign-off.

=====  ======  ==============  =============  ====================
mode   corner  setup WNS (ps)  hold WNS (ps)  hold failing
=====  ======  ==============  =============  ====================
func   SS      -97.1           -44.6          93
func   FF      +84.8           -68.1          789
shift  SS      +4,398.1        -44.6          63
shift  FF      +4,519.4        -68.1          785
=====  ======  ==============  =============  ====================

``make hier-clock`` compared the clock arrival of the 480 registers on each
side of every engine's bank port. After routing the engine side is earlier
than the top side by the amounts in the next table, against a limit of
30 ps. After the tree, on placement parasitics with the clock wires
estimated on M5, the two sides had been within 10 ps of each other.

========  ========================  ========================
corner    engine side earlier by    top-side mean insertion
========  ========================  ========================
SS        28.8 ps to 66.3 ps        848 ps to 881 ps
FF        29.8 ps to 50.1 ps        540 ps to 560 ps
========  ========================  ========================

Own checks
==========

On the final databases, the scan shift through the top's four chains and
the engine chain wiring, the SLVT share (0%), the routing layers (signal up
to M7, supply up to M9) and the four-state reset simulation of both final
netlists passed.
