..
   ----------------------------------------------------------------------
   checks.rst
   Project checks beside sign-off and their results
   ----------------------------------------------------------------------

=========================
Vasteras-LSD Own Checks
=========================

.. sectnum::

Design
======

Sign-off judges the layout and the benches of both levels, but it does not
simulate from an unknown state, flush the scan chains, count threshold
flavours against the specification's share or measure the bank latency and
the clock at the bank port. The checks in ``checks/`` cover these targets.
Each prints one ``PASS`` or ``FAIL`` line and exits with a non-zero status
on a failure. A check that cannot run (a missing file, tool or database, a
crash or a time-out) fails as well. OpenROAD runs with 4 threads.

The checks and their make targets (``flow/checks.mk``) are given in the next
table. ``make checks`` runs all of them, and ``make checks-fail`` runs each
on a faulty scratch input under ``build/checks/faults`` and fails if any
check passes there.

=========================  =============================  ================================================
check                      script                         make target
=========================  =============================  ================================================
four-state reset           ``checks/reset_x.sh``          ``check-reset-x``, ``check-reset-x-engine``,
                                                          ``check-reset-x-top``
scan shift                 ``checks/scan_shift.sh``       ``check-scan-engine``, ``check-scan-top``
SLVT share                 ``checks/vt_share.tcl``        ``check-vt-engine``, ``check-vt-top``
engine utilization         ``checks/utilization.tcl``     ``check-utilization``
routing layers             ``checks/routing_layers.tcl``  ``check-routing-layers``
bank access latency        ``checks/bank_latency.sh``     ``check-bank-latency``
clock at the bank port     ``checks/port_clock.tcl``      ``check-port-clock``
=========================  =============================  ================================================

The databases are named by ``ENGINE_CHECK_ODB`` (default
``build/lsd_engine/3_place.odb``), ``TOP_CHECK_ODB``
(``build/lsd_top/3_place.odb``), ``CTS_CHECK_ODB``
(``build/lsd_engine/4_cts.odb``) and ``ROUTED_CHECK_ODB``
(``build/lsd_engine/6_final.odb``, judged at the level ``ROUTE_LEVEL``).

Four-state reset
================

Measurement
-----------

``lsd_top`` is simulated in Icarus (``iverilog -g2012``) with every register
and memory at X, ``rst_n`` low for 6 cycles and then high. The testbench
``checks/reset_x_tb.sv`` samples the outputs in every cycle and holds them
to the Vasteras-LSD Interface, sections 3.4 and 6.1, as given in the next
table, where *e* is the first cycle with ``rst_n`` low and *r* the first
cycle after the reset.

==============================  =================================================
output                          rule
==============================  =================================================
``chan_ready``, ``vec_ready``   0 or 1 from cycle *e* + 1, low through *r* + 3
``vec_ready``                   high exactly in phase 0 outside a configuration
                                hold, phase 0 being cycle *r* + 4
``chan_ready``                  high exactly in phases 1 and 2
``llr_valid``                   0 or 1 from cycle *e* + 2, high exactly in cycle
                                *a* + *L* of every vector not discarded
``llr_data``                    zero while ``llr_valid`` is low from cycle
                                *r* + 9, free of X and Z while it is high
==============================  =================================================

The run ``traffic`` idles for 40 cycles and then sends one channel word and
one vector at the default latency of 320 cycles. The run ``config`` adds a
configuration packet (budget 8, latency 170), a vector at the new latency, a
second vector that a 2-cycle reset discards in mid-traffic, and a vector
after that reset, which must return after the default 320 cycles.

``checks/reset_x.sh LEVEL`` judges one of the three levels of the next
table. ``make check-reset-x`` runs the level ``rtl``. A netlist can be given
as a Verilog file or as a database, which is copied and written out with
``write_verilog``.

=======  =======  ========  ====================================================
level    top      engine    inputs
=======  =======  ========  ====================================================
rtl      RTL      RTL       the tree named by ``RESET_X_RTL`` (default ``.``)
engine   RTL      netlist   ``RESET_X_ENGINE``, by default
                            ``build/lsd_engine/6_final.v`` or, before it
                            exists, ``build/lsd_engine/3_place.odb``
