# ----------------------------------------------------------------------
# final_timing.tcl
# Extracted timing of the routed engine, one mode
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/views.tcl

set mode                $::env(TIMING_MODE)
set corners             {SS TT FF}

read_db $out_dir/6_final.odb

# The kit has one set of extraction rules, so every corner reads the same
# SPEF, each by its own read_spef. Read once, the fast corner kept the slow
# corner's annotation.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $macro_lib
}
foreach corner $corners {
    read_spef -corner $corner $out_dir/6_final.spef
}

set ::clock_tree_built 1
read_sdc constraints/lsd_engine.$mode.sdc

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set summary [open $out_dir/timing_$mode.rpt w]
puts $summary [format "%-8s %12s %12s %12s %12s %12s" corner \
    setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps insertion_ps]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-8s %12.1f %12.1f %12.1f %12.1f %12.1f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
        [mean_clock_arrival clk $corner]]
}
close $summary

set paths $out_dir/timing_${mode}_paths.rpt
report_clock_skew -setup -digits 1 > $paths
report_clock_skew -hold -digits 1 >> $paths
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths
    report_checks -path_delay min -scenes $corner -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
