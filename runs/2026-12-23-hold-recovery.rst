..
   ----------------------------------------------------------------------
   2026-12-23-hold-recovery.rst
   Hold buffers by class and their removal
   ----------------------------------------------------------------------

==========================================
Hold recovery for release 1.1 (R-16, R-17)
==========================================

.. sectnum::

Hold buffers of release 1.0 by class
====================================

``flow/hold_classes.tcl`` sorts the hold buffers of a tree-stage database
by the endpoints that they serve. It was run on the tree-stage databases of
the release 1.0 run (``4_cts.odb`` of both levels) with the scripts and
constraints of 8a72a0c. From each buffer it follows the net forward through
buffers, inverters and other hold buffers to register, SRAM, engine and port
pins, and it takes the worst FF hold path through each endpoint's buffers
with ``report_checks -format full_clock_expanded``. The requirement is the
delay that the buffers must add for zero slack: capture less launch clock,
plus the library hold, the uncertainty and the reconvergence credit, less the
data delay without the buffers. The SDC refers port delays to the register
nearest the mean clock arrival as the stage saw it, so each tree stage was
repeated from its placed database up to that read, and the reference pin it
picked was given to the script (``llr[131]$_DFF_P_/CLK`` in the engine,
``south_chain[174]$_DFF_P_/CLK`` at the top). The sessions then reproduce
the stages' summaries (engine hold +10.8 ps SS and +5.0 ps FF, setup
+2.0 ps SS; top hold +14.4 and +5.0 ps, setup +51.2 ps).

The hold buffers are counted in the database. The resizer's RSZ-0032 line,
from which the release record took its counts, restarts at zero after each
insertion that the resizer takes back: the engine's tree stage holds 3,652
buffers against 2,738 in its log, its route stage added 846 against 352,
and the top's ECO 61 against 45. Release 1.0 therefore carried 4,564 hold
buffers in each engine (``6_final.odb``) and 3,893 at the top, not 3,156 and
3,870.

The next table gives the classes at FF, which sets the hold slack at every
endpoint of both levels. Each range is min / median / max in ps.

=====================  =======  =========  ======================  ====================  ====================
class                  buffers  endpoints  capture less launch     library hold          requirement
=====================  =======  =========  ======================  ====================  ====================
engine: SRAM inputs    2,052    521        18.7 / 30.1 / 37.2      50.0                  -9.8 / 31.8 / 75.7
engine: bank port      1,132    256        24.7 / 29.7 / 36.9      4.4 / 5.0 / 6.7       12.0 / 32.9 / 40.8
engine: scan (SI)      37       20         16.5 / 32.1 / 52.2      4.9 / 5.5 / 7.1       -3.2 / 6.8 / 47.7
engine: ``scan_en``    6        22         24.8 / 27.8 / 27.9      2.0 / 3.7 / 4.5       3.3 / 11.8 / 24.7
engine: other          425      357        19.6 / 39.2 / 56.1      3.5 / 5.0 / 6.3       -21.7 / 0.6 / 20.8
top: spine hops        4        3          62.2 / 67.0 / 68.2      3.8 / 4.1 / 5.6       2.2 / 4.8 / 15.7
top: return hops       0        0
top: engine inputs     0        0
top: ingress, sched.   3,813    536        44.8 / 67.7 / 76.5      2.4 / 4.8 / 7.0       1.0 / 68.9 / 79.4
top: scan (SI)         8        7          55.6 / 64.4 / 69.6      -2.9 / 5.0 / 6.6      -2.2 / 7.7 / 15.5
=====================  =======  =========  ======================  ====================  ====================

The launch and capture clock arrivals at FF, as min / median / max in ps,
are given in the next table. A port's launch is its reference register's
early arrival.

=====================  ======================  ======================  ===========
class                  launch clock            capture clock           uncertainty
=====================  ======================  ======================  ===========
engine: SRAM inputs    187.7 / 194.7 / 206.1   223.3 / 224.9 / 225.5   30.0
engine: bank port      191.9                   216.5 / 221.5 / 228.7   10.0
engine: scan (SI)      180.9 / 190.3 / 202.3   208.3 / 226.3 / 236.5   10.0
engine: ``scan_en``    191.9                   216.6 / 219.6 / 219.8   10.0
engine: other          176.8 / 183.1 / 201.0   206.9 / 228.2 / 236.5   10.0
top: spine hops        399.9 / 400.0 / 401.0   463.2 / 467.0 / 468.1   10.0
top: ingress, sched.   399.0 / 400.4 / 405.7   445.2 / 468.1 / 477.0   10.0
top: scan (SI)         390.4 / 404.4 / 409.2   459.9 / 467.4 / 471.8   10.0
=====================  ======================  ======================  ===========

The SRAM row rests on the SRAM's typical-only view and is an estimate; its
uncertainty includes the 20 ps guard band of hold repair. Its 521 endpoints
are 498 write-data pins, 18 address pins and 5 enables. The engine's other
class is register to register, mostly ``load_chan`` into
``u_search.spare_chan`` (160) and ``spare_chan`` into ``context_chan``
(120). At the top, 3,768 of the 3,825 buffers, about seven per endpoint,
stand on the ``chan_data`` and ``vec_data`` inputs into ``u_ingress``.
Every top buffer came from the repair in ``func``; the repair in ``shift``
found no violation. The hop-to-hop paths that the earlier records pointed
to carry 4 buffers.

