..
   ----------------------------------------------------------------------
   flow_top.rst
   Top-level floorplan, power grid and flow of Vasteras-LSD
   ----------------------------------------------------------------------

================================
Vasteras-LSD Top-Level Flow
================================

.. sectnum::

Design
======

The top level ``lsd_top`` places the eight engines as hardened blocks in two
rows of four and holds its own logic (west port registers, ingress,
scheduler, request register, spine hop registers, return-chain hop registers
and response register) in the strips and channels between them. The flow runs
Yosys synthesis with the engines as black boxes, floorplan, power grid and
placement in OpenROAD, and reports timing at the slow corner and a
global-route estimate. Its settings are in ``flow/top.tcl``, its stage
scripts in ``flow/top/`` and its make rules in ``flow/top.mk``. The cell
lists and kit views are taken from the engine settings, so both levels map to
the same cells.

Floorplan
=========

Die size
--------

The die is derived from the engine outline, which is read from the engine
LEF. Every gap is snapped to the placement grid, and gaps that the
specification limits are snapped downwards. Engine origins lie on a grid of
0.432 um in x, the common multiple of the site width (0.054 um) and the M5
track pitch (0.048 um), so every engine pin lands on a top-level M5 track,
and on the row height (0.27 um) in y. The next table gives the widths for
the planned engine of 113.076 um by 178.200 um.

=========================  =========  ==========  =====================================
item                       target     placed      content
=========================  =========  ==========  =====================================
west strip                 25 um      25.056 um   west port registers, ingress, scheduler
channel between columns    10 um      10.044 um   vertical routing, clock to the strips
spine                      12 um      11.880 um   request bus, hop registers of columns 1 to 3
north and south strips     12 um      11.880 um   return chain and its hop registers
east strip                 15 um      15.228 um   response register
=========================  =========  ==========  =====================================

The die width is 25.056 + 4 x 113.076 + 3 x 10.044 + 15.228 = 522.720 um,
rounded up to the 0.432 um grid, and the height is 3 x 11.880 + 2 x 178.200
= 392.040 um. The aspect ratio is 1.333, and the check accepts 4:3 within
0.05. The core is inset by 0.54 um on every side. The widest gap between two
engines is the spine at 11.88 um.

Engine positions
----------------

The engines are placed by ``place_macro`` with their orientation and then
fixed. The positions of the planned outline are given in the next table
(lower-left and upper-right corners in um).

==============  ======  =======  ========  ========  ========
instance        orient  x0       y0        x1        y1
==============  ======  =======  ========  ========  ========
``u_engine_0``  R0      25.056   201.960   138.132   380.160
``u_engine_1``  R0      148.176  201.960   261.252   380.160
``u_engine_2``  R0      271.296  201.960   384.372   380.160
``u_engine_3``  R0      394.416  201.960   507.492   380.160
``u_engine_4``  MX      25.056   11.880    138.132   190.080
``u_engine_5``  MX      148.176  11.880    261.252   190.080
``u_engine_6``  MX      271.296  11.880    384.372   190.080
``u_engine_7``  MX      394.416  11.880    507.492   190.080
==============  ======  =======  ========  ========  ========

The rows under each engine and a halo of 0.432 um (x) and 0.54 um (y) are
cut, and a hard placement blockage covers the same area, so the top's cells,
taps and repair buffers are placed only in the strips, the spine and the
channels.

Routing tracks
--------------

Over an engine the top has only M7, which is vertical, so every horizontal
top-level wire runs in the spine or in an outer strip. The next table gives
the tracks across the placed widths against the wires that run there. The
request wires are the bus of 270 bits with 16 enables, 32 engine scan
inputs, the engines' reset and ``scan_en``.

=====================  ========  =========  =========  =========================
band                   width     M4 tracks  M6 tracks  wires
=====================  ========  =========  =========  =========================
spine                  11.88 um  247        185        about 320
north or south strip   11.88 um  247        185        208 return
=====================  ========  =========  =========  =========================

The spine keeps about a quarter of its M4 and M6 tracks free before the
power straps and via stacks are taken off (section 4). M2 and M3 carry the
local wiring of the hop registers.

Pins
====

The functional, clock, reset and top scan pins are on M4 and M6, alternating
between the two layers, each on a track of its layer. The engine scan outputs
are on M5. The plan is given in the next table, south to north along the west
and east edges and west to east along the north and south edges.