top      netlist  netlist   ``RESET_X_TOP``, by default ``build/lsd_top``
                            in the same way, and the engine as above
=======  =======  ========  ====================================================

The level ``engine`` places the engine netlist in the RTL of the top, so a
failure there lies in the engine alone.

Icarus 13 cannot compile the whole-array assignment in ``lsd_cand_list``,
so at the level ``rtl`` the engine is elaborated by Yosys first
(``read_slang``, ``proc``, no mapping) and written as Verilog. The top is
read as written. The clock gate and the SRAM are simulated with
``tb/models``. In this form a conditional with an X select gives X, where a
procedural ``if`` of the RTL would take the ``else`` branch, so the engine
is judged no more optimistically than in its RTL.

The kit has Verilog models only for its RVT cells, so ``checks/kit_models.py``
writes a run-time copy under ``build`` with each model repeated under the
LVT and SLVT names. The SRAM keeps its model from ``tb/models``. The specify
blocks are left out, because Icarus rejects some of their paths, and their
delayed inputs are tied to the inputs. Every cell then switches in zero
time, and a flop behind a clock gate or a clock buffer sees its clock edge
a few simulation events after a flop on the bare clock. The output of every
flip-flop model is therefore delayed by 10 ps, so that no flop can take a
value loaded in the same clock edge. Clock gates and latches keep zero
delay, because a delay there would move the gated clock edge.

Results
-------

Two engine databases were judged. The first is a copy of
``build/lsd_engine/3_place.odb`` taken before the flow placed the engine
again, and the second is the new placement. The top database is
``build/lsd_top/3_place.odb``, judged with the first engine copy. The last
row judges a top synthesized again with one merged logic library
(section 2.3), not placed, with the same engine copy. The results and run
times are given in the next table.

==========================  ======  ======  ==========
input                       level   result  run time
==========================  ======  ======  ==========
working tree                rtl     pass    1 min 20 s
placed engine, first copy   engine  pass    9 min 1 s
placed engine, new          engine  pass    10 min 36 s
placed top                  top     fail    3 min 11 s
top synthesized again       top     pass    9 min 46 s
==========================  ======  ======  ==========

Every passing run printed the lines below::

   cycle 370: LLR word of the vector accepted in cycle 50, latency 320, tag beef
   RESET_X PASS run traffic, 390 cycles checked, 1 LLR words
   cycle 560: LLR word of the vector accepted in cycle 390, latency 170, tag c0de
   cycle 633: reset released in mid-traffic
   cycle 977: LLR word of the vector accepted in cycle 657, latency 320, tag f00d
   RESET_X PASS run config, 996 cycles checked, 3 LLR words

The check failed on the faulty inputs of the next table. In the two copies
of the RTL, one configuration clock gate loses its reset enable (the
Vasteras-LSD Design Review, finding R4). In the copy of the first engine
netlist, the first reset stage of the engine is loaded with 1 instead of
``rst_n``, so the engine never resets. The outputs stay clean while idle in
all three, and the fault shows with the first vector.

=============================================  ======  ============================================================
faulty input                                   level   first error
=============================================  ======  ============================================================
``lsd_ingress``: ``config_accept`` only        rtl     ``cycle 370: llr_valid 0, word due 1`` (latency register at X)
``lsd_sequencer``: ``config_write`` only       rtl     ``cycle 370: llr_data holds X or Z while valid``
engine copy, ``reset_stage[0]`` loads 1        engine  ``cycle 370: llr_data holds X or Z while valid``
=============================================  ======  ============================================================

Placed top netlist
------------------

The placed top fails from the first cycle of the reset, with ``vec_ready``
high and ``chan_ready`` low in every cycle and ``llr_data`` all ones from
cycle 15::

   ERROR cycle 1: ready high within reset: chan_ready 0 vec_ready 1
   ERROR cycle 11: vec_ready 1 in frame phase 1
   ERROR cycle 15: llr_data not zero while not valid: ffffffffffffffffffffffffffffffffffffffffffffffffffff