On paths from ports the launch is the reference register's early arrival,
and no common clock path is credited. The 0.95 and 1.05 derates make up
about 43 ps of the top inputs' median 67.7 ps and about 21 ps of the
engine bank port's 29.7 ps. The remaining offset is the capture registers'
own lateness against the reference (about 25 ps at the top's west strip).

Fixes judged at the tree stage (R-16)
=====================================

Each fix was tried on release 1.0's placed database of its level with
``flow/cts.tcl`` or ``flow/top/cts.tcl``, at 4 threads. Hold buffers are
the ``hold*`` instances of ``4_cts.odb``. The next table gives the trials
in order; setup and hold are the stage's estimated WNS.

=====  ================================================  ============  ========  ========  ================================
trial  change                                            hold buffers  setup SS  hold FF   SRAM clock at SS (ps)
=====  ================================================  ============  ========  ========  ================================
1.0    release 1.0 engine                                3,652         +2.0      +5.0      369.6 to 375.4 (mean 355.7)
e1     delay cells in hold repair                        1,326         +1.8      +4.9      369.6 to 375.4
e2     e1, SRAM clock two levels above its leaf          1,182         +1.6      +4.9      330.4 to 335.1
e3     three levels                                      1,159         +9.1      +4.5      307.7 to 320.4
e4     four levels                                       1,177         +7.4      +4.6      292.1 to 309.0
e5     five levels                                       1,034         +9.8      +4.5      259.8 to 277.1
e6     six levels                                        1,117         +10.9     +4.5      214.3 to 259.1
e7     seven levels                                      997           +7.2      +4.5      204.2 to 243.0
e8     e5, bank input minimum delay 20 ps                804           +9.8      +4.6      259.8 to 277.1
e9     e3, bank input minimum delay 20 ps                941           +9.1      +4.5      307.7 to 320.4
e10    e6, bank input minimum delay 20 ps                1,038         +10.9     +4.2      214.3 to 259.1
e11    e7, bank input minimum delay 20 ps                845           +7.2      +4.5      204.2 to 243.0
1.0    release 1.0 top                                   3,825         +51.2     +5.0
t1     delay cells in hold repair                        1,087         +51.2     +5.4
=====  ================================================  ============  ========  ========  ================================

The delay cells (``HB4xp67_ASAP7_75t_L``, about 30 ps at FF against 11 ps
for a ``BUFx2_ASAP7_75t_L``) cut the count by about a factor of three at
both levels without moving setup, because one cell serves where a chain of
buffers stood. The resizer takes the buffer with the most delay per area
once they are free, and they are freed only around hold repair.

Taking the SRAM clock further up the tree moves the SRAMs ahead of the
registers that write them, and the write pins' class fell from 531 buffers
(e1) to 190 (e5) and 105 (e7). The levels above five reach nets far from
the SRAM, whose wire spreads the three SRAMs by up to 45 ps, and the total
did not fall in step, because the register classes moved by as much from
run to run. Five levels were kept. The register arrivals span 332.1 to
387.8 ps at SS in every trial, so the added load on the upper net did not
move the registers below it.

The bank input minimum of 20 ps (derived in the specification's Clocking
section) removed the second half of each bank-port chain: the trial with
five levels went from 1,034 to 804. The budget is now held at the top by
``make flat-timing``, which fails when any engine's bank inputs change
earlier after its mean clock than the budget. On release 1.0's databases
the earliest change was 25.2 ps (``u_engine_4``), and the check failed on
a copy of the engine SDC with a budget of 30 ps.

With e8's settings the tree stage of the engine has the classes of the next
table (``flow/hold_classes.tcl`` on the R-17 engine's ``4_cts.odb``, with
the reference pin picked on the finished tree; figures at FF in ps, min /
median / max).

=====================  =======  =========  ======================  ====================
class                  buffers  endpoints  capture less launch     requirement
=====================  =======  =========  ======================  ====================
SRAM inputs            190      190        -33.6 / -20.8 / -19.3   -3.2 / 10.8 / 14.5
bank port              257      256        32.4 / 37.4 / 44.6      -5.9 / 18.6 / 27.2
scan (SI)              22       20         15.7 / 34.1 / 46.8      -3.6 / 6.4 / 42.7
``scan_en``            7        96         30.4 / 35.3 / 37.9      -6.9 / 2.9 / 29.8
other                  328      372        19.6 / 39.3 / 56.1      -23.3 / -1.5 / 16.5
total                  804      934
=====================  =======  =========  ======================  ====================

Every class now takes about one delay cell per endpoint. The SRAM row is
one bank whose write data is launched behind a clock gate about 20 ps after
its SRAM's clock; it is an estimate, as above.

Routing only the changed nets
=============================

The top's ECO and fix stages route every signal net again, which took
94 and 89 minutes in release 1.0. Routing only the changed nets was tried
on release 1.0's route-stage database (``5_route.odb`` and its SPEF) with
the ECO of 8a72a0c, which made the same 463 new, 39 resized and 1 moved
cells as the release and removed the wires of 862 nets. ``TOP_ECO_ROUTE``
in ``flow/top/eco.tcl`` selects the scope (``all`` by default).

===========================================  =======  ==========================  ==============
routing                                      threads  first pass                  violations
===========================================  =======  ==========================  ==============
every signal net again (release 1.0 ECO)     14       21.4 min                    8,133
changed nets, router's own schedule          8        21.8 min                    7,239
changed nets, one pass for unrouted nets     6        30.0 min                    7,245
no net changed, one pass for unrouted nets   4        12.3 min (30% of die)       50 (30% of die)
===========================================  =======  ==========================  ==============

The full reroute of release 1.0 went on from 8,133 to 780, 422, 20, 11,
11 and 0 violations in 31.0, 18.1, 9.0, 2.3, 0.5 and 2.0 minutes. The
router's own schedule rips up and routes every net in each window in its
first iteration, kept wires or not, so it is a full reroute. The schedule
of ``flow/eco_route.tcl`` routes only the nets without wires in its first
pass and then repairs where violations are left; its first repair pass
reached 10% of the die in 6.1 minutes with 7,090 violations left, and the
run was stopped there. The violations after its first pass were 2,645
shorts (894 on M3, 712 on M2, 362 on M5, 346 on M4), 2,114 end-of-line
keep-outs (1,040 on M3, 630 on M2), 1,108 metal spacings, 536 end-of-line
spacings, 521 cut spacings and 308 rechecks, spread over the die with the
changed nets. The run was stopped before the router wrote its report, so
which kept wires they touch was not read.

The pass with no net changed shows where the time goes: the router visits
every window of the die and prepares its wires and pins whether anything
is to be routed there or not, about 41 minutes at 4 threads for the
whole top. The wires read back from the database are nearly clean (50
violations in the first 30% of the die). A pass over the top therefore
costs about the same whatever the number of changed nets, and 862 changed
nets among kept wires leave as many violations as a full route's first
iteration. Routing only the changed nets does not shorten the ECO, and
the stages keep the full reroute. A router session in which the kept nets
are fixed shapes, which the router does not visit, is the remaining way to
the 45-minute target; it was not tried.

Engine with the fixes (R-17)
============================

The engine was built from its synthesis to its views with the fixes of
9435993 in a working build, at 8 threads, and signed off with ``signoff
run signoff/lsd_engine.toml -j 4`` (without ``--record``). The stages took
33 s (synthesis), 4 s, 4 s, 112 s (placement), 162 s (tree), 1,319 s
(route), 1,073 s (ECO), and the final stage and views 6 minutes. The
route stage added 348 hold buffers on global-route parasitics, mostly at
the bank port (194) and between registers (118), and the ECO 126 with its
margin raised to 8 ps.

===============================  ==========================  ==========================
figure                           release 1.0                 R-17
===============================  ==========================  ==========================
hold buffers: tree               3,652 ``BUFx2``             804 (798 ``HB4xp67``)
hold buffers: route stage        846                         348
hold buffers: ECO                66                          126
hold buffers: final              4,564                       1,278
cells                            50,952                      47,682
cell area                        7,856.4 um2                 7,656.4 um2
utilization (own check)          55.31%                      54.43%
wire length                      392,022 um                  360,426 um
setup WNS SS / TT / FF           +14.6 / +324.8 / +427.7     +27.0 / +322.7 / +439.8
hold WNS SS / TT / FF            +24.2 / +13.1 / +3.1        +18.8 / +14.3 / +6.3
port register skew SS            24.0 ps                     32.2 ps
clock slew at TT                 57.9 ps                     63.2 ps (limit 60)
power at TT (sign-off)           32.8 mW                     32.5 mW
IR drop VDD / VSS                0.24% / 0.21%               0.24% / 0.21%
DRC, LVS                         0, passed                   0, passed
===============================  ==========================  ==========================

Sign-off failed on two checks. ``record`` compares the figures with the
recorded ones, which a run with ``--record`` rewrites. ``clocks`` failed on
the clock slew at TT: 63.2 ps on four flip-flops of one leaf of the context
clock gate, 12 flip-flops spread over 60 um (69.4 ps at SS), where the next
leaf stood at 56.6 ps. The engine's ECO was then made to treat every clock
leaf whose slowest pin is over 62 ps at SS, first with a stronger driver
and then by a split (section 5); on R-17's route database that is this
leaf alone (67.1 ps at SS). The project's own checks
on R-17's final database passed: utilization 54.43%, SLVT 0% of 47,682
cells, scan shift through the 4 chains, port clock (every port register
within 50 ps of the mean of 359.7 ps), routing layers up to M6 and the
four-state reset simulation.

Power fell by 0.3 mW at TT: combinational 7.5 mW against 7.9, sequential
and clock unchanged (3.7 and 2.4 mW), SRAMs 18.9 mW. The hold buffers that
went are on data paths that switch with the data, and a delay cell
switches once where a chain of three buffers switched three times.

The SRAMs' read paths lost the hold that their write paths gained. From
the SRAM clock pins, hold is +74.9 ps at FF and +18.8 ps at SS (the
engine's worst hold at SS), and into the SRAMs +27.8 ps at FF; setup into
them is +624.0 ps at SS and out of them +928.3 ps. These rest on the
SRAM's typical-only view and are estimates. The view's clock-to-output is
218 ps at every corner, 196 ps with the early derate. At SS a real slow
SRAM would be slower than that, which adds to the hold, and at FF one 20%
faster than typical (174 ps) would leave about +53 ps.

The kept wires as fixed shapes were then tried on release 1.0's fix-stage
database (``5_3_fix.odb``), with the wires of 100 signal nets, drawn at
random, removed as a fix stage would. Its DEF was rewritten so that every
other routed net became a special net whose wires are fixed shapes of the
layers' default widths, and a scratch session routed the 100 nets among
them: global route 5 s, detailed route 978 s at 4 threads beside the
release run's engine route (violations 379, 16, 4 and 0 in 6.9, 8.3, 0.1
and 0.1 minutes). Their wires were copied back into the full DEF, in which
every net with two or more pins then had wires and ``design_is_routed``
held. The router still visits every window, but with the kept nets fixed
it has nothing to prepare there. This route is not yet part of the ECO or
fix stage, and the copied wires were not run through sign-off's DRC. The
scripts used for the trial (DEF rewrite, routing session, copy) are not
committed.

The same route was then tried on the ECO itself, on release 1.0's route
database with the ECO of 9435993 (458 new, 39 resized and 1 moved cells):
933 nets to route among 21,499 fixed ones, at 4 threads. The router went
from 5,793 violations after 13 minutes to 498, 351 and 34, and then held
at 26 to 34 (28 shorts on M2) through its slow-window iterations, each
about 15 minutes and 22 GB. Where a new cell stands under a kept wire on
M2, the router cannot move that wire, so the ECO would need the kept nets
named in such violations routed again too. The run was stopped after 70
minutes. A second run with the router held to eight iterations, after
which the kept nets named in the violations left would lose their wires
and be routed again, reached the same 34 violations; in its slow-window
iteration the routing session grew past 23 GB beside the release run and
was killed by the system for memory (about 09:10 UTC), so the round that frees
those nets was not reached.

Release run, first attempt
==========================

``make -k -j2 signoff`` from a clean checkout of 4e42513 with an empty
build began on 2026-12-23 at 06:20 UTC. The engine took 33 minutes to its
views (route 1,250 s, ECO 1,054 s); its ECO gave the context-gate leaf a
``BUFx16f_ASAP7_75t_L`` and reached setup +22.1 ps at SS and hold +6.4 ps
at FF on its extraction. ``signoff`` then failed the engine on clock slew
at TT alone: 60.2 ps on two flip-flops of that leaf against 60 (27 checks
passed; setup +22.1 ps SS, hold +6.4 ps FF, power 32.5 mW). The run was
stopped in the top's route stage. The leaf is now split in the ECO
(d6cafc0): on the same route database the ECO, final stage and views ran
again, and ``signoff --only clocks,slack,electrical`` passed with the worst
clock pin at 54.9 ps at TT, setup +21.8 ps at SS and hold +6.0 ps at FF.

Release run, second attempt
===========================

``make -k -j2 signoff`` from a clean checkout of c8ef439 with an empty
build began on 2026-12-23 at 07:54 UTC, with ``-j2`` so that the engine's
sign-off runs beside the top's first stages. Its engine stages took 30 s
(synthesis), 4 s, 2 s, 108 s (placement), 168 s (tree), 1,130 s (route),
939 s (ECO, which split the context-gate leaf), 115 s (final) and 76 s
(views), 42 minutes in all, and ``signoff run signoff/lsd_engine.toml -j 8
--record`` ended ``SIGNOFF PASS lsd_engine: 28 passed``, and ``signoff run
signoff/lsd_engine.toml --release -j 4`` on the same build, 08:51 to 09:17
UTC beside the top's stages, ended ``SIGNOFF PASS lsd_engine: 29 passed``.
Its figures, at
the three corners where given, are in the next table.

===============================  ==========================  ==========================
figure                           release 1.0                 release 1.1 run
===============================  ==========================  ==========================
hold buffers: tree               3,652                       804
hold buffers: route stage        846                         348
hold buffers: ECO                66                          128
hold buffers: final              4,564                       1,280
setup WNS SS / TT / FF (ps)      +14.6 / +324.8 / +427.7     +21.8 / +320.3 / +439.6
hold WNS SS / TT / FF (ps)       +24.2 / +13.1 / +3.1        +20.0 / +13.8 / +6.0
shift setup SS (ps)              +4,617.6                    +4,668.3
port register skew SS / TT / FF  24.0 / 23.0 / 21.7 ps       31.5 / 23.4 / 18.9 ps
clock slew at TT                 57.9 ps                     54.9 ps
clock skew, insertion SS         55.7 ps, 325.9 ps           59.4 ps, 337.2 ps
cells, cell area                 50,952, 7,856.4 um2         47,685, 7,656.8 um2
utilization                      55.31%                      54.43%
wire length                      392,022 um                  360,349 um
power at TT                      32.8 mW                     32.5 mW
IR drop VDD / VSS                0.24% / 0.21%               0.24% / 0.21%
DRC, router, LVS                 0, 0, passed                0, 0, passed
mutants, control                 86.7%, 85.0%                86.7%, 85.0%
===============================  ==========================  ==========================

Power fell by 0.3 mW, in the combinational logic (7.53 mW against 7.9);
sequential, clock and SRAM power are unchanged (3.73, 2.36 and 18.9 mW).
The engine's hold buffers came to 1,280, against the aim of at most 1,050:
after the tree stage's 804, the route stage adds 348 on global-route
parasitics (194 at the bank port, 118 between registers) and the ECO 128
with its 8 ps margin. Every class now takes about one delay cell per
endpoint; the bank port's 256 registers need about 19 ps each (median) at
FF because they are clocked 37 ps after the reference register with the
derates, which a budget above the measured 25.2 ps cannot take away.

The top's tree stage with these engine views placed 1,066 hold buffers
(1,055 on 538 ingress and scheduler endpoints, 6 on spine hops, 5 on scan
links) with setup +39.7 ps at SS and hold +5.5 ps at FF (estimated). The
top's route stage began at 08:44 UTC and was stopped with the session;
``make -k -j2 signoff`` was started again in the same checkout at 09:39
UTC, which kept every finished stage by its content stamps, ran make's
engine sign-off again (``SIGNOFF PASS lsd_engine: 28 passed``, the same
figures) and routed the top again from its tree stage's database.

Top route stage, 4,755 s at 14 threads beside the engine's sign-off (1.0:
6,343 s), 64 minutes of it in the detailed router:

.. code-block:: text

   iteration   0      1      2      3     4 on
   violations  7,783  959    577    21    0 by the end (2 iterations at 1)
   minutes     14.7   20.2   11.1   8.1   9.8 together

Global route estimates: setup +23.9 ps at SS, hold +19.3 ps at SS and
-4.1 ps at FF (the ECO repairs on the extraction); 7 loads over slew took
9 strip repeaters; 0 router violations; no hold buffer added (1,066 in
the database).

Top ECO stage, 10:59 to 13:18 UTC, failed. The clock ECO added 92 pads
and removed 38; 575 new, 25 resized, 0 moved cells (101 hold buffers,
1,167 in the database), 426 changed nets and 17,830 more routed again.
Its estimates after repair: setup +19.7 ps at SS, hold +10.0 ps at FF,
no slew pin over. The router's own schedule went 7,784, 676, 436, 25, 2,
2 and then held at one violation for about 58 iterations (74 minutes):
an M2 spacing violation between ``_05195_`` (``_09436_/Y``, a NAND2 left
of ``u_engine_6``, to ``wire1548`` above it) and the engine's edge. The
two rounds of ``flow/eco_route.tcl`` that removed that net's wires and
routed again each began with 25 violations in the stock schedule's first
iteration and ended at the same one (61 minutes for both); the stage
then stopped on its rule that the ECO must end clean (8,107 s in the
router). Its extraction, written first: setup +12.0 ps at SS, hold
+16.2 ps at SS and -7.1 ps at FF (6 endpoints), 6 slew pins over (worst
687.9 ps), which the fix stage repairs (1.0's ECO: +31.3, +25.0, -11.4,
7 pins, 511.1 ps).

