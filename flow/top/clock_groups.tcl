# ----------------------------------------------------------------------
# clock_groups.tcl
# Bank-port windows of the register groups
# ----------------------------------------------------------------------

# Sourced after the tree is built, by cts.tcl on placement parasitics and
# by the ECO on extracted ones (clock_groups_parasitics names the command
# that updates them). Each engine clock pin and each group root is padded
# with delay buffers at its tap, so that the request-side groups are
# clocked clock_window_offset after the engines' input registers at the
# bank port and the return-side groups as much before the engines' output
# registers. The engines' own arrivals at those registers, from their clk
# pin, come from the files that the engine's views stage writes beside its
# Liberty views (flow/engine_views.tcl). Pads are also taken out where a
# group or engine came out late.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# On a routed database the ECO legalizes the new cells once, at its end
if {![info exists clock_groups_legalize]} {
    set clock_groups_legalize detailed_placement
}

# Mean arrival in ps from the engine's clk pin at its bank-port registers
# of one side
proc engine_port_ps {corner side} {
    set file [expr {$corner eq "SS" ? $::engine_port_slow : $::engine_port_fast}]
    if {![file exists $file]} {
        error "clock_groups: $file not found"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$side\\s+\\d+\\s+(-?\[0-9.\]+)\\s" $text -> mean]} {
        error "clock_groups: no $side line in $file"
    }
    return $mean
}

# Side of the bank port that a group's window refers to. The other
# groups, which exchange no data with an engine, are aimed midway.
proc key_side {key} {
    if {[string match request_* $key]} {
        return request
    }
    if {[string match return_* $key]} {
        return return
    }
    return other
}

# Arrival in ps from the engine pin at the registers of a group's side,
# at SS and FF
proc port_latency {key} {
    return [dict get $::engine_port [key_side $key]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Register clock pins below a group root, through buffers and clock gates
proc group_pins {root} {
    set pins {}
    set todo [list [[$root findITerm Y] getNet]]
    while {[llength $todo]} {
        set net  [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
                lappend todo [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend todo [[$inst findITerm GCLK] getNet]
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc clock_times {} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        dict set times "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            [lmap corner {SS FF} {sta::time_sta_ui [dict get $corners $corner]}]
    }
    return $times
}

proc pin_arrival {pin_name corner} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
}

# Mean arrival at SS and FF of one engine's clock pin or one group. The
# path iterator reads the arrivals as last timed, so timing is brought up
# to date first: without it, the trim below read the same arrival for
# every size and left each pad as it was.
proc key_arrival {key} {
    sta::worst_slack_cmd max
    if {[string match u_engine_* $key]} {
        return [lmap corner {SS FF} {pin_arrival $key/clk $corner}]
    }
    set pins [group_pins [$::block findInst clk_group_$key]]
    set sums {0.0 0.0}
    foreach pin $pins {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        set sums [list [expr {[lindex $sums 0] + [sta::time_sta_ui [dict get $times clk SS]]}] \
                       [expr {[lindex $sums 1] + [sta::time_sta_ui [dict get $times clk FF]]}]]
    }
    return [list [expr {[lindex $sums 0] / [llength $pins]}] [expr {[lindex $sums 1] / [llength $pins]}]]
}

# Offset and corner weights of a group's window: request side late,
# return side early, the others on the engines' registers
proc group_offset {group} {
    if {[string match return_* $group]} {
        return -$::clock_window_offset
    }
    if {[string match request_* $group]} {
        return $::clock_window_offset
    }
    return 0
}

proc group_weights {group} {
    return {0.5 0.5}
}

proc weighted {times weights} {
    return [expr {[lindex $weights 0] * [lindex $times 0] + [lindex $weights 1] * [lindex $times 1]}]
}

# Arrival at SS and FF of each engine's clock pin and mean arrival of each
# group
proc window_arrivals {} {
    set times [clock_times]
    set arrivals {}
    foreach engine [concat $::north_engines $::south_engines] {
        dict set arrivals $engine [lmap corner {SS FF} {pin_arrival $engine/clk $corner}]
    }
    foreach root [$::block getInsts] {
        if {![string match clk_group_* [$root getName]]} continue
        set group [string range [$root getName] 10 end]
        set sums {0.0 0.0}
        set count 0
        foreach pin [group_pins $root] {
            if {![dict exists $times $pin]} continue
            lassign [dict get $times $pin] slow fast
            set sums [list [expr {[lindex $sums 0] + $slow}] [expr {[lindex $sums 1] + $fast}]]
            incr count
        }
        if {!$count} {
            error "clock_groups: no timed register below [$root getName]"
        }
        dict set arrivals $group [list [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}]]
    }
    return $arrivals
}

proc column_of {key} {
    foreach row {north south} {
        set index [lsearch [set ::${row}_engines] $key]
        if {$index >= 0} {
            return $index
        }
    }
    return [string index $key end]
}

# Input pin that a pad is put in front of, and the pads already there
proc pad_head {key} {
    if {[lsearch [concat $::north_engines $::south_engines] $key] >= 0} {
        return clk_engine_$key/A
    }
    return clk_group_$key/A
}

proc pads_of {key} {
    set pads {}
    set iterm [sta::sta_to_db_pin [get_pins [pad_head $key]]]
    while 1 {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || ![string match clkpad* [$driver getName]]} break
        lappend pads $driver
        set iterm [$driver findITerm A]
    }
    return $pads
}

# The return side's trees run out to the strips on long wires, whose
# delay does not scale between the corners, so its pads are LVT, whose
# delay scales more than the engines' tree. The rest are SLVT.
proc pad_masters {key} {
    if {[string match return_* $key]} {
        return [list $::clock_pad_buffer_return $::clock_trim_buffers_return]
    }
    return [list $::clock_pad_buffer $::clock_trim_buffers]
}

# On extracted parasitics (the ECO sets clock_groups_carry_wire), a net
# that gains a pin keeps its extraction, which does not reach the new
# pin: the timer then reads that pin at its driver's output, without the
# wire. In R-13 each new pad at the head of a chain was so read without
# the tap's wire (26.9 ps at SS in a probe), and column 1's request side
# came out 55 ps late against the window. A pad goes where the pin it
# stands in front of is, so the wire's delay and slew at that pin, read
# at each corner before the edit, are assigned to the new pin after it.
if {![info exists clock_groups_carry_wire]} {
    set clock_groups_carry_wire 0
}

proc output_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    error "clock_groups: [$inst getName] has no output"
}