====================================  =====  ==================================
pins                                  edge   position
====================================  =====  ==================================
``vec_valid``, ``vec_ready``,         west   south engine row band
``vec_data``
``scan_in`` of engines 0, 1, 4, 5     west   spine band, ``clk`` in the middle
and of the top chains (32 to 35),
``rst_n``, ``scan_en``,
``scan_out[35:32]``, ``clk``
``chan_valid``, ``chan_ready``,       west   north engine row band
``chan_data``
``scan_out[15:0]`` (engines 0 to 3)   north  above each engine's own
                                             ``scan_out`` pins, same tracks
``scan_out[31:16]`` (engines 4 to 7)  south  below each engine's own
                                             ``scan_out`` pins, same tracks
``scan_in`` of engines 2, 3, 6, 7     east   spine band
``llr_valid``, ``llr_data``           east   0.9 of the die height centred on
                                             the spine, less the spine band
====================================  =====  ==================================

``rst_n`` enters beside the clock because the reset stages sit in the west
strip and the staged reset runs along the spine to every engine's
spine-facing edge, as the request bus does. The engines' scan inputs face the
spine, so ``scan_in`` enters in the spine band, from the nearer of the west
and east edges. Entered from the west, the inputs of engine 7 missed the
functional input budget of 500 ps by 100 ps after the clock tree. Their scan outputs are on the
engine's outer edge, and each leaves the die straight across the outer strip.
In the first layout these outputs returned along the strips to the west
corner, and the chains of the eastern engines then missed the functional
output budget of 625 ps by up to 240 ps after the clock tree. The top's own
chains start and end in the west strip, where most of its flops are placed.

Power grid
==========

The top grid is built by pdngen. Engine supply pins are on M6, and the top's
M7 straps land on them through a macro grid that holds only the connection.
Straps placed in that macro grid replace the top's M9 over the whole engine,
so the denser M9 over each SRAM column is not yet built. The layers are given in the
next table (width, spacing between the two nets and pitch of a pair, in um).

=====  ==============  =====  =======  ======  ===================================
layer  direction       width  spacing  pitch   use
=====  ==============  =====  =======  ======  ===================================
M1     horizontal      0.018  -        0.54    cell rails
M2     horizontal      0.018  -        0.54    cell rails
M5     vertical        0.120  0.072    5.40    straps in strips and channels
M6     horizontal      0.288  0.096    10.80   straps in strips, spine and channels
M7     vertical        0.544  0.416    10.80   over the whole die, joins engine M6
M8     horizontal      1.600  4.650    12.50   mesh
M9     vertical        1.600  10.900   25.00   mesh, bump landing
=====  ==============  =====  =======  ======  ===================================

The rows are cut 0.54 um (two rows) around each engine, and the engines'
macro grid has a halo of one row (0.27 um) in y, inside the cut. With a
halo as wide as the cut, the rail on the cut's edge lost its via stack to
M5, because pdngen trims the M5 straps at the last via outside the halo,
and the cells on the spine's outer rows were fed along M1 and M2 from the
channels. Sign-off read 16.0% on VDD along the spine (R-10). M8 is at twice
the density of M9, because sign-off draws each engine's current at its
centre and at a 25 um pitch that point lay up to 12 um along M7 from the
nearest M8 strap of its net.

The vias from M6 to M7 use a cut pitch of 0.34 um by 0.08 um and those from
M8 to M9 a cut pitch of 0.114 um, because pdngen's default arrays break the
rule deck's via spacing above M6. The platform gives M8 and M9 no
resistance, so an IR analysis must set them to 8.4e-3 and 8.9e-3 ohm per
square first.

Supply enters from bumps on M9, each rail every 50 um in x and y, with the
rails offset by half a pitch in both directions. Each bump is recorded as
three points along the M9 strap under its 16 um pad, because one point per
bump overstates the drop in M9. The points are written to
``build/lsd_top/pdn_sources.toml`` in the form of the sign-off
configuration. The run gave 88 VDD and 70 VSS bumps. The straps of M7 to M9
reach the die edge, so every bump lands on a strap. ``check_power_grid``
found every shape of VDD and VSS connected, the engines' M6 pins included.
The static IR-drop limit at the top is 2.2%.

Flow
====

The stages and their make targets are given in the next table.