The ECO now leaves the violations of its full route to the fix stage,
which routes every signal net again anyway and, from c2389a3 on, does so
even where it changes nothing once the ECO's router report names a
violation; the rip-up rounds that remain (the fix stage's and the
engine's) free the signal nets of the standard cells within 5 um of each
violation too (70 nets for this one, read on this database, with no
route run). Whether the fix stage's full route clears such a violation
is not yet seen: the run below reaches it in the next session.

Release run, third attempt
==========================

``make -k -j2 signoff`` from a clean checkout of c2389a3 with an empty
build began on 2026-12-23 at 14:08 UTC in a folder of its own. c2389a3
differs from c8ef439 in the top's ECO and fix stages and in the rip-up
rounds of ``flow/eco_route.tcl``, which the engine's ECO reaches only
when violations are left (none in either earlier run), so its engine and
the top up to the ECO are expected to repeat the second attempt's
figures at the same thread counts. The engine's stages took 29 s
(synthesis), 4 s, 3 s, 112 s (placement), 146 s (tree), 969 s (route),
919 s (ECO), 104 s (final) and 79 s (views); their route and ECO
summaries and the FF timing view equal the second attempt's byte for
byte, aside from times. ``signoff run signoff/lsd_engine.toml -j 8
--record`` (make) ended ``SIGNOFF PASS lsd_engine: 28 passed`` and
``signoff run signoff/lsd_engine.toml --release -j 4``, 15:09 to 15:35
UTC beside the top's route, ``SIGNOFF PASS lsd_engine: 29 passed``, both
with the second attempt's figures (setup +21.8 ps at SS, hold +6.0 ps at
FF, 47,685 cells, 32.5 mW). The top's synthesis, placement and tree stage
(234 s) gave the second attempt's tree summary (1,066 hold buffers). Its
route stage began at about 15:05 UTC; the router's first iteration left
7,833 violations, against 7,783 in the second attempt, so the top's route
does not repeat exactly beside other work. The route stage ended after 3,993 s with 0
violations (7,833, 890, 512, 9, 0) and the second attempt's global-route
estimates (setup +23.9 ps at SS, hold -4.1 ps at FF). The ECO had just
begun when the session's landing stopped the run.
It resumes from ``build/`` in the next session; the stage that a stop
interrupts starts again.

