..
   ----------------------------------------------------------------------
   2026-12-20-list-size.rst
   First synthesis and the choice of LIST_SIZE
   ----------------------------------------------------------------------

================================
First synthesis and LIST_SIZE
================================

The engine was synthesized with ``flow/synth.tcl`` (Yosys, ASAP7 LVT slow
corner, before scan and placement) at three list lengths, from the RTL of
commit e8b71f8 with only the package constant changed. The top level was
synthesized with the engine as a black box.

The next table gives the counts. Cells include the inverters that follow
every ``DFFHQNx1`` (the kit's scan flip-flop has only a QN output), and
exclude the three SRAMs (4,550 um2 by their Liberty area).

==========  ============  ===========  ============  ==============
LIST_SIZE   cells         flip-flops   INVx1         cell area um2
==========  ============  ===========  ============  ==============
8           41,224        9,115        5,670         5,797
12          45,269        9,915        6,258         6,332
16          49,853        10,715       6,556         6,936
top         8,601         3,466        2,714         1,359
==========  ============  ===========  ============  ==============

Each step of 4 entries adds 800 flip-flops (four slots of 4 entries of 15
distance bits and 24 symbol bits, and the LLR unit's copy of the list) and
about 4,300 cells. The specification's estimate of 28,000 cells per engine is
missed at every legal length. ``LIST_SIZE`` = 8 comes nearest and is chosen;
it is set once, in ``rtl/common/lsd_pkg.sv``, and the reference model reads
it from there. The engine stays at 41,224 cells (1.47 times the estimate);
no function was cut to reach the estimate.

The cell area of 5,797 um2 lies within the specification's 6,000 um2 of
cells per engine, so the outline estimate of section 9 still holds. The count
is dominated by the four search slots: contexts, node stores, path sums and
lists hold 8,100 of the 9,115 flip-flops.

Not run: a synthesis of the whole top with the engines flattened.
