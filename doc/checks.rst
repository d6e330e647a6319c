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

Timing across the hierarchy
===========================

Measurement
-----------

Each level is timed alone, against the port budgets of the Vasteras-LSD
Flow, section 4. ``checks/flat_timing.tcl`` and ``checks/hier_clock.tcl`` time
``lsd_top`` and its eight engines as one design in OpenSTA instead, so every
path across an engine pin sees the wires and clock trees of both levels. The
two scripts share ``checks/flat_common.tcl``. ``checks/flat_timing.sh`` runs
each ``sta`` session with 4 threads and fails it after 3,600 s
(``FLAT_TIMEOUT_S``). A session takes about 10 GB, so the sessions wait for
each other on a lock file (``FLAT_LOCK``, default
``/tmp/lsd_flat_sta.lock``). A session reads one mode at one corner, as
given in the next table, because the delays of several corners loaded into
one session are mixed.

==============  ==============================================================
input           content
==============  ==============================================================
Liberty         the kit libraries listed by ``flow/engine.tcl`` at SS or FF,
                and the typical view of ``fakeram7_64x256`` at both corners
netlists        the engine netlist first, then the top netlist, linked as
                ``lsd_top``
parasitics      the top SPEF, then the engine SPEF once for every engine with
                ``read_spef -path u_engine_N``
constraints     the top SDC of the mode, read after ``::clock_tree_built`` is
                set, with clocks propagated, and the engine's SRAM derate of
                0.90 (early) and 1.10 (late)
==============  ==============================================================

The top SPEF is read first, because each engine SPEF joins its port nets to
the top's nets at the engine pins. The 5% derates come from the top SDC,
which lacks the SRAM derate of the engine SDC, so the check adds it.

The top SDC's port budgets count from the register nearest the mean clock
arrival of all registers in the session. In the flat session these are
mostly engine registers, while the top's own sign-off counts only the top's
registers. The top's ports are therefore timed here against a reference
that differs from the top's sign-off by about the difference between the
engine and top insertion delays that ``hier_clock.tcl`` prints.

``make flat-timing`` (``flow/flat.mk``) runs ``func`` and ``shift`` at SS
and FF, and ``make hier-clock`` runs ``func`` at SS and FF. The inputs and
the limit are set by the variables in the next table, given to make or in
the environment. Reports and logs are written to ``build/flat``.

====================  =================================  ===================================
variable              default                            content
====================  =================================  ===================================
``FLAT_ENGINE_V``     ``build/lsd_engine/6_final.v``     engine netlist
``FLAT_ENGINE_SPEF``  ``build/lsd_engine/6_final.spef``  engine SPEF, read for every engine
``FLAT_TOP_V``        ``build/lsd_top/6_final.v``        top netlist
``FLAT_TOP_SPEF``     ``build/lsd_top/6_final.spef``     top SPEF, ``none`` for a top that
                                                         has not been extracted
``FLAT_MODES``        ``func shift``                     modes of ``flat-timing``
``FLAT_CORNERS``      ``SS FF``                          corners of both targets
``HIER_WINDOW_PS``    ``20``                             window of ``hier-clock``
``FLAT_ENGINES``      ``u_engine_0`` to ``u_engine_7``   engines whose SPEF is read
``FLAT_SDC``          ``constraints/lsd_top.MODE.sdc``   top SDC
``FLAT_INPUTS_ONLY``  ``0``                              ``1`` stops after the input checks,
                                                         for ``flat-fails``
====================  =================================  ===================================

Both checks fail on the input faults given in the next table. A session
that gets past them still prints its figures. ``FLAT_TOP_SPEF=none`` always
leads to a fault, because the top's nets then have no parasitics.

==============================================  =================================================
message                                         fault
==============================================  =================================================
``missing file``                                an input file is missing
``lsd_top does not link``                       the link of ``lsd_top`` fails
``no timing view for``                          a cell other than a tap, filler or decap has no
                                                Liberty view
``listed twice``                                an engine is listed twice in ``FLAT_ENGINES``
``is no linked lsd_engine instance``            a listed engine is no linked ``lsd_engine``
``names that match nothing``                    a SPEF or SDC name matches nothing
``loaded drivers without full parasitics``      a loaded driver has no or partial parasitics
==============================================  =================================================

A driver whose net has no load needs no parasitics, so it is only counted.
Each engine has 136 of them, the unused outputs of its SRAMs.

``flat_timing.tcl`` also holds the top to the engine's bank input budget.
For every engine it takes the earliest change at the bank inputs, at the
drivers' outputs so that the wire to the pin counts in its favour, and
subtracts the mean of that engine's register clock arrivals (midway
between early and late). The budget is the minimum input delay of the
bank inputs in the engine's SDC of the same mode, read from the file; a
file without it fails the check. On release 1.0's databases at FF the
smallest offset was 25.2 ps (``u_engine_4``), and a copy of the SDC with a
budget of 30 ps failed the check. The mean leaves out the registers that
no clock reaches in the mode (behind the clock gates in ``shift``, see
below), whose arrivals STA gives as infinite, and prints their count; an
infinite or unset arrival at a driver is not taken as the earliest
change. Before this, on the clean run of c2389a3, the session stopped in
``shift`` at SS and FF on the infinite arrivals (``domain error``) and the
check failed without a verdict; with them left out it passed at SS
(61,936 of the 77,440 engine registers without a clock arrival).

