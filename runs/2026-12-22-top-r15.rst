..
   ----------------------------------------------------------------------
   2026-12-22-top-r15.rst
   Top with a second strip pass in the fix stage (R-15): signed off
   ----------------------------------------------------------------------

==============================================================
Top R-15: strip repeaters for long runs near the slew limit
==============================================================

R-15 runs the fix stage of commit 418ab71 on R-14's ECO database
(``build/lsd_top/5_2_eco.odb`` and its extraction, from R-13's routed
database), at 14 threads, then the final and GDS stages, all under
``make top-gds``; make took the ECO's stamp as valid, since no input of
the ECO changed. The engines are R-12's.

Diagnosis
=========

R-14's one open item was a slew pin, ``wire3131/A``, at 345.3 ps at SS
against 320 ps. A probe (scratch session, 4 threads) read the 60 worst
slews on R-14's ECO database and on its fix database, each with its own
extraction:

.. code-block:: text

   load         driver (cell, x, y in um)               load at (x, y)    ECO extr.  fix extr.
   wire3131/A   wire10921  BUFx16f  (487.4, 415.0)     (549.7, 273.5)      309.2      345.3
   wire1741/A   wire9111   BUFx16f  (511.0, 414.7)     (549.7, 302.4)      308.3      308.4
   wire3095/A   wire10546  BUFx24   (457.2, 416.1)     (549.7, 275.4)      305.0      305.1
   wire1654/A   wire9146   BUFx16f  (494.5, 414.7)     (549.7, 307.0)      297.1      288.8
   wire2847/A   wire10556  BUFx24   (457.2,   8.4)     (549.7, 146.1)      286.8      286.8

The loads over 272 ps are repeaters on the east strip, fed from the
north or south strip over 150 to 280 um of wire. On the ECO's extraction
``wire3131/A`` was 10.8 ps under the limit, so the fix stage's strip
step, which took only loads over the limit, left it; after the stage's
full reroute it read 36.1 ps more, while the other long runs moved by 0
to 9 ps (the two routes of the net were not compared). The reading in
R-14's record, that the driver stands across an engine from its load,
does not fit these coordinates: the driver is in the north strip and the
load in the east strip, on either side of the north-east corner of
``u_engine_3``.

A margin, not a geometric rule, therefore answers it: a reroute can move
any long run by a tenth of its slew, whichever side of an engine its
driver stands.

Change
======

``flow/top/eco_fix.tcl`` (418ab71):

- after the strip step for loads over the limit, a second pass of the
  same step takes every load whose slew at SS lies within 15%
  (``fix_strip_near``) of its limit, that is over 272 ps, behind a path
  through the free area longer than the strip spacing (120 um); loads
  nearer their driver are left to the resizer, as in the first pass.
  The load list is read from the timer's 500 worst slews, and a report
  that yields no line stops the stage;
- the resizer's slew margin is 10% (was 0).

``flow/top/strip_repeaters.tcl`` is unchanged, so the route and ECO
stages keep their stamps.

Fix stage
=========

The stage took 5,968 s, 5,701 s of it in the router (8,266, 748, 427,
33, 21, 21, 0 violations), with the release run's ECO beside it at a
lower priority (``build/lsd_top/fix_summary.rpt``):

- windows: as in R-14, 19 sides near or outside their windows on the
  ECO's extraction; the clock fix added 11 pads and took 1 out, none on a
  tap net, and left no side outside;
- strip, first pass: 8 loads over the limit, 11 repeaters (as in R-14);
- strip, second pass: 12 loads between 272 and 320 ps, 11 of them behind
  long runs, 11 repeaters (the summary's ``near_strip_repeaters`` of 22
  counts both passes); ``input262/Y`` (289.4 ps, an output pin) was not a
  load and was left to the resizer;
- the resizer at a 10% margin found 1 net and changed nothing; setup
  repair found nothing; hold repair could not lift 17 endpoints above
  +4.5 ps at FF within its 8 ps margin (RSZ-0064) and inserted no buffer;
- 65 new, 5 resized, 0 moved cells; 120 nets changed, then every signal
  net but the unchanged clock nets (21,340 more) routed again.

