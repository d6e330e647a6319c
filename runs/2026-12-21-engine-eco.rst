..
   ----------------------------------------------------------------------
   2026-12-21-engine-eco.rst
   Engine with chains re-ordered by leaf, route and ECO (R-11, R-12)
   ----------------------------------------------------------------------

==========================================
Engine R-11: re-ordered chains, ECO stall
==========================================

R-11 rebuilt the engine from its placed database of R-08 with the scan
chains re-ordered by clock leaf in the tree stage and the new ECO stage.
The hold buffers of each stage and the utilization (own check,
``checks/utilization.tcl``) are given in the next table.

============================  ==========  ==========
figure                        R-08        R-11
============================  ==========  ==========
hold buffers, tree stage      8,527       2,738
hold buffers, route stage     870         430
hold buffers, ECO stage       223         36
hold buffers in all           9,620       3,204
utilization after routing     57.29%      55.19%
============================  ==========  ==========

The route stage took 85 minutes on a loaded machine and ended with 0
violations. On the ECO stage's extraction of the routed database, before
any change, the engine had setup +16.4 ps at SS and hold +0.7 ps at FF in
``func`` (+5.2 ps in ``shift``), with no endpoint below zero and no slew or
capacitance miss. The ECO added 36 hold buffers and one slew buffer to
bring hold to its 5 ps margin.

Stall of the ECO's router
=========================

The ECO's router stopped on a pin without an access point in its first
attempt:

.. code-block:: text

   [ERROR DRT-1231] Pin u_search.context_rx\\[31\\]$_DFF_P_/SE does not have access point
   eco: wires of net2712 removed for u_search.context_rx\\[31\\]$_DFF_P_/SE

The second attempt ran the stage's own schedule (one pass, then repair
passes) and stayed at 467 violations from its 20th pass to its 30th,
mostly metal spacing on M2 between the engine's clock nets of double
spacing and the supply rails:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 467.
   Error: eco.tcl, 312 eco: 467 violations after detailed routing

The stage took 62 minutes (its detailed route 57) and failed, so the
engine of record stays R-08. The stock schedule of ``detailed_route``,
started in a session of its own on the stalled database, brought the
violations to 264 in its first pass and held there in its second. A first
such run was stopped by the kernel's out-of-memory killer at 21.6 GB
while the top's ECO routed beside it. The ECO stage now runs the stock
schedule when its own passes leave violations, but that has not been seen
to clear them. The violations lie on M2 between the supply rails and the
tree's clock nets, which the tree builder routes at double spacing; that
cause is not yet confirmed.

Cause of the stall
==================

Two further runs of the ECO stage on the routed R-11 database
(``5_route.odb``, 0 router violations) tested the tree's double-spacing
rule as the cause. The tree builder gives its 168 root nets
(``clknet_0_*``) that rule. Each run added the same 37 hold buffers.

================================================  ==========================
ECO run                                           router violations
================================================  ==========================
rule kept (R-11, before)                          1,295 after the first
                                                  pass, 467 from the third
rule taken off the 168 nets, wires kept           467 after the first pass
                                                  (run stopped there)
rule taken off and the 168 nets' wires removed    720, 420, 247, then 246
                                                  in every later pass, and
                                                  246 after two passes of
                                                  the stock schedule
                                                  (run stopped)
================================================  ==========================

In the first case the violations lay between the root nets' pin-access
wires and the M1 and M2 rails, 0.027 um apart, which the layers' spacing
allows and the doubled rule does not. The route stage had ended with 0
violations; read back from the database, the same block gave them in the
ECO's first pass, though only 37 nets had changed. Taking the rule off the nets alone
left the same count, since each wire segment keeps the rule it was routed
with. Routed again without the rule into the finished block, the root nets
found no room: the 246 were 120 shorts and 87 end-of-line keep-outs, 72 on
M4 and 32 on M5, most of them on ``clknet_0_*`` nets of the path and node
stores.

The engine's tree is therefore now built with ``-apply_ndr none``
(``flow/cts.tcl``), and the engine is rebuilt from its placed database
(R-12). Sign-off holds nets with a non-default rule to the layers' own
spacing (its routing check says so), so the rule bought no margin that is
checked.

Engine R-12: tree without the rule, ECO over every net
======================================================