======================  ============================  =========================================
target                  script                        result
======================  ============================  =========================================
``top-synth``           ``top/synth.tcl``             ``1_synth.v``, ``synth_stat.rpt``
``top-floorplan``       ``top/floorplan.tcl``         die, engines, taps, blockages, pins, scan flops
``top-pdn``             ``top/pdn.tcl``               power grid, ``pdn_sources.toml``
``top-place``           ``top/place.tcl``             placement, top scan chains, port buffers, repair
``top-timing``          ``top/timing.tcl``            ``timing_func/``, ``timing_shift/`` at SS
``top-route-estimate``  ``top/route_estimate.tcl``    global route with congestion report
``top-image``           ``top/image.py``              ``place.png``
``top-cts``             ``top/cts.tcl``               clock trunk, group trees, windows, repair
``top-route``           ``top/route.tcl``             global route, repair, fill, detailed route
``top-eco``             ``top/eco_extract.tcl``,      clock ECO and repair on extracted
                        ``top/eco.tcl``               parasitics, ``5_2_eco.odb``
``top-fix``             ``top/eco_fix.tcl``,          windows, slew and hold on the ECO's
                        ``top/clock_fix.tcl``         extraction, ``5_3_fix.odb``
``top-final``           ``top/final.tcl``             ``6_final.odb``, DEF, netlist, SPEF
``top-gds``             ``def2stream.py`` (kit)       ``6_final.gds`` with the engine's GDS
``top-sources``         none                          bump points equal to the committed ones
``top-check``           ``check_top_floorplan.tcl``   floorplan targets, exit 1 on a violation
``top-check-fails``     ``top/bad_floorplan.tcl``     the check run on a faulty scratch copy
======================  ============================  =========================================

Each stage keeps the sha256 sums of its inputs under ``build/lsd_top/stamps``
and runs again only when they differ from those of its last successful run.

The engine views are named by ``ENGINE_VIEWS`` (or ``ENGINE_LEF``,
``ENGINE_LIB_SLOW`` and ``ENGINE_LIB_FAST``), and default to the views that
``make engine-views`` writes from the engine's database, one corner a session,
from the engine's functional SDC without its driving cell. Every input but
``clk`` carries a ``max_transition`` of 320 ps, the kit's own limit, which
the top's repair meets and its sign-off checks (``flow/view_limits.tcl``).

The response register captures from both engines of the east column in
the same cycle. Left to the global placer, its flip-flops spread along the
whole east edge, up to 400 um from one engine's pins. After global
placement the place stage therefore moves its 208 flip-flops, and the
gates that drive their D pins, into a fence of 24 um at the spine's east
end (``response_fence_height``), between the ends of the north and south
return chains, where detailed placement keeps them. With the fence in
place during global placement the placer diverged (GPL-0304). On a
development run to global route, setup at SS on global-route parasitics
went from -23.3 ps to -7.1 ps and hold at FF from -142.6 ps to -60.9 ps.

Scan flops are swapped in the floorplan stage (DFFHQNx to SDFHx, SE on
``scan_en``) and the top's four chains are stitched after global placement.
The tour visits the west strip, the north strip, the east strip, the south
strip, the six channels and the spine, each along its length, and is cut
into four equal chains from ``scan_in[32+k]`` to ``scan_out[32+k]``. The tie
that drives those outputs in the RTL is removed. The engine chains are
connected in the RTL.

Clock tree
==========

