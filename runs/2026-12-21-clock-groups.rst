..
   ----------------------------------------------------------------------
   2026-12-21-clock-groups.rst
   Top clock groups by region and at the engines' port registers (R-12)
   ----------------------------------------------------------------------

=================================================
Top clock groups at the engines' port registers
=================================================

Tool's lines
============

The R-11 top failed ``make hier-clock`` (the bank-port windows) and
sign-off's ``clocks`` and ``electrical`` checks:

.. code-block:: text

   hier_clock: FAIL, SS, 1 faults, first: outside the 0 to 20 ps window:
       u_engine_0 request +41.4 ps, u_engine_0 return -71.5 ps, ...
   fail clock_slew: 133.2 ps at TT on 3 response-register clock pins (limit 60)
   fail slew: 749.9 ps on the clock repeater wire3386 (limit 320)

Diagnosis
=========

Three causes were read from the R-11 databases.

#. The clock ECO aimed every group at the engine's clock pin plus the
   insertion delay of the engine's timing view (``max_clock_tree_path``,
   297.5 ps at SS and 199.3 ps at FF on R-08). That is the latest register
   of the engine. The engine's registers at the bank port, measured on the
   routed R-08 engine in a session per corner, sit at 265.5 ps (input
   side) and 259.1 ps (output side) at SS, and 169.8 ps and 164.3 ps at FF,
   about 30 ps earlier. Every request group was therefore about 30 ps late
   and every return group about 30 ps late against its window.
#. The tree builder clusters the sinks of one group wherever they lie. In
   the groups of R-11, three clock nets had sinks on both sides of an
   engine: a leaf net of ``return_north_2`` across engine 2, one of
   ``return_south_2`` across engine 6 (the net of ``wire3386``, 750 ps of
   slew) and one across engine 5 from the spine to the south strip (a
   probe of ``4_cts.odb`` for clock nets with pins on both sides of an
   engine's outline).
#. The trim of ``clock_groups.tcl`` read the arrivals through the path
   iterator without bringing timing up to date after each resize, so it
   read the same arrival for every size and changed nothing. Two runs with
   and without the fix of item 1 ended with identical windows, which gave
   it away.

Fix
===

* The engine's views stage writes, per corner, the mean clock arrival at
  the bank port's input and output registers
  (``views/lsd_engine_CORNER.port_clock``), and ``clock_groups.tcl`` aims
  the request groups at the first and the return groups at the second.
* ``clock_trunk.tcl`` splits each group by region: a channel's north or
  south half or its mouth at the spine, the spine, or an outer strip under
  one column. A group in a strip or in a channel's far half gets a run of
  BUFx12 SLVT repeaters up the channel from its root on the spine. R-12 has
  53 groups where R-11 had 14.
* The trim re-times before each read and sizes the two pads next to a
  group's loads among the SLVT and LVT buffers for the least error at the
  worse corner.
* A ``repair_design`` runs before the chain re-ordering: with the repeater
  runs the resizer's ``repair_design`` after the re-ordering stopped with
  signal 11 (``RepairDesign::repairDriver``), twice alike.

Before and after, at the tree stage
====================================

Arrival of each group against its reference, at the tree stage on
placement parasitics, in ps; the window is 0 to +20 for the request side
and -20 to 0 for the return side. The development runs were built against
the R-08 engine's views, R-12 against the routed R-12 engine before its
ECO (the views of its final database are not written yet at this point).

========================  =================  =================  ===============  ============
run                       request SS / FF    return SS / FF     top insertion    hold buffers
                                                                SS (ps)          at the tree
========================  =================  =================  ===============  ============
development, split and    -9.7..+11.8 /      -46.9..+2.2 /      623.2            3,580
port reference, old trim  +7.0..+21.9        -17.1..+20.7
development, with runs    -1.1..+12.2 /      -31.7..+0.7 /      599.9            3,955
and working trim          +9.3..+19.1        -19.9..+14.0
R-12                      -3.0..+15.8 /      -34.8..-6.2 /      612.4            3,909
                          +10.6..+23.1       -23.5..+6.2
========================  =================  =================  ===============  ============

Two further runs to the tree stage, against the same R-12 engine views,
tested the cause of the corners' drift given below. The engines' own
trees are LVT; the top's trees, roots, repeaters and request pads were
SLVT, whose delay grows less from FF to SS. The columns are as above.

========================  =================  =================  ===============  ============
run                       request SS / FF    return SS / FF     top insertion    hold buffers
                                                                SS (ps)          at the tree
========================  =================  =================  ===============  ============
LVT roots and repeaters   -20.4..+14.6 /     -38.8..+4.4 /      621.2            3,976
of the return groups      +0.1..+18.7        -23.7..+1.7
only (development)
LVT below the taps: tree  +4.0..+27.9 /      -22.8..+4.5 /      648.8            3,872
buffers, roots,           +0.7..+14.5        -17.4..-0.4
repeaters and pads
(development, then R-12b)
========================  =================  =================  ===============  ============

With LVT below the taps the difference between a group's SS and FF
errors fell from -26 to +4 ps (return side, SLVT) to -11 to +14 ps, and
setup at SS rose from +34.2 to +51.2 ps (hold at FF +5.0 ps). Two groups
remain outside their window at the tree stage: ``request_m2_3`` at SS
(+27.9 ps) and ``return_k4s_3`` at SS (+4.5 ps); ``make hier-clock``
judges the mean of every top register on one side of one engine, which
blends several groups. The top is rebuilt with this tree as R-12b.

R-11 had 651.3 ps of mean top insertion at SS after the tree and 3,282
hold buffers in ``func`` plus 934 in ``shift``; its windows are not
comparable at this stage, since it was aimed at the view's insertion.

The return groups still come 15 to 25 ps earlier at SS than at FF against
the engines, because part of their path is wire, whose delay does not
scale between corners while the engine's tree scales by about 1.56. With a
window of 20 ps that leaves one corner of several return groups outside
it; the mean over all top registers on one side of one engine, which
``make hier-clock`` judges, is less spread.

What failed or went unchecked
=============================

* The bank-port windows on the extracted, routed top are in
  runs/2026-12-21-top-r12.rst: the clock ECO's own reading put every
  group but one inside its window, but ``make hier-clock`` on the routed
  database before the ECO still failed (SS request +8.6 to +41.9 ps,
  return +6.2 to +41.6 ps), and the top's ECO stage did not complete, so
  no database with the clock ECO applied was judged. The figures above
  are estimates at the tree stage.
* The channel repeater runs, first BUFx12 SLVT, are LVT since R-12b.