The fault is in the netlist. The top synthesis hands ABC the five kit
libraries as separate Liberty files, and ABC finds no inverter or buffer in
the library it builds from them::

   ABC: Warnings: genlib library reader cannot detect the invertor gate.
   ABC: Some parts of the supergate-based technology mapper may not work correctly.

The mapped logic then loses its inversions. ``build/lsd_top/1_synth.v``
holds no inverter at all, and a small test function (``a & b & ~c & d``)
mapped in the same way comes out as ``(a & b) | (c & d)``. The path to
``vec_ready`` in cycle 2 is given in the next table. Each ``DFFHQN`` or
``SDFH`` register drives the inverse of its ``D`` input of the previous
cycle on ``QN``.

==================  ====================================================  =====
net                 driver                                                value
==================  ====================================================  =====
``stage_n[1]``      ``QN`` of the register loaded from ``rst_n``          1
``engine_rst_n``    ``QN`` of the register loaded from ``stage_n[1]``     0
``stage_n[3]``      ``QN`` of the register loaded from ``engine_rst_n``   1
``_4167_``          ``OR3`` of the three nets above                       1
``_4186_``          ``OR3`` of ``_3863_``, ``rst_n`` and ``_4167_``       1
``_0000_``          ``AOI21`` with ``_4186_`` on ``B``, ``D`` of          0
                    ``vec_ready$_DFF_P_``
``vec_ready``       ``QN`` of ``vec_ready$_DFF_P_``                       1
==================  ====================================================  =====

In the RTL the register loads ``rst_n & stage_n[1] & stage_n[2] &
stage_n[3]`` and further terms, which is 0 in reset. The netlist takes the
three stages in mixed polarity (``_4167_`` is 1 whenever stage 1 or stage 3
is low or stage 2 is high), so no reading of the ``QN`` polarities makes it
equal to the RTL. The same errors appear with and without the flop delay of
section 2.1, and in the placed netlists every clock pin is on ``clk`` or on
a clock gate output, so the failure is not a simulation race.

The engine synthesis merges the logic libraries into one file before ABC
and is not affected. Its netlist holds 6,949 ``INVx1`` cells and passes at
the level ``engine``. A copy of the top synthesis script with the engine's
merge and a single merged library in the ABC call maps 2,711 inverters and
passes at the level ``top`` (table above). The top synthesis needs the same
merge, and the top must be built again before the check can pass at the
level ``top``.

Scan shift
==========

Measurement
-----------

``checks/scan_shift.sh LEVEL [NETLIST]`` writes the netlist of the placed
database with ``write_verilog`` (or takes the one given) and simulates it in
Icarus with the kit models of section 2.1 and ``scan_en`` at 1. Every chain
gets its own pattern of runs of 16 to 143 equal bits, a few edges against the
chain length, which keeps the activity of the netlist and the run time low.
The testbench finds the single lag and polarity at which ``scan_out[k]``
repeats ``scan_in[k]`` and compares them with the expected ones. The lengths
are taken from the flow, as given in the next table, and their sum must
equal the number of ``SDFH`` cells in the netlist.

==========  ===========================================  ================================
level       expected length                              expected polarity
==========  ===========================================  ================================
engine      ``scan_chains.rpt`` beside the database      non-inverting (end buffer or
                                                         inverter)
top         ``chain N: M flops`` in ``place.log``        inverting for an odd length,
                                                         because no end cell is added
engine      1, through ``checks/scan_engine_stub.sv``    non-inverting
chains at
the top
==========  ===========================================  ================================

At the top, each engine is replaced by a stand-in with one flip-flop per
chain, so the top's wiring of chains 0 to 31 is checked together with its
own chains 32 to 35.

Results
-------

The results on ``build/lsd_engine/3_place.odb`` and
``build/lsd_top/3_place.odb`` are given in the next table. The engine run
took 75 s and the top run 8 s.