``top/clock_trunk.tcl`` builds the trunk before the tree builder runs. It
finds every top register that launches into an engine's bank or reset
inputs (request side) or captures from its ``bank_rd_data`` (return side)
from the timing graph, and puts each in the group of that engine's column.
The response register captures from both engines of the east column and
belongs to the groups ``return_*_3``. Every other register and the
configuration clock gate join an ``other`` group of the nearest column.
Each group is then split by the region its registers lie in: a channel
between engine columns (``k0`` at the west edge to ``k4`` at the east
edge, with ``n``, ``s`` or ``m`` for its north half, south half or the
spine's mouth), or the spine (``m``), the north strip (``n``) or the south
strip (``s``) under one column. The region goes between side and column,
as in ``return_north_k2n_2``, so that no tree has registers on both sides
of an engine.

The clock pin's net drives a run of BUFx16f SLVT repeaters at most 60 um
apart along the spine to its centre, which splits west and east and again
to the four column taps at the engines' clock pins. Each tap drives one
BUFx12 driver per engine pin and one root buffer per group on the spine,
at the group's mean x within a column's half width and its channel of the
tap. A group in a strip or in a channel's far half has its root at the
nearest channel's mouth and a run of BUFx12 LVT repeaters at most 60 um
apart up that channel to its registers' mean y. ``clock_tree_synthesis
-clk_nets`` builds a tree below each group's last buffer and below the
clock gate, with BUFx12 LVT buffers, sink clusters of 12 within 30 um and
the clock wires estimated on M5. The trunk is not rebuilt. Below the taps
every clock buffer (drivers, roots, repeaters, trees and request pads) is
LVT, as in the engines' trees, so that a group's arrival scales between
the corners as the engines' do; the trunk is SLVT.

``top/clock_groups.tcl`` then pads each engine driver and each group root at
its tap. It reads the engine's mean clock arrival from its ``clk`` pin at
the bank port's input registers (request side) and output registers
(return side), which the engine's views stage writes for each corner
beside its Liberty views (``lsd_engine_SS.port_clock``,
``lsd_engine_FF.port_clock``). The engines of a column are delayed as far
as their latest unpadded group needs, all engines are aligned, and each
group is padded or unpadded, in rounds, until its mean arrival (the mean
of SS and FF) is 10 ps after its column's engine input registers (request
side), 10 ps before the engine output registers (return side) or midway
between the two (other groups). The request side's pads are BUFx12 LVT
and the return side's BUFx4 LVT. The two buffers next to each group's
loads are finally sized among the SLVT and LVT buffers for the least of
the larger corner's error from the window's middle, and each engine's
driver among its own flavour for the least error of its mean. Timing is
brought up to date before each arrival is read; without that, the trim
read the same arrival for every size and changed nothing (runs of R-11
and before). The specification's Clocking section gives the reason for
the flavours and the repeater runs.

The resizer's ``repair_design`` then runs once before the re-ordering of
the chains: placed after it alone, it stopped with signal 11 on a tree
with repeater runs, twice alike.

The chains are then re-ordered by clock leaf with ``flow/scan_reorder.tcl``,
as in the engine, keeping their ports, members and end flops.

The port delays count from the mean arrival, so the SDC is read again once
the tree is built. Setup is repaired in ``func`` mode. Hold is repaired in
``func`` and then in ``shift`` mode, each with its own SDC. Left free of its
case analysis instead, ``scan_en`` with its 500 ps input delay fails setup at
every ``SE`` pin by up to 2 ns, and hold repair then refuses every path
behind it. Hold repair may use the kit's delay cells ``HB1xp67`` to
``HB4xp67`` at every stage, as in the engine. In release 1.0, 3,772 of the
tree stage's 3,825 hold buffers stood on the west data inputs into the
ingress's input registers, whose minimum input delay of 0 counts from the
register nearest the top's mean while those registers are clocked later,
with the 5% derate on about 500 ps of tree on both sides and no common-path
credit between a reference pin and a register. With the delay cells the
same tree stage placed 1,087 (runs/2026-12-23-hold-recovery.rst).

Route
=====

``top/route.tcl`` routes the clock trunk, taps and group roots at double
spacing (non-default rule on M4 to M7), runs the global route, and repairs
slew and capacitance on global-route parasitics with a 30% slew margin:
the extraction of R-12b read slews up to a fifth above the global route's
estimate, and 185 loads were over 320 ps at SS after a repair to 15%
below it. Setup is repaired next; hold is left to the tree stage and the
ECO. ``top/strip_repeaters.tcl`` then gives each load still over its slew
limit a chain of repeaters along the shortest path through the free area
(strips, spine and channels, on a 2.16 um grid with the engines and their
halos blocked), one every 120 um of path. The resizer buffers along a
Steiner tree that runs straight over the engines, and legalization then
moves those buffers into the nearest channel or strip; no route crosses an
engine east-west (the engines block M1 to M6 and M7 runs north-south), so
the nets between such buffers ran 255 to 370 um round an engine on R-12b.
Decap and fill go in before the detailed route, since decap carries M1
shapes, and antennas are repaired on the global route.

ECO
===

