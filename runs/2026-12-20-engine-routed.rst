..
   ----------------------------------------------------------------------
   2026-12-20-engine-routed.rst
   First clock tree, route and GDS of the engine
   ----------------------------------------------------------------------

======================================
First routed engine
======================================

The engine was taken from placement through clock tree, routing, fill and
GDS in a scratch build folder, with the stage scripts ``flow/cts.tcl``,
``flow/route.tcl``, ``flow/final.tcl`` and ``flow/final_timing.tcl``::

   make engine-final engine-timing BUILD_DIR=build/back

The run started from copies of the placed database and the synthesized
netlist of the engine from 15:36 of this day, an intermediate state of the
rebalanced search core, so its netlist is not that of the current RTL.
Timing was read after extraction by OpenROAD, one session a corner, with 5%
OCV and the specification's uncertainty. ``signoff run --only
layout,timing,logic,decks,project`` then judged the database (section 3).

Results
=======

The extracted timing per mode and corner is given in the next table.

=====  ======  ==============  ==============  ==============  =============
mode   corner  setup WNS (ps)  hold WNS (ps)   hold TNS (ps)   insertion (ps)
=====  ======  ==============  ==============  ==============  =============
func   SS      +51.9           +12.7           0               298.6
func   TT      +356.4          +5.2            0               219.2
func   FF      +414.8          -3.2            -4.0            174.6
shift  SS      +4,625.8        +21.8           0               305.0
shift  TT      +4,730.7        +9.9            0               224.3
shift  FF      +4,776.3        -3.2            -4.0            178.9
=====  ======  ==============  ==============  ==============  =============

Other figures of the run:

- Detailed route: 0 violations (``[INFO DRT-0199] Number of violations = 0``)
  after repeated passes; antenna check: 0 net and 0 pin violations.
- After the clock tree: 1,113 clock buffers, 55,838 cells, no SLVT cell,
  register clock latency 318.7 to 363.4 ps at SS, SRAM clock pins 361.4 to
  368.1 ps.
- Power with OpenSTA's default activity: 75.9 mW, of which the three SRAMs
  6.9 mW. The static drop estimate of the flow is 2.01%, against the
  specification's 0.8% for the engine; it rests on the default activity, not
  on the workload.

Sign-off
========

``signoff run signoff/lsd_engine.toml --only layout,timing,logic,decks,project
-D stage_dir=build/back/lsd_engine`` ended SIGNOFF FAIL, with 19 checks
passed, among them placement, grid, routing, drc, lvs, power, ir, equiv,
clocks and sdc. Its figures include clock skew 43.5 ps, port-register skew
20.1 ps (limit 62.5 ps), clock slew 39.7 ps (limit 60 ps) and a static drop
of 0.24% on its own workload (32.5 mW). The failing checks are given in the
next table.

===========  ================================================================
check        failing item
===========  ================================================================
slack        hold at FF -3.2 ps in both modes, 2 of 19,870 endpoints, at the
             result bank's ``wd_in``
electrical   13 pins over the 320 ps slew limit at SS, worst 386 ps
rtl          3,983 registers and 22 SRAM inputs differ from the RTL, because
             the run's netlist predates the current RTL (equiv against its
             own synthesized netlist passes)
record       no row for ``lsd_engine`` in ``runs/signoff.csv``
===========  ================================================================

The SRAM hold miss comes from the banks' own clock buffers, which clock the
SRAMs about 39 ps after the launching registers at FF. A hold margin at the
SRAM inputs or a faster SRAM clock branch, and then a new route, are the
next steps, with ``repair_design`` on extracted parasitics for the slew.

Open
====

- Hold misses by 3.2 ps (TNS 4.0 ps) at FF, in both modes.
- The flow's own static drop estimate (default activity) is above the
  engine's share; sign-off's figure on the workload is 0.24%.
- The GDS holds the SRAMs as empty cells, which sign-off takes as black
  boxes.
- The chain must run again from synthesis on the current RTL.
- The engine's views for the top are not yet rewritten from this database.
