..
   ----------------------------------------------------------------------
   design_review.rst
   Review findings on the architecture and their coverage
   ----------------------------------------------------------------------

==============================
Vasteras-LSD Design Review
==============================

.. sectnum::

Findings
========

The architecture was reviewed before design work by working concrete cases
through it: ordinary traffic, limits and mode changes, and area, routing and
timing budgets. Each finding below was shown with a failing case, and the
architecture was changed for each. The table gives the failing case, the
severity, the fix and the test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A vector with channel index *c* is accepted in phase 0 and a new
       matrix for *c* in phase 1. If the loader learns *c* only by reading
       the vector bank, its first free channel-bank read comes after the new
       matrix is written, so the vector uses a matrix accepted after it.
     - high
     - The engine takes *c* from the vector write in its input register and
       reads the channel bank in that same cycle, which the crossbar never
       uses for a channel write. The Interface document states the rule
       (section 7).
     - Bench run ``test=race`` rewrites the index in the frame after the
       vector, on every engine; engine bench ``tests/engine`` repeats the case
       at the bank port.
   * - R2
     - With the scaling applied before the prior is subtracted, a prior of
       +8 on a bit with a neutral channel gives s * 8 - 8, which is -2 at
       s = 0.75 instead of 0.
     - high
     - Distances and priors share one unit, and the output is
       sat(s * ((D1 - D0) - A)), so the bit's own penalty cancels exactly
       (Specification, section 3.6).
     - Model unit test of the neutral-channel case at scalings 1/16, 4/16,
       12/16 and 16/16; bench run ``test=feedback`` at a scaling of 12/16.
   * - R3
     - The 64-8-4-4 node-store setting of the reference paper is defined for
       four complex levels. Two readings for the eight real levels differ
       from the first backtrack on, so model and RTL cannot agree.
     - medium
     - Limits 7-7-3-3-2-2-2 for real levels 8 to 2, with the four best leaves
       to the list, 26 entries per search, in one table used by model and RTL
       (Specification, section 3.3).
     - Directed bench run ``test=overflow`` fills the store at each level,
       checked bit-exactly against the model; model unit tests per level.
   * - R4
     - A synchronous reset loads nothing through a closed clock gate, so the
       configuration stays unknown after reset, *L* reads as 511 in
       gate-level runs and ``llr_valid`` goes unknown.
     - high
     - Every gate in front of a register with a reset value is enabled while
       reset is active.
     - Bench run ``test=reset`` checks the defaults after a reset that
       follows a non-default configuration; four-state reset simulation in
       Icarus.
   * - R5
     - An out-of-range budget reaches the engines unclamped. A budget of 40
       makes each search 160 cycles, the slots back up and results are read
       before they are written.
     - medium
     - The ingress clamps every field and writes only the clamped values to
       the engines (Interface, section 5.2).
     - Bench run ``test=clamp`` with every field below and above its range,
       checked against the clamped model; model unit tests.
   * - R6
     - A 36 um spine breaks the 12 um channel rule, and a 12 um spine cannot
       carry both request and return buses: about 900 wires against about 440
       tracks on M4 and M6.
     - high
     - A 12 um spine with the request bus only, a systolic crossbar with one
       hop per column so that every bank access takes 7 cycles, return chains
       in strips along the north and south edges, and top logic only in
       strips and channels.
     - Top global route with no overflow; floorplan check of channel widths;
       assertions in ``lsd_top`` on the 7-cycle access for every engine.
   * - R7
     - About 8,900 scan flip-flops take 3,240 um2 alone, so a cell budget of
       5,000 um2 leaves 0.095 um2 for each other cell, and 113 um by 162 um
       misses 53% utilization.
     - medium
     - 6,000 um2 of cells and about 20,100 um2 per engine (about 113 um by
       178 um), with the outlines set from the first synthesis.
     - First synthesis and placement: cell area and utilization per engine
       against 53% (runs/).

Closure plan
============

