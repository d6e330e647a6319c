..
   ----------------------------------------------------------------------
   flow.rst
   Implementation flow of the engine partition
   ----------------------------------------------------------------------

===================
Vasteras-LSD Flow
===================

.. sectnum::

Design
======

The engine partition ``lsd_engine`` is hardened once and placed eight times
in ``lsd_top``. It is implemented in ASAP7 at 800 MHz with the project's own
Yosys and OpenROAD scripts, which run from the repository root under make.
Synthesis maps the RTL to LVT cells. The floorplan places the three
``fakeram7_64x256`` SRAMs in a column on the east edge, the pins on the north
and south edges and the tap cells, and swaps every flip-flop for its scan
twin. The power grid follows, and placement then stitches four scan chains,
repairs slew, capacitance and setup, and legalizes the cells. Clock tree synthesis,
routing and the views for the top come later and are not described here.

Each stage is one script and writes one database under
``build/lsd_engine``, as given in the next table.

============================ ============================== ======================= ========================
target                       script                         database                reports
============================ ============================== ======================= ========================
``make engine-synth``        ``flow/synth.tcl``             ``1_synth.v``           ``synth_stat.rpt``,
                                                                                    ``synth_summary.rpt``
``make engine-floorplan``    ``flow/floorplan.tcl``         ``2_1_floorplan.odb``   ``floorplan.log``
``make engine-pdn``          ``flow/pdn.tcl``               ``2_2_pdn.odb``         ``pdn.log``
``make engine-place``        ``flow/place.tcl``             ``3_place.odb``         ``place_summary.rpt``,
                                                                                    ``place_setup.rpt``,
                                                                                    ``place_drv.rpt``,
                                                                                    ``place_power.rpt``,
                                                                                    ``scan_chains.rpt``,
                                                                                    ``3_place.png``
                             ``flow/check_place.tcl``       reads ``3_place.odb``   ``place_check.log``
``make engine-check``        ``flow/check_floorplan.tcl``   reads ``3_place.odb``   console
``make place-check``         ``flow/check_place.tcl``       ``PLACE_CHECK_ODB``     ``*_check.log``
``make ci``                  ``flow/ci.mk``                 all of the above        ``build/ci``
============================ ============================== ======================= ========================

Make variables
==============

The make variables are given in the next table. Settings of the design itself
are in ``flow/engine.tcl`` and not on the command line.

==================== ==================================== ==========================================
variable             default                              use
==================== ==================================== ==========================================
``NUM_THREADS``      8                                    ``set_thread_count`` of every OpenROAD run
``ENGINE_F``         ``rtl/engine.f``                     RTL list file, one path per line
``ENGINE_DIE``       empty                                outline ``"width height"`` in um, for a
                                                          development netlist only
``BUILD_DIR``        ``build``                            the stage folder is
                                                          ``BUILD_DIR/lsd_engine``
``FLOW_HOME``        ``/opt/orfs/flow``                   ASAP7 platform files, read in place
``CHECK_ODB``        ``BUILD_DIR/lsd_engine/3_place.odb`` database held by ``engine-check``
``PLACE_CHECK_ODB``  ``BUILD_DIR/lsd_engine/3_place.odb`` database held by ``place-check``
``PLACE_CHECK_SDC``  ``constraints/lsd_engine.func.sdc``  SDC read by ``place-check``
``PLACE_CHECK_LIBS`` empty                                Liberty files read after the kit's
``PLACE_CHECK_GRID`` ``0.054 0.048``                      macro origin grid ``"x y"`` in um
==================== ==================================== ==========================================

A stage runs again when the content of its inputs changes, not their dates.
Before each stage, make writes the sha256 sums of the stage's inputs (scripts,
settings, SDC files, RTL files and the previous stage's database) to a
``.sums`` file, which keeps its date while the sums are unchanged. A stage
that succeeds copies the sums to its ``.stamp`` file, and the stage runs
again only when the ``.sums`` file is newer than the stamp or the database is
missing. A new file in the list, another list file or another ``ENGINE_DIE``
therefore reruns synthesis or the floorplan. Synthesis writes the same
netlist for the same input, so a rerun that changes nothing stops there. This
was seen on the stand-in, where synthesis was forced to run again and the
floorplan was then left alone.

Settings
========

The settings are kept in ``flow/engine.tcl`` by stage. The main values are
given in the next table.

====================== ====================== ==============================================
setting                value                  note
====================== ====================== ==============================================
Vt                     LVT                    SS Liberty for mapping and repair
dont-use               ``*x1p*``, ``*xp*``,   DFFHQx4 has no scan twin, and SDF and ICG
                       ``DFFHQx4``,           cells come only from the flow and the RTL
                       ``SDF*``, ``ICG*``
die                    123.660 x 195.210 um   section 3.1
core margin            2.16 um                8 rows, a multiple of the 48 nm M4 pitch
SRAM orientation       R0                     pins on the west edge, facing the logic
SRAM halo              2.0 um                 rows are cut and no cell is placed in it
SRAM gap               4.0 um                 between the channel and vector banks
pin layer              M5                     request pins south, ``bank_rd_data`` north
routing layers         M2 to M6
taps                   25 um                  ``TAPCELL_ASAP7_75t_L``, also as end cap
rails                  M1, M2                 0.018 um wide, pitch 0.54 um
M5 straps              0.12 um                pitch 5.4 um, over the SRAMs too
M6 straps              0.288 um               pitch 5.4 um, supply pins
placement density      0.60
setup repair           on                     ``repair_timing`` at SS after placement
utilization            53% +/- 3              held by ``engine-check``
scan chains            4
====================== ====================== ==============================================

Outline
-------

The outline is set from the placed engine so that cell and macro area fill
53% of the core. The first placement of the engine RTL in the estimated
outline of 113.076 um by 178.200 um held 12,063 um2 of cells and SRAMs, which
is 64% of its 18,911 um2 core. Both sides of the core were therefore scaled by
the same factor of 1.097, which keeps the top's aspect ratio, and rounded to
the site width and the row height. This gives a die of 123.660 um by
195.210 um and a core of 22,781 um2. The SRAM column needs 3 x 46.8 um plus
the gap and the halos, about 145 um of the core's 190.9 um height. The
placement figures are given in section 8.

Port budgets
============

The bank port is registered at the engine pins on both sides, and every hop
register of the top is at most one engine column (about 125 um) from the pin
it serves. The same input and output delays therefore hold for all eight
placements, the south row being the north row mirrored about the x axis. The
delays count from the mean clock arrival at the engine's registers, and the
top's tree is balanced to the engine's insertion delay.

