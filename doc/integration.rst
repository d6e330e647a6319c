..
   ----------------------------------------------------------------------
   integration.rst
   Chip integration notes of Vasteras-LSD
   ----------------------------------------------------------------------

================================
Vasteras-LSD Integration Notes
================================

.. sectnum::

Design
======

The subsystem ``lsd_top`` is delivered as one hardened block for the
baseband chip, which places four of them. Each holds the ingress, the
scheduler, the crossbar and eight hardened ``lsd_engine`` partitions with
three ``fakeram7_64x256`` SRAMs each. It runs from one clock, ``clk``, at
800 MHz in functional mode and 100 MHz in scan shift, in ASAP7. Ports, word
formats and ordering rules are specified in the Vasteras-LSD Interface
document.

This is release 1.0, commit 8a72a0c. ``make signoff`` from a clean
checkout of it ended ``SIGNOFF PASS lsd_engine`` and ``SIGNOFF PASS
lsd_top`` with every own check passing, and ``signoff run --release``
passed at both levels (Vasteras-LSD run record "Release 1.0: make signoff
from a clean checkout"). Its engine is R-12's, figure for figure. Its top followed R-13 to R-15
and ended within 9 ps of R-15 (setup +31.2 ps at SS against +40.0, hold
+2.6 ps at FF against +1.2; port skew 45.9 ps against 46.2; IR and power
unchanged to the tenth); a figure marked R-15 below is the working
build's, and the README of the repository gives the release's. The open
items are listed in section 13. The hand-off views were last built by
``make handoff`` on the release run's build (36 views; sizes in the run
record), after the views of section 12.

Hand-off views
==============

``make handoff`` writes the views of both levels to
``build/handoff/lsd_engine`` and ``build/handoff/lsd_top`` and lists them in
``build/handoff/manifest.txt``. The target depends on the final databases
and GDS of both levels, so a missing stage is built first. ``make signoff``
builds the two levels in the intended order, the top against the routed
engine's views, and should run before it. The views of each level are given
in the next table, where ``LEVEL`` is ``lsd_engine`` or ``lsd_top``.

================================  ==============================================  ============================
file                              content                                         written by
================================  ==============================================  ============================
``LEVEL.odb``                     final database                                  final stage (copy)
``LEVEL.gds``                     layout, the top's with the eight engines        gds stage (copy)
                                  merged in
``LEVEL.lef``                     abstract with pins, obstructions and supply     ``physical.tcl``
                                  pins
``LEVEL.pins.txt``                pins by edge and layer, read from the LEF       ``pins.py``
``LEVEL.v``                       gate-level netlist without taps, fill and       ``physical.tcl``
                                  decap
``LEVEL.pg.v``                    gate-level netlist of every instance, with      ``physical.tcl``
                                  supply pins
``LEVEL.spef``                    extracted parasitics                            final stage (copy)
``LEVEL_MODE_CORNER.lib``         timing view, modes ``func`` and ``shift``,      ``liberty.tcl``
                                  corners SS, TT and FF
