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
