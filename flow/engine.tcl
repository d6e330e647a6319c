# ----------------------------------------------------------------------
# engine.tcl
# Flow settings of the engine partition
# ----------------------------------------------------------------------

set design              lsd_engine
set build_dir           $::env(BUILD_DIR)
set platform_dir        $::env(FLOW_HOME)/platforms/asap7
set lib_dir             $platform_dir/lib/NLDM

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

set tech_lef            $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs           [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_master        fakeram7_64x256
set macro_lef           $platform_dir/lef/$macro_master.lef
set macro_lib           $lib_dir/$macro_master.lib

proc kit_libs {corner} {
    global lib_dir
    return [list \
        $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz]
}

set slow_libs           [kit_libs SS]

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin.
set dont_use_logic      {*x1p*_ASAP7* *xp*_ASAP7*}
set dont_use_registers  {DFFHQx4_ASAP7_75t_* SDF* ICG*}
set dont_use_cells      [concat $dont_use_logic $dont_use_registers]

# The kit's delay cells fall under the platform's *xp* pattern, which
# keeps the weak x0.33 and x0.67 drives out of logic and repeaters. Hold
# repair alone takes them: an HB4xp67 gives about 30 ps at FF where a
# BUFx2 gives 11, for 1.4 times its area.
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

set synth_period_ps     1250
set synth_abc_script    $::env(FLOW_HOME)/scripts/abc_area.script
set synth_tie_lo        {TIELOx1_ASAP7_75t_L L}
set synth_tie_hi        {TIEHIx1_ASAP7_75t_L H}
set synth_buffer        {BUFx2_ASAP7_75t_L A Y}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline in um, set from the placed engine (Vasteras-LSD Flow, section 3.1)
set die_width           123.660
set die_height          195.210

# A development netlist may bring its own outline (ENGINE_DIE="width height")
if {[info exists ::env(ENGINE_DIE)] && $::env(ENGINE_DIE) ne ""} {
    lassign $::env(ENGINE_DIE) die_width die_height
}
set core_margin         2.160
set place_site          asap7sc7p5t

# SRAM column on the east edge, pins facing west
set macro_orient        R0
set macro_halo          2.000
set macro_order         {channel vector result}
set macro_gap           4.000

# Pins
set pin_layer           M5
set pin_width           0.024
set pin_depth           0.240
set pin_pitch           0.240
set max_route_layer     M6
set min_route_layer     M2

# Taps
set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25

# Scan
set scan_chains         4
set scan_swap           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_buffer         BUFx2_ASAP7_75t_L
set scan_inverter       INVx2_ASAP7_75t_L
set scan_row_bin        5.400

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
set m6_strap_pitch      5.400
set m6_strap_offset     0.513
set pdn_macro_halo      2.000
set supply_voltage      0.70
set sram_power_w        0.004

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density       0.60
set place_pad_global    1
set place_repair_timing 1
set utilization_target  53.0
set utilization_band    3.0