=========  ========================  ======================  ============
level      chains                    measured lag            polarity
=========  ========================  ======================  ============
engine     0 to 3                    2,380, 2,381, 2,381,    non-inverting
                                     2,381
top        32 to 35                  867, 867, 867, 865      inverting
top        0 to 31 (engine chains)   1 each                  non-inverting
=========  ========================  ======================  ============

The SI to QN path of ``SDFH`` inverts in the kit's Verilog model, and the
Liberty function (``next_state`` of ``IQN`` with ``SE`` high is ``!SI``)
agrees with it. The top's chains therefore invert from ``scan_in`` to
``scan_out``, unlike the engine's. The check accepts this, because no
document asks for non-inverting top chains.

The check failed on two scratch copies of the engine netlist. In the first,
the 4,000th ``SI`` pin of the netlist is tied low, and the pattern of that
chain is not found at its output. In the second, the ``SI`` nets of the
2,000th and 7,000th scan flops are exchanged, which moves the tails of two
chains onto each other, and neither pattern is found at its output::

   chain  1  expected  2381  measured  none  pattern not found at scan_out  FAIL
   chain  3  expected  2381  measured  none  pattern not found at scan_out  FAIL

SLVT share
==========

``checks/vt_share.tcl`` reads the database in ``CHECK_DB`` and counts the
logic cells by the suffix of their master (``_L``, ``_R``, ``_SL``). Taps,
fillers and decaps (LEF classes ``CORE WELLTAP`` and ``CORE SPACER``) are
counted apart, so that the share does not depend on the fill. The check
fails if SLVT cells are more than the specification's 32% of the logic cells
or if a cell has none of the three suffixes. ``VT_LIMIT_PCT`` gives another
limit.

The results are given in the next table.

==================================  ============  ======  ============
database                            logic cells   SLVT    result
==================================  ============  ======  ============
``build/lsd_engine/3_place.odb``    46,405        0.00%   pass
``build/lsd_top/3_place.odb``       12,114        0.00%   pass
scratch copy, 2 cells in 5 swapped  46,405        39.96%  fail
==================================  ============  ======  ============

The faulty copy was written by ``checks/faults.tcl``, which reads the SLVT
LEF into the engine database and swaps two logic cells in five to their SLVT
masters.

Engine utilization
==================

``checks/utilization.tcl`` divides the area of the standard cells, taps
included, and the SRAMs by the core area of the engine database. Fillers and
decaps are left out, so that the figure can be compared after the final
stage. The target is 53% with a band of 3 points (50% to 56%), and
``UTIL_TARGET_PCT`` and ``UTIL_BAND_PCT`` override them.

The results are given in the next table.

==================================  ============  ==========  ======  ======
database                            cells (um2)   SRAM (um2)  util.   result
==================================  ============  ==========  ======  ======
``build/lsd_engine/3_place.odb``    7,363.0       4,668.3     52.81%  pass
scratch copy, 3,118 BUFx16f added   8,363.1       4,668.3     57.20%  fail
==================================  ============  ==========  ======  ======

The core is 22,780.8 um2.

Routing layers
==============

``checks/routing_layers.tcl`` decodes every wire of the database in
``CHECK_DB`` (paths, vias and special wires) and counts the nets on each
layer by kind, as given in the next table. A via counts for both of its metal
layers. The check also fails if the database holds no routed signal net.

=======  ===================  ===========
level    signal and clock     supply
=======  ===================  ===========
engine   M1 to M6             M1 to M6
top      M1 to M7             M1 to M9
=======  ===================  ===========

No routed database of either level existed when the check was written. It was
run on the routed ``gcd`` design of the ORFS ASAP7 examples, built as a
scratch run under ``build/checks/routed``, where its signal and clock wires
use M1 to M5 and its supply M1 to M6, so it passed at both levels. A scratch
copy of that database with one signal net rerouted on M7 and another on M8
failed at the engine level on both nets and at the top level on the M8 net::

   FAIL  signal wires on M7 in 1 nets, e.g. _000_
   FAIL  signal wires on M8 in 1 nets, e.g. _001_
   routing_layers: FAIL, gcd (engine): signal and clock up to M6, supply up to M6

