..
   ----------------------------------------------------------------------
   2026-12-21-top-r12.rst
   Top with clock groups by region and LVT group trees, route and ECO (R-12b)
   ----------------------------------------------------------------------

==============================================
Top R-12b: clock groups by region, LVT trees
==============================================

R-12b rebuilt the top from synthesis on an unloaded machine at 8 threads,
with the clock groups split by region and aimed at the engines' port
registers (runs/2026-12-21-clock-groups.rst), LVT clock buffers below the
taps (commit 96887be) and the shared ECO router (``flow/eco_route.tcl``).
It was built against the R-12 engine's views written from the engine's
routed database before its ECO (``5_route.odb`` with its extraction, one
corner a session), because the engine's ECO and the top's first stages
ran side by side. Those views have the same LEF as the final ones, the
bank-port clock within 0.4 ps and Liberty values up to 8.3 ps apart at SS
and 4.3 ps at FF. Sign-off and the project's own checks read the final
views (``make engine-routed-views``).

Tree stage
==========

On placement parasitics after the tree: setup +51.2 ps at SS, hold
+5.0 ps at FF, 3,872 hold buffers, mean top insertion 648.8 ps at SS and
430.7 ps at FF.

Route
=====

Global route needed 16 extra iterations to clear its overflow and ended
with none (14.69% of the resources used, 802.7 mm of wire). Repair at
global route found 819 slew violations and added 1,285 buffers on 743
nets and resized 112 cells; setup repair brought ``llr_valid`` from
-66.0 ps to +6.4 ps. Detailed routing with double spacing on 560 trunk,
tap and pad nets went 8,468, 1,221, 634, 27, 5, 5, 3, 3 and 0 violations
in 2 h 17 min (peak 14.7 GB); the stage took 9,273 s. On global-route
parasitics: setup +6.1 ps at SS, hold +0.2 ps at SS and -34.7 ps at FF
(hold is not repaired at global route).

ECO
===

On the extraction of the routed database, before any change, in ps:

.. code-block:: text

   before_func_setup_wns_SS_ps                38.5
   before_func_hold_wns_SS_ps                -26.7
   before_func_hold_wns_FF_ps                -25.3   (35 endpoints, TNS -352.7)
   before_shift_hold_wns_FF_ps               -25.3
   before_slew_violations                      184   (worst 578.4)

The clock ECO at the taps added 26 pads, removed 7 and sized the buffers
next to the loads of 58 keys. On the extracted parasitics every group then
lay inside its window but one, ``return_north_k1n_1`` at SS (-23.9 ps
against -20 to 0); the worst of the rest were ``return_north_n0_0`` at
-19.3/-19.5 ps and ``request_k1m_1`` at +8.4/+12.6 ps (SS/FF). Repair
then added 375 buffers on 325 nets for slew, resized 22 cells, and added
39 hold buffers; 440 new and 64 resized cells in all, wires of 419 nets
removed.

The repaired figures, on estimated parasitics for the changed nets: setup
+58.7 ps at SS, hold +25.2 ps at SS and +5.0 ps at FF in both modes, 58
slew misses (worst 451.5 ps), no capacitance miss.

Stop of the ECO's router
------------------------

Incremental global routing took 481 s and dropped the double-spacing rule
of two trunk nets to relieve congestion:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_tap_2_2_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_centre_5_clk

The detailed router then ran track assignment over the whole block (89,025
vertical and 69,818 horizontal wires), and its first pass went as the route
stage's first iteration had, though the ECO had removed the wires of only
419 nets:

.. code-block:: text

   ECO, first pass        Completing 50% with 5642 violations.   (13 min 35 s)
   route stage, iter. 0   Completing 50% with 5630 violations.

At the route stage's pace that is a full detailed route of the top, about
2 h 17 min, and the stage was stopped. The cause, whether the two trunk
nets that lost their rule or the global router's changed guides made the
detailed router take every net as unrouted, is not yet found.

Sign-off of the routed database
===============================

