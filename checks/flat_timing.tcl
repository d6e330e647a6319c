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

# ----------------------------------------------------------------------
# Bank-port input budget
# ----------------------------------------------------------------------

# The engine repairs hold at its bank inputs against the minimum input
# delay of its SDC, counted from its mean clock arrival. The earliest
# change at each engine's bank inputs, taken at the drivers' outputs
# (earlier than at the pins by the wire), must lie that far after the
# mean of the engine's register clock arrivals.
set engine_sdc [file join $repo_dir constraints lsd_engine.$flat_mode.sdc]
set channel [open $engine_sdc]
set engine_sdc_text [read $channel]
close $channel
if {![regexp {set_input_delay\s+\{\*\}\$outside\s+-min\s+([0-9.]+)\s+\$(shift_)?bank_inputs} \
         $engine_sdc_text -> bank_min_ps]} {
    check_fail "no minimum input delay of the bank inputs found in $engine_sdc"
}

# An arrival that STA leaves unset or infinite (no clock or data reaches
# the pin in this mode) is not a time
proc finite_time {value} {
    if {![string is double -strict $value]} {
        return 0
    }
    return [expr {abs(double($value)) < 1e6}]
}

set budget_lines [format "%-12s %10s %12s %12s %10s  %s" engine registers mean_ps earliest_ps offset_ps pin]
set budget_worst ""
set unclocked 0
foreach engine $engines {
    set times {}
    foreach pin [get_pins -of_objects [get_cells $engine/* -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        # A register that no clock reaches in this mode (behind a clock
        # gate held off, in shift) has infinite arrivals: left out
        if {![finite_time $early] || ![finite_time $late]} {
            incr unclocked
            continue
        }
        lappend times [expr {($early + $late) / 2.0}]
    }
    if {![llength $times]} {
        check_fail "no register clock arrival found in $engine"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest ""
    set earliest_pin ""
    foreach pin [get_pins $engine/bank_*] {
        if {[get_property $pin direction] ne "input"} continue
        set connected [[$pin net] connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {![$other is_driver] || [$other is_hierarchical]} continue
            foreach property {arrival_min_rise arrival_min_fall} {
                set time [get_property $other $property]
                if {![finite_time $time]} continue
                if {$earliest eq "" || $time < $earliest} {
                    set earliest $time
                    set earliest_pin [get_full_name $pin]
                }
            }
        }
        $connected finish
    }
    if {$earliest eq ""} {
        check_fail "no arrival found at the bank inputs of $engine"
    }
    set offset [expr {$earliest - $mean}]
    append budget_lines "\n" [format "%-12s %10d %12.1f %12.1f %10.1f  %s" \
        $engine [llength $times] $mean $earliest $offset $earliest_pin]
    if {$budget_worst eq "" || $offset < $budget_worst} {
        set budget_worst $offset
    }
}
append budget_lines "\n" "registers without a clock arrival in this mode, left out of the means: $unclocked"
puts $budget_lines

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
} elseif {$budget_worst < $bank_min_ps} {
    set verdict [format "%s: FAIL, %s %s, bank inputs change %.1f ps after the engine's mean, budget %s ps" \
        $check_name $flat_mode $flat_corner $budget_worst $bank_min_ps]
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
puts $channel "Bank inputs against the engine's minimum input delay of $bank_min_ps ps"
puts $channel $budget_lines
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
