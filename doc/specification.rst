..
   ----------------------------------------------------------------------
   specification.rst
   Design specification of Vasteras-LSD
   ----------------------------------------------------------------------

============================
Vasteras-LSD Specification
============================

.. sectnum::

Design
======

Vasteras-LSD is a soft-output list sphere detector for one 100 MHz carrier of
a 5G uplink turbo receiver with four layers at 64-QAM. It is implemented in
ASAP7 and runs at 800 MHz (1.25 ns) from one clock, ``clk``. Eight identical
engine partitions (``lsd_engine``) each hold three 64x256 SRAMs. The top level
(``lsd_top``) holds the ingress parser, the vector scheduler and the crossbar,
and places the eight engines as hardened blocks.

The subsystem accepts at most one vector every 4 cycles and returns its 24
extrinsic LLRs exactly *L* cycles after the vector was accepted, where *L* is
configured in-band and lies between L_min = 170 and 320 cycles. Every bank
access from the crossbar takes 7 cycles for every engine. Ports, word formats
and ordering rules are specified in the Vasteras-LSD Interface document.

The main figures are given in the next table.

==========================================  =====================
item                                        value
==========================================  =====================
clock                                       800 MHz, one domain
vector rate                                 one every 4 cycles
output latency *L*                          170 to 320 cycles
node budget *B*                             8 to 32 expansions
candidate list length ``LIST_SIZE``         8 (legal 8 to 16)
engines                                     8, each with 3 SRAMs
planned cells                               45,000 per engine, 12,000 top
cells at first synthesis                    41,224 per engine, 8,601 top
==========================================  =====================

The planned engine size is taken from the first synthesis at ``LIST_SIZE``
8 (41,224 cells, runs/2026-12-20-list-size.rst) and its scan netlist
(44,838 cells, runs/2026-12-20-trial-placement.rst), rounded up. The
requirements' first estimate of 28,000 cells per engine predates that run.

Names
=====

The names in the next table are used in the RTL, the constraints, the flow and
the sign-off configuration.

===========================  ================================================
item                         name
===========================  ================================================
levels and modules           ``lsd_top``, ``lsd_engine``
engine instances             ``u_engine_0`` to ``u_engine_3`` (north row, west
                             to east), ``u_engine_4`` to ``u_engine_7`` (south
                             row, west to east)
clock port and SDC clock     ``clk`` in both modes
modes                        ``func`` (1.25 ns), ``shift`` (10 ns)
reset                        ``rst_n``, active low, synchronous
top port prefixes            ``chan_``, ``vec_``, ``llr_``, ``scan_``
engine port prefixes         ``bank_wr_``, ``bank_rd_``, ``scan_``
===========================  ================================================

Engine *e* stands in column *e* mod 4.

Detection algorithm
===================

This section defines the function of one search exactly. The reference model
(model/) implements it, and the RTL must give the same result word for every
input.

Real-valued problem
-------------------

The complex 4x4 problem is decomposed into 8 real dimensions *r* = 0 to 7, in
the order of the vector word (Re q1, Im q1, ..., Im q4). The real upper
triangular matrix T has, for complex rows *i* and columns *j* > *i* (1-based)
with real row and column indices 2(*i*-1) and 2(*j*-1):

======================================  ===================
entry                                   value
======================================  ===================
T[2i-2][2i-2] and T[2i-1][2i-1]         d_i
T[2i-2][2i-1]                           0
T[2i-2][2j-2] and T[2i-1][2j-1]         Re r_ij
T[2i-2][2j-1]                           -Im r_ij
T[2i-1][2j-2]                           Im r_ij
======================================  ===================

Entries below the diagonal are zero. Each dimension takes one of the 8-PAM
values *v* = 2 *x* - 7 for the index *x* = 0 to 7. The index is Gray coded as
*g* = *x* xor (*x* >> 1), and bit *j* of *g* is LLR bit 3 *r* + *j*.

Tree and metrics
----------------

The search tree has 8 levels. Level *l* = 8 (top) to 1 (leaves) fixes
dimension *r* = *l* - 1. The root is taken as level 9 and fixes nothing. A node
at level *l* fixes the values *v_c* for every *c* >= *l* - 1.