``LEVEL.MODE.sdc``                self-contained constraints                      ``sdc.tcl``
``constraints/*.sdc``             the constraint files as committed               copy
``lsd_engine.budgets.txt``        the engine's port budgets                       ``budgets.py``
================================  ==============================================  ============================

The scripts are in ``flow/handoff`` and the make rules in
``flow/handoff.mk``. Each timing view is written in an OpenROAD session with
one corner and one mode loaded, from the SPEF and with the clock propagated
(``::clock_tree_built`` = 1). Its SDC sets no driving cell, because
``write_timing_model`` would count the clock port's driver into every arc.
The engine's SDC leaves the driver out when ``::lsd_abstract_views`` is set,
and the top's SDC is read as a run-time copy without its
``set_driving_cell`` line. The top's views time each engine by the engine's
hand-off view of the same corner and mode.

``write_timing_model`` gives input checks and arcs as scalars, taken at the
slew that the constraints put on each input, which without a driving cell
is a sharp edge. Every input pin of a view but ``clk`` therefore carries a
``max_transition`` of 320 ps, the limit that the kit gives every cell pin
(``flow/view_limits.tcl``), so that the level above buffers its wires to
it and its timing checks it. Within that limit the scalars can still be off
by the slew's effect on the first cells inside; ``make flat-timing``
measures what remains. The same limit is on the engine views that the top
flow and its sign-off use.

OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so with ``scan_en`` held high the chains that start or end behind a
clock gate had no arcs (one ``scan_in`` and three ``scan_out`` pins of the
engine, 32 scan pins of the top). The shift views are therefore written
with ``scan_en`` free of its case analysis, and hold the functional arcs as
well as the scan arcs. The script fails if any signal pin but ``clk`` is left
without an arc, ``scan_en`` in func mode excepted.

The kit has one set of extraction rules, so each level has one SPEF, which
serves all three corners. The SDC files of the hand-off are written by
``write_sdc`` after the committed SDC is read on the final database with all
three corners loaded and ``::clock_tree_built`` set to 1. They therefore hold
the propagated clock and, for every port delay, the register clock pin
nearest the mean clock arrival as its reference pin. They source no file.
``::lsd_abstract_views`` is left unset, so every input keeps its
``BUFx2_ASAP7_75t_L`` driver as at sign-off. The committed files source the
sign-off installation's ``sdc.tcl`` for ``at_mean_arrival``, which the
integrator does not need with the written files.

The manifest gives each view's source stage, size and sha256 checksum. The
script that writes it fails, and writes nothing, if a view is missing, empty,
of the wrong kind or not listed.

Outline and pins
================

Outline
-------

The outlines are given in the next table (R-08 and R-10, read from the
hand-off LEFs).

================  ======================  ==========================================
block             outline (um)            content
================  ======================  ==========================================
``lsd_top``       564.192 x 426.060       core inset 0.540 um, engines in two rows
``lsd_engine``    123.660 x 195.210       core inset 2.160 um, SRAMs on the east edge
================  ======================  ==========================================

The north engines ``u_engine_0`` to ``u_engine_3`` are placed R0 at
y = 218.970 um and the south engines ``u_engine_4`` to ``u_engine_7`` MX at
y = 11.880 um, at x = 25.056, 158.544, 292.032 and 425.520 um. The spine
between the rows spans y = 207.090 um to 218.970 um.

Top-level pins
--------------

The signal pins of ``lsd_top`` are given in the next table, from
``lsd_top.pins.txt`` of the R-10 database. Positions are pin centres along
the edge, y on the west and east edges and x on the north and south edges.
Every pin is 0.240 um deep, 0.024 um wide on M4 and M5 and 0.032 um wide on
M6.

=======  ================================  =====  ======  ==================
edge     port                              pins   layers  position (um)
=======  ================================  =====  ======  ==================
west     ``vec_valid``                     1      M4      12.876
west     ``vec_ready``                     1      M6      13.648
west     ``vec_data[255:0]``               256    M4 M6   14.364 to 206.096
west     ``scan_in[35:32,23:16,7:0]``      20     M4 M6   208.092 to 215.676
west     ``clk``                           1      M6      213.008
west     ``scan_out[35:32]``               4      M4 M6   216.080 to 217.212
west     ``rst_n``                         1      M6      217.616
west     ``scan_en``                       1      M4      217.980
west     ``chan_valid``                    1      M4      219.948
west     ``chan_ready``                    1      M6      220.752
west     ``chan_data[255:0]``              256    M4 M6   221.484 to 413.200
north    ``scan_out[15:0]``                16     M5      109.548 to 510.876
east     ``llr_valid``                     1      M4      22.284
east     ``llr_data[207:0]``               208    M4 M6   24.080 to 403.740
east     ``scan_in[31:24,15:8]``           16     M4 M6   208.092 to 218.000
south    ``scan_out[31:16]``               16     M5      109.548 to 510.876
=======  ================================  =====  ======  ==================

Buses alternate between M4 and M6, bit 0 nearest the south end. The
supply pins are the ``VDD`` and ``VSS`` straps on M7, M8 and M9 (182 and 184
shapes in the abstract).

Engine pins
-----------

The engine's pins matter only where the engine is timed or checked on its
own. They are all on M5 and are given in the next table (R-08).

=======  ============================================================  ==================
edge     ports                                                         position (um)
=======  ============================================================  ==================
north    ``bank_rd_data[207:0]``                                       3.180 to 84.828
south    ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``bank_wr_*``,      3.180 to 85.356
         ``clk`` (61.836), ``bank_rd_en``, ``bank_rd_addr[5:0]``,
         ``scan_out[3:0]``
=======  ============================================================  ==================

The supply pins are 36 straps of each net on M6.

Placement on the chip
=====================

The subsystem is placed with its west edge against the QR unit, whose
outputs drive the channel and vector ports, and its east edge faces the
decoder across a routing channel. Both west ports are valid/ready, and the
east port has no ready, so the decoder must take every LLR word.

The port budgets of the top are given in the next table. Delays count from
the mean clock arrival at the top's registers (section 5), with a
``BUFx2_ASAP7_75t_L`` driving every input and 10 fF on every output.

=====================================  ============  ============  ===========
ports                                  mode          input (ps)    output (ps)
=====================================  ============  ============  ===========
every input but ``clk``                func          0 to 500
every output                           func                        0 to 625
every input but ``clk``                shift         0 to 4,000
every output                           shift                       0 to 5,000
=====================================  ============  ============  ===========

The QR unit has 500 ps from its clock edge to a west pin, wire included, and
the decoder has 625 ps from an east pin to its capture register. Every
output comes straight from a register, and both west ports are registered
at the pins.

The engine scan outputs leave on the north and south edges, so the chip must
route 16 pins on M5 away from each of those edges. The top's own
``scan_out[35:32]`` and the scan inputs of engines 0, 1, 4 and 5 are on the
west edge, and the scan inputs of engines 2, 3, 6 and 7 on the east edge,
in the spine band.

The top routes signals on M1 to M7 and carries its power mesh on M8 and M9.
The abstract blocks M1 to M9 over the whole outline, so the chip routes no
signal across the subsystem. Its supply joins the subsystem at the M9
straps through the bumps of section 8.

Clock
=====

``clk`` enters on the west edge at y = 213.008 um on M6, in the spine band.
Its pin capacitance is 3.85 fF in the top's SS view (R-10). A trunk of
repeaters runs along the spine to one tap per engine column, and each tap
clocks its column's two engines and the top's register groups that
exchange data with them (Specification, section Clocking).

The insertion delay and skew are given in the next table as published, at
SS unless stated. The top's clocks check passes (R-15).

==================================  =========================  ==========
figure                              value                      run
==================================  =========================  ==========
top clock latency, sign-off         649.5 ps; TT 512.9 ps,     R-15
                                    FF 438.1 ps
top clock skew, sign-off            68.3 ps                    R-15
port-register skew                  46.2 ps; TT 36.3 ps,       R-15
                                    FF 30.0 ps; limit 62.5 ps
clock slew at TT                    43.3 ps (limit 60 ps)      R-15
engine clock latency, sign-off      325.9 ps                   R-12
engine clock skew, sign-off         55.7 ps                    R-12
engine port-register skew           24.0 ps                    R-12
==================================  =========================  ==========

The top's register groups are clocked within 0 to 20 ps of the engines'
bank-port registers on both sides of each port (``make hier-clock``, R-15:
request side +5.2 to +16.4 ps, return side +5.1 to +17.7 ps at SS and FF).

The timing views of both levels carry the clock as ``min_clock_tree_path``
and ``max_clock_tree_path`` of ``clk``, given for a rising edge in the next
table (hand-off views of R-10 and R-08, section 12; the views built from
R-12 and R-15 were not read for this table).

======  ======================  ======================
corner  ``lsd_top`` (ps)        ``lsd_engine`` (ps)
======  ======================  ======================
SS      519.8 to 927.4          229.6 to 297.5
TT      395.7 to 724.6          175.2 to 234.9
FF      324.3 to 614.3          143.8 to 199.3
======  ======================  ======================

The port delays of section 4 count from the subsystem's mean register
arrival, so the chip's tree must clock the QR unit's output registers and
the decoder's input registers with the same insertion delay as the
subsystem's registers (649.5 ps at SS in R-15). Any difference moves the
budgets by the same amount.

Reset and start-up
==================

``rst_n`` is synchronous and active low. It is registered twice at the top
and twice again in every engine, and the top's own logic sees it through
four stages as well, so every register leaves reset in the same cycle. It
is timed as a data input with the west budget. The cycles after reset are
given in the next table (Interface, section 6.1), for ``rst_n`` low in cycle
*e*, or low in cycle *r* - 1 and high in cycles *r* to *r* + 3.

==================================================  ===================
event                                               cycle
==================================================  ===================
``chan_ready`` and ``vec_ready`` low                *e* + 1 on
``llr_valid`` low                                   *e* + 2 on
frame phase 0                                       *r* + 4
``vec_ready`` first high                            *r* + 4
``chan_ready`` first high                           *r* + 5
``llr_data`` all zero while ``llr_valid`` is low    every cycle but
                                                    *e* + 2 to *e* + 9
                                                    for every low *e*
==================================================  ===================

Reset discards every vector in flight and restores the default
configuration. The SRAM contents are not cleared, so every channel index
must be written again before a vector uses it.

Configuration packet
====================

A configuration packet is a word on the vector port with bit 255 set. Its
fields are given in the next table (Interface, section 3.3). Each field is
clamped to its legal range.

============  ==================  ==========  ========
bits          field               legal       default
============  ==================  ==========  ========
[5:0]         node budget *B*     8 to 32     32
[12:8]        LLR scaling *S*     1 to 16     16
[24:16]       output latency *L*  170 to 320  320
============  ==================  ==========  ========

A packet applies to every vector accepted after it. ``vec_ready`` stays low
until every earlier vector has left the east port and the new values are in
force (Interface, section 5.3), so no search runs with mixed settings. The
LLR word of a vector accepted in cycle *a* appears in cycle *a* + *L*.

Power
=====

The supply is ``VDD`` at 0.70 V nominal (TT) and ``VSS``. The power on the
sign-off workload at TT is given in the next table.

====================  ==============  =====
block                 power           run
====================  ==============  =====
``lsd_top``           278.9 mW        R-15
of which engines      262.8 mW        R-15
``lsd_engine``        32.8 mW         R-12
====================  ==============  =====

Each SRAM is counted at 4 mW while active, as the specification assumes, so
these figures are estimates in their SRAM share.

The supply is assumed to enter from the chip's bump array on M9, each rail
every 50 um in x and y, with each bump under a 16 um pad on an M9 strap of
its net (``flow/top/pdn.tcl``). The points are recorded in
``signoff/lsd_top.sources.toml``, three along the strap under each pad, and
are given in the next table.

=====  =====  ==============================  ==============================
net    bumps  columns, x (um)                 rows, y (um)
=====  =====  ==============================  ==============================
VDD    88     11, from 19.290 to 519.290      8, from 25.000 to 375.000
VSS    88     11, from 31.790 to 531.790      8, from 50.000 to 400.000
=====  =====  ==============================  ==============================

The M8 and M9 straps are 1.6 um wide, M8 at a pitch of 12.5 um and M9 at
25 um for each net, and the M7 straps 0.544 um at 10.8 um. The static IR-drop limit of 3% for each
rail is shared between the levels as given in the next table
(``signoff/*.limits.toml``).

===============  ==========  ==================================  =====
level            limit       measured                            run
===============  ==========  ==================================  =====
``lsd_engine``   0.8%        0.24% on VDD, 0.21% on VSS          R-12
``lsd_top``      2.2%        1.75% on VDD, 1.71% on VSS          R-15
===============  ==========  ==================================  =====

The drop figures rest on the power estimate above.

Scan
====

The subsystem has 36 scan chains, shifted with ``scan_en`` high at 10 ns.
Chain 4\ *e* + *k* is chain *k* of engine ``u_engine_e``, and chains 32 to
35 are the top's own. They are given in the next table (own scan check on
the final databases, R-08 and R-10; the top's chains again on R-15).

========  ==============  =============  ============  =============  ==============
chains    content         flops          ``scan_in``   ``scan_out``   polarity
========  ==============  =============  ============  =============  ==============
0 to 7    engines 0, 1    2,420 each     west          north          non-inverting
8 to 15   engines 2, 3    2,420 each     east          north          non-inverting
16 to 23  engines 4, 5    2,420 each     west          south          non-inverting
24 to 31  engines 6, 7    2,420 each     east          south          non-inverting
32 to 35  top             867, 867,      west          west           inverting
                          867, 865
========  ==============  =============  ============  =============  ==============

Every flip-flop is a scan flip-flop (``SDFHx1`` to ``SDFHx3``). The top's
chains invert from ``scan_in`` to ``scan_out``, because ``SDFH`` inverts
from ``SI`` to ``QN`` and the chains have odd lengths with no end cell. The
engine's chains end in a buffer or an inverter that makes them
non-inverting. No reset or clock is bypassed in test.

Corners and modes of the views
==============================

The timing views are written at the corners given in the next table, each
from the kit's LVT Liberty of that corner.

======  ====================  =============================================
corner  conditions            use
======  ====================  =============================================
SS      0.63 V, 100 C         setup and hold
TT      0.70 V, 25 C          power, reference
FF      0.77 V, 0 C           hold
======  ====================  =============================================

``fakeram7_64x256`` has a typical view only, which is read at every corner
with derates of 0.90 and 1.10 in place of the cells' 0.95 and 1.05. Every
figure on a path through an SRAM is therefore an estimate. The engine's
port arcs start or end at registers, not at SRAM pins.

The two modes are given in the next table. Both set 40 ps of setup and
10 ps of hold uncertainty and no multicycle or false path.

======  ========  ==================  =====================================
mode    period    ``scan_en``         port delays
======  ========  ==================  =====================================
func    1.25 ns   case analysis 0     as in section 4
shift   10 ns     case analysis 1,    40% of the period at inputs, 50% at
                  free in the views   outputs
======  ========  ==================  =====================================

The worst slack in ps at sign-off, on each level's extracted database with
5% OCV, and in flat timing of the top with the eight engines' netlists and
SPEF files (``make flat-timing``), is given in the next table (engine
R-12, top R-15 with the R-12 engines).

======  ======  ===================  ===================  ===================
mode    corner  engine               top                  flat
                setup / hold         setup / hold         setup / hold
======  ======  ===================  ===================  ===================
func    SS      +14.6 / +24.2        +40.0 / +27.6        +13.3 / +24.2
func    TT      +324.8 / +13.1       +132.5 / +10.1       not run
func    FF      +427.7 / +3.1        +190.5 / +1.2        +158.4 / +1.2
shift   SS      +4,617.6 / +24.2     +4,415.0 / +27.6     +4,379.5 / +27.6
shift   TT      +4,721.5 / +13.1     +4,507.5 / +10.1     not run
shift   FF      +4,777.7 / +3.1      +4,565.5 / +1.2      +4,528.8 / +1.2
======  ======  ===================  ===================  ===================

TNS is 0 in every cell that was run.

Engine port budgets
===================

The engine's bank port is registered at its pins on both sides, and every
hop of the top spans one engine column, so one set of budgets holds for all
eight placements (Vasteras-LSD Flow, section 4). The budgets are given in
the next table, from ``signoff/lsd_engine.toml`` as written to
``lsd_engine.budgets.txt``. Delays count from the register clock pin
nearest the engine's mean clock arrival.

======  ======================================  ===========  ===========  ======================
mode    ports                                   input (ps)   output (ps)  environment
======  ======================================  ===========  ===========  ======================
func    bank port inputs                        20 to 600                 ``BUFx2_ASAP7_75t_L``
func    ``rst_n``, ``scan_en``, ``scan_in``     0 to 600                  ``BUFx2_ASAP7_75t_L``
func    ``bank_rd_data``, ``scan_out``                       0 to 600     10 fF
shift   bank port inputs                        20 to 4,000               ``BUFx2_ASAP7_75t_L``
shift   ``rst_n``, ``scan_en``, ``scan_in``     0 to 4,000                ``BUFx2_ASAP7_75t_L``
shift   ``bank_rd_data``, ``scan_out``                       0 to 5,000   10 fF
======  ======================================  ===========  ===========  ======================

The bank port's minimum input delay of 20 ps is the request hop's
earliest change after the engine's mean clock arrival (Vasteras-LSD
Specification, Clocking); the reset and scan inputs keep 0. Named entries
in ``signoff/lsd_engine.toml`` give these ports their own budget, and a
named entry binds before ``"*"``, in ``budgets.py`` as in sign-off.

``budgets.py`` compares every pin of the engine's LEF with the hand-off SDC
of each mode and fails on a port whose delays, driver or load differ from
these budgets. On the clean run of c2389a3, whose configuration gave every
input the bank port's 20 ps, it failed on the 12 reset and scan entries
(``rst_n``, ``scan_en``, ``scan_in[0:3]`` in both modes: SDC 0 ps, budget
20 ps) and wrote no budgets; with the named entries it passed (22 rows).

Hand-off trial
==============

The view scripts were run on the final databases of R-08 and R-10 with
2 threads, through ``make handoff`` into a scratch folder with the final
databases and GDS marked as up to date (``make -o``), so that no stage ran
again. The run took 661 s on a shared machine and wrote the 36 views of the
manifest, 280 MB for the engine and 290 MB for the top. The sessions took
the times and wrote the views given in the next table.

==========================  ===============  =================================
session                     time             views
==========================  ===============  =================================
engine abstract, netlists   8 s              LEF 82 kB, netlists 7.1 MB and
                                             13.9 MB
engine SDC                  80 s (func),     248 kB (func), 217 kB (shift)
                            93 s (shift)
engine timing view          40 s to 55 s     391 kB to 393 kB each
top abstract, netlists      6 s              LEF 139 kB, netlists 2.3 MB and
                                             14.0 MB
top SDC                     34 s (func),     335 kB each
                            39 s (shift)
top timing view             18 s to 21 s     583 kB to 588 kB each
copies                      under 10 s       engine database 105 MB, GDS
                                             75 MB, SPEF 89 MB; top database
                                             116 MB, GDS 126 MB, SPEF 42 MB
==========================  ===============  =================================

``make handoff`` was run again on the final databases of R-12 (engine)
and R-15 (top), in the working build with every stage up to date, and
wrote the 36 views of the manifest at commit 418ab71 (with the pending
list's change not yet committed): engine database
100 MB, GDS 72 MB, SPEF 87 MB, LEF 82 kB, timing views 391 kB to 393 kB;
top database 115 MB, GDS 122 MB, SPEF 38 MB, LEF 142 kB, netlists 2.4 MB
and 14.0 MB, timing views 583 kB to 586 kB; each top timing view took 11
to 15 s. The checks below were made on the trial's views of R-08 and R-10
and were not repeated on these.

The following was checked on the trial's views.

#. Both netlists without supply pins are byte-identical to the final
   stages' ``6_final.v``.
#. Each level was timed at SS on its database and SPEF twice, once with the
   hand-off SDC and once with the committed SDC and ``::clock_tree_built``
   set. In func mode the worst setup and hold slack agreed exactly (engine
   +10.83 ps and +16.00 ps, top -114.52 ps and -44.61 ps). In shift mode
   hold agreed and setup differed by 0.02 ps at the engine and 0.45 ps at
   the top, because the hand-off SDC keeps the reference pin chosen with all
   three corners loaded.
#. The engine's func views have the input arcs and clock tree paths of
   ``make engine-routed-views``. Their clock-to-output arcs are later by
   21.0 ps to 39.4 ps at SS, 15.2 ps to 36.3 ps at TT and 11.5 ps to
   34.6 ps at FF, because that target reads the SDC before the SPEF
   (section 13).
#. Every check was seen to fail on a faulty input. The manifest failed on
   a deleted netlist, an empty pin table and an unlisted Liberty file, and
   on a run before the pin tables were written. ``budgets.py`` failed on an
   SDC copy with one input delay of 550 ps and one output's delays removed.
   ``pins.py`` failed on a LEF copy with one pin moved off the edge.
   ``liberty.tcl`` failed on a top SDC with a second ``set_driving_cell``
   and on an engine SDC that sets the driver whatever the switch.
   ``sdc.tcl`` failed on an engine SDC whose port delays name no reference
   pin. The arc check of ``liberty.tcl``, run alone on the shift views
   written with ``scan_en`` held, found 5 engine and 33 top pins without an
   arc, ``scan_en`` among them.

No tool other than OpenROAD read the views, the GDS was not compared with
the database, and the netlist with supply pins was not run through LVS.

Open items and estimates
========================

``signoff/pending`` has no row. The items below were found in the
closure runs or in the hand-off trial.

#. The hand-off views of the release run were not compared with flat
   timing, nor read by a tool other than OpenROAD.
#. A ``make signoff`` from empty takes about 7.5 hours on a 15-core
   machine, most of it in the top's three full detailed routes (route
   stage, ECO and fix stage).
#. Top hold at FF passes with +1.2 ps (R-15, sign-off and flat timing),
   a thin margin.
#. The top's hand-off views of R-15 were written and listed in the
   manifest, but were not compared with flat timing, as those of R-10
   were in the trial above; the comparison of that trial stands for the
   view scripts only.
#. The views under-state an output with a long wire to its pin. At SS the
   engine view of R-08 gave ``scan_out[0]`` 456 ps at 10 fF, against
   518.5 ps in ``report_checks`` on the same database, whose path had
   126 ps in the wire from the chain's end buffer to the pin. The top now
   puts a repeater at each engine output with a load more than 100 um
   away, and flat timing with the netlists and SPEF files, which does not
   depend on the views, passes at SS and FF in both modes (R-15).
#. The shift views are written with ``scan_en`` free, so each arc covers the
   scan and the functional paths at that pin (section 2).
#. The abstracts list the implant layers LVTN and LVTP among their
   obstructions, because ``write_abstract_lef -bloat_occupied_layers``
   covers every layer that holds a shape.
#. Every timing figure on a path through an SRAM rests on its typical-only
   view, and every power and drop figure on the 4 mW assumed for each SRAM,
   so both are estimates.