# Driver pin, and the wire's delay and the slew at the load pin in ps at
# SS and FF, of the net into one load pin
proc wire_to {pin_name} {
    set driver [output_pin_of [driver_of [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]]]
    sta::worst_slack_cmd max
    set load_vertex   [lindex [[get_pins $pin_name] vertices] 0]
    set driver_vertex [lindex [[get_pins $driver] vertices] 0]
    set at_load   [dict get [::clock_arrival::at_vertex $load_vertex rise] clk]
    set at_driver [dict get [::clock_arrival::at_vertex $driver_vertex rise] clk]
    set wire [dict create driver $driver]
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        dict set wire delay $corner [sta::time_sta_ui [expr {[dict get $at_load $corner] - [dict get $at_driver $corner]}]]
        dict set wire slew $corner [$load_vertex slew_scenes_string rise [list $scene] max 0 4]
    }
    return $wire
}

proc carry_wire {wire pin_name} {
    foreach corner {SS FF} {
        set_assigned_delay -net -scene $corner -from [get_pins [dict get $wire driver]] \
            -to [get_pins $pin_name] [dict get $wire delay $corner]
        set_assigned_transition -scene $corner [dict get $wire slew $corner] [get_pins $pin_name]
    }
    incr ::clock_wires_carried
}
set clock_wires_carried 0