Expanding a node at level *l* gives its 8 children at level *l* - 1, which fix
dimension *r* = *l* - 2. All arithmetic below is exact integer arithmetic:

- The interference is I = sum of T[r][c] * v_c over the fixed *c* > *r*, and
  b = y_r - I.
- For each child index *x*, e = b - T[r][r] * (2 *x* - 7),
  m = min(abs(e), 2047) and the distance increment is (m * m) >> 8.
- The penalty of the child is the sum, over its three bits, of A_k if the bit
  is 1 and A_k > 0, of -A_k if the bit is 0 and A_k < 0, and of 0 otherwise,
  with *k* = 3 *r* + *j*.
- The child's metric is min(parent metric + increment + penalty, 32767). The
  root's metric is 0.

The children are ranked by metric, and on equal metric by index *x*, so rank
0 is the best child. This is the Schnorr-Euchner order with the max-log
a-priori penalty included.

Node store
----------

Each level *l* = 8 to 2 has a store for siblings at that level. The per-level
limits follow the restricted node storing of the reference paper on restricted
list updating and node storing (section 4.2): its 64-8-4-4 setting for the
four complex levels is mapped to the two real levels of each complex level, as
given in the next table.

=================  ===  ===  ===  ===  ===  ===  ===  ========================
real level         8    7    6    5    4    3    2    1
=================  ===  ===  ===  ===  ===  ===  ===  ========================
stored siblings    7    7    3    3    2    2    2    none, 4 leaves to the list
=================  ===  ===  ===  ===  ===  ===  ===  ========================

These are 26 entries per search. An entry holds the metric and the index of
the node. Expanding a node at level *l* >= 3 replaces the store of level
*l* - 1 with the children of ranks 1 to the level's limit whose metric is
below the radius of that expansion, in rank order. The stores below it hold no
entry below the radius at that time, and because the radius never grows, none
of their entries can be chosen again.

Candidate list and radius
-------------------------

``LIST_SIZE`` is set once, in the RTL package, and was chosen as 8 from the
first synthesis, because it comes nearest to the cell estimate
(runs/2026-12-20-list-size.rst). The candidate list holds up to ``LIST_SIZE`` leaves, each with its metric (its
distance) and its 24 bits, in ascending order of distance. Expanding a node at
level 2 gives 8 leaves, and those of ranks 0 to 3 are merged into the list:
the new list is the first ``LIST_SIZE`` entries of the merge of the old list
and the four leaves, where on equal distance an old entry comes before a new
leaf and the leaves keep their rank order. This is the restricted list update
of the reference paper (section 4.1) with four leaves.

The radius is infinite while the list holds fewer than ``LIST_SIZE`` entries,
and is then the distance of its last entry. Expansion *k* of a search
(*k* = 0 to *B* - 1) uses the radius of the list after the merges of
expansions 0 to *k* - 2, so the radius is one expansion late. Expansions 0 and
1 use an infinite radius.

Search
------

A search runs exactly *B* expansions, numbered from 0. Expansion 0 expands the
root. Each expansion *k* >= 1 expands one node, chosen as follows:

1. If expansion *k* - 1 expanded a node at level *l* >= 3 and its rank-0 child
   has a metric below the radius of expansion *k* - 1, that child is expanded
   (descent).
2. Otherwise the node is taken from the store: the deepest level (lowest *l*)
   whose store holds an entry with a metric below the radius of expansion *k*
   is chosen, and its first remaining entry is removed and expanded. Entries
   at lower levels are left behind; their metrics are not below the radius,
   so they are never chosen later.
3. If neither applies, the search has finished, and expansion *k* and every
   later expansion of the search are idle.

A stored or descended node is expanded with the values of its ancestors on
the current path. Every entry of the store of level *l* that can still be
chosen is a sibling of the path's node at level *l*, so the ancestors are
those of the path.

LLR computation
---------------