R-12 rebuilt the engine from synthesis with the tree at
``-apply_ndr none`` (commit 8fc4d45 and later), on an unloaded machine at
8 threads. Its route stage took 1,977 s and ended with 0 violations (setup
+1.1 ps at SS and hold +2.6 ps at FF at global route).

Three ECO schedules were tried on the routed R-12 database in turn; each
added the same 67 cells and resized one:

======================================================  ==========================
ECO router schedule                                     router violations
======================================================  ==========================
stage's own passes, changed nets only                   674, 435, 323, 321, then
                                                        321 (stopped), 192 of
                                                        them shorts on M2 and M3
stock schedule, changed nets and the nets of the        705 from the first
cells that abut a changed cell (179 nets)               iteration to the 64th
                                                        (stopped)
stock schedule, every signal net's wires removed        15,721 after the first
and routed again from its guides (51,796 nets)          iteration, 0 after the
                                                        last (1,176 s)
======================================================  ==========================

The first two left shorts and end-of-line keep-outs between new wires and
wires that the router kept, which its later iterations did not rip up;
their iterations took seconds each. The third is the stage as committed
(``flow/eco.tcl``, commit fbcee9e); the whole ECO stage took 1,508 s.

===============================  ==========  ==========  ==========
figure (func unless named)       before      repaired    extracted
                                 (routed)    (placed)    after ECO
===============================  ==========  ==========  ==========
setup WNS at SS (ps)             +11.3       +11.3       +14.6
hold WNS at SS (ps)              +20.2       +23.1       +24.2
hold WNS at FF (ps)              +1.1        +5.1        +3.1
shift hold WNS at FF (ps)        +2.9        +5.8        +5.8
slew misses (worst, ps)          4 (370.4)   1 (320.3)   0 (309.5)
===============================  ==========  ==========  ==========

Figures are from ``eco_summary.rpt`` of the R-12 ECO stage: "before" on
the extraction of the routed database, "repaired" on estimated parasitics
for the changed nets, "extracted" on the extraction after the ECO's
detailed route.

Sign-off of R-12
----------------

``make signoff-engine`` on the R-12 databases (signoff 1.6d, 6 cores):

.. code-block:: text

   SIGNOFF PASS lsd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS   0.014604 ns, u_search.u_expand.stage4_node_select[7]$_DFF_P_/QN to u_search.u_expand.next_base[17]$_DFF_P_/D
   hold/func/FF    0.003064 ns
   drop/VDD        0.23543 % (at most 0.8);  drop/VSS 0.21071 %
   port_skew/func/SS/clk 0.024021 ns (at most 0.0625); slew/func/TT 57.927 ps (at most 60)
   slew/func/SS    0 pins over; worst hold4647/A 0.3095 ns (at most 0.32)
   drc             0 violations; routing 0 violations, 0 shorts, 0 nets above M6

Setup at SS, TT and FF: +14.6, +324.8 and +427.7 ps in ``func``, +4,617.6,
+4,721.5 and +4,777.7 ps in ``shift``; hold +24.2, +13.1 and +3.1 ps in
both modes. Clock insertion 325.9 ps at SS, skew 55.7 ps.

The project's own checks on ``6_final.odb`` of R-12, each run once:

==========================  ==============================================
check                       result
==========================  ==============================================
utilization                 PASS, 55.31% (band 50.0% to 56.0%)
SLVT share                  PASS, 0.00% of 50,952 cells
port-register clock         PASS, every port register within 50 ps of
                            the mean register arrival of 355.7 ps
scan shift (final netlist)  PASS, 4 chains
four-state reset            PASS, runs traffic and config
bank access latency         PASS, 7 cycles for every engine
==========================  ==============================================

Hold buffers of R-12 by stage: 2,738 at the tree, 352 at the route stage
and 66 in the ECO, 3,156 in all (R-08: 9,620). That is a third of R-08's
count, not the tenth that was aimed at; most of the tree stage's buffers
are on scan paths between leaves that the re-ordering could not join.

The engine's views for the top (``make engine-routed-views``) come from
this final database. The R-12 top was built against views written from
the routed database before the ECO (same LEF; bank-port clock within
0.4 ps; Liberty values up to 8.3 ps apart at SS and 4.3 ps at FF) and is
signed off against the final views.