The routed database (``5_route.odb``) was taken through the final stage
(``flow/top/final.tcl``, reading the engine's final views) and the GDS
merge with the R-12 engine's GDS in a scratch folder, and judged by
``signoff run`` with a scratch copy of ``signoff/lsd_top.toml`` that names
those files (``--out build/signoff/lsd_top_b``, 10 cores, not recorded):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 185 pins over; worst wire3108/A 0.5784 ns (at most 0.32), wire2610/A 0.4903 ns
         fail slew/func/FF: 35 pins over; worst wire3108/A 0.5748 ns (at most 0.32)
   FAIL  slack        24 of 30 items passed
         fail hold/func/SS: -0.027365 ns, scan_in[32] to u_ingress.vec_port_data[6]$_DFF_P_/SI; 1 of 9149 endpoints miss
         fail hold/func/FF: -0.024736 ns, scan_in[32] to u_ingress.vec_port_data[6]$_DFF_P_/SI; 35 of 9149 endpoints miss, by 0.3532 ns in all
   FAIL  clocks
         pass port_skew/func/SS/clk: 0.039981 ns (at most 0.0625), north_chain[487]$_DFF_P_/CLK at 0.6081, mean 0.6481; 0 of 733 port registers over
         fail slew/func/TT: 63.1 ps (at most 60), north_chain[250]$_DFF_P_/CLK; 7 of 3466 pins over
   PASS  drc          0 violations (258 rules)
   PASS  routing      6 of 6 items passed
   PASS  ir           drop/VDD 1.7519 % (at most 2.2), drop/VSS 1.7097 %
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL lsd_top_b (not signed off): 26 passed; failed: slack, clocks, electrical, record

The ``record`` error is the scratch copy's own (its name has no row in
``runs/signoff.csv``); the run was not recorded.

Setup passes at every corner: +39.1, +138.9 and +194.3 ps at SS, TT and
FF in ``func`` (worst ``u_engine_2`` to ``scan_out[10]``), +4,414.1 ps and
more in ``shift``. The setup miss of R-11 into the response register
(-87.1 ps) is gone. The slew misses lie on repeater runs at x = 549.7 um
in the east strip, each a BUFx12 LVT input driven by a BUFx24 or BUFx12
over a long wire towards the response register.

Own checks on the routed database
=================================

``make hier-clock`` and ``make flat-timing`` with the routed database's
netlist and extraction (``FLAT_TOP_V``, ``FLAT_TOP_SPEF``) and the R-12
engines' final netlist and extraction:

.. code-block:: text

   hier_clock: FAIL, SS: u_engine_0 return +41.6 ps, u_engine_1 request +41.9 ps, u_engine_1 return +27.2 ps,
               u_engine_2 return +25.8 ps, u_engine_3 request +32.7 ps, u_engine_4 return +35.4 ps,
               u_engine_5 request +35.8 ps, u_engine_5 return +27.5 ps, u_engine_7 request +35.5 ps
   hier_clock: FAIL, FF: u_engine_0 return +21.0 ps, u_engine_1 request +36.0 ps, u_engine_5 request +30.1 ps,
               u_engine_7 request +22.2 ps
   flat_timing: FAIL, func SS, setup WNS -46.3 ps, hold WNS -26.1 ps
   flat_timing: FAIL, shift SS, setup WNS 4361.4 ps, hold WNS -30.8 ps
   flat_timing: FAIL, shift FF, setup WNS 4491.3 ps, hold WNS -30.5 ps
   flat_timing: FAIL, func FF, setup WNS 86.2 ps, hold WNS -28.1 ps

   mode   corner setup_wns_ps   setup_tns_ps setup_viol  hold_wns_ps    hold_tns_ps  hold_viol
   func   SS            -46.3          -98.0          5        -26.1          -26.1          1
   func   FF             86.2            0.0          0        -28.1         -361.1         35
   shift  SS           4361.4            0.0          0        -30.8          -30.8          1
   shift  FF           4491.3            0.0          0        -30.5         -363.6         35

At SS the request side lay +8.6 to +41.9 ps after the engines' input
registers and the return side's top registers +6.2 to +41.6 ps before the
engines' output registers (window 0 to 20 ps); the mean top insertion was
648.1 ps at SS and 437.8 ps at FF. This is before the clock ECO, whose own
reading of the same database put the groups at -24.8 to +26.9 ps from
their window's middle and whose pads and sizing brought all groups but
one inside their windows (table below). The two readings of the same
database differ, and the cause is not yet found.