After the *B* expansions, the LLR of bit *k* is computed from the list. D1 is
the smallest distance of an entry with bit *k* = 1, and D0 that of an entry
with bit *k* = 0. If no entry has bit *k* = 1, E_k = +127. If none has bit
*k* = 0, E_k = -127. Otherwise, with t = (D1 - D0) - A_k and the scaling *S*,
E_k = min(max(floor(*S* * t / 16), -127), 127).

Distances and a-priori LLRs are in the same units, so the bit's own penalty
cancels exactly. For example, with a prior of +8 on a bit, where the best
entries with the bit at 1 and at 0 differ only in that bit's penalty,
D1 - D0 = 8 and E_k = 0 at every scaling.

Units and pipeline
==================

Top level
---------

The units of ``lsd_top`` are given in the next table, one module per file.

=====================  =====================================================
unit                   function
=====================  =====================================================
``lsd_reset_pipe``     two reset stages, then two matching stages for the top
``lsd_ingress``        west port registers, frame counter, vector numbering,
                       configuration clamping and hold, request register
``lsd_scheduler``      acceptance times of vectors in flight, result reads at
                       *a* + *L* - 7, LLR valid pipeline
``lsd_xbar_hop``       one spine hop register of the request bus
``lsd_return_hop``     one return-chain hop register (OR of two words)
``lsd_response``       response register driving ``llr_data``
``lsd_clock_gate``     clock-gate wrapper on ``ICGx1_ASAP7_75t_L``
=====================  =====================================================

The ingress registers both west ports at the pins (cycle *a* + 1) and forms
one write request per cycle in the request register (cycle *a* + 2). A vector
accepted in phase 0 occupies the request register's vector slot, and channel
words accepted in phases 1 and 2 occupy the two channel slots. Phase 3 carries
no write. A channel word is written to the channel bank of every engine. A
configuration write uses the vector slot.

Crossbar
--------

The crossbar is systolic, with one stage per engine column. The request
register drives a bus of 270 bits (write select, address and data, and read
address) with one write enable and one read enable per engine. Column 0 takes
the request from the request register, and a hop register in the spine at
each of columns 1 to 3 passes it one column east per cycle, so column *c*
holds the request in cycle *t* + *c*. The engine holds it for 3 cycles (input
register, SRAM, output register). A return chain along the north strip and one
along the south strip OR each column's word into a hop register one column
further east, and the response register in the east strip takes the OR of
both chains. An engine in column *c* therefore returns its word through
4 - *c* hops, and every bank access takes 7 cycles from the request register
to the response register.

Engine
------

Each engine contains the units given in the next table.

=====================  =====================================================
unit                   function
=====================  =====================================================
``lsd_bank_port``      input and output registers at the pins, SRAM port
                       multiplexers with crossbar priority
``lsd_sram_bank``      wrapper on one ``fakeram7_64x256``; three instances
                       ``u_channel_bank``, ``u_vector_bank``, ``u_result_bank``
``lsd_loader``         channel read in the vector-write cycle, vector read,
                       real-valued problem, spare context of the next slot
``lsd_expand``         four-stage expansion pipeline, one expansion a cycle
``lsd_node_store``     restricted node store per level and search slot
``lsd_cand_list``      ``LIST_SIZE`` entries per slot, four-leaf merge
``lsd_llr_unit``       24 max-log extrinsic LLRs, scaling and saturation
``lsd_sequencer``      slot assignment, budget count, result write
=====================  =====================================================

When a vector write reaches the engine's input register, the engine reads the
channel bank at the vector's channel index in that same cycle, which the
crossbar never uses for a channel write. The loader reads the vector bank in
the next cycle, which the crossbar never uses either.

Four searches (slots 0 to 3) occupy the four stages of the expansion pipeline
in turn, so the node recurrence closes in four cycles. The stages are given in
the next table. A fifth step, in the same cycle as stage 1 of the slot's next
expansion, merges the leaves into the list and updates the path's partial
sums, which that slot next reads three cycles later.

=====  ==========================  =============================================
stage  name                        work
=====  ==========================  =============================================
1      cancel                      error of each child in one add, clamp,
                                   parent metric plus penalty per child
2      child distances             squares, metrics, store fronts against the
                                   next radius
3      ordering and choice         ranks, rank-0 child, descent or deepest
                                   store level, next node