The setup share of each side is given in the next table, at SS with the 5%
late derate. The period less the 40 ps setup uncertainty leaves 1,210 ps for a
hop, which is split about evenly. The top's side is estimated from the kit's
cells and the M5 resistance of 19 ohm/um, and the engine's side was measured
on the placed engine (section 8). Each side needs less than half of its
share, so the budget also covers a pin anywhere along the engine edge, a
detour around the spine's congestion and the hold buffers at the engine
inputs.

=============================================== ============ ============
item                                            input (ps)   output (ps)
=============================================== ============ ============
top: hop register clock to output               65
top: 125 um on M4 to M6 with two repeaters      80           80
top: clock skew allowed against the engine      50           50
top: capture register setup                                  30
top: total, estimated                           195          160
budget given to the top (``-max``)              600          600
engine: share left after the budget             610          610
engine: worst port path after placement         158          254
=============================================== ============ ============

The minimum input delay of the data, address and enable inputs is 20 ps in
both modes. A request hop register is clocked 0 to 20 ps after the engine's
input registers (Vasteras-LSD Specification, section Clocking), which lie
within a few ps of the engine's mean at FF, and its output is the ``QN`` of
an ``SDFHx1_ASAP7_75t_L`` followed by an inverter, about 55 ps at FF with the
early derate. The flat timing of release 1.0 at FF put the earliest change
at any engine input 25.2 ps after that engine's mean clock arrival
(``u_engine_4``, from a hop whose group is clocked early against the
midpoint by the 5% derate), and between 25 and 65 ps at the other seven
engines. The engine's own hold analysis places the same change at its
reference register's early arrival, about 9 ps before the mean at FF, plus
the budget. ``make flat-timing`` fails when any engine's bank inputs change
less than the budget after its mean, in both modes at SS and FF, and it
times every hold path through the engine inputs. The
minimum of 0 ps with which release 1.0 was built assumed a hop with no
clock-to-output and no wire, and cost 1,132 of the tree stage's hold buffers at the
engine's inputs (runs/2026-12-23-hold-recovery.rst). ``rst_n``, ``scan_en``
and ``scan_in`` keep a minimum of 0 ps, and the outputs too. The engine's
earliest output change is its output register's clock-to-output, so an
output minimum of 0 leaves the hold check at the return hop register to the
top. In shift mode every port uses 40% of the
10 ns period as input delay and 50% as output delay, as the specification
sets for the scan ports.

Constraints
===========

The constraints are in ``constraints/lsd_engine.func.sdc`` and
``constraints/lsd_engine.shift.sdc``, which both source
``constraints/lsd_engine.common.sdc``. They are written in ps and fF. The two
modes differ as given in the next table.

======================= ============================ ============================
item                    func                         shift
======================= ============================ ============================
``clk`` period          1,250 ps                     10,000 ps
``scan_en``             case analysis 0              case analysis 1
input delay ``-max``    600 ps                       4,000 ps (40%)
output delay ``-max``   600 ps                       5,000 ps (50%)
input delay ``-min``    20 ps (bank), 0 ps (others)  20 ps (bank), 0 ps (others)
output delay ``-min``   0 ps                         0 ps
======================= ============================ ============================

Both modes set 40 ps setup and 10 ps hold uncertainty, a
``BUFx2_ASAP7_75t_L`` driver on every input, 10 fF on every output, derates of
0.95 and 1.05 on cell and net delays and of 0.90 and 1.10 on the SRAM cells,
which have only a typical view. The port delays take the words of
``at_mean_arrival clk`` from the sign-off script, which give ``-clock clk``
before the clock tree and add a reference pin after it. A flow that reads the
SDC after clock tree synthesis must set ``::clock_tree_built`` to 1 first, and
the SDC then also sets the clock propagated.

Stages
======

Synthesis
---------

``read_slang`` reads the files of the list file, with the SRAM and the cells
read before as Liberty black boxes, so the clock gates instantiated in the RTL
(``ICGx1_ASAP7_75t_L`` behind ``lsd_clock_gate``) are kept as they are. The
design is flattened, and Yosys's generic synthesis runs without its own ABC
pass (``-noabc``). Registers are renamed after the wires they drive before
``dfflibmap``, which gives names such as ``u_search.phase[0]$_SDFF_PN0_`` that
an equivalence check can match. Flip-flops map to ``DFFHQNx1``. ABC maps the
logic with the platform's area script at a 1,250 ps target and without the
adder map.

ABC stops with status B when it is given the four logic libraries as separate
files, so they are merged into one run-time copy under
``build/lsd_engine/lib``. ABC leaves long buffer chains on high-fanout nets
(20 stages on one select of the search). The floorplan removes all buffers
from synthesis and ``repair_design`` rebuilds the trees after placement.

Floorplan
---------

The SRAMs are found by their master and told apart by ``channel``,
``vector`` and ``result`` in their instance paths. They stand flush with the
core's east edge in R0, the channel bank at the bottom (next to the spine in
the north row), the vector bank above it and the result bank at the top. Their
y origins are multiples of 48 nm, so that their M4 pins lie on the M4 tracks.
The pins are placed one by one on M5 tracks between the core's west edge and
the SRAM halo, with bits in rising order from west to east and ``clk`` at the
centre of the south edge.

``scan_replace`` fails on ASAP7, so ``flow/scan_swap.tcl`` rebuilds every
``DFFHQNx1``, ``DFFHQNx2`` and ``DFFHQNx3`` as ``SDFHx1``, ``SDFHx2`` or
``SDFHx3`` of the same name. ``D``, ``CLK`` and ``QN`` keep their nets, ``SE``
is tied to ``scan_en`` and ``SI`` is left open until placement. Any other
flip-flop stops the stage.

Power grid
----------

The grid has M1 and M2 rails on every row and M5 and M6 straps at a 5.4 um
pitch over the whole core, the SRAMs included. The SRAMs' M4 supply bars are
joined to the M5 straps by a macro grid. The supply pins are the M6 straps.
The grid stops at M6, so the via spacing trap above M6 applies only to the
top's grid.

Placement
---------

Ports are buffered, and global placement runs at a density of 0.60 with one
site of padding. ``flow/scan_stitch.tcl`` then cuts the scan flops into four
stripes of equal count from west to east. Chain *k* runs through stripe *k*
in rows of 5.4 um, turning at the stripe edges, from ``scan_in[k]`` to
``scan_out[k]``. The tie cell that held ``scan_out[k]`` low is removed.