``flat_timing.tcl`` passes when no fault is found, every engine's offset
reaches the budget, and both the setup and the hold WNS are positive. It
prints the figures of the next table. In ``shift`` mode the clock gates'
enables are held at 1, and OpenSTA then passes no clock edge through
them, so the registers behind the engines' clock gates are not timed in
that mode here; sign-off times them at each level. The
worst setup and hold paths (``full_clock_expanded``) are written to
``.paths.rpt`` and the drivers without parasitics to ``.annotation.rpt``.

===============================================  ===================================================
figure                                           content
===============================================  ===================================================
``unloaded``, ``unannotated``, ``partial``       drivers without parasitics in the top and in each
                                                 engine, with no load, loaded, or partly annotated
``setup_wns_ps``, ``setup_tns_ps``               worst and total negative setup slack
``setup_viol``                                   endpoints with negative setup slack
``hold_wns_ps``, ``hold_tns_ps``, ``hold_viol``  the same for hold
``mean_ps``, ``earliest_ps``, ``offset_ps``      per engine, its mean register clock arrival, the
                                                 earliest change at its bank inputs, and their
                                                 difference against the budget
===============================================  ===================================================

``hier_clock.tcl`` takes the arrival of every register's active clock edge
from the sign-off script's ``::clock_arrival::latencies``, midway between
its early and late arrival. Each engine's bank port is judged on two
sides. The request side pairs the top's registers that launch into its
``bank_wr_*``, ``bank_rd_en`` and ``bank_rd_addr`` pins (``get_fanin``)
with the engine's registers that capture from them. The return side pairs
the top's registers that capture from its ``bank_rd_data`` pins
(``get_fanout``) with the engine's registers that launch into them. The
figures are given in the next table.

================================================================  ==============================================
figure                                                            content
================================================================  ==============================================
``side``                                                          ``request`` or ``return``
``top_regs``, ``top_min``, ``top_mean``, ``top_max``              number of the top's registers and their
                                                                  arrival
``engine_regs``, ``engine_mean``                                  number of the engine's registers and their
                                                                  mean arrival
``difference``                                                    top mean less engine mean on the request
                                                                  side, engine mean less top mean on the
                                                                  return side
``top registers``                                                 mean arrival at all registers of the top
================================================================  ==============================================

The windows are one-sided (Specification, section Clocking), because the
engine's port budgets assume data that changes no earlier than its own
mean register clock. The check fails when a difference lies below 0 or
above ``HIER_WINDOW_PS`` (20 ps), so the top's request registers are never
clocked before the engine's and its return registers never after.

Figures that rest on the typical-only SRAM model are estimates. These are
the slacks of paths into and out of the SRAMs and the arrivals at the SRAM
clock pins.

Results
-------

No final netlist and SPEF of the top existed when the checks were written,
so both were run on development inputs. The engine was the routed engine of
a development run (``build/back/lsd_engine``, from an older netlist with the
same ports). The top was the placed top (``build/lsd_top/3_place.v`` of
21:15), which has no clock tree and no SPEF (``FLAT_TOP_SPEF=none``). The
figures describe these inputs and not the design.

Both checks failed on these inputs, as they must. The top has 11,834 loaded
drivers without full parasitics. Each engine has 212 partly annotated
drivers, its ``bank_rd_data`` and ``scan_out`` pins, whose nets continue in
the top. Every other loaded driver of the engines was annotated. In the top,
``clk`` drives 3,463 clock pins straight from the port's
``BUFx2_ASAP7_75t_L`` with a slew of 9.3 ns at SS, which gives the slacks of
the next table.

=====  ======  ==========  ===============  ==========  ==========  ===============  ==========
mode   corner  setup WNS   setup TNS        setup       hold WNS    hold TNS         hold
               (ps)        (ps)             endpoints   (ps)        (ps)             endpoints
=====  ======  ==========  ===============  ==========  ==========  ===============  ==========
func   SS      -2,224.4    -64,828,833.5    63,420      -1,927.1    -94,296,702.1    63,635
func   FF      -393.7      -593,487.2       7,828       -816.3      -35,750,043.2    63,667
shift  SS      +3,375.8    0                0           -1,927.1    -13,830,868.8    9,945
shift  FF      +4,830.8    0                0           -816.3      -5,974,127.8     9,961
=====  ======  ==========  ===============  ==========  ==========  ===============  ==========

The worst hold path runs in both modes from a spine hop register
(``u_xbar_hop_3``) to an input register of ``u_engine_3``, whose clock comes
later through the engine's tree, driven with that slew. The worst setup
path at FF starts at ``scan_in[33]``, whose input delay counts from an
engine register (``u_engine_0/u_llr_unit``), as described above.

