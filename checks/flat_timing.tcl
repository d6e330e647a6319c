# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its engines
# ----------------------------------------------------------------------

set check_name flat_timing
source [file join [file dirname [info script]] flat_common.tcl]

set report_root [file rootname $report_file]
file mkdir [file dirname $report_file]

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

set start [clock seconds]
set setup_wns        [ps [sta::worst_slack_cmd max]]
set setup_tns        [ps [sta::total_negative_slack_cmd max]]
set setup_violations [sta::endpoint_violation_count max]
set hold_wns         [ps [sta::worst_slack_cmd min]]
set hold_tns         [ps [sta::total_negative_slack_cmd min]]
set hold_violations  [sta::endpoint_violation_count min]
puts "timing update took [expr {[clock seconds] - $start}] s"

set figures [format "%-6s %-6s %12s %14s %10s %12s %14s %10s" \
    mode corner setup_wns_ps setup_tns_ps setup_viol hold_wns_ps hold_tns_ps hold_viol]
append figures "\n" [format "%-6s %-6s %12.1f %14.1f %10d %12.1f %14.1f %10d" \
    $flat_mode $flat_corner $setup_wns $setup_tns $setup_violations $hold_wns $hold_tns $hold_violations]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set paths_file $report_root.paths.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file

set annotation_file $report_root.annotation.rpt
set channel [open $annotation_file w]
puts -nonewline $channel $annotation
close $channel

if {[llength $faults] > 0} {
    set verdict "$check_name: FAIL, [llength $faults] input faults, first: [lindex $faults 0]"
} elseif {$setup_wns <= 0.0 || $hold_wns <= 0.0} {
    set verdict [format "%s: FAIL, %s %s, setup WNS %.1f ps, hold WNS %.1f ps" \
        $check_name $flat_mode $flat_corner $setup_wns $hold_wns]
} else {
    set verdict [format "%s: PASS, %s %s, setup WNS %.1f ps, hold WNS %.1f ps" \
        $check_name $flat_mode $flat_corner $setup_wns $hold_wns]
}

set channel [open $report_file w]
puts $channel "Flat timing of lsd_top with its engines"
puts $channel ""
foreach {label value} [list mode $flat_mode corner $flat_corner engine_netlist $engine_netlist \
                           engine_spef $engine_spef top_netlist $top_netlist top_spef $top_spef \
                           top_sdc $top_sdc engines $engines] {
    puts $channel [format "%-16s %s" $label $value]
}
puts $channel ""
puts $channel "Drivers without parasitics"
puts $channel $annotation_table
puts $channel ""
puts $channel $figures
puts $channel ""
foreach fault $faults {
    puts $channel "FAULT $fault"
}
puts $channel $verdict
close $channel

puts $figures
puts "paths in $paths_file"
puts $verdict
exit [expr {![string match "$check_name: PASS*" $verdict]}]