``SDFH`` inverts from ``SI`` to ``QN`` in the kit's Verilog model, so a chain
of *n* flops inverts *n* times. The last flop drives the output through a
``BUFx2_ASAP7_75t_L`` when *n* is even and an ``INVx2_ASAP7_75t_L`` when *n*
is odd, so every chain is non-inverting from ``scan_in`` to ``scan_out``. The
chain order is written to ``scan_chains.rpt``.

``scan_en`` is left free of its case analysis until ``repair_design`` has
built its buffer tree, because ``buffer_ports`` and ``repair_design`` skip a
net under case analysis. The reports are taken with the functional SDC as
written. The placed layout is drawn to ``3_place.png`` by KLayout.

Floorplan check
===============

``make engine-check`` reads the placed database and ``flow/engine.tcl`` and
holds them to the rules given in the next table. It prints one line for each
check and exits with 1 if any fails or if the database is missing.

=================== =======================================================
check               rule
=================== =======================================================
utilization         cell and macro area over core area within 53% +/- 3
SRAMs               three instances, one for each bank, fixed, in R0
SRAM pins           every signal pin within 1 um of the SRAM's west edge
SRAM column         same x, at most 0.5 um from the core's east edge,
                    channel, vector and result banks from south to north
halo                no cell and no row within 2.0 um of an SRAM
pins                request pins south, ``bank_rd_data`` north, ``clk`` within
                    0.5 um of the south edge's centre, all on M5, supply pins
                    on M6, bus bits in rising order from west to east
routing layer       M6 in the settings and in the database
taps                a tap cell in every row
scan                no flip-flop without scan, four chains from ``scan_in[k]``
                    to ``scan_out[k]`` through ``SI`` pins only, every scan
                    flop in a chain, chains non-inverting, every ``SE`` fed by
                    ``scan_en``
=================== =======================================================

The check was seen to fail on a scratch copy of the placed stand-in with the
channel bank turned to MY. The copy was written by a short OpenROAD script
that reads the database, sets the instance to PLACED, calls
``setOrient MY``, sets it back to FIRM and writes it under
``build/flowdev``. ``make engine-check CHECK_ODB=build/flowdev/rotated.odb``
then failed with exit status 2 and these lines::

   FAIL  sram_channel_orient          u_channel_bank.u_ram is MY
   FAIL  sram_channel_pins_west       u_channel_bank.u_ram signal pins within 1 um of its west edge
   FAIL  sram_channel_east_edge       33.264 um from the core's east edge
   FAIL  sram_channel_halo_cells      6330 cells within 2.000 um _28033_ _28034_ _28035_
   FAIL  sram_channel_halo_rows       181 rows within 2.000 um
   FAIL  sram_column                  west edges at 30.902 64.152 um
   check_floorplan: FAIL, 6 checks failed on build/flowdev/rotated.odb

Runs
====

The runs below were made on this machine with ``NUM_THREADS`` = 8. The engine
RTL changed between runs, so each is named by its flip-flop count.

Stand-in
--------

Before the engine RTL was available, the flow was developed on a stand-in
netlist kept under ``build/flowdev`` (the ports of the engine, the three SRAMs
behind their wrappers, one clock gate and a pipeline of 16 lanes of 8-bit
products). It ran with ``BUILD_DIR=build/flowdev`` and
``ENGINE_DIE="99.576 178.2"``, which sizes the outline for the smaller
netlist. The figures are given in the next table.

========================== ===============
figure                     stand-in
========================== ===============
cells after synthesis      29,395
flip-flops                 3,074
cells after placement      31,945
cell area                  4,018.0 um2
utilization                52.44%
setup WNS / TNS at SS      +301.4 ps / 0
``engine-check``           pass
run time to the check      117 s
========================== ===============

Engine RTL
----------

The first placement of the engine RTL, in the estimated outline and without
setup repair, missed setup by 866 ps. Its worst path ran from the search
phase register through a chain of 20 buffers that ABC had left on one select
of high fanout. The floorplan now removes the synthesis buffers, and
``repair_design`` rebuilds the trees after placement. That alone made the
worst path longer, because ``repair_design`` repairs slew and not delay, but it
halved the total. A first ``repair_timing`` at SS after ``repair_design``
brought the worst slack to -350 ps. The runs on the first RTL with 9,912
flip-flops are compared in the next table. All three used the outline of
113.076 um by 178.200 um.

====================================== =========== ============ ==============
flow                                   cells and   setup WNS    setup TNS
                                       SRAM (um2)  at SS (ps)   at SS (ns)
====================================== =========== ============ ==============
ABC buffers kept, ``repair_design``    11,972      -865.5       -3,560.4
ABC buffers removed, ``repair_design`` 11,985      -1,110.0     -1,761.1
as above, then ``repair_timing``       12,063      -349.9       -652.8
====================================== =========== ============ ==============

The outline was then set as in section 3.1, and the flow as it now stands was
run on later states of the RTL, three of which are given in the next table.
Synthesis took 44 to 64 s, the floorplan and the grid under 10 s each, and
placement 175 s on the latest RTL, most of it in ``repair_timing``. On the
state before it (9,409 flip-flops, WNS -9.1 ps), ``make engine-check`` took
239 s from the RTL to the verdict.

========================== ================ ================ ================
figure                     9,115 flops      9,286 flops      9,474 flops
========================== ================ ================ ================
cells after synthesis      41,224           44,030           46,383
cell area after synthesis  5,796.8 um2      6,088.7 um2      6,354.6 um2
clock gates                80               80               80
cells after placement      44,189           47,185           49,232
cell area after placement  6,876.0 um2      7,186.7 um2      7,385.7 um2
utilization                50.68%           52.04%           52.91%
setup WNS at SS            -452.8 ps        -20.2 ps         -3.2 ps
setup TNS at SS            -736.3 ns        -3.7 ns          -0.05 ns
slew violations left       20, to 3.5 ps    5, to 0.5 ps     none
static drop VDD / VSS      2.70% / 2.78%    2.25% / 2.34%    1.45% / 1.34%
place stage                472 s            271 s            175 s
``engine-check``           not run          pass             pass
========================== ================ ================ ================

On the latest RTL the worst path runs from ``u_search.path_select[6]`` to a
value register of ``u_search.u_path_store``. The four chains hold 2,368 or
2,369 flip-flops each, and the placed layout is shown in
``build/lsd_engine/3_place.png``. The static drop was estimated with
OpenSTA's default switching activity, which gives 65 mW for the engine, and
with 4 mW on each SRAM.

