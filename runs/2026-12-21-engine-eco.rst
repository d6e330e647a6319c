..
   ----------------------------------------------------------------------
   2026-12-21-engine-eco.rst
   Engine with chains re-ordered by leaf, route and ECO (R-11)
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