Resumed on 2026-12-23 at 16:49 UTC with the same command. make ran the
engine's sign-off again (``SIGNOFF PASS lsd_engine: 28 passed``, the same
figures) and the top's ECO from its start.

Top ECO, 16:49 to 18:51 UTC (7,322 s, 7,006 s in the router). The clock
ECO added 90 pads and removed 35; strip repeaters (17 for 12 loads over
slew, 189 for 125 far engine loads) and the resizer made 503 new, 20
resized and 0 moved cells (33 hold buffers, 1,099 in the database); the
wires of 347 changed nets and 17,899 further nets were removed. Estimates
after repair: setup +54.9 ps at SS, hold +29.5 ps at SS and +10.4 ps at
FF, no slew pin over. The router went 7,846, 888, 570, 15, 8 (held for
about 10 iterations) and 0 violations and ended clean, so no violation
was passed to the fix stage and the rip-up rounds of c2389a3 were not
reached. Extraction: setup +6.9 ps at SS, hold +14.3 ps at SS and -2.5 ps
at FF (3 endpoints), 4 slew pins over (worst 591.9 ps).

Top fix stage, 18:51 to 20:37 UTC (6,383 s, 6,112 s in the router). 37
bank-port sides were near or outside their windows; the clock fix added
35 pads and left one (``return_north_k2n_2``, -20.1 ps at SS against the
window's -20 with the stage's 1 ps margin; -19.1 ps on the extraction).
It made 98 new and 4 resized cells (26 hold buffers, 1,125 in the
database), removed the wires of 83 changed and 18,566 further nets, and
the router went 7,845, 759, 455, 12 and 0 violations. Extraction: setup
+44.0 ps at SS and +194.4 ps at FF, hold +17.4 ps at SS and +8.2 ps at
FF, no slew pin over (worst 284.1 ps). The final stage took 26 s and the
GDS 10 s. The hold buffers of the top by stage: 1,066 at the tree, none
in the route stage, 33 in the ECO and 26 in the fix stage, 1,125 in
``6_final.odb`` (target at most 1,935: met).