Sign-off's early run (``signoff run signoff/lsd_engine.toml --early
build/lsd_engine/3_place.odb``) on the second RTL passed the lock, tap,
constrained and exceptions checks in both modes. Its ``sdc`` check failed
only on the port items, as shown below, because the engine's sign-off
configuration gives no ``[[timing.port]]`` entry::

   fail input_delay/func: bank_rd_addr[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 0.6] ns as written at SS)
   fail output_delay/func: bank_rd_data[0], ... no [[timing.port]] gives output_ns (the SDC has [0, 0.6] ns as written at SS)
   fail driver/func: bank_rd_addr[0], ... driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver
   fail load/func: bank_rd_data[0], ... no [[timing.port]] gives load_ff (the SDC has 10)

Flow checks
===========

SDC names
---------

OpenSTA only warns when a name in an SDC matches nothing, for example
``[WARNING STA-0366] port 'x' not found.``, with other numbers for pins,
instances, nets, clocks and libraries. Make therefore scans the log of every
engine stage, of every view session and of every placement check for a
warning that ends in ``not found.`` and fails the stage when it finds one.
The stamp of a failed stage is not written, so the stage runs again at the
next call.

Placement checks
----------------

After placement, ``make engine-place`` runs ``flow/check_place.tcl`` on
``3_place.odb`` with the functional SDC. The script prints one line for each
check given in the next table and exits with 1 if any fails.

=================== =======================================================
check               rule
=================== =======================================================
endpoints           every endpoint of the timer, register data pin and
                    output port that is not held constant has a finite setup
                    required time
macro_status        every block instance is FIRM or LOCKED
macro_in_core       every block instance lies inside the core
macro_grid          every block's lower-left corner lies on the grid of
                    ``PLACE_CHECK_GRID`` counted from the die origin
                    (0.054 um by 0.048 um in the engine)
macro_overlap       no other block or cell overlaps a block
supply_pins         every power pin is on ``VDD`` and every ground pin on
                    ``VSS``
supply_VDD,         ``check_power_grid`` finds every shape and instance of
supply_VSS          the net connected
=================== =======================================================

The endpoint check reads the slack of each endpoint, because
``check_setup -unconstrained_endpoints`` printed nothing for an output port
without an output delay in OpenROAD 26Q2. Unloaded cell outputs (the unused
read bits of the SRAMs) are endpoints to the timer and are left out. Note
that ``unset_output_delay`` removes a delay only when it is given the same
``-clock`` as the ``set_output_delay``. With the shift SDC the check found
8,152 scan inputs without a required time on an earlier placed engine, all
of them behind a clock gate or fed from such a flop (section 11, item 4), so
the engine is checked in functional mode only.

``make place-check`` runs the same script on any placed database. For the
top it is called as below, with the log written beside the database::

   make place-check PLACE_CHECK_ODB=build/lsd_top/3_place.odb \
       PLACE_CHECK_SDC=constraints/lsd_top.func.sdc \
       PLACE_CHECK_LIBS=build/lsd_engine/views/lsd_engine_SS.lib \
       PLACE_CHECK_GRID="0.432 0.27"

Faults
------

Each check was seen to fail on a scratch copy under ``build/ci_faults``,
which is not kept in the repository. The databases were written by a short
OpenROAD script from a placed engine, to which ``global_connect`` had been
applied first, and the SDC files are copies of
``constraints/lsd_engine.*.sdc`` with one edit. Unchanged, the connected
database passed every check. The faults and the checks that failed are
given in the next table. Every run of ``make place-check`` and of ``make
engine-floorplan`` below ended with exit status 2.

====================================================== ========================
fault                                                  failed
====================================================== ========================
both ``set_output_delay`` lines of ``scan_out`` left   endpoints
out of the functional SDC
``bank_rd_en`` written as ``bank_rd_enable`` in the    SDC names, in
functional SDC                                         ``engine-floorplan``
                                                       and ``place-check``
channel bank set to PLACED                             macro_status
channel bank moved 0.027 um west                       macro_grid
result bank moved 2.97 um east                         macro_in_core
vector bank moved 9.984 um south onto the channel bank macro_overlap
``VDD`` pin of one tap cell disconnected               supply_pins
a 1 um by 0.1 um M6 shape of ``VDD`` between straps    supply_VDD
====================================================== ========================

The lines that failed were these::

   FAIL  endpoints                4 of 28565 without a required time (9163 constant) {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}
   [WARNING STA-0366] port 'bank_rd_enable' not found.
   build/ci_faults/stage/lsd_engine/floorplan.log: SDC names that match nothing
   FAIL  macro_status             1 not FIRM or LOCKED {u_channel_bank.u_ram PLACED}
   FAIL  macro_grid               1 off the 0.054 x 0.048 um grid {u_channel_bank.u_ram at 88.209 2.16}
   FAIL  macro_in_core            1 outside the core u_result_bank.u_ram
   FAIL  macro_overlap            2 overlaps {u_channel_bank.u_ram and u_vector_bank.u_ram} {u_vector_bank.u_ram and u_channel_bank.u_ram}
   FAIL  supply_pins              1 of 88384 not on VDD or VSS TAP_TAPCELL_ROW_0_1_2558/VDD
   [WARNING PSM-0038] Unconnected shape on net VDD at (50.000um, 57.213um) - (51.000um, 57.313um), layer: M6.
   FAIL  supply_VDD               check_power_grid returned PSM-0069

An SDC name that does not parse is an error rather than a warning, and stops
the stage by itself. ``bank_rd_adr[*]`` in place of ``bank_rd_addr[*]``
stopped ``read_sdc`` in ``make place-check`` with
``Error: lsd_engine.func.sdc, 30 stoi``.

Continuous integration
======================

``.ci/run`` checks that the tools are installed and calls ``make ci``, whose
rules are in ``flow/ci.mk``. The steps are given in the next table. The
function runs start beside the engine flow, and the steps that call make run
one at a time because each rewrites the content stamps of the engine stages.
A step passes on exit status 0, and a sign-off run also needs the verdict
SIGNOFF PARTIAL. After the first failure no further step is started, and the
last line gives the counts (``9 passed, 0 failed``). ``make ci-quick`` runs
the same steps without the mutants.

================= ==================================================== ========
step              command                                              time (s)
================= ==================================================== ========
model             ``python3 -m unittest discover model``               1
engine-function   ``signoff run signoff/lsd_engine.toml --only``       358
                  ``lock,design,bench,mutants -j 4``
top-function      the same for ``signoff/lsd_top.toml`` with ``-j 7``  760
engine-place      ``make engine-place``, placement checks included     860
engine-views      ``make engine-views``                                18
top-synth         ``make top-synth``                                   6
engine-early      ``signoff run signoff/lsd_engine.toml --early``      70
                  ``build/lsd_engine/3_place.odb``
top-early         ``signoff run signoff/lsd_top.toml --early``         26
                  ``build/lsd_top/1_synth.v``