The routed top is extracted by ``top/eco_extract.tcl``, which first gives
every instance whose name equals a net's a suffix (``insert_buffer`` names
a buffer and its net alike, and a SPEF node of such a net reads as a pin
of the buffer). ``top/eco.tcl`` reads the database and that SPEF for SS and
FF. It first moves each clock leaf driver whose slowest register clock pin
is over 56 ps at SS to the centre of its registers (on R-12b one stood 30
to 47 um from its 13 flops, at 63.1 ps at TT against 60 ps), and runs
``top/clock_groups.tcl`` again as a clock ECO, so that the bank-port
windows are closed on extracted parasitics. Loads over slew on the
extracted parasitics then get strip repeaters, and with
``top/strip_engine.tcl`` each engine output whose load lies more than
100 um away (Manhattan) a repeater at the pin, so that the engine's own
output buffer drives a short stub: on R-12b an engine's scan output drove
128 um of top wire to its first repeater, and the engine's timing view,
which takes that wire as a load at its pin, put the path 85 ps earlier
than the flat design did. The resizer then repairs slew and capacitance
(20% margin; 30% added 1,471 buffers on R-12b), setup in ``func`` mode
and hold, with a 10 ps margin, in ``func`` and then ``shift`` mode. Only
new, resized and moved cells are legalized; the incremental global route
gives the changed nets new guides.

The wires of every other signal net except the clock nets are then
removed, after the incremental global route, which otherwise takes every
net without wires for a changed one (over 25 minutes on one thread on
R-12b, against 222 s), and the top is routed again from its guides on
the router's own schedule, as in the engine's ECO, with 14 threads.
Routing only the changed nets with the others' wires kept did not
converge: on R-12b the 867 changed nets and 404 that the incremental
global route moved came to 7,594 violations at 80% of the router's first
pass, more than the full route's first iteration (6,890).

Violations that this full route leaves are not routed again in the ECO:
the fix stage routes every signal net again, and does so even where it
changes nothing once the ECO's router report (``eco_drc.rpt``) names a
violation. In the release 1.1 run of c8ef439 the ECO's route ended with
one M2 spacing violation between a net and ``u_engine_6``'s edge, and
two rounds that removed that net's wires and routed again took 61 of the
stage's 135 minutes in the router and left it in the same place; the
ECO then failed. Where the fix stage's own route leaves violations,
``flow/eco_route.tcl`` removes the wires of the nets that they name and
of the signal nets (clock nets aside) on the standard cells within 5 um
of them, and routes again, at most twice; on that ECO database the one
violation gave 70 such nets.

In R-13 (runs/2026-12-21-top-r13.rst) the resizer ran before the strip
repeaters and the clock nets were routed again with the rest; the
extracted result lost hold (-26.4 ps at FF on 50 endpoints) and slew (34
pins, worst 893.7 ps), which gave the present order and the kept clock
wires.

A net that an edit changes keeps its extraction, which reaches none of
its new pins, and a new net has none; the timer reads such pins without
wire. After the clock ECO and the strip steps the ECO therefore sets the
source of estimates to placement: signal nets whose pins changed are
estimated from placement, and the resizer estimates the nets it changes.
Clock nets are never estimated, since the placement estimate put the
engines' clock pins 49 to 56 ps and the group roots 63 to 110 ps late
against the extraction on R-13. The clock ECO instead assigns to each new
pad's input the wire delay and slew that the extraction gave the pin the
pad stands in front of (``set_assigned_delay -net``,
``set_assigned_transition``); they are taken off before the ECO reads
its own extraction.

Fix stage
=========

