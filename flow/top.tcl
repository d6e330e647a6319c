# ----------------------------------------------------------------------
# top.tcl
# Flow settings of the subsystem top level
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Kit views and cell settings
# ----------------------------------------------------------------------

# The engine settings give the kit views and the cell lists, so both
# levels map to the same cells. The engine outline is read from its LEF.
source [file join [file dirname [info script]] engine.tcl]

# The top's clock buffers are SLVT. Their delay grows 1.54 times from FF
# to SS, near the engines' own tree (1.49), where the LVT buffers' grows
# 1.65 to 1.76 times, so that a bank-port window set at one corner holds
# at the other. The other cells stay LVT.
lappend cell_lefs       $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
rename kit_libs logic_kit_libs
proc kit_libs {corner} {
    return [concat [logic_kit_libs $corner] \
        [list $::lib_dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz]]
}
set slow_libs           [kit_libs SS]
lappend dont_use_cells  *_ASAP7_75t_SL

set design              lsd_top
set out_dir             $build_dir/$design
set engine_master       lsd_engine
set engine_lef          $::env(ENGINE_LEF)
set engine_lib_slow     $::env(ENGINE_LIB_SLOW)
set engine_lib_fast     $::env(ENGINE_LIB_FAST)
set engine_lib_typical  $::env(ENGINE_LIB_TYPICAL)
# Clock arrival at the engine's bank-port registers (flow/engine_views.tcl)
set engine_port_slow    [file rootname $engine_lib_slow].port_clock
set engine_port_fast    [file rootname $engine_lib_fast].port_clock

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

set synth_period_ps     1250

# The sizing steps of the stock area script (stime, buffer, upsize)
# crash this ABC on the top netlist, so mapping ends after map and
# repair_design sizes the cells
set synth_abc_script    "+strash;dch;map,-B,0.9;topo"
set synth_rtl_list      $::env(TOP_F)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Strips and gaps in um, each snapped to the placement grid below
set west_strip          25.000
set east_strip          15.000
set outer_strip         12.000
set spine_width         12.000
set channel_width       10.000
set max_gap             12.000
set core_margin         0.540

# Engine origins on the site grid (0.054 um) and on the M5 track
# pitch (0.048 um), so that every engine pin lands on a top track
set grid_x              0.432
set grid_y              0.270

set north_engines       {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
set south_engines       {u_engine_4 u_engine_5 u_engine_6 u_engine_7}
set north_orient        R0
set south_orient        MX

# Placement blockage around each engine
set engine_halo_x       0.432
set engine_halo_y       0.540

set aspect_target       [expr {4.0 / 3.0}]
set aspect_band         0.05

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layers          {M4 M6}
set pin_depth           0.240
set pin_width_M4        0.024
set pin_width_M5        0.024
set pin_width_M6        0.032
set track_offset_M4     0.012
set track_pitch_M4      0.048
set track_offset_M6     0.016
set track_pitch_M6      0.064

# Share of an edge segment left free at each end
set pin_edge_margin     1.000

set east_scan_engines   {u_engine_2 u_engine_3 u_engine_6 u_engine_7}

set max_route_layer     M7
set min_route_layer     M2

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width          0.018
set rail_pitch          0.540

set m5_strap_width      0.120
set m5_strap_spacing    0.072
set m5_strap_pitch      5.400
set m5_strap_offset     0.300

set m6_strap_width      0.288
set m6_strap_spacing    0.096
set m6_strap_pitch      10.800
set m6_strap_offset     2.000

set m7_strap_width      0.544
set m7_strap_spacing    0.416
set m7_strap_pitch      10.800
set m7_strap_offset     2.000

# Sign-off draws each engine's current at its centre. At a 25 um M8 pitch
# that point lay up to 12 um along M7 from the nearest M8 strap of its net
# (2.2% drop at placement, 1.7% at this pitch).
set m8_strap_width      1.600
set m8_strap_spacing    4.650
set m8_strap_pitch      12.500
set m8_strap_offset     6.250

set m9_strap_width      1.600
set m9_strap_spacing    10.900
set m9_strap_pitch      25.000
set m9_strap_offset     6.250

# The rows are cut 0.54 um (two rows) around each engine. With the grid's
# halo as wide, the rail on the cut's edge lost its via stack to M5 and
# its cells were fed along M1 and M2 from the channels (16% drop along the
# spine). The grid's halo is therefore one row, inside the cut.
set engine_grid_halo_x  0.432
set engine_grid_halo_y  0.270

# pdngen's default cut arrays break the deck's via spacing above M6
set cut_pitch_m6_m7     {0.34 0.08}
set cut_pitch_m8_m9     0.114

# The platform gives M8 and M9 no resistance (extraction rules' values)
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# Bumps on M9, each rail every 50 um, the rails offset by half of it
set bump_pitch          50.000
set bump_pad            16.000
set bump_points         3

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density       0.55
set place_pad_global    1
set place_pad_detail    0

# Height in um of the response register's fence at the spine's east end
set response_fence_height 24.0

set top_scan_chains     4
set top_scan_first      32

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The engines' trees are LVT, whose delay grows by about 1.56 from FF to
# SS. Built of SLVT buffers, the top's group trees grew by less, so that
# against the engines' port registers each group came 10 to 25 ps earlier
# at SS than at FF, more than one 20 ps window holds. With LVT buffers
# below the taps the two corners lie within 14 ps of each other at the
# tree stage (runs/2026-12-21-clock-groups.rst). The trunk stays SLVT,
# since the engines and the groups share it.
set clock_buffer           BUFx12_ASAP7_75t_L
set clock_cluster_size     12
set clock_cluster_diameter 30
set clock_min_layer        M4

# Trunk and taps along the spine, a repeater at most this far apart in um
set clock_trunk_buffer     BUFx16f_ASAP7_75t_SL
set clock_trunk_spacing    60

# Bank-port windows: request-side groups are aimed this far after the
# engines' registers and return-side groups as far before, in ps, padded
# at their taps in steps of one delay buffer
set clock_window_offset    10
set clock_pad_tolerance    5
set clock_pad_step_ps      20
set clock_pad_rounds       8
set clock_pad_buffer       BUFx12_ASAP7_75t_L
set clock_pad_buffer_return BUFx4_ASAP7_75t_L

# The pads next to each load are then sized among these for the last few ps
set clock_trim_tolerance   2
set clock_trim_pads        2
set clock_trim_buffers     {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
                            BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                            BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_trim_buffers_return [string map {_SL _L} $clock_trim_buffers]

set cts_setup_margin       10
set cts_hold_margin        5

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_setup_margin     5
set route_hold_margin      10
set route_hold_repair      0

# Share of each layer's tracks held back from the global router. With 0.25
# on M4 and M6 the spine overflowed and 30 extra iterations had not
# converged after 35 minutes; with these values 26 did in 7 minutes.
set route_adjustment       {M2 0.20 M3 0.10 M4 0.05 M5 0.10 M6 0.05 M7 0.10}

# The placer fills beside each threshold flavour with its own cells, so
# the SLVT clock buffers need SLVT fill
set fill_cells             {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                            DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
                            FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                            DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
                            DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