Sign-off and own checks. ``signoff run signoff/lsd_top.toml -j 8
--record`` (make), 20:40 to about 21:40 UTC, ended ``SIGNOFF PASS
lsd_top: 29 passed``: setup +44.3 ps at SS, +136.9 TT, +195.8 FF; hold
+17.4 ps at SS, +13.4 TT, +8.2 FF; shift setup +4,419.3 ps at SS; 17,477
cells, 3,098.5 um2, 276.2 mW at TT (engines' views 260.2 mW,
combinational 4.39 mW), port skew 54.0 ps at SS, skew 88.8 ps, mean
insertion 658.1 ps, clock slew 45.1 ps, IR drop 1.73%, DRC 0 (491 of
2,451 windows, 3,411 s). The own checks on the final databases:

- passed: utilization (engine 54.43%), SLVT share (engine 0% of 47,685
  cells, top 0.29% of 17,477), scan shift at both levels, four-state
  reset at both levels, bank access latency (7 cycles, every engine),
  port-register clock (engine), routing layers (engine up to M6, top up
  to M7), ``make hier-clock`` at SS (request +0.4 to +13.9 ps, return
  +14.0 to +19.6 ps), ``make flat-timing`` in ``func`` at FF (setup
  +79.3 ps, hold +6.0 ps).
- failed: ``make flat-timing`` in ``func`` at SS, setup -175.6 ps and
  -76.4 ps (TNS -252.0 ps) at ``u_engine_2/channel_wdata[227]`` and
  ``u_engine_2/load_chan[28]``, scan data pins, hold +17.4 ps; the bank
  input budget held (smallest offset 69.9 ps).
- failed: ``make hier-clock`` at FF: ``u_engine_1``'s return side at
  -0.0 ps against its window of 0 to 20 ps (the other fifteen sides
  +0.2 to +16.9 ps). The fix stage's clock fix works on the
  extraction's windows with a margin of 1 ps at each corner, and left
  one other side outside (``return_north_k2n_2``).
- could not run: ``make flat-timing`` in ``shift`` at SS and FF stopped
  with ``domain error`` and no verdict.

The worst flat path runs from the top's ``scan_in[11]`` port through its
input buffer ``input262`` (``BUFx4_ASAP7_75t_L``, 64.2 fF) over the
top's wire to ``u_engine_2/scan_in[3]`` and on to ``hold4052``, the
first of two ``HB4xp67`` delay cells on that input, placed at (22.14,
2.43) um, about 18 um from the pin at (4.61, 0): the wire takes 283.2 ps
and leaves a slew of 844.0 ps at that cell, which takes 278.6 ps and the
next 162.1 ps, and the data reaches the scan data pin at 1,994.1 ps
against 1,818.5 ps required. The engine's timing view gives ``scan_in``
a pin capacitance of 4.15 fF, no ``max_transition`` and a scalar setup
of -129.5 ps at SS, so the top's sign-off, which sees the engine by its
view, neither flags the slew at the pin (its worst checked slew is
284.1 ps, on a standard cell) nor sees the slower cell. Release 1.0's
engines had ``BUFx2`` hold buffers in that place and its flat timing
passed (+10.6 ps). Not yet tried: a slew limit on the view's input
pins, so that the top's repair buffers such a wire, a buffer at the
engine's scan input pins, or a view whose input constraints follow the
slew.

