..
   ----------------------------------------------------------------------
   2026-12-20-top-clock-and-route.rst
   Record of the top's development back-end runs
   ----------------------------------------------------------------------

======================================
Top clock tree and global route (R-09)
======================================

The top's clock tree, repair and global route were developed on the placed
top of commit 2ddb2f6 and its successors, with the engine views of an older
routed engine of the same outline (``build/back``). The findings below
changed the floorplan, the synthesis and the flow before the run of record.

Synthesis fault
===============

The four-state reset simulation of the placed top held ``vec_ready`` high in
reset from cycle 1. The cause was the top's synthesis, which gave ABC the
kit's logic libraries one by one. ABC then found no inverter::

    ABC: Warnings: genlib library reader cannot detect the invertor gate.

and mapped inverted inputs as true ones (``a & b & ~c & d`` became
``(a & b) | (c & d)``), so the netlist had no inverter at all. The libraries
are now merged as at the engine (e927bc2). The new netlist has 2,711
inverters and passes the reset simulation. Every earlier top result
(R-06 and before) rests on the faulty netlist.

Scan ports
==========

After the tree, the engine chains returned along the strips to the west
corner missed the functional output budget (625 ps) by up to 240 ps, and the
scan inputs of engine 7, entered from the west, missed the input budget
(500 ps) by 100 ps. Engine scan outputs now leave the die on the north and
south edges above their engines, and the scan inputs of engines 2, 3, 6 and
7 enter from the east edge. Setup after the tree went from -263.8 ps to
+18.4 ps.

Clock tree
==========

The tree builder balanced the engines (pin plus 283 ps of insertion) against
the mean of the top's registers, but spread the top's leaves over 250 ps
(639 to 891 ps at SS). The latest leaves were the response register's at the
east edge, behind three repeaters of a long wire. Smaller clusters (8 within
15 um), ``-balance_levels`` and ``-no_obstruction_aware`` did not narrow it.
Leaf balancing (``flow/top/clock_balance.tcl``) pads every register group and
engine clock pin to the latest group. The next table gives the arrival at SS
before and after it on the development database.

=========================  ==============  ==============
figure                     tree builder    balanced
=========================  ==============  ==============
top registers, min to max  639 to 891 ps   869 to 896 ps
top registers, mean        714 ps          882 ps
engines (pin + insertion)  701 ps          882 ps
buffers added              31 delay        2,232
=========================  ==============  ==============

Moving the late branches one or two levels up the tree was tried first and
made them later (883 to 931 ps), because the skipped repeaters had driven
long wires.

Hold repair with ``scan_en`` free of its case analysis inserted only 4
buffers and stopped at -51.9 ps (``RSZ-0064``), because the 500 ps input
delay of ``scan_en`` failed setup at every ``SE`` pin by up to 2 ns and
repair then refused every path behind it. Hold is now repaired in ``func``
and then in ``shift`` mode, which inserted 4,313 and then no buffers, and
left hold positive at SS and FF.

Global route
============

With 0.25 of the tracks held back on M4 to M7 (0.40 on M2) the first pass
left 47,853 gcells of overflow, 11,927 of them in the spine and 9,322 over
the engines, where only M7 is free and horizontal capacity is zero. Thirty
extra iterations had not converged after 35 minutes. The next table gives
the two settings tried on the same database, each with 50 extra iterations
allowed.

==================================  ==================================  ==========
adjustment M2, M3, M4, M5, M6, M7   result                              runtime
==================================  ==================================  ==========
0.40, 0.25, 0.25, 0.25, 0.25, 0.25  not converged after 30 iterations   over 35 min
0.20, 0.10, 0.05, 0.10, 0.05, 0.10  0 overflow after 26 iterations      7 min 18 s
==================================  ==================================  ==========

The second setting is in the flow.