4      store and next node         store replace or pop, the next node's row of
                                   the matrix, *b* and the multiples of the
                                   diagonal, leaf compares against the list
5      list and path update        list merge, partial-sum update, list output
=====  ==========================  =============================================

The interference is carried as partial sums per level on the path, so no
stage adds more than one product to a sum. A search always runs exactly *B*
expansions, one every 4 cycles, so at *B* = 32 an engine finishes one vector
every 32 cycles and the eight engines one every 4 cycles. The list merge runs
beside the recurrence, and the radius that it returns is one expansion late
(section 3.4): the radius of expansion *k* + 1 is read in stage 2 of expansion
*k*, after the merge of expansion *k* - 1 and before that of expansion *k*.

The LLR unit takes a finished list from a slot and computes the 24 LLRs of
section 3.6. The engine writes the result word with its tag to the result bank
at the vector's address, in a cycle that the crossbar does not use.

Latency
=======

The next table gives the latency of one vector at the largest budget. A
vector accepted in cycle *a* is written to engine column *c* in cycle
*w* = *a* + 3 + *c*.

=================================================  ========
step                                               cycles
=================================================  ========
west port register to request register             2
request register to the engine's input register    1 + *c*
loader: channel read, vector read, context fill    at most 8
wait for the search slot                           at most 4
search at a budget of 32                           128
list drain and LLR unit                            at most 16
result write in a free cycle                       at most 4
=================================================  ========

The engine writes the result no later than cycle *w* + 160. The scheduler
places the result read in the request register in cycle *a* + *L* - 7, so the
engine reads the result bank in cycle *a* + *L* - 6 + *c* = *w* + *L* - 9.
The read follows the write for *L* - 9 > 160, which gives L_min = 170.

Reset, clock gating and scan
============================

``rst_n`` is registered at the top and again in every engine, with the same
number of stages on every path (Interface, section 6). Only control registers
have a reset. Datapath registers and the SRAM contents have none.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the wrapper
``lsd_clock_gate``, with the test enable on ``scan_en``. A gate in front of a
register with a reset value is also enabled while the reset is active,
because a synchronous reset loads nothing through a closed gate.

Outside test mode every gated register group loads in the cycles given in the
next table and in no other cycle. A reset is low in cycles *e* to *r* - 1, and
a vector is written to the engine in cycle *w* (section 5). A search starts in
cycle *t*, in which its slot is at stage 4 and takes the spare context, so
expansion *k* of the search is at stage *j* (section 4.3) in cycle
*t* + 4 *k* + *j*. The LLR unit reads the finished list in cycle
*c* = *t* + 4 *B* + 5, the next stage-5 cycle of the slot after the last
expansion.

====================================  =============================================
registers                             loads in
====================================  =============================================
configuration, ``lsd_ingress``        cycle *a* + 1 of every packet accepted in
                                      cycle *a*, and cycles *e* + 4 to *r* + 3
configuration, ``lsd_sequencer``      every cycle in which a configuration write is
                                      in the engine's input register, and cycles
                                      *e* + 4 to *r* + 3
channel register, ``lsd_loader``      cycle *w* + 1 of every vector
spare context, ``lsd_search``         cycle *w* + 2 of every vector
context of slot *s*                   cycle *t* of every search in slot *s*
priors of the finished list           stage 1 of expansion *B* - 1 of every search
node store of slot *s*, level *l*     stage 4 of every expansion in slot *s* that
                                      expands a node at level *l* + 1 (the root
                                      counts as level 9) or takes its next node
                                      from the store of level *l*
path of slot *s*, level *l*           stage 5 of every expansion in slot *s* whose
                                      next node is at level *l*, except expansion
                                      *B* - 1 when a new search starts in the slot
                                      in the stage-4 cycle of that expansion
candidate list of slot *s*            stage 5 of every expansion in slot *s* of a
                                      node at level 2
LLR list capture                      cycle *c* of every search
LLR first entry                       cycle *c* + 1
LLR select stage                      cycles *c* + 2 to *c* + 9
LLR difference stage                  cycles *c* + 3 to *c* + 10
LLR register of group *g*             cycle *c* + 4 + *g*, for bits 3 *g* to
                                      3 *g* + 2 of the word (*g* = 0 to 7)