Bank access latency
===================

``checks/bank_latency.sh`` builds ``lsd_top`` with the real engines and the
assertion checker ``lsd_top_checker`` bound in Verilator (``--assert``). The
testbench ``checks/bank_latency_tb.sv`` sends one channel word and eight
vectors, one to each engine, each tagged with its engine. For every engine
it records the cycle of the result read in the request register and the
cycle in which the word with the engine's tag is in the response register,
and it requires exactly 7 cycles. A failed assertion fails the check too.
The run takes about 30 s, most of it in the build.

The check passed on the working tree, with 7 cycles for all eight engines
(for example engine 0 from cycle 331 to 338 and engine 7 from 359 to 366).
It failed on a scratch copy of ``lsd_top`` with a second hop register in the
spine at column 2, which delays columns 2 and 3 by one cycle::

   engine 1  column 1  request  335  response  342  latency 7  pass
   engine 2  column 2  request  339  response  347  latency 8  FAIL
   engine 3  column 3  request  343  response  351  latency 8  FAIL

The checker's ``a_read_at_column`` and ``a_write_at_column`` failed in the
same run.

Clock at the bank port
======================

Measurement
-----------

The port budgets count from the mean clock arrival at the engine's
registers, and the top's tree is balanced to it (Vasteras-LSD Flow, section
4). ``checks/port_clock.tcl`` reads a database after clock tree synthesis
with the slow views and the functional SDC with propagated clocks, and takes
the latency of every register from the sign-off script's clock arrival
procedures. It then finds the registers behind every bank input and in
front of every ``bank_rd_data`` bit, as given in the next table. The skew
limit is the 50 ps that the Vasteras-LSD Flow, section 4, allows against the
engine, and ``PORT_SKEW_PS`` overrides it.

=======  ======================================  ======================================
level    registers                               compared with
=======  ======================================  ======================================
engine   input and output registers of the       the mean arrival at all the engine's
         bank port                               registers
top      hop registers that drive or capture     arrival at the engine's ``clk`` pin
         each engine's bank pins                 plus ``ENGINE_INSERTION_PS``
=======  ======================================  ======================================

Results
-------

The flow had written no ``build/lsd_engine/4_cts.odb`` when the check was
written. It was run on a copy of the database after clock tree synthesis of
a development run of the engine back end (``build/back/lsd_engine/4_cts.odb``),
with placement parasitics and the clock wires estimated on M5. The arrivals
at SS are given in the next table.

========================  =========  ========  =========  ========
registers                 count      min (ps)  mean (ps)  max (ps)
========================  =========  ========  =========  ========
all registers and SRAMs   9,526      318.7     340.4      368.1
bank input registers      273        345.2     351.6      357.6
bank output registers     208        347.3     353.8      357.3
========================  =========  ========  =========  ========

Every port register lies within 17.2 ps of the mean, so the check passed. On
a scratch copy with four ``BUFx2`` cells in front of the clock pin of the
input register of ``bank_wr_en``, it failed::

   FAIL  request_wr_en$_SDFF_PN0_                 skew   +84.1 ps

The top level has no database after clock tree synthesis yet, so the top
part of the check has not been run.

Open items
==========

The items below were not met or not checked.

#. No routed database of the engine or the top existed, so the routing layer
   check has been run only on the scratch ``gcd`` design.
#. The clock check has been run only on the engine database of a
   development run, and its top part not at all.
#. The four-state reset check fails on the placed top, whose synthesis maps
   without inverters (section 2.3). The top synthesized again was judged
   before placement and scan stitching. No final netlist of either level
   existed, so none has been judged. ``make checks-fail`` covers the faulty
   RTL copies only, and the faulty engine netlist was run on its own.
#. The scan check does not check the order of the flops within a chain
   against the stitching, so two links exchanged inside one chain at equal
   positions would pass.