``top/eco_fix.tcl`` reads the ECO's database and extraction and repairs
what that extraction still shows, each class only where it misses or
lies within a margin. The bank-port windows are read as the clock ECO
reads them and mended by ``top/clock_fix.tcl``, which adds, removes and
sizes only the pads next to a group's root, so that no tap net changes:
in R-14 the ECO's pad at the head of ``clk_tap_1_2``'s chain made that
tap net change, it was routed again, and column 1's request registers
came out 10 to 17 ps later against their engines than the ECO had read
them. For each group outside 4 ps of its window's middle (both corners
averaged) or with either corner more than 6 ps from it, the number of
whole pads that the distance asks, one either side and none are each
tried with the two pads next to the root sized, and the nearest kept; the
engines' clock pins are the reference and are not touched. Loads over
slew get strip repeaters, and a second pass of the strip step then takes
the loads within 15% of their limit (over 272 ps at SS) behind runs
longer than the strip spacing, since the stage's full reroute moves a
long run's slew: in R-14 ``wire3131/A`` went from 309.2 ps to 345.3 ps.
The resizer then takes what is left within 10% of the limits, and hold
is repaired in both modes with an 8 ps margin. An endpoint that hold
repair leaves within the margin (RSZ-0064, as ``u_scheduler.line_next[86]``
at +2.6 ps at FF in release 1.0) gets one delay cell at its pin, the
smallest of ``HB1xp67`` to ``HB4xp67`` that covers what it lacks at FF
and fits its setup slack at SS. Every signal net
but the unchanged clock nets is then routed again from its guides, as in
the ECO; routing only the changed nets among kept wires left 2,012
violations after the first pass for 121 changed nets in a trial on
R-13's ECO database. ``fix_incremental_route`` turns that attempt on,
and ``TOP_ECO_ROUTE=changed`` in the environment does the same in the ECO
for trials; make's stamps do not see it. Each pass of the router visits
every window of the die and prepares the wires there, so a pass costs
about as much with one changed net as with all of them
(runs/2026-12-23-hold-recovery.rst). With the kept nets turned into
fixed shapes, in a DEF read by a session of its own, 100 changed nets
routed clean in 16 minutes at 4 threads; that route is not yet part of
the stages.

The floorplan check reads the placed database and fails on a gap above
12 um, an aspect ratio outside 4:3 within 0.05, a wrong orientation or row, a
pin off its edge, layer or side of the spine, a top cell over an engine, a
broken or forked top chain, a scan flop outside the top chains, or a route
guide above M7.

Trial run
=========

The run recorded here placed the top from the RTL of commit f60f974 with the
engine views written from the placed engine of the same commit, with 8
threads (runs/2026-12-20-trial-placement.rst). Its netlist came from the
synthesis fault described in the record of R-09, which mapped inverted
inputs as true ones, so its figures describe a faulty netlist. The routed
top, from the corrected synthesis, is recorded in
runs/2026-12-20-top-signoff.rst.

Synthesis and placement
-----------------------

The cell counts are given in the next table.

=============================  =======  ===========
cells                          count    area (um2)
=============================  =======  ===========
mapped by Yosys                5,539
flip-flops                     3,466    1,263
repair and port buffers        5,826    921
other logic                    2,061    206
taps and end caps              16,166   471
=============================  =======  ===========

The top chains hold 867, 867, 867 and 865 flip-flops. The die is
564.192 um by 426.060 um (aspect 1.324), and the widest gap between two
engines is 11.880 um.

Timing
------

Timing was read at SS with placement parasitics and an ideal clock. The
results are given in the next table.

=====  ==========  ===========  ==========
mode   setup WNS   setup TNS    hold WNS
=====  ==========  ===========  ==========
func   +19.0 ps    0            +15.7 ps
shift  +4,394 ps   0            +15.7 ps
=====  ==========  ===========  ==========

One slew violation is left (473 ps against 320 ps at a load-slew buffer
input).

Global-route estimate
---------------------

``global_route -allow_congestion`` on M2 to M7, with a layer adjustment of
0.25, ended without overflow after all 50 extra iterations, in 97 minutes.
The congestion report is given in the next table.

=====  =========  =======  ======  ========
layer  resource   demand   usage   overflow
=====  =========  =======  ======  ========
M2     1,490,407  392,633  26.3%   0
M3     1,854,363  510,195  27.5%   0
M4     1,417,254  315,097  22.2%   0
M5     1,362,387  233,719  17.2%   0
M6     932,054    152,851  16.4%   0
M7     870,324    45,367   5.2%    0
=====  =========  =======  ======  ========

The total wire length is 1,001,094 um over 13,601 nets.

Open items
----------

- The engine views come from the placed engine with an ideal clock. The
  top's tree must be balanced against the routed engine's insertion delay.
- IR drop was not analysed. The bump points are recorded for the sign-off
  configuration.
- The M9 straps over the SRAM columns are not denser than elsewhere yet.
  They need a grid that keeps the top's M9 over the rest of the engine.
- Synthesis maps without ABC's sizing steps, which crash on the top netlist
  (stages stop after ``map``). ``repair_design`` sizes and buffers the cells instead.
- The global route needed all of its extra iterations, so the detailed
  route of the top may need wider strips or layer adjustments per band.