The plan for closing the routed design (the top's clock, the top's power
grid, scan-path hold and the response register's setup) was reviewed once
more against the requirements, the architecture and the run records. Four
faults were shown with a failing case, and one likely cause of the top's IR
drop was given. The plan was changed for each, as the next table gives.

.. list-table:: Closure plan findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Balancing the top's clock removes the late capture clock that now
       helps the path from ``u_engine_7/bank_rd_data`` to the response
       register (capture at up to 936.6 ps against a mean of 856.0 ps at
       SS). The 90.8 ps setup miss grows to about 120 to 170 ps once the
       port skew is within 62.5 ps.
     - high
     - The response register's fix is sized against balanced clocks. Its
       flip-flops are placed near the spine end of the east strip, between
       the arrival points of the north and south return chains, with the
       vertical runs buffered on the upper layers. The 7-cycle bank access
       is kept.
     - Top setup at SS on the extracted database with the clock fix in;
       ``signoff`` clocks passing.
   * - C2
     - A window of 30 ps either way at the bank port breaks the engine's
       input hold budget. The engine assumes data that changes no earlier
       than its own mean register clock (minimum input delay 0), so a spine
       hop clocked 30 ps early with a clock-to-output of 27 to 45 ps at FF
       changes data up to 9 ps early in all eight engines, which the
       engine's own views cannot show. The engine's 311 ps insertion is
       never shared with a top register, so on-chip variation applies to
       the whole of it.
     - medium
     - One-sided windows: request-side top registers are clocked 0 to
       20 ps after the engine's port registers, return-hop registers 0 to
       20 ps before them, at SS and FF.
     - ``make hier-clock`` with one-sided windows per direction at SS and
       FF; flat timing hold at FF.
   * - C3
     - Balancing on estimated parasitics cannot meet a 30 ps window. After
       the tree the two sides were within 10 ps on placement estimates,
       and 29 to 66 ps apart after extraction (R-10).
     - medium
     - The clock is routed first with a wider-spacing rule, and the window
       is closed on extracted parasitics by a scripted clock ECO at the tap
       leaves with incremental routing.
     - ``make hier-clock`` on the final extracted database.
   * - C4
     - Re-stitching the chains by clock leaf does not fix where chains start
       and end. Scan ports are timed in functional mode too, and a top chain
       that ends on the response register's leaf needs about 540 um back to
       its west-edge port (R-09 missed by up to 240 ps in a like case).
       Stitching after the tree would also leave the placed database that
       CI checks without chains.
     - high
     - The placement-time stitch and the port positions are kept. After the
       tree, the flip-flops inside each chain are re-ordered with the end
       flip-flops fixed, leaf groups along the path between them, and
       cross-leaf hops from a later leaf to an earlier one where possible.
       Chains are checked on the tree and final databases as well.
     - Scan shift simulation on the final netlists of both levels; scan port
       budgets in both modes; hold buffers per stage in runs/.
   * - C5
     - Likely cause of the top's 16% drop: the engines' grid halo in y
       equals the row cut (0.54 um, two rows), so the spine's edge rails lie
       on the halo's edge and lose their rails or via stacks to M5. Cells in
       those rows are then fed sideways on M1 and M2 from channels about
       124 um apart, which gives about 100 mV. The outer strips have the
       same geometry on the other net.
     - high
     - Confirmed from the rail shapes, the M2 to M5 vias on those rows and
       the drop by row, the grid halo is set below the row cut and the
       placement blockage is kept. Extra straps over the SRAM columns go
       in the top's grid, not in the engines' grid.
     - ``signoff`` ir at the top on both nets against 2.2%.

Hold recovery
=============

The changes of release 1.1 to the clock and hold plan (the engine's bank
input budget of 20 ps, SRAM clocks taken five tree levels above their
nearest leaf, the kit's delay cells in hold repair at both levels, and a
delay cell at any endpoint that hold repair leaves within its margin at
the top) were reviewed against the requirements and the plan alone. Six
findings were raised with a failing case each. The next table gives them
with what was done.

.. list-table:: Hold recovery findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The 20 ps budget counts from the engine's mean, while its reference
       register arrives about 9 ps early at FF, and the measured 25.2 ps
       came from a group in the middle of its 0 to 20 ps window. A group
       at the window's edge, or a faster request register, leaves little
       margin, and nothing in the top's flow holds it to the budget.
     - medium
     - The flat timing check measures, for every engine, the earliest
       change at its bank inputs (at the drivers' outputs) against the
       mean of that engine's register clock arrivals, and fails below the
       budget that it reads from the engine's SDC.
     - ``make flat-timing`` in both modes at SS and FF. Seen to fail on a
       copy of the SDC with a budget of 30 ps on release 1.0's databases.
   * - H2
     - The SRAMs now launch their read data 80 to 95 ps earlier at SS
       against the registers that capture it, so the read paths' hold
       rests on the SRAM's typical-only clock-to-output with a 10% derate.
     - high
     - Kept at the requirements' 10% derate on typical-only instances. The
       hold slack of every path from an SRAM clock pin is reported on the
       extracted engine and marked as an estimate.
     - Hold from the SRAM clock pins at SS and FF on the extracted engine
       (runs/2026-12-23-hold-recovery.rst), sign-off slack.
   * - H3
     - Joining each SRAM's clock buffer to a net five levels up after the
       tree is balanced loads that net and can delay the registers below
       it, among them bank-port registers.
     - medium
     - Measured: the register arrivals at the tree stage span 332.1 to
       387.8 ps at SS with the SRAMs joined one level up and five levels
       up alike.
     - Tree-stage summary, the engine's port clock file, sign-off's port
       register skew.
   * - H4
     - A weak ``HB4xp67`` cell left driving a long net is slow at SS, and
       later repairs cannot resize it while the cells are dont-use again.
     - medium
     - Slew and capacitance are judged on every pin at both levels by the
       stages' reports and by sign-off. No coupling analysis is run, as
       before.
     - ``signoff`` electrical check at both levels.
   * - H5
     - The top's "other" groups have no window. A scheduler shift register
       whose flip-flops hang on the groups of two columns is captured about
       50 ps after it launches, and a delay cell added after the last
       repair is not timed again.
     - high
     - The delay cell is sized from the path's own slack at FF and setup at
       SS, the stage extracts and reports again after routing, and
       sign-off judges the result. A window for the "other" groups, which
       removes the cause, is not part of release 1.1 and stays open.
     - Fix stage report, flat timing, sign-off hold at FF.
   * - H6
     - The engine's sign-off port entries gave a minimum input delay of at
       most 0, which the new SDC exceeds. Flat timing in shift mode leaves
       the registers behind clock gates untimed, since the gates' enables
       are held at 1.
     - medium
     - The port entries give 20 ps in ``func`` and 0.2% of the period in
       ``shift``. The untimed gated registers of flat timing in shift mode
       are listed as a weakness of that check; sign-off times them at each
       level.
     - ``signoff`` sdc check at the engine.
   * - H7
     - Found by the clean run of c2389a3, not by the review: a delay cell
       that the engine's hold repair puts near a ``scan_in`` pin is
       reached at the top over a long wire from the top's input buffer,
       with a slew of 844 ps at the cell on ``u_engine_2``; the view
       gives the pin no slew limit and a scalar setup, so the top sees
       neither the slew nor the slower cell.
     - high
     - ``make flat-timing`` failed in ``func`` at SS (-175.6 ps) on the
       run of c2389a3; the top's sign-off, which uses the view, passed.
       Fix: every input of the engine's views but ``clk`` carries a
       ``max_transition`` of 320 ps, the kit's limit
       (``flow/view_limits.tcl``), so the top buffers such wires and its
       sign-off checks the slew. Judged at the top's placement: 57 engine
       inputs had been over 320 ps, 69 buffers more, and flat timing gave
       ``u_engine_2``'s scan paths 179 to 222 ps more slack. On the
       route stage's extraction of the run of d0b8265 the worst
       ``scan_in`` path was at +99.2 ps flat at SS. Open until ``make
       flat-timing`` passes on a release run's final databases.
     - Flat timing in ``func`` at SS (runs/2026-12-23-hold-recovery.rst).
   * - H8
     - Found on a working build of d0b8265, not by the review: the
       engine view's clock-to-output arc is its late path, the engine's
       late derate included, and the top reads hold on it as well. At the
       top's tree stage at SS the arc to ``bank_rd_data[136]`` of
       ``u_engine_0`` was 413.6 ps, the flat early path 373.3 ps, and that
       return-side endpoint read +13.2 ps on the view and -18.7 ps flat.
     - high
     - Open. The top's later stages repair hold with margins of 8 ps and
       more, and ``make flat-timing`` judges hold at SS and FF on the
       final databases (+17.4 and +6.0 ps on the run of c2389a3). Views
       with separate early arcs, or a top hold margin on engine outputs
       derived from the late-to-early difference, are not yet tried.
     - Flat timing in ``func`` at SS and FF (runs/2026-12-23-hold-recovery.rst).