.. code-block:: text

   figure (ps)               ECO extracted  fix estimated  fix extracted  R-14 fix extracted
   func setup WNS, SS                 31.3           30.7           38.5                38.5
   func hold WNS, SS                  25.2           34.1           27.6                28.6
   func hold WNS, FF                 -11.3            4.5            1.2                 1.7
   slew pins over 320 ps                 8              0              0                   1
   worst slew                        510.9          289.4          293.7               345.3

Sign-off of the final database
==============================

Final stage 30 s, GDS merge with the R-12 engine's GDS 13 s. The first
``signoff run signoff/lsd_top.toml -j 10 --record --out
build/signoff/lsd_top`` found electrical failing only on its pending
row, which no longer covered a miss; it was stopped before DRC, the row
was removed (``signoff/pending`` has no row left), and the run was
started again. That second run (recorded in runs/signoff.csv):

.. code-block:: text

   PASS  slack        30 of 30 items passed
                      setup +40.0 ps SS (u_engine_0/scan_out[3] to scan_out[3]), +132.5 TT, +190.5 FF;
                      hold +27.6 ps SS, +10.1 TT, +1.2 FF (south_chain[266] to llr_valid SI); shift as func for hold,
                      shift setup +4,415.0 ps SS
   PASS  electrical   13 of 13 items passed; slew worst 293.7 ps at SS (north_chain[54] D), 284.2 ps TT,
                      283.4 ps FF; capacitance worst 10.3 fF (limit 23.0)
   PASS  clocks       port skew 46.2 / 36.3 / 30.0 ps SS/TT/FF (limit 62.5), clock slew 43.3 ps at TT (limit 60),
                      mean insertion 649.5 ps at SS, skew 68.3 ps
   PASS  ir           1.75% VDD, 1.71% VSS (limit 2.2%)
   PASS  drc          3 of 3 items (2,141 s); routing 6 of 6; lvs 7 of 7; mutants 2 of 2; goals 4 of 4; levels
   SIGNOFF PASS lsd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Power 278.9 mW (sign-off power, TT). Cell area 3,264.9 um2 without the
engines.

Project checks on the final database
====================================

Each run once on R-15 with the R-12 engines:

``make hier-clock``: PASS at SS and FF, every side within its window
(difference of means in ps; request side top after engine, return side
engine after top):

.. code-block:: text

   engine      request SS  return SS   request FF  return FF
   u_engine_0      +13.8      +17.7         +5.8       +6.5
   u_engine_1      +10.4      +11.9        +11.4       +5.8
   u_engine_2      +14.5       +9.9         +9.2       +6.8
   u_engine_3      +10.1       +6.0        +12.0      +13.9
   u_engine_4      +16.4      +14.1         +5.2       +5.2
   u_engine_5       +8.8      +13.3         +9.9       +5.8
   u_engine_6      +10.9      +12.9         +8.6       +7.8
   u_engine_7      +11.0       +5.1        +12.8      +13.1

``make flat-timing``: PASS in every mode and corner.

.. code-block:: text

   mode   corner setup_wns_ps  hold_wns_ps
   func   SS             13.3         24.2
   func   FF            158.4          1.2
   shift  SS           4379.5         27.6
   shift  FF           4528.8          1.2

SLVT share PASS (0.32% of 20,226 cells), routing layers PASS (22,474
routed nets, signal and clock up to M7, supply up to M9), scan shift PASS
(4 top chains of the final netlist, 865 to 867 flip-flops each), four-state
reset PASS (runs traffic and config).

Hold buffers at the top: 3,870, as in R-14 (3,825 tree, 45 ECO, none in
the fix stage).

What failed, what is thin and what is next
==========================================

- Hold at FF passes by +1.2 ps at the top (sign-off and flat timing
  agree), on a scan hop into ``llr_valid``'s scan input. Hold repair in
  the fix stage stops at +4.5 ps on its estimate (RSZ-0064) and the
  reroute takes about 3 ps; a wider margin there does not help while the
  resizer cannot move these endpoints. A delay cell inserted on those
  endpoints' data pins (``insert_buffer -load_pins``) would.
- The second strip pass adds repeaters on long runs that meet the limit;
  setup did not change (+38.5 ps on the extraction in both R-14 and R-15).
- The first sign-off run of this database was stopped, not finished; only
  the second is recorded.
- A second fix round on its own output (R-14, signal 11 after the strip
  step) was not tried again.
