# ----------------------------------------------------------------------
# place_search.tcl
# Placed timing estimate of the search core
# ----------------------------------------------------------------------

set platform_dir        $::env(FLOW_HOME)/platforms/asap7
set lib_dir             $platform_dir/lib/NLDM
set out_dir             $::env(OUT_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz] {
    read_liberty $lib
}
read_verilog $out_dir/lsd_search.v
link_design lsd_search

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 625 -clock clk $data_inputs
set_output_delay 625 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $data_inputs
set_load 10 [all_outputs]

# Worst path into the registers of each pipeline stage
proc report_stage_paths {file_name} {
    set stage_groups {
        stage1 {*stage2_*}
        stage2 {*stage3_*}
        stage3 {*stage4_*}
        stage4 {*next_* *stage5_* *path_select* *parent_select* *u_node_store* *u_cand_list.ahead*}
        stage5 {*u_cand_list.entry_* *u_path_store* *drain*}
    }
    set stage_report [open $file_name w]
    foreach {stage pattern} $stage_groups {
        set ends [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && name == D"]
        set path [lindex [find_timing_paths -path_delay max -to $ends] 0]
        if {$path eq ""} {
            puts $stage_report [format "%-8s no path" $stage]
            continue
        }
        puts $stage_report [format "%-8s %8.1f ps slack  %-40s %s" $stage [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $stage_report
}

# ----------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------

# The mapping buffers are removed, so that the fanout trees are rebuilt
# after placement
remove_buffers
initialize_floorplan -utilization 55 -aspect_ratio 1.0 -core_space 1.08 -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.65 -pad_left 0 -pad_right 0

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Buffer trees for the slot selects and the other wide fanouts
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_design
estimate_parasitics -placement
report_stage_paths $out_dir/placed_stages.rpt

# Timing repair as in the flow, to see how much of the gap sizing closes
if {[info exists ::env(REPAIR_TIMING)]} {
    repair_timing -setup -skip_pin_swap
    estimate_parasitics -placement
    report_stage_paths $out_dir/repaired_stages.rpt
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out_dir/placed_reg.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -fields {fanout cap} -format full -digits 1 >> $out_dir/placed_reg.rpt
report_checks -path_delay max -group_path_count 1 -format full -digits 1 > $out_dir/placed_max.rpt

report_wns > $out_dir/placed_summary.rpt
report_tns >> $out_dir/placed_summary.rpt
report_design_area >> $out_dir/placed_summary.rpt
