..
   ----------------------------------------------------------------------
   README.rst
   Run table of the implementation flow
   ----------------------------------------------------------------------

==========
Run table
==========

Every run that decided something is listed below, failed ones too, with the
stage it reached. Timing is setup and hold slack at the slow corner (SS) with
5% OCV and the specification's uncertainty, with placement parasitics and an
ideal clock unless the stage is later. Overflow is the global-route overflow,
where global routing was run. Area is standard-cell area without the SRAMs
or the engines. A record of each decisive run follows the table where one
was written.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 10 12 10 10 8 8 8 10 10

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - R-01
     - engine
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,797
     - 2026-12-20-list-size.rst
   * - R-02
     - engine
     - placement
     - -865.5
     - -3,560
     - not run
     - not run
     - not run
     - 7,304
     - Vasteras-LSD Flow, section 8
   * - R-03
     - engine
     - placement
     - -349.9
     - -652.8
     - not run
     - not run
     - not run
     - 7,395
     - Vasteras-LSD Flow, section 8
   * - R-04
     - engine
     - placement
     - -3.2
     - -0.05
     - not run
     - not run
     - not run
     - 7,386
     - Vasteras-LSD Flow, section 8
   * - R-05
     - engine
     - placement
     - +1.9
     - 0
     - not run
     - not run
     - not run
     - 7,283
     - 2026-12-20-trial-placement.rst
   * - R-06
     - top
     - placement
     - +19.0
     - 0
     - +15.7
     - 0
     - not run
     - 2,391
     - 2026-12-20-trial-placement.rst
   * - R-07
     - engine
     - route, GDS
     - +51.9
     - 0
     - -3.2 (FF)
     - 0
     - 0 (router)
     - n/a
     - 2026-12-20-engine-routed.rst
   * - R-08
     - engine
     - ECO, GDS, sign-off
     - +10.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 8,308
     - 2026-12-20-engine-signoff.rst
   * - R-09
     - top
     - global route (development)
     - +18.4 (tree)
     - 0
     - +4.9 (FF, tree)
     - 0
     - not run
     - n/a
     - 2026-12-20-top-clock-and-route.rst
   * - R-10
     - top
     - route, GDS, sign-off
     - -90.8
     - -0.13
     - -68.1 (FF)
     - 0
     - 0
     - 3,131
     - 2026-12-20-top-signoff.rst
   * - R-11a
     - top
     - route (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - 2026-12-21-top-route.rst
   * - R-11
     - top
     - route, ECO, final (sign-off in part)
     - -87.1
     - -0.18
     - -23.8 (FF)
     - 0
     - 1 (router)
     - 3,193
     - 2026-12-21-top-route.rst
   * - R-11
     - engine
     - route; ECO stopped
     - +16.4 (extracted)
     - 0
     - +0.7 (FF, extracted)
     - 0
     - 467 (router, ECO)
     - n/a
     - 2026-12-21-engine-eco.rst
   * - R-12
     - engine
     - route, ECO over every net, final, sign-off (PASS)
     - +14.6 (extracted)
     - 0
     - +3.1 (FF, extracted)
     - 0
     - 0
     - 7,856
     - 2026-12-21-engine-eco.rst
   * - R-12b
     - top
     - route, ECO stopped (full reroute), final and sign-off of the routed database in a scratch folder
     - +39.1 (extracted)
     - 0
     - -24.7 (FF, extracted, 35 endpoints)
     - 0
     - see record
     - n/a
     - 2026-12-21-top-r12.rst
   * - R-13
     - top
     - route (stopped on 1 violation), ECO with every signal net routed again, final and sign-off (stages after the route run by hand)
     - +30.6 (extracted)
     - 0
     - -26.4 (FF, extracted, 50 endpoints)
     - 0
     - see record
     - n/a
     - 2026-12-21-top-r13.rst
   * - R-14
     - top
     - ECO on R-13's routed database (changed nets estimated), final and sign-off
     - +31.6 (extracted)
     - 0
     - -11.3 (FF, extracted, 12 endpoints)
     - 0
     - 0
     - n/a
     - 2026-12-21-top-r14.rst
   * - R-14
     - top
     - fix stage on the ECO's extraction, final, sign-off (electrical open on 1 pin)
     - +38.8 (extracted)
     - 0
     - +1.7 (FF, extracted)
     - 0
     - 0
     - n/a
     - 2026-12-21-top-r14.rst
   * - R-15
     - top
     - fix stage with a second strip pass for long runs within 15% of the slew limit, on R-14's ECO database; final and sign-off (SIGNOFF PASS)
     - +40.0 (extracted)
     - 0
     - +1.2 (FF, extracted)
     - n/a
     - 0
     - 3,265
     - 2026-12-22-top-r15.rst
   * - release (first)
     - both
     - clean checkout of c29a819, taken to 418ab71 after the top's route and to 1913a68 before its sign-off: engine ``signoff --release`` PASS (29), top ``signoff`` PASS (29); the machine was replaced before the top's own checks and ``--release`` run ended, and build and logs were lost
     - see R-12
     - 0
     - see R-12
     - n/a
     - 0 (engine)
     - n/a
     - none (logs lost)
   * - release (second)
     - both
     - ``make signoff`` from a clean checkout of 1913a68, begun 2026-12-22 14:14 UTC: engine ``signoff`` PASS (28) and ``signoff --release`` PASS (29) on the same build, setup and hold as R-12's; top route done (one router violation left for the ECO) when the session stopped; the machine was replaced, and build and logs were lost
     - +14.6 (engine)
     - 0 (engine)
     - +3.1 (engine, FF)
     - n/a
     - n/a
     - n/a
     - none (logs lost)
   * - release 1.0
     - both
     - ``make signoff`` from a clean checkout of 8a72a0c, 2026-12-22 18:34 UTC on: engine and top ``signoff`` PASS (28, 29) and ``signoff --release`` PASS (29, 30), own checks PASS; engine figures equal to R-12's, top within 9 ps of R-15's
     - +14.6 (engine), +31.2 (top)
     - 0
     - +3.1 (engine, FF), +2.6 (top, FF)
     - n/a
     - 0
     - 3,265 (top)
     - 2026-12-22-release-1.0.rst
   * - R-16
     - both
     - tree stage on release 1.0's placed databases: delay cells in hold repair, SRAM clocks one to seven levels above their leaf, bank input minimum 0 or 20 ps (trials e1 to e11, t1); hold buffers 3,652 to 804 (engine), 3,825 to 1,087 (top)
     - +9.8 (engine, e8), +51.2 (top, t1)
     - 0
     - +4.6 (engine, FF), +5.4 (top, FF)
     - n/a
     - n/a
     - n/a
     - 2026-12-23-hold-recovery.rst
   * - R-17
     - engine
     - working build of 9435993 to views and sign-off: SIGNOFF FAIL on clock slew at TT (63.2 ps on one leaf, limit 60) and record; 1,278 hold buffers
     - +27.0
     - 0
     - +6.3 (FF)
     - n/a
     - 0
     - 7,656
     - 2026-12-23-hold-recovery.rst
   * - release 1.1 (first)
     - both
     - ``make -k -j2 signoff`` from a clean checkout of 4e42513, 2026-12-23 06:20 UTC: engine SIGNOFF FAIL on clock slew at TT alone (60.2 ps on one leaf, limit 60); stopped in the top's route stage
     - +22.1 (engine)
     - 0
     - +6.4 (engine, FF)
     - n/a
     - 0 (engine)
     - 7,657 (engine)
     - 2026-12-23-hold-recovery.rst
   * - release 1.1 (second)
     - both
     - ``make -k -j2 signoff`` from a clean checkout of c8ef439, 2026-12-23 07:54 UTC, resumed 09:39: engine ``signoff`` PASS (28) and ``signoff --release`` PASS (29) with 1,280 hold buffers; top tree stage 1,066 hold buffers, route stage 0 violations; top ECO failed on one M2 spacing violation at ``u_engine_6``'s edge left after two rip-up rounds
     - +21.8 (engine), +12.0 (top ECO, extracted)
     - 0
     - +6.0 (engine, FF), -7.1 (top ECO, FF, extracted, before the fix stage)
     - n/a
     - 0 (engine), 1 (top ECO router)
     - 7,657 (engine)
     - 2026-12-23-hold-recovery.rst
   * - release 1.1 (third)
     - both
     - ``make -k -j2 signoff`` from a clean checkout of c2389a3, 2026-12-23 14:08 UTC, resumed 16:49: engine ``signoff`` PASS (28) and ``--release`` PASS (29), 1,280 hold buffers; top ECO and fix routed clean, ``signoff`` PASS (29), 1,125 hold buffers, 276.2 mW; own checks: ``flat-timing`` func SS FAIL (-175.6 ps, scan input through the engine's delay cells), ``hier-clock`` FF FAIL (one side at -0.0 ps), shift flat timing stopped (check mended, then PASS); release 1.1 not declared
     - +21.8 (engine), +44.3 (top), -175.6 (flat)
     - -0.252 (flat)
     - +6.0 (engine, FF), +8.2 (top, FF), +6.0 (flat, FF)
     - n/a
     - 0
     - 7,657 (engine), 3,099 (top)
     - 2026-12-23-hold-recovery.rst
   * - release 1.1 (fourth)
     - both
     - ``make -k -j2 signoff`` from a clean checkout of d0b8265 (engine views with a 320 ps input slew limit), 2026-12-23 23:42 UTC: engine ``signoff`` PASS (27, ``record`` written) and ``--release`` PASS (28), figures as the third; top routed clean; flat timing on the route stage's extraction: func SS PASS (+12.1 / +6.8 ps; worst ``scan_in`` path +99.2 ps), func FF hold -8.0 ps before the ECO; stopped in the top's ECO router, resumes from ``build/``
     - +21.8 (engine), +21.7 (top, global route), +12.1 (flat, route stage)
     - 0.0 (flat SS, route stage)
     - +6.0 (engine, FF), -6.7 (top, FF, global route), -8.0 (flat, FF, route stage)
     - n/a
     - 0
     - 7,657 (engine)
     - 2026-12-23-hold-recovery.rst
