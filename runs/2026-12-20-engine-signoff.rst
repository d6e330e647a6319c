..
   ----------------------------------------------------------------------
   2026-12-20-engine-signoff.rst
   Routed engine from the frozen RTL and its sign-off
   ----------------------------------------------------------------------

=========================================
Routed engine and its sign-off (R-08)
=========================================

The engine was built from the RTL of commit 2ddb2f6 in ``build/lsd_engine``
with 8 threads::

   make engine-place engine-cts engine-route engine-final engine-timing \
        engine-gds engine-routed-views NUM_THREADS=8

Against the first routed engine (R-07), hold repair now adds 20 ps of hold
uncertainty on the SRAM clock pins, and ``repair_design`` at global route
keeps a 15% slew margin. The synthesised netlist of the frozen RTL (commit
25c0256, assertion code only) is byte-identical to this run's.

First pass
==========

Clock tree, route and extraction gave the figures in the next table (func
mode, one session a corner).

======  ==============  =============  ===============
corner  setup WNS (ps)  hold WNS (ps)  insertion (ps)
======  ==============  =============  ===============
SS      +10.9           +12.1          310.8
TT      +348.0          +7.3           228.9
FF      +432.0          -1.5           183.0
======  ==============  =============  ===============

The tree stage inserted 8,527 hold buffers (5,829 endpoints, nearly all scan
inputs behind a neighbour on another leaf), and the route stage 870 more.
Detailed routing ended with 0 violations after 61 minutes. The sign-off run
on this database failed only on slack, with one endpoint::

   fail hold/func/FF: -0.001502 ns (at least 0),
     u_search.u_expand.stage5_path[16]$_DFF_P_/QN to
     u_search.u_path_store.g_slot[1].g_level[7].index[0]$_DFF_P_/SI

The SRAM inputs, which failed in R-07, and the slew limit, which 13 pins
broke there, passed.

ECO
===

The ``eco`` stage (``flow/eco_extract.tcl``, ``flow/eco.tcl``) extracted the
routed database, repaired hold on those parasitics with the route stage's
5 ps margin and the SRAM guard band, and routed again. It found 217
endpoints within the margin and inserted 223 buffers. Detailed routing ended
with 0 violations, but it took 93 minutes, because the router revisited the
whole block. The next table gives the extracted timing after the ECO.

=====  ======  ==============  =============  ===============
mode   corner  setup WNS (ps)  hold WNS (ps)  insertion (ps)
=====  ======  ==============  =============  ===============
func   SS      +10.8           +16.0          311.3
func   TT      +347.9          +9.3           229.3
func   FF      +432.1          +4.4           183.3
shift  SS      +4,602.3        +25.4          309.9
shift  TT      +4,712.9        +12.3          227.9
shift  FF      +4,779.4        +5.6           181.3
=====  ======  ==============  =============  ===============

The engine's timing views changed by up to 0.2 ps in their arcs and by
16 um2 in area. The top of R-10 was built against the views from before the
ECO and is judged with those from after it.

Own checks
==========

The project's checks on the final database gave the results in the next
table.

======================  ===========================================  ======
check                   result                                       status
======================  ===========================================  ======
scan shift              4 chains of 2,420, non-inverting             pass
SLVT share              0.00% of 57,184 cells                        pass
utilization             57.29% (cells 8,382.8 um2, SRAMs 4,668.3     fail
                        um2, core 22,780.8 um2), band 50% to 56%
routing layers          signal, clock and supply up to M6            pass
bank-port clock         port registers 351.3 to 370.7 ps, mean       pass
                        355.7 ps (placement parasitics)
bank access latency     7 cycles on every engine                     pass
======================  ===========================================  ======

The port clock check had stopped at its search depth of 8 gates on the final
database, because hold buffers now stand up to a dozen deep between a port
and its register. Its depth is now 32.

Utilization rose from 52.46% after placement to 57.29%, mostly from the
9,620 hold buffers of the tree, route and ECO stages. Most of them sit on
scan paths between flip-flops on different clock leaves. Stitching the
chains by clock leaf is the planned cure.

Sign-off
========

``signoff run signoff/lsd_engine.toml -j 6 --record`` on the database after
the ECO ended::

   SIGNOFF PASS lsd_engine: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Its main figures are given in the next table. Figures on paths through an
SRAM rest on its typical-only Liberty and are estimates.

==============================  ==============================
figure                          value
==============================  ==============================
setup slack (func, SS)          +10.8 ps
hold slack (func, FF)           +4.4 ps
clock latency, skew, slew       311.3 ps, 56.1 ps, 58.8 ps
port-register skew              23.1 ps
placed cells, registers         57,184, 9,680
utilization (sign-off's count)  57.29%
power (workload, TT)            32.9 mW
static IR drop                  0.24% (limit 0.8%)
DRC, router violations          0, 0
mutants, control mutants        86.7%, 85.0%
line and branch coverage        100%, 100%
==============================  ==============================

The figures were written to ``runs/signoff.csv``.