The shift-mode stop was in ``checks/flat_timing.tcl`` itself: the mean
clock arrival of an engine took every scan register, and those behind
clock gates held off in ``shift`` have infinite arrivals. The check now
leaves them out of the mean and counts them (61,936 of the 77,440
engine registers), and no longer takes an infinite arrival at a driver as
the earliest change. Run again on the same databases (``make flat-timing
FLAT_MODES=shift``): ``shift`` at SS setup +4,429.3 ps, hold +17.4 ps;
at FF +4,561.3 ps and +7.8 ps; both PASS.

``make handoff`` failed in ``budgets.py``: the configuration's ``"*"``
entry gave every engine input the bank port's minimum of 20 ps, and the
SDC gives ``rst_n``, ``scan_en`` and ``scan_in`` 0 in both modes (12
faults, no budgets written). ``signoff/lsd_engine.toml`` now gives those
ports named entries with a minimum of 0, and ``budgets.py`` binds a named
entry before ``"*"``, as sign-off does; ``make handoff`` then wrote the
36 views of its manifest. ``signoff`` reads that configuration, so the
engine was signed off again with it on the same build:
``signoff run signoff/lsd_engine.toml -j 3`` and ``--release -j 3``,
21:10 to about 21:55 UTC, both ``SIGNOFF PASS lsd_engine: 29 passed``,
every figure as in make's run.

``signoff run signoff/lsd_top.toml --release -j 6``, 20:40 UTC beside
make's: ``SIGNOFF PASS lsd_top: 30
passed``, every figure as in make's run. ``make flat-fails`` with the
mended ``flat_timing.tcl`` on the same databases: every faulty input
failed with its message (PASS).

The routed top of this run is pictured in
``runs/lsd_top_final_c2389a3.png`` (``flow/top/image.py`` on the final
DEF of both levels), in the colours of the README's picture.

Hold buffers in the release run, counted in the databases:

=====================  ===========  ===========  ===========  ===========  ===========
level                  tree stage   route stage  ECO          fix stage    final
=====================  ===========  ===========  ===========  ===========  ===========
engine (1.0)           3,652        846          66                        4,564
engine (this run)      804          348          128                       1,280
top (1.0)              3,825        0            61                        3,893
top (this run)         1,066        0            33           26           1,125
=====================  ===========  ===========  ===========  ===========  ===========

Stage times of the run (seconds): engine synthesis 29, floorplan 4, grid
3, placement 112, tree 146, route 969, ECO 919, final 104, views 79; top
synthesis 4, floorplan 2, grid 3, placement 54, tree 234, route 3,993,
ECO 7,322, fix 6,383, final 26, GDS 10. The top's ECO and fix routed
every signal net again (7,006 s and 6,112 s in the router, 218 minutes
together against the target of 45), and the run from empty took about
8.5 hours of stages beside sign-off work, over two sessions (target 5
hours): both targets of section 4 are missed.

Fixed wiring, second round
==========================

The route among fixed wires of the earlier trial (release 1.0's route
database with the ECO of 9435993) was taken up again in a scratch session
at 4 threads, beside this run: a first round of the 933 changed nets up
to the router's iteration 6 (5,793, 524, 334, 55, 35, 34 and 34
violations, 2,458 s; 31 shorts, 2 metal spacings and 1 end-of-line
spacing, 28 of them on M2, 17 of the 34 against a clock net of the top's tree), then a second round from the same start in which
the 60 nets named in those violations and every signal net of the cells
within 5 um of them were routed too (3,670 nets, 18,762 kept fixed). The
second round went 6,943 and 969 violations and then stopped on DRT-1231
(an ``SE`` pin of ``u_xbar_hop_1`` without an access point) after 3,177 s
at the lowest priority. The route among fixed wires did not converge in
these trials; the ECO and fix stages keep the full reroute.

Engine inputs' slew limit and the window margin (d0b8265)
=========================================================