====================================  =============================================

The next node of an expansion is the one that rules 1 and 2 of section 3.5
choose for the following expansion. Expansion *B* - 1 chooses one as well,
although it is never expanded, and a node taken from the store then still
leaves it. An expansion after the search has finished (rule 3) loads nothing.

Every flip-flop is a scan flip-flop. Each engine has 4 chains and the top 4,
stitched by placement in the flow. The scan ports are declared in the RTL of
both levels, with the scan outputs tied low there. No reset or clock is
bypassed in test, because none is generated inside the design.

Timing
======

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV for setup
and hold, and at the fast corner (FF) for hold, with a clock uncertainty of
40 ps for setup and 10 ps for hold. The west inputs have an input delay of
500 ps and the east outputs an output delay of 625 ps, both from the mean
clock arrival at the registers. Every port is driven by a ``BUFx2_ASAP7_75t_L``
and loaded with 10 fF. In shift mode the scan ports use 40% of the period for
input delay and 50% for output delay. No multicycle or false path is set
inside the clock domain.

The engine's bank port is registered at the pins on both sides, and every top
hop spans one column, so one set of engine port budgets holds for all eight
placements. The budgets are derived in the Vasteras-LSD Flow document.

Floorplan
=========

The top is a rectangle of about 4:3, wider west to east. The eight engines
stand in two rows of four. The spine between the rows is 12 um wide and the
three channels between neighbouring columns in each row are 10 um wide, so
every gap between two engines is at most 12 um. The spine carries the request
bus and holds the hop registers of columns 1 to 3. A strip of about 12 um
between each row and the die's north or south edge carries that row's return
chain and holds its hop registers. A strip of about 25 um on the west edge
holds the west port registers, the ingress and the scheduler, and a strip of
about 15 um on the east edge holds the response register. The top's cells are
placed only in these strips and channels.

Horizontal routing sets these widths, because over an engine the top has
only M7, which is vertical. A 12 um spine offers about 250 tracks on M4 and
187 on M6, against about 290 request and control wires, so the return buses
(209 wires each) run in the outer strips and not in the spine.

The north engines are placed R0 and the south engines MX, so each engine's
request pins face the spine and its ``bank_rd_data`` pins face the outer
strip, in the same order west to east. Engine pins are on M5. The three SRAMs
stand in one column along the engine's east edge with their pins facing the
logic, the channel and vector banks nearest the spine. Engines route on M1 to
M6, and the top on M1 to M7, crossing the engines on M7 only. M8 and M9 carry
power only.

The first estimate of an engine is 6,000 um2 of cells and 4,670 um2 of SRAM.
At 53% utilization, counted as cell and macro area over core area, this gives
about 20,100 um2, for example 113 um by 178 um, and a die of about 522 um by
392 um. The outlines were set from the first placed design and are fixed at
RTL freeze, as given in the next table. The engine came out larger than the
estimate because it has 1.6 times the estimated cells.

=================  ======================  ==================================
block              die (um)                core
=================  ======================  ==================================
``lsd_engine``     123.660 x 195.210       inset 2.160 um on every side
``lsd_top``        564.192 x 426.060       inset 0.540 um, aspect 1.324
=================  ======================  ==================================

The engine positions in the top and the widths of the strips and channels
are given in the top-level flow document (Vasteras-LSD Top-Level Flow,
sections Floorplan and Pins).

Clocking
========

The clock enters on the west edge at the spine. A trunk of SLVT repeaters
runs along the spine to its centre and splits twice, so that the four
column taps, one at the clock pin of each engine column, lie at equal wire
length from the pin. Each tap drives the clock pins of its column's two
engines, each through a driver of its own, and the roots of the top's
register groups that exchange data with those engines. The groups are
given in the next table. Each is split by the region its registers lie
in (a channel's north or south half or its mouth at the spine, the spine,
or an outer strip under one column), so that no tree has registers on
both sides of an engine. A group in an outer strip or in a channel's far
half is fed by a run of repeaters up the channel from its root on the
spine. A tree is built below each group's last buffer.

