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

The RTL was that of the rebalanced search core (commit f60f974 onwards,
``LIST_SIZE`` = 8). Timing was read after extraction by OpenROAD, one
session a corner, with 5% OCV and the specification's uncertainty. The
full ``signoff run`` was not run on this database.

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

Open
====

- Hold misses by 3.2 ps (TNS 4.0 ps) at FF, in both modes.
- The static drop estimate is above the engine's share of the IR limit.
- The GDS holds the SRAMs as empty cells; DRC and LVS were not run.
- The engine's views for the top are not yet rewritten from this database.