The flat miss of the third attempt came from the engine's timing views.
``write_timing_model`` gives an input's checks as scalars at the slew
that the constraints put on it, and the views are written without a
driving cell, so they hold for a sharp edge; they gave the inputs no
``max_transition`` either. The top therefore neither repaired nor checked
the 844 ps slew that reached ``u_engine_2/scan_in[3]``. Each input of the
views but ``clk`` now carries a ``max_transition`` of 320 ps, the limit of
every cell pin of the kit (``flow/view_limits.tcl``, used by
``flow/engine_views.tcl`` and the hand-off's ``liberty.tcl``).

The limit was judged at the top's placement, on a working build of the
engine (synthesis to tree of 5c7cd02, placed-engine views written with
and without the limit) and the top's synthesis, floorplan, grid and
placement against each, at 6 threads:

===============================  ==============  ==============  ==============
engine views                     no limit        320 ps          160 ps
===============================  ==============  ==============  ==============
nets buffered at placement       1,204           1,222           2,131
buffers inserted at placement    3,961           4,030           6,082
engine inputs over 320 ps (SS)   57              4               0
engine inputs over 160 ps (SS)   1,883           1,808           0
flat setup gain, u_engine_2      base            +179 to +222    +178 to +213
===============================  ==============  ==============  ==============

Without a limit the inputs over 320 ps were ``rst_n`` (6), ``scan_in`` (21)
and ``bank_wr_data`` (30). The flat row gives the gain in setup slack on
each of ``u_engine_2``'s four ``scan_in`` paths (ps), from ``sta`` in ``func`` at
SS with both levels' wires estimated from placement and the engines at
their tree stage; the top's clock was not yet built, so only differences
between the columns count. 160 ps gained nothing over 320 ps on the scan
paths and took 2,121 more buffers, so the kit's limit was taken.

On the same working build with the routed engine (its views written with
the limit), the top's tree stage (429 s at 6 threads) inserted 1,066 hold
buffers, as in the third attempt, and flat timing with the top's wires
estimated from placement (``make flat-timing``'s script with
``FLAT_TOP_V`` and ``FLAT_TOP_SPEF`` pointed at the tree stage) put the
worst ``scan_in`` path at +68.6 ps at SS (``u_engine_2/scan_in[3]``),
against -175.6 ps on the third attempt's final databases. That session
failed on other endpoints that the later stages repair: setup -17.1 ps on
the output ``llr_valid`` and hold -18.7 ps at SS on 88 return-side
endpoints. The worst of them, ``u_engine_0/bank_rd_data[136]`` to
``north_chain[552]``, reads +13.2 ps at the top on the engine's view and
-18.7 ps flat: the view's clock-to-output arc, 413.6 ps, is the late
path (the engine's own late derate of 1.05 included), where the flat
early path from the engine's clock pin to the port takes 373.3 ps. The
top's hold on engine outputs is therefore read up to about 30 ps
optimistic at SS on the views, which the later stages' hold margins and
``make flat-timing`` have to cover (listed in doc/design_review.rst).

The top's fix stage mended the bank-port sides that lay within 1 ps of
their windows' edges on the ECO's extraction. On the third attempt
``u_engine_1``'s return side, not mended, ended at -0.0 ps at FF in ``make
hier-clock``, and the stage's reading differed from the flat one by up to
1.0 ps (``return_north_k2n_2``). The margin is now 3 ps.

Release run, fourth attempt
===========================

``make -k -j2 signoff`` from a clean checkout of d0b8265 with an empty
build began on 2026-12-23 at 23:42 UTC in a folder of its own, on a new
machine of the same kind (the earlier builds were gone). Working builds
and a CI run shared the machine during the engine's stages, so their
times are longer than in the third attempt: synthesis 43 s, floorplan 7,
grid 4, placement 147, tree 271, route 1,735, ECO 1,661, final 132 and
views 96 s. d0b8265 changes nothing in the engine's stages up to its
views, and ``signoff run signoff/lsd_engine.toml -j 8 --record`` (make)
gave the third attempt's figures: ``SIGNOFF PASS lsd_engine: 27 passed``
(``record`` not applicable, since ``--record`` writes the figures rather
than comparing them), setup +21.8 ps at SS, hold +6.0 ps at FF, 7,656.8
um2, 32.52 mW. ``signoff run signoff/lsd_engine.toml --release -j 3``,
beside the top's route, ended ``SIGNOFF PASS lsd_engine: 28 passed``.

The top's stages against the limited views: synthesis 6 s, floorplan 3,
grid 3, placement 88 (repair buffered 1,173 nets with 3,875 buffers),
tree 316 (1,066 hold buffers, as in the third attempt) and route 6,054 s
beside the engine's two sign-off runs (detailed route 81.8 minutes: 8,039,
918, 553, 49, 1, 1 and 0 violations). Global-route estimates: setup +21.7
ps at SS, hold +17.9 ps at SS and -6.7 ps at FF, no slew pin over
(third attempt: +23.9 and -4.1).

Flat timing on the route stage's extraction (the ECO's first step
writes ``5_route.spef``; the netlist was written from ``5_route.odb``)
with the engines' final databases, by ``checks/flat_timing.sh`` with
``FLAT_TOP_V`` and ``FLAT_TOP_SPEF`` pointed at them, beside the ECO:

- ``func`` at SS: PASS, setup +12.1 ps (``u_engine_2``'s
  ``bank_rd_data[126]`` to the output ``scan_out[11]``), hold +6.8 ps
  (``u_scheduler.line_next[98]`` to ``[97]``). The worst ``scan_in`` path,
  ``u_engine_2/scan_in[3]``, is at +99.2 ps, against -175.6 ps on the
  third attempt's final databases.
- ``func`` at FF: setup +155.8 ps, hold -8.0 ps on 10 top endpoints
  (worst ``read_addr[1]`` to ``req_rd_addr[1]``), the misses that the
  ECO's extraction read too (-8.0 ps) and that it repairs.

Top ECO, begun at about 02:40 UTC. Its extraction read setup +31.1 ps at
SS, hold +6.8 ps at SS and -8.0 ps at FF, 8 slew pins over (worst 448.2
ps). Strip repeaters (12 for 8 loads over slew, 177 for 119 far engine
loads) and the resizer made 445 new and 20 resized cells (17 hold
buffers); estimates after repair: setup +35.1 ps at SS, hold +28.8 ps at
SS and +10.2 ps at FF. The router began routing every signal net again
at about 03:00 UTC. The session's landing stops the run in the ECO's
router; it resumes from ``build/`` in the next session, where the ECO
starts again, then the fix stage, the final stage, the GDS, the top's
sign-off and the own checks.