engine-check      ``make engine-check``                                12
================= ==================================================== ========

The times are those of a fresh clone on the 15-core runner, which took
931 s in all. In that run ``flow/place.tcl`` had the ``global_connect`` of
section 11, item 10, and ``make -k`` let the flow go on after the engine's
mutants failed (24 of 30 caught, 26 needed). Run as committed on a later
RTL, CI stopped after 628 s with ``2 passed, 2 failed``, because the
engine's mutants caught only 25 of 30 and the placement check failed on the
supply pins. Each
``signoff run`` writes to its own folder under ``build/ci``, beside the step
logs.

Open items
==========

The items below are not met or were not checked at this stage.

#. Setup at SS misses by 3.2 ps (TNS 0.05 ns) after placement on the latest
   RTL. The clock tree stage repairs again, with SLVT cells allowed up to the
   specification's 32%, of which none are used yet.
#. Hold is not repaired before the clock tree, and the fast corner is not
   loaded yet. With ideal clocks at SS, the first flop of chain 0 misses hold
   by 4.3 ps from ``scan_in[0]``, whose minimum input delay is 0. The SRAM
   inputs need about 50 ps of hold at every corner, and no area is reserved
   for their buffers beyond the 0.60 placement density.
#. The static drop estimate of 1.45% is above the engine's 0.8% limit. It rests
   on default activity, the worst point lay in the logic and not over the
   SRAMs on the first RTL, and the average drop is 0.10%. The strap pitch stays at 5.4 um until
   sign-off's power figures are known.
#. ``scan_en`` drives the test enable of every clock gate. With ``scan_en``
   held at 1 in shift mode, OpenSTA passes no clock edge through the gates, so
   the flow's own shift-mode reports leave the gated registers untimed.
   Sign-off times them.
#. The chains are non-inverting by the kit's Verilog model of ``SDFH``. The
   Liberty function of ``SDFH`` gives ``QN`` equal to ``SI`` in shift, so a
   tool that reads the Liberty sees the odd chains (ending in an inverter) as
   inverting. No chain has been flushed in simulation yet.
#. The outline of 123.660 um by 195.210 um is larger than the specification's
   estimate of 113 um by 178 um, because the engine's cells take about
   7,400 um2 instead of 6,000 um2. The top's die grows to about 565 um by
   426 um.
#. The engine's sign-off configuration needs ``[[timing.port]]`` entries
   for the budgets of section 4: ``input_ns = [0.0, 0.6]`` and
   ``output_ns = [0.0, 0.6]`` in ``func``, ``input_pct = [0.0, 40.0]`` and
   ``output_pct = [0.0, 50.0]`` in ``shift``, each with the driver
   ``BUFx2_ASAP7_75t_L`` and ``load_ff = 10``. Until then the ``sdc`` check
   fails on the port items.
#. Every stage reads ``flow/engine.tcl``, so a change to any setting reruns
   synthesis too.
#. Clock tree synthesis, routing, the engine's timing views and
   ``make signoff`` are not written yet. When they are, the SDC is read again
   after the tree with ``::clock_tree_built`` set to 1.
#. Placement leaves the supply pins of the cells that it inserts (port
   buffers, repair and scan buffers) unconnected, because ``global_connect``
   runs only in the power grid stage. On the engine placed from the committed
   RTL, ``check_place.tcl`` found 5,412 of 94,994 supply pins off ``VDD`` and
   ``VSS``, so ``make engine-place`` fails. With ``global_connect`` added
   before ``write_db`` in a scratch copy of ``flow/place.tcl``, the check
   passed. The top's placed database shows the same fault (13,174 of 56,576
   pins).

Clock tree, routing and GDS
===========================

The placed engine is taken to a routed, filled and streamed layout by three
more stages and two steps that read their result. Each stage is one script
that writes one database under ``build/lsd_engine``, with the same content
stamps as the stages before it. The targets are given in the next table.

============================== ============================== ========================= ==========================
target                         script                         writes                    reports
============================== ============================== ========================= ==========================
``make engine-cts``            ``flow/cts.tcl``               ``4_cts.odb``             ``cts_summary.rpt``,
                                                                                        ``cts_skew.rpt``,
                                                                                        ``cts_setup.rpt``,
                                                                                        ``cts_hold.rpt``,
                                                                                        ``cts_drv.rpt``
``make engine-route``          ``flow/route.tcl``             ``5_1_grt.odb``,          ``route_summary.rpt``,
                                                              ``5_route.odb``           ``route_congestion.rpt``,
                                                                                        ``route_drc.rpt``,
                                                                                        ``route_antennas.rpt``
``make engine-eco``            ``flow/eco_extract.tcl``,      ``5_route.spef``,         ``eco_summary.rpt``,
                               ``flow/eco.tcl``               ``5_2_eco.odb``           ``eco_drc.rpt``
``make engine-final``          ``flow/final.tcl``             ``6_final.odb``,          ``final_power.rpt``,
                                                              ``6_final.def``,          ``final_ir_VDD.rpt``,
                                                              ``6_final.v``,            ``final_ir_VDD.csv``,
                                                              ``6_final.spef``          the same for VSS
``make engine-timing``         ``flow/final_timing.tcl``      reads ``6_final.odb``     ``timing_func.rpt``,
                                                                                        ``timing_shift.rpt``,
                                                                                        ``timing_MODE_paths.rpt``