proc add_pad {key} {
    set head  [pad_head $key]
    set pads  [pads_of $key]
    if {[llength $pads]} {
        set head [[lindex $pads end] getName]/A
    }
    if {$::clock_groups_carry_wire} {
        set wire [wire_to $head]
    }
    set iterm [sta::sta_to_db_pin [get_pins $head]]
    set box   [$iterm getBBox]
    set location [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
    insert_buffer -buffer_cell [lindex [pad_masters $key] 0] -load_pins [get_pins $head] \
        -location $location -buffer_name clkpad -net_name clkpad_net
    if {$::clock_groups_carry_wire} {
        set pad [driver_of [[sta::sta_to_db_pin [get_pins $head]] getNet]]
        carry_wire $wire [$pad getName]/A
    }
}

# The first pad, next to the loads, is taken out: its input net takes
# over its loads
proc remove_pad {key} {
    set pad [lindex [pads_of $key] 0]
    if {$::clock_groups_carry_wire} {
        set wire [wire_to [$pad getName]/A]
    }
    set input_net  [[$pad findITerm A] getNet]
    set output_net [[$pad findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $pad
    foreach iterm $loads {
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    if {$::clock_groups_carry_wire} {
        foreach iterm $loads {
            carry_wire $wire [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
}

# ----------------------------------------------------------------------
# Padding rounds
# ----------------------------------------------------------------------

set engine_port [dict create]
foreach side {request return} {
    dict set engine_port $side [lmap corner {SS FF} {engine_port_ps $corner $side}]
}
dict set engine_port other [lmap request [dict get $engine_port request] return [dict get $engine_port return] \
    {expr {($request + $return) / 2.0}}]
puts [format "clock_groups: engine port registers at %.1f/%.1f ps (request) and %.1f/%.1f ps (return) from the pin, SS/FF" \
    {*}[dict get $engine_port request] {*}[dict get $engine_port return]]

# Arrival that a key's registers are compared with: for a group, its side
# of the bank port of its column's two engines
proc key_reference {key arrivals corner} {
    set engines [column_engines [column_of $key]]
    set pins [expr {([lindex [dict get $arrivals [lindex $engines 0]] $corner] + \
                     [lindex [dict get $arrivals [lindex $engines 1]] $corner]) / 2}]
    if {[string match u_engine_* $key]} {
        return $pins
    }
    return [expr {$pins + [lindex [port_latency $key] $corner]}]
}

proc window_report {arrivals} {
    set lines {}
    for {set column 0} {$column < 4} {incr column} {
        set engines [list [lindex $::north_engines $column] [lindex $::south_engines $column]]
        foreach corner {0 1} {
            dict for {key times} $arrivals {
                if {[column_of $key] != $column} continue
                set reference [key_reference $key $arrivals $corner]
                lappend lines [format "%-22s %-2s %8.1f %+8.1f" $key [lindex {SS FF} $corner] \
                    [lindex $times $corner] [expr {[lindex $times $corner] - $reference}]]
            }
        }
    }
    return $lines
}

# The engines of one column are first delayed as far as their latest
# unpadded group needs and all engines are aligned, then every group is
# padded or unpadded to its window.
proc combined {times} {
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc column_engines {column} {
    return [list [lindex $::north_engines $column] [lindex $::south_engines $column]]
}

set pads_added   0
set pads_removed 0
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
    set arrivals [window_arrivals]

    set group_error {}
    set column_need {0 0 0 0}
    dict for {key times} $arrivals {
        if {[string match u_engine_* $key]} continue
        set column [column_of $key]
        set engines [column_engines $column]
        set weights [group_weights $key]
        set reference [expr {([weighted [dict get $arrivals [lindex $engines 0]] $weights] + \
                              [weighted [dict get $arrivals [lindex $engines 1]] $weights]) / 2 + \
                             [weighted [port_latency $key] $weights]}]
        set error [expr {[weighted $times $weights] - $reference - [group_offset $key]}]
        dict set group_error $key $error
        if {![llength [pads_of $key]] && $error > [lindex $column_need $column]} {
            lset column_need $column $error
        }
    }

    set engine_target 0
    foreach engine [concat $north_engines $south_engines] {
        set need [lindex $column_need [column_of $engine]]
        set engine_target [expr {max($engine_target, [combined [dict get $arrivals $engine]] + $need)}]
    }
    set engine_target [expr {$engine_target - $clock_pad_tolerance}]

    set errors $group_error
    foreach engine [concat $north_engines $south_engines] {
        dict set errors $engine [expr {[combined [dict get $arrivals $engine]] - $engine_target}]
    }

    set changed 0
    set additions {}
    dict for {key error} $errors {
        if {$error < -max($clock_pad_tolerance, $clock_pad_step_ps / 2.0)} {
            set step  [expr {$round ? $clock_pad_step_ps : 1.2 * $clock_pad_step_ps}]
            dict set additions $key [expr {max(1, int(-$error / $step + 0.5))}]
        } elseif {$error > $clock_pad_step_ps / 2.0 && [llength [pads_of $key]]} {
            remove_pad $key
            incr pads_removed
            incr changed
        }
    }
    puts [format "clock_groups: round %d, engines aimed at %.1f ps, errors %.1f to %.1f ps" $round \
        $engine_target [tcl::mathfunc::min {*}[dict values $errors]] [tcl::mathfunc::max {*}[dict values $errors]]]

    # Pads are taken out by database edits, so the parasitics are brought
    # up to date before the resizer adds any
    if {$changed && $clock_groups_parasitics ne ""} {
        {*}$clock_groups_parasitics
    }
    dict for {key count} $additions {
        for {set index 0} {$index < $count} {incr index} {
            add_pad $key
            incr pads_added
            incr changed
        }
    }
    if {!$changed} break
    if {$clock_groups_legalize ne ""} {
        {*}$clock_groups_legalize
    }
    if {$clock_groups_parasitics ne ""} {
        {*}$clock_groups_parasitics
    }
}

# ----------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------

# The buffers next to each key's loads, its first pads or else its own
# driver, are sized for the smallest error, engines first. An engine's
# error is that of its mean over both corners; a group's is the larger of
# its two corners' errors from the window's middle, and its pads may take
# either flavor, LVT scaling more from FF to SS than SLVT. The top's trees
# run on long wires, whose delay does not scale, so a group's two corners
# drift apart by 10 to 30 ps (return side) against the engines', which one
# mean cannot take up.
proc trim_cells {key} {
    set pads [pads_of $key]
    if {[llength $pads]} {
        return [lrange $pads 0 [expr {$::clock_trim_pads - 1}]]
    }
    set head [sta::sta_to_db_pin [get_pins [pad_head $key]]]
    return [list [$head getInst]]
}

proc key_error {key reference} {
    set times [key_arrival $key]
    if {[string match u_engine_* $key]} {
        return [expr {abs([combined $times] - [lindex $reference 0])}]
    }
    set worst 0.0
    foreach time $times target $reference {
        set worst [expr {max($worst, abs($time - $target - [group_offset $key]))}]
    }
    return $worst
}

proc trim_masters {key} {
    if {[string match u_engine_* $key]} {
        return [lindex [pad_masters $key] 1]
    }
    return [lsort -unique [concat $::clock_trim_buffers $::clock_trim_buffers_return]]
}

set arrivals [window_arrivals]
set engine_reference 0.0
foreach engine [concat $north_engines $south_engines] {
    set engine_reference [expr {$engine_reference + [combined [dict get $arrivals $engine]] / 8.0}]
}
set trimmed 0
set keys [concat $north_engines $south_engines [lsort [lmap root [lsearch -all -inline \
    [lmap inst [$block getInsts] {$inst getName}] clk_group_*] {string range $root 10 end}]]]
foreach key $keys {
    if {[string match u_engine_* $key]} {
        set reference [list $engine_reference $engine_reference]
    } else {
        set engines [column_engines [column_of $key]]
        set reference [lmap engine0 [key_arrival [lindex $engines 0]] engine1 [key_arrival [lindex $engines 1]] \
                           port [port_latency $key] {expr {($engine0 + $engine1) / 2 + $port}}]
    }
    set best_error [key_error $key $reference]
    if {$best_error <= $clock_trim_tolerance} continue
    foreach cell [trim_cells $key] {
        set best_master [[$cell getMaster] getName]
        foreach master [trim_masters $key] {
            replace_cell [$cell getName] $master
            set error [key_error $key $reference]
            if {$error < $best_error} {
                set best_master $master
                set best_error $error
            }
        }
        replace_cell [$cell getName] $best_master
    }
    incr trimmed
}
puts "clock_groups: $trimmed keys trimmed"
if {$clock_groups_legalize ne ""} {
    {*}$clock_groups_legalize
}
if {$clock_groups_parasitics ne ""} {
    {*}$clock_groups_parasitics
}

set arrivals [window_arrivals]
puts "clock_groups: $pads_added pads added, $pads_removed removed, wires carried to $clock_wires_carried pins"
puts [format "%-22s %-2s %8s %8s" group corner mean_ps to_port]
puts [join [window_report $arrivals] \n]