The flat setup miss at SS is the path of the top's worst setup slack,
``u_engine_2/u_search.u_cand_list.entry_bits[727]`` to ``scan_out[10]`` in
``func`` mode: -46.3 ps flat against +39.1 ps with the engine's Liberty
view, 85 ps apart, so the view's arc to the engine's scan output is not
the flat path's. The hold misses are those of the top's own sign-off
(worst ``scan_in[32]``); the flat count at FF, 35 endpoints, equals the
top's own, but the endpoints were not compared one by one, so it is not
shown that no path inside an engine misses (the engine alone had +3.1 ps
at FF).

The project's other checks on the same database, each run once:

==========================  ==============================================
check                       result
==========================  ==============================================
SLVT share                  PASS, 0.14% of 19,414 cells
routing layers              PASS, 21,662 routed nets, signal and clock up
                            to M7, supply up to M9
scan shift (final netlist)  PASS, 4 chains
four-state reset            PASS, runs traffic and config
==========================  ==============================================

Groups after the clock ECO
--------------------------

Arrival of each group against its window's reference after the clock ECO,
on extracted parasitics of the routed database (ECO log), in ps; the
window is 0 to +20 (request) and -20 to 0 (return):

======================  ===============  ======================  ===============
group                   SS / FF          group                   SS / FF
======================  ===============  ======================  ===============
request_k0m_0           +11.5 / +6.9     return_north_k1n_0      -14.9 / -19.8
request_k0n_0           +4.0 / +2.5      return_north_k1n_1      -23.9 / -4.6
request_k1m_1           +8.4 / +12.6     return_north_n0_0       -19.3 / -19.5
request_m0_1            +7.6 / +12.8     return_south_k1s_1      -18.3 / -1.4
request_m2_2            +13.4 / +5.7     return_k4m_3            -10.6 / -19.8
======================  ===============  ======================  ===============

All 15 request groups lay between +2.3 and +14.2 ps and all 26 return
groups between -23.9 and -1.4 ps; only ``return_north_k1n_1`` at SS was
outside.

Before and after
================

Top sign-off figures; R-11 after its ECO, R-12b on its routed database
without the ECO.

==============================  ====================  ====================
figure                          R-11 (after ECO)      R-12b (routed)
==============================  ====================  ====================
setup WNS at SS                 -87.1 ps (3)          +39.1 ps
hold WNS at FF (endpoints)      -23.8 ps (90)         -24.7 ps (35)
slew misses at SS (worst)       80 (749.9 ps)         185 (578.4 ps)
port-register skew at SS        79.8 ps               40.0 ps
clock slew at TT                133.2 ps (3 pins)     63.1 ps (7 pins)
mean insertion at SS            669 ps                648.1 ps
IR drop VDD / VSS               1.75% / 1.71%         1.75% / 1.71%
DRC and router violations       1 (router, ECO)       0 / 0
hold buffers at the tree        3,282 + 934           3,872
flat func SS setup / FF hold    -66.5 / -41.4 ps      -46.3 / -28.1 ps
==============================  ====================  ====================

What failed or went unchecked
=============================

* The top's ECO stage did not complete (its router routed the whole top
  anew), so no database with the ECO's hold, slew and clock repair was
  judged, and the committed flow's ``make top-final`` still runs that
  stage. Its cause is not found.
* The slew misses on the east strip's repeater runs are not mended by the
  ECO's ``repair_design`` either (58 left on estimated parasitics); the
  long runs are not yet bound to upper layers.
* ``make hier-clock`` fails on the routed database, and its reading and
  the clock ECO's reading of the same database differ; not explained.
* The flat setup miss on ``scan_out[10]`` in ``func`` mode shows an
  85 ps difference between the engine's Liberty arc and the flat path;
  not explained.
* Hold buffers at the top (3,872 at the tree) are three quarters of
  R-10's 5,250, not under a tenth.
* Sign-off ran on a scratch copy of the configuration naming the scratch
  files; it is not the project's sign-off of record.
