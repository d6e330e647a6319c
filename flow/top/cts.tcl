# ----------------------------------------------------------------------
# cts.tcl
# Clock tree and post-tree repair of the top
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/top.tcl

read_db $out_dir/3_place.odb
set block [ord::get_db_block]

# Slow and fast corners in one session, so that repair sees both
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_liberty -corner SS $engine_lib_slow
read_liberty -corner FF $engine_lib_fast

read_sdc $::env(TOP_SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [concat $clock_buffer $clock_trunk_buffer $clock_pad_buffer $clock_trim_buffers]
unset_dont_use [concat $clock_pad_buffer_return $clock_trim_buffers_return]
set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $clock_min_layer-$max_route_layer

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Estimated with M5, as at the engine, to avoid an oversized tree
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/top/clock_trunk.tcl

clock_tree_synthesis \
    -clk_nets              $group_nets \
    -root_buf              $clock_buffer \
    -buf_list              $clock_buffer \
    -sink_clustering_enable \
    -sink_clustering_size  $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -dont_use_dummy_load \
    -repair_clock_nets

# ----------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)

detailed_placement
estimate_parasitics -placement

# Clock arrival at the top's registers and at the engines' bank-port
# registers (clock pin plus the mean of the engine's request-side and
# return-side arrivals, from clock_groups.tcl), per corner
proc arrival_report {} {
    set lines {}
    foreach corner {SS FF} {
        set insertion [lindex [dict get $::engine_port other] [expr {$corner eq "SS" ? 0 : 1}]]
        set top {}
        set engines {}
        dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
            set time [sta::time_sta_ui [dict get $corners $corner]]
            if {[[$pin instance] cell] ne "" && [[[$pin instance] cell] name] eq $::engine_master} {
                lappend engines [expr {$time + $insertion}]
            } else {
                lappend top $time
            }
        }
        foreach kind {top engines} {
            set times [lsort -real [set $kind]]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            lappend lines [format "%-28s %10.1f" ${kind}_arrival_min_${corner}_ps [lindex $times 0]]
            lappend lines [format "%-28s %10.1f" ${kind}_arrival_mean_${corner}_ps $mean]
            lappend lines [format "%-28s %10.1f" ${kind}_arrival_max_${corner}_ps [lindex $times end]]
        }
        lappend lines [format "%-28s %10.1f" engine_port_${corner}_ps $insertion]
    }
    return $lines
}

set clock_groups_parasitics {estimate_parasitics -placement}
source $::env(FLOW_DIR)/top/clock_groups.tcl
set_dont_use [concat $clock_buffer $clock_trunk_buffer $clock_pad_buffer $clock_trim_buffers]

# ----------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------

# The chains are re-ordered by clock leaf, with their ports, members and
# end flops kept, as in the engine. The resizer's repair_design after the
# re-ordering crashed (signal 11 in RepairDesign::repairDriver) on a tree
# with repeater runs up the channels, twice alike; with a repair_design
# between the clock edits and the re-ordering it ran through, so one
# comes first.
repair_design
set scan_reorder_chains {}
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
    set port [expr {$top_scan_first + $chain}]
    lappend scan_reorder_chains [list "scan_in\[$port\]" "scan_out\[$port\]"]
}
source $::env(FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement
repair_design

puts [join [arrival_report] \n]
report_checks -path_delay max -format end -group_path_count 5 -digits 1 > $out_dir/cts_before_repair.rpt
report_checks -path_delay min -format end -group_path_count 5 -digits 1 >> $out_dir/cts_before_repair.rpt

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100

# Hold is repaired in each mode in turn. With scan_en merely left free,
# its 500 ps input delay fails setup at every SE pin by up to 2 ns, and
# hold repair then refuses every path behind it.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 40
read_sdc $::env(TOP_SDC_SHIFT)
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 40
read_sdc $::env(TOP_SDC_FUNC)
set_dont_use $hold_cells
repair_timing -setup -setup_margin 0

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out_dir/4_cts.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set summary [open $out_dir/cts_summary.rpt w]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-28s %10.1f" setup_wns_${corner}_ps \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%-28s %10.1f" setup_tns_${corner}_ps \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $summary [format "%-28s %10.1f" hold_wns_${corner}_ps \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
foreach line [arrival_report] {
    puts $summary $line
}
close $summary

report_clock_skew -setup -digits 1 > $out_dir/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $out_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_drv.rpt
report_design_area