The arrivals at the bank port are given in the next table. All eight
engines gave the same figures, because the top's clock reaches every engine
pin over one net without wires.

======  ========  =========  ===========  ===========  ============  ===========  ==========
corner  top side  top side   engine side  engine side  difference    skew (ps)    engine
        regs      mean (ps)  regs         mean (ps)    (ps)                       insertion
                                                                                  (ps)
======  ========  =========  ===========  ===========  ============  ===========  ==========
SS      480       3,599.9    480          4,537.5      +937.5        947.9        4,529.1
FF      480       1,972.4    480          2,289.6      +317.2        326.8        2,275.8
======  ========  =========  ===========  ===========  ============  ===========  ==========

The mean insertion delay of the top's 3,466 registers was 3,601.3 ps at SS
and 1,972.6 ps at FF.

The sessions ran one at a time. A session took 811 s (func, SS), 753 s
(func, FF), 277 s (shift, SS) and 299 s (shift, FF) for ``flat_timing.tcl``
and 512 s (SS) and 485 s (FF) for ``hier_clock.tcl``, and used at most
9.5 GiB of memory.

A second run took later inputs, the final engine netlist and SPEF of 21:03
and a netlist written by OpenROAD (``write_verilog``) from the top's
database after clock tree synthesis (``build/lsd_top/4_cts.odb`` of 22:13),
still without a top SPEF. These copies are kept under ``build/flat/dev``.
Again only the 212 port drivers of each engine were partly annotated. The
arrivals at the bank port are given in the next table. The top's wires are
missing, so the top's arrivals lack their wire delay and the differences
are indications only.

==============  =========  ===========  ===========  ===========  ==========  ==========
engine          top side   engine side  difference   difference   skew at SS  engine
                mean at    mean at      at SS (ps)   at FF (ps)   (ps)        insertion
                SS (ps)    SS (ps)                                            at SS (ps)
==============  =========  ===========  ===========  ===========  ==========  ==========
``u_engine_0``  579.4      623.0        +43.6        +31.2        119.7       608.6
``u_engine_1``  574.2      643.6        +69.4        +46.3        149.9       629.2
``u_engine_2``  582.7      663.1        +80.4        +53.5        137.0       648.7
``u_engine_3``  596.6      607.3        +10.7        +10.3        118.2       592.9
``u_engine_4``  579.7      621.4        +41.7        +30.4        153.1       607.0
``u_engine_5``  582.7      643.6        +60.8        +41.1        123.2       629.2
``u_engine_6``  584.6      642.7        +58.1        +40.4        115.9       628.2
``u_engine_7``  596.6      607.3        +10.7        +10.3        118.2       592.9
==============  =========  ===========  ===========  ===========  ==========  ==========

The check failed for six engines at both corners. Only the engines of
column 3 lie within 30 ps, and the engines of columns 1 and 2 are clocked
latest. The mean insertion delay of the top's registers was 582.6 ps at SS
and 347.0 ps at FF. ``flat_timing.tcl`` gave a setup WNS of +10.9 ps at
``func`` and SS, on a path inside ``u_engine_0``, and a hold WNS of
-115.2 ps on 1,090 endpoints, the worst on a scan path inside the top's
ingress, which has no wires in this run. These sessions took 231 s and
333 s (``hier_clock.tcl`` at SS and FF) and 311 s (``flat_timing.tcl``).

``make flat-fails`` runs the checks on the faulty inputs of the next table,
written to ``build/flat/fails``, and passes only if each run fails with its
expected message. It passed on the first development inputs in 1,221 s.

===================  ======================================  =========================================================
check                faulty input                            message
===================  ======================================  =========================================================
``flat_timing.tcl``  ``FLAT_ENGINE_SPEF`` names an absent    ``missing file build/flat/dev/fails/absent.spef``
                     file
``flat_timing.tcl``  top netlist given as engine netlist     ``no timing view for lsd_engine``
``flat_timing.tcl``  ``u_engine_8`` listed instead of        ``u_engine_8 is no linked lsd_engine instance of lsd_top``
                     ``u_engine_7``
``flat_timing.tcl``  ``u_engine_6`` listed twice             ``u_engine_6 listed twice in FLAT_ENGINES``
``flat_timing.tcl``  ``u_engine_7`` left out                 ``... u_engine_7 (57315)``, its loaded drivers
``flat_timing.tcl``  top SDC with ``set_load`` on the        ``SDC names that match nothing: 1, first: Warning 366:
                     absent port ``llr_ready``               lsd_top.func.sdc line 39, port 'llr_ready' not found.``
``hier_clock.tcl``   ``HIER_WINDOW_PS=0``                    ``outside the 0 to 0 ps window``
===================  ======================================  =========================================================

The last three runs also reported the faults of the development inputs, so
for them the expected message, and not the failure alone, shows that the
fault was found.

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
#. The checks of timing across the hierarchy have run only on development
   inputs without a top SPEF, so neither has passed. With the top's clock
   tree, six engines were clocked 40 to 80 ps later than the top's
   registers at their bank ports.