=====================  ====================================================
group                  registers
=====================  ====================================================
request, per column    top registers that launch into the column's engines
                       (spine hops, request-side control)
return, per column     top registers that capture from the column's
                       engines (return-chain hops, and for the east column
                       the response register)
other, nearest column  every other top register and the configuration
                       clock gate (ingress, scheduler)
=====================  ====================================================

The engine's port budgets assume that data at its bank inputs changes no
earlier than 20 ps after the engine's own mean register clock (minimum
input delay 20 ps), and that its outputs may change at that clock (minimum
output delay 0). The input minimum follows from the windows below. A
request register of the top is clocked no earlier than the engine's input
registers, which lie within a few ps of the engine's mean at FF, and its
output is a flip-flop's inverted output and an inverter, about 55 ps at
FF. With the 5% derate on the top's clock path, the earliest change that
flat timing of release 1.0 measured at any engine input was 25.2 ps after
that engine's mean at FF. The flat timing check holds the top to the
budget: it fails when any engine's bank inputs change earlier than that.
The top's paths to and from the engines are short. The windows at each
bank port are therefore one-sided. The request-side groups are clocked 0 to 20 ps after
the engine's input registers at the bank port and the return-side groups
0 to 20 ps before the engine's output registers, at SS and at FF. Each
engine pin and group root is padded at its tap with delay buffers, and the
buffers next to its loads are sized, until its mean arrival lies in the
middle of its window.

The reference is the engine's mean clock arrival at those registers, from
its clock pin, which the engine's views stage measures on the routed engine
in a session per corner. On the engine of R-12 it is 270.9 ps (input
registers) and 277.7 ps (output registers) at SS, 173.3 ps and 179.2 ps at
FF; the insertion delay of its timing view (``max_clock_tree_path``) is
the latest register, about 30 ps later (R-08: 297.5 ps at SS). A ratio of
about 1.56 between the corners follows, that of the engine's LVT tree. The
top's path from a tap to a group's registers must match it at both
corners, so it is built of cells whose delay scales alike: the tree
buffers, group roots, repeaters and pads below the taps are LVT, as in the
engines. Built of SLVT buffers, whose delay grows less from FF to SS, the
groups came 10 to 25 ps earlier at SS than at FF against the engines,
more than one window holds. The trunk, which the engines and the groups
share, stays SLVT. Wires do not scale: where the tree builder reached an
outer strip on long wires, the group came 30 to 45 ps early at SS against
0 to 20 ps late at FF, so such groups get repeater runs, whose delay is
mostly the cells'. The two buffers next to a group's loads may take either
flavour, for the least error at the worse corner.

The top's insertion delay at a register is the trunk's delay to the tap
plus the engine's arrival at its port registers, because the group trees
and pads make up the engine's arrival on the top's side. The engines are
padded at their drivers as far as their columns' latest groups need. In
R-12b at the tree stage the engines' clock pins were reached at a mean of
370.1 ps at SS and 253.1 ps at FF (trunk, driver and pads), which with the
engines' port-register arrivals sets the target at about 645 ps at SS and
430 ps at FF; the top's registers measured 648.8 ps and 430.7 ps.

The trunk, the taps and the pads are routed with double spacing on M4 to
M7. The windows are closed again on extracted parasitics by a clock ECO at
the tap leaves.

Power
=====

The engines have a grid of M1 and M2 rails and M5 and M6 straps, with their
supply pins on M6. The top adds M7 straps that join the engine straps, and an
M8 and M9 mesh, M8 at a pitch of 12.5 um and M9 at 25 um. The supply
enters from the chip's bump array on M9 every 50 um for each rail. The static IR-drop limit of 3% per rail is shared out as
0.8% inside an engine and 2.2% at the top, because the drops add. Each SRAM is
counted at 4 mW while active.

RTL freeze
==========

The RTL of both levels is frozen at commit 25c0256, the last change to
``rtl/``. Its synthesised engine netlist is identical to that of commit
f60f974, on which the routed engine was built. After the freeze an RTL
change needs a reason from a report, a review or a failing test, given in
its commit message.