``make engine-gds``            KLayout, ``def2stream.py``     ``6_final.gds``           ``gds.log``
``make engine-routed-views``   ``flow/engine_views.tcl``      ``views/*.lib``,          ``views.log``
                                                              ``views/*.port_clock``,
                                                              ``views/lsd_engine.lef``
============================== ============================== ========================= ==========================

``make engine-back`` runs the GDS and the timing reports and every stage
before them.

Settings
--------

The settings of these stages are given in the next table. They are set in the
scripts, next to the commands that use them.

======================== ============================== =====================================================
setting                  value                          note
======================== ============================== =====================================================
corners in repair        SS and FF                      both loaded in one session, the SRAM's typical view
                                                        in each
clock wire estimate      M5, 19 ohm/um                  ``set_wire_rc -clock -layer M5``
clock tree buffer        ``BUFx12_ASAP7_75t_L``         root and every level
sink clusters            12 sinks, 30 um                ``-sink_clustering_size``, ``-max_diameter``
dummy loads              none                           see section 10.2
SRAM clock               own ``BUFx12`` a bank          beside the nearest leaf buffer, from its input
setup margin             10 ps after the tree,          ``repair_timing -setup_margin``
                         5 ps at global route
hold margin              5 ps after the tree, at        ``repair_timing -hold_margin``, with ``scan_en`` free;
                         global route and in the ECO,   20 ps more hold uncertainty on the SRAM clock pins
                         at every endpoint
hold buffers             up to 40% of the cells         ``-max_buffer_percent``
signal layers            M2 to M6                       M1 for pin access in detailed routing
clock layers             M4 to M6
global route reserve     M2 0.50, M3 0.30,              ``set_global_routing_layer_adjustment``
                         M4 to M6 0.20
decap and fill           ``DECAPx1`` to ``DECAPx10``,   every gap, decap first, before detailed routing
                         ``FILLER``, ``FILLERxp5``
extraction               ``rcx_patterns.rules``         the platform's one set, read for every corner
static drop              TT, 0.70 V                     default activity, 4 mW a SRAM, fed on the M6 straps
======================== ============================== =====================================================

Clock tree
----------

The tree is built with the functional SDC and the clock ideal. The platform
estimates clock wires at 51 ohm/um, which builds a tree for wires slower than
the M4 to M6 wires that it gets, so the estimate is set to M5. The tree
builder would put the three SRAMs on a macro tree of their own, clocked ahead
of the registers. Their ``clk`` pins are therefore disconnected before the
tree is built. Afterwards each bank gets a ``BUFx12_ASAP7_75t_L`` of its own,
placed west of its halo at the height of its clock pin and fed from the tree
net five levels above the register tree's leaf buffer nearest to that pin.
The SRAMs are then clocked 80 to 95 ps before the mean register at SS and
40 to 60 ps before it at FF, which takes most of the 50 ps hold requirement
of their write pins (plus the 20 ps guard band below) out of the clock. The
write paths into the SRAMs had 439 ps of setup to spare at SS, and the read
paths out of them gain what the write paths lose. Fed at the leaf's input,
as in release 1.0, the SRAMs were clocked about 15 ps after the mean at SS,
and their write pins took 1,960 of the tree stage's 3,652 hold buffers
(runs/2026-12-23-hold-recovery.rst). In a first trial the SRAM pin was put
on the leaf net itself, and its 25 fF made the registers on that leaf late
enough to need hold buffers at the bank port. The tree builder's dummy loads
are ``CKINVDC`` cells, which it finds in no LEF while two corners are loaded
(CTS-0118), so it runs without them. The tree's nets get no double-spacing
rule (``-apply_ndr none``). In R-11 the tree builder's rule on its 168 root
nets stalled the ECO's router: read back from the routed database, their
pin-access wires beside the M1 and M2 rails broke the rule though they met
the layers' own spacing (467 violations; with the rule taken off the nets
and their wires routed again, 246 shorts and end-of-line spacings on M4 and
M5, unchanged over two passes of the stock schedule).

After the tree the SDC is read again with ``::clock_tree_built`` set, which
propagates the clock and counts the port delays from the register nearest to
the mean arrival. ``flow/scan_reorder.tcl`` then re-orders the flip-flops
inside each scan chain by clock leaf, keeping its ports, members, length
and end flip-flops, with the leaf groups in the order of a walk of the
tree and the later leaf first among siblings, because a link between
leaves that meet far up the tree fails hold even at zero skew. A repair of
slew follows, since a new link can overload a flip-flop's output. On the
engine this cut the tree stage's hold buffers from 8,527 to 2,738 as the
resizer's RSZ-0032 lines count them (runs/2026-12-21-scan-reorder.rst).
Those lines undercount on the engine: the tree stage of release 1.0
holds 3,652 instances that hold repair inserted, against 2,738 in its
log, so hold buffers are counted in the database from release 1.1 on. Setup is repaired with ``scan_en`` held at 0 as in the SDC.
Hold is repaired with ``scan_en`` free, so that the scan paths into ``SI`` are
repaired too, and setup is then checked again with ``scan_en`` held. Hold
repair alone may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``, which
the platform's ``*xp*`` pattern keeps out of mapping and repair because of
their weak drive. The resizer takes the cell with the most delay per area,
``HB4xp67_ASAP7_75t_L`` (about 30 ps at FF, against 11 ps for a
``BUFx2_ASAP7_75t_L``, for 1.4 times its area), so one cell serves where a
chain of three buffers stood. Every stage's slew check and sign-off's
electrical check judge their outputs. Held
free for setup, ``scan_en`` put 600 ps of input delay and its buffer tree in
front of every ``SE`` pin at the functional period (745 ps of negative
slack), a budget that applies only in shift mode at 10 ns.

Routing
-------

Global routing reserves part of each layer, most on M2 and M3, where the
cells' pins are reached. The reserves were judged on a trial global route of
the placed engine and kept, because no layer overflowed. Setup, slew and hold
are repaired again on the global-route parasitics, and each repair is followed
by legalization and an incremental global route. The database is saved as
``5_1_grt.odb`` at that point. Decap cells, and filler cells where no decap
fits, then fill every gap. Decap cells carry M1 shapes, so they are placed
before detailed routing and the router keeps its wires clear of them. The
placer stops on a gap that the decap cells alone can't fill (DPL-0002), so
both kinds are placed in one call. The kit has no
antenna rules, so ``repair_antennas`` and ``check_antennas`` find nothing.
The detailed router runs on M1 to M6 and the stage fails if it leaves a
violation or an unrouted net.

ECO
---

The ``eco`` stage repairs the routed engine on extracted parasitics,
because the global-route estimate missed hold by a few picoseconds.
``flow/eco_extract.tcl`` extracts the routed database in a session of its
own, since extraction drops the router's patches. ``flow/eco.tcl`` reads
the same database and that SPEF for SS and FF and removes the fill. Inside
an incremental global route it first splits every clock leaf whose
slowest register clock pin is over 62 ps at SS (56 ps at TT, where the
limit is 60 ps): the far half of its flip-flops, along the longer side of
their box, gets a second leaf buffer of the same size at their centre, fed
from the same net. One leaf of the context clock gate, 12 flip-flops over
60 um, reached 63.2 ps at TT in R-17; a stronger driver
(``BUFx16f_ASAP7_75t_L``) brought it only to 60.2 ps, and the split to
54.9 ps (runs/2026-12-23-hold-recovery.rst). It then
repairs slew and capacitance with a 10% margin, then hold with
``scan_en`` free, an 8 ps margin and the SRAM guard band, and reports
setup. A 5 ps margin left +3.1 ps at FF at sign-off in release 1.0. Cells that kept their master are
locked while the new ones are legalized, and only the nets whose pins
changed, whose cells were added, resized or moved, or whose cells abut a
new or resized cell in its row lose their wires. The detailed router
(``flow/eco_route.tcl``, shared with the top's ECO) then runs its own
schedule on the engine, as in the top's ECO and fix stages after their
full reroute. Its other schedule (``passes``, for routing the changed nets
alone among kept wires in trials) makes one pass in which only nets
without wires are routed and repair passes after it, which stop after
seven passes without fewer violations; on the engine such passes stalled
at 467 (R-11) and 321 (R-12) violations. Where the router stops on a pin
without an access point (DRT-1231), the wires of that pin's net are
removed and it runs again, at most ten times; the nets of abutting cells
are routed again because R-12's first attempt stopped so on three SE pins
beside new cells in turn. Where violations are left, the wires of the
signal nets named in them, and of the signal nets other than clock nets
on the standard cells within 5 um of them, are removed and routed again,
at most twice (the top's ECO skips these rounds, since its fix stage
routes every net again: ``doc/flow_top.rst``, section ECO).
With no net changed the router does not run. The stage writes
``5_2_eco.odb``, extracts it again for ``eco_summary.rpt`` and fails on a
router violation or an unrouted net. The final stage reads its database.
On the run of record of R-08 the former stage added 223 hold buffers and
its router revisited the whole engine in 93 minutes; a trial of this stage
on the same database took 66.6 minutes for 226 hold buffers on a loaded
machine.

Fill, views and GDS
-------------------

``flow/final.tcl`` checks the placement, connects the supply pins of every
cell and writes the database, the DEF and the netlist without taps, fill and
decap. It then extracts the parasitics with
the platform's rules, after the database and DEF are written, because
extraction drops the router's patches.

The GDS is streamed by KLayout with the flow's ``def2stream.py`` from the DEF,
with the kit's LVT cell GDS merged in. The technology file names its LEFs
relative to the DEF's folder, so a run-time copy is written to
``build/lsd_engine``. ``fakeram7_64x256`` ships no layout, so it stays an
empty cell (``GDS_ALLOW_EMPTY``) that sign-off takes as a black box with its
LEF pins. Any other empty cell fails the target. Without the allowance the
merge of the placed engine stopped with exit status 1 and::

   [ERROR] LEF Cell 'fakeram7_64x256' has no matching GDS/OAS cell. Cell will be empty.

``make engine-timing`` reads the final database once for each mode, with SS,
TT and FF defined as corners. The platform has one set of extraction rules,
so every corner reads the same SPEF, but each by its own ``read_spef
-corner``. The worst setup and hold slack and the mean clock arrival of each
corner go to ``timing_MODE.rpt``, and the worst paths to
``timing_MODE_paths.rpt``. In shift mode ``scan_en`` is held at 1 and
OpenSTA passes no clock edge through the clock gates, so the gated registers
are not timed in that report.

``make engine-routed-views`` writes the top's timing views and abstract from
the final database. The views are a content-stamped stage (``views``) like
the others: once ``6_final.odb`` exists they come from it, with
``::clock_tree_built`` set and the extracted SPEF read, and otherwise from
the placed database with wires estimated and the clock ideal. The stamp
lists the database, so the folder's views follow the database they were
written from; before, a date rule wrote placed views over the routed ones
whenever a script was newer. ``make engine-routed-views`` runs the stage
in a make of its own with ``VIEW_ODB=6_final.odb``, because a make that
started before the engine was routed has chosen the placed database. The
views carry the engine's clock insertion delay, one corner a session and
without the input driver. The parasitics are read before the SDC, because
its port delays count from the mean clock arrival at the time it is read.
Read the other way round, the output arcs came out 21 to 39 ps early at SS.

For each corner the stage also writes ``lsd_engine_CORNER.port_clock``:
the number of registers and their mean, least and largest clock arrival
from the ``clk`` pin, for the registers that capture from the bank port's
inputs (``request``) and those that launch into ``bank_rd_data``
(``return``), taken midway between early and late as the bank-port window
check takes them. The top's clock ECO aims its register groups at these.
With ideal clocks the arrivals are written as 0.

Power grid and static drop
--------------------------

``flow/final.tcl`` checks each supply net with ``check_power_grid``, which
writes ``final_grid_NET.rpt`` only when it finds a fault, and estimates the static drop with ``analyze_power_grid``, fed on the M6 straps,
which are the engine's supply pins. Power is taken at TT from OpenSTA's
default switching activity with the extracted parasitics, and each SRAM is
set to 4 mW. This is an estimate, since sign-off computes the drop from the
power of its own workload.

Runs
----

The stages were run on the placed engine of the RTL with 9,474 flip-flops
(48,964 cells, setup WNS +76.5 ps at SS with an ideal clock), in a scratch
build folder and with ``NUM_THREADS`` = 8 unless stated. The RTL changed in
the working tree during the runs, so the placed database and the synthesised
netlist were copied first and the stages run from those copies.

Three trees were built. The first hung the SRAM clock pins on the nearest
leaf nets, with the tree builder's default clusters and a hold margin of
10 ps. Hold repair stopped at its buffer limit (RSZ-0060) after 10,044 hold
buffers with 23 ps still missing. The next two gave each SRAM its own buffer
and repaired hold to 5 ps, and are compared in the next table at SS, with
placement parasitics. Arrivals are the mean of the early and late clock
arrival at each register's clock pin, as sign-off takes them.

============================== ================== ==================
figure                         default clusters   12 sinks, 30 um
============================== ================== ==================
register arrivals at SS        318.3 to 368.9 ps  318.7 to 363.4 ps
SRAM arrivals at SS            367.3 to 373.0 ps  361.4 to 368.1 ps
register arrivals at FF        181.5 to 217.0 ps  182.0 to 209.9 ps
mean arrival SS / FF           340.6 / 195.2 ps   340.4 / 195.0 ps
hold endpoints before repair   5,125              5,176
hold buffers                   8,663              8,353
setup WNS at SS after repair   +21.6 ps           +10.5 ps
hold WNS at FF after repair    +4.9 ps            +4.8 ps
cells after the stage          56,267             55,838
============================== ================== ==================

The smaller clusters were kept for the tighter spread and the fewer hold
buffers. The clock stage took 569 s with 6 threads.

Global routing of the clock stage's database used at most 42.6% of the M3
tracks left after the reserves, as given in the next table, and no layer
overflowed. Setup repair at global route resized 8 cells and added 4 buffers,
and hold repair with the 5 ps margin added 7 buffers. One endpoint
(``bank_rd_data[175]`` at ``SI``) was left at +1.5 ps, inside the margin.

======== ============ ============ =========
layer    tracks left  used         share
======== ============ ============ =========
M2       316,137      126,723      40.1%
M3       618,556      263,593      42.6%
M4       516,941      120,127      23.2%
M5       549,634      75,172       13.7%
M6       443,217      18,133       4.1%
======== ============ ============ =========

The detailed router found 14,840 violations after its first pass, 2,550 after
the second, 2,082 after the third and none after the fourth. It took about
55 minutes with 8 threads on a shared machine. The routed nets have the wire
lengths given in the next table, with 557,436 vias.

======== ==============
layer    wire (um)
======== ==============
M2       66,873
M3       154,344
M4       73,844
M5       42,793
M6       12,387
total    350,242
======== ==============

The first complete detailed route ended in a fault of the stage's own Tcl
(a wire length read through an accessor that returns a pointer), after
routing and before the database was written. The stage now writes
``5_route.odb`` right after the router, and the routing was run again from
``5_1_grt.odb``.

After extraction the routed engine has the slack given in the next table
(``make engine-timing``). Insertion is the mean clock arrival at the
registers.

======== ======= ================== ================= ===============
mode     corner  setup WNS (ps)     hold WNS (ps)     insertion (ps)
======== ======= ================== ================= ===============
func     SS      +51.9              +12.7             298.6
func     TT      +356.4             +5.2              219.2
func     FF      +414.8             -3.2              174.6
shift    SS      +4,625.8           +21.8             305.0
shift    TT      +4,730.7           +9.9              224.3
shift    FF      +4,776.3           -3.2              178.9
======== ======= ================== ================= ===============

Setup came out 42 ps better than at global route (+9.5 ps at SS). Two
endpoints miss hold at FF, by 4.0 ps in all, both at data inputs of the
result bank (``u_result_bank.u_ram/wd_in[203]`` is the worst). The path is
given below. The bank's clock buffer drives the 25 fF clock pin and is
17 ps slower than a leaf buffer, so the SRAM is clocked 39 ps after the
launching register at FF::

   171.8 ^ u_loader.queue_tag[4][11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   251.5 ^ u_result_bank.u_ram/wd_in[203] (fakeram7_64x256)
   210.6 ^ u_result_bank.u_ram/clk (fakeram7_64x256)
    50.0   library hold time
    -3.2   slack (VIOLATED)

Thirteen pins exceed the 320 ps slew limit at SS after extraction, the worst
``_63766_/Y`` (``INVx1``) at 386 ps. They were within the limit on the
global-route estimate, where ``repair_design`` last ran.

The static drop estimate is given in the next table. OpenSTA gives 76 mW at
TT with default activity, and with each SRAM set to 4 mW in place of its
Liberty figure the grid carries 81 mW.
``check_power_grid`` found both nets connected.

======== ============== ============== ==============
net      worst drop     worst (%)      mean drop
======== ============== ============== ==============
VDD      14.1 mV        2.01           0.84 mV
VSS      11.5 mV        1.65           0.84 mV
======== ============== ============== ==============

The routed views for the top carry the insertion delay. The clock to
``bank_rd_data[0]`` at SS and the smallest load is 457 ps in the routed view,
against 270 ps in the view of the placed engine with its ideal clock.

The run times of the stages are given in the next table.

============================= =================
stage                         time
============================= =================
clock tree and repair         569 s (6 threads)
global route and repair       about 10 min
decap, fill, detailed route   about 55 min
final views and drop          175 s
GDS                           under 1 min
timing, both modes            about 2 min
routed views, three corners   about 2 min
============================= =================

Sign-off
--------

``signoff run signoff/lsd_engine.toml -D stage_dir=build/back/lsd_engine
--out build/so/engine_full -j 8 --only layout,timing,logic,decks,project``
judged the scratch build. It ended with ``SIGNOFF FAIL`` after about 14
minutes. Its figures agree with the flow's own reports to the picosecond on
setup (+51.9 ps) and hold (-3.2 ps). The main figures are given in the next
table.

============================== ================== ==========
figure                         value              limit
============================== ================== ==========
placed cells                   56,683
utilization                    56.96%
mean clock arrival SS / FF     298.6 / 174.6 ps
clock skew                     43.5 ps
port register skew             20.1 ps            62.5 ps
clock slew at TT               39.7 ps            60 ps
wire length                    350,242 um
router violations              0                  0
DRC markers outside stock      0                  0
power on the workload          32.5 mW
static drop                    0.24% (1.6 mV)     0.8%
============================== ================== ==========

The checks placement, grid, routing, macros, power, ir, drc, lvs, equiv,
structure, crossings, size, corners, parasitics, clocks, sdc, constrained and
exceptions passed. The failing items are given in the next table.

=========== ===================================================================
check       item
=========== ===================================================================
slack       ``hold/func/FF`` and ``hold/shift/FF``: -3.2 ps, 2 of 19,870
            endpoints, 4.0 ps in all, at ``u_result_bank.u_ram/wd_in``
electrical  ``slew/func/SS`` and ``slew/shift/SS``: 13 pins over 320 ps, worst
            ``_63766_/Y`` at 386 ps
rtl         3,983 of 8,281 registers and 22 SRAM inputs differ from the RTL,
            which changed in the working tree after the netlist was
            synthesised
record      ``runs/signoff.csv`` has no row for ``lsd_engine``
=========== ===================================================================

Open items
----------

The items below are not met or were not checked by these stages.

#. Hold misses by 3.2 ps at FF at two inputs of the result bank. Each bank's
   clock buffer drives its 25 fF pin 17 ps slower than a leaf buffer drives
   its registers. A smaller delay to the SRAM pin, or a hold margin at the
   SRAM inputs, is needed, with a new route.
#. Thirteen pins exceed the slew limit at SS after extraction. A
   ``repair_design`` on the extracted parasitics, followed by an incremental
   route, is not part of the flow yet.
#. The runs used the netlist and placement of the RTL as synthesised at the
   start, and the RTL has changed since, so the ``rtl`` check fails. The
   stages must run again from synthesis once the RTL settles.
#. Hold repair added 8,353 buffers after the tree, 15% of the cells. Most
   repair scan hops between registers on different leaves, where the 5%
   derate on about 340 ps of insertion at SS adds up to 34 ps to the skew.
   Stitching the chains by clock leaf would remove most of them.
#. The flow's own static drop estimate (2.01% on VDD) uses default activity
   and is above the engine's 0.8% limit. Sign-off's drop on its workload is
   0.24%.
#. No SLVT cell is used. Setup is met with LVT only.
#. In shift mode the flow's reports leave the gated registers untimed, since
   OpenSTA passes no clock edge through a clock gate whose test enable is
   held at 1. Sign-off times them.
#. The route stage's check that fails on router violations was seen to count
   a violation only on a hand-made report line, not on a routed block.
