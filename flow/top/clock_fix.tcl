# ----------------------------------------------------------------------
# clock_fix.tcl
# Bank-port windows mended on the extraction without changing a tap net
# ----------------------------------------------------------------------

# Sourced by flow/top/eco_fix.tcl after flow/top/clock_groups.tcl has been
# read for its procedures and its report alone. A net that an edit changes
# is routed again, and a tap net routed again moves every register behind
# it: in R-14 the request groups of column 1 came out 10 to 17 ps later
# against their engines than the ECO had read them. Here a group is moved
# only by cells that the tap net does not reach: a pad is added or taken
# out next to the group's root, and the pads next to the root are sized,
# never the pad on the tap net itself nor the root. A group without two
# pads is left as it is and reported. The engines' clock pins are the
# reference and are not touched. The nets that change are short ones
# between pads at the same place.

# A group is taken as mended within this much of its window's middle, at
# the mean of both corners
set clock_fix_tolerance 4.0
# Delay of one pad, SS and FF averaged (13 to 25 ps a corner), for the
# number of pads that a group's distance from its window's middle asks
set clock_fix_pad_ps    18.0

# Middle of a group's window at SS and FF, in ps of clock arrival
proc fix_reference {key} {
    set engines [column_engines [column_of $key]]
    set reference {}
    foreach engine0 [key_arrival [lindex $engines 0]] engine1 [key_arrival [lindex $engines 1]] \
            port [port_latency $key] {
        lappend reference [expr {($engine0 + $engine1) / 2 + $port + [group_offset $key]}]
    }
    return $reference
}

# Mean over both corners of the group's distance from its window's middle
proc fix_error {key reference} {
    set sum 0.0
    foreach time [key_arrival $key] target $reference {
        set sum [expr {$sum + $time - $target}]
    }
    return [expr {$sum / 2.0}]
}

# Larger of the two corners' distances from the window's middle
proc fix_worst {key reference} {
    set worst 0.0
    foreach time [key_arrival $key] target $reference {
        set worst [expr {max($worst, abs($time - $target))}]
    }
    return $worst
}

# A pad next to the group's root, fed by the pad before it
proc fix_add_pad {key {master ""}} {
    if {[llength [pads_of $key]] < 1} {
        return 0
    }
    if {$master eq ""} {
        set master [lindex [pad_masters $key] 0]
    }
    set head [pad_head $key]
    set iterm [sta::sta_to_db_pin [get_pins $head]]
    set box   [$iterm getBBox]
    set location [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
    insert_buffer -buffer_cell $master -load_pins [get_pins $head] \
        -location $location -buffer_name clkpad -net_name clkpad_net
    return 1
}

# The pad next to the root out, where another pad remains before it
proc fix_remove_pad {key} {
    if {[llength [pads_of $key]] < 2} {
        return 0
    }
    remove_pad $key
    return 1
}

# Masters of a group's pads, from the root towards the tap
proc fix_masters {key} {
    return [lmap pad [pads_of $key] {[$pad getMaster] getName}]
}

# The pads next to the root, but never the pad on the tap net, are sized
# for the smallest distance of either corner from the window's middle
proc fix_size {key reference} {
    set pads [pads_of $key]
    set sizable [lrange $pads 0 [expr {min($::clock_trim_pads, [llength $pads] - 1) - 1}]]
    set best_worst [fix_worst $key $reference]
    foreach cell $sizable {
        set best_master [[$cell getMaster] getName]
        foreach master [trim_masters $key] {
            replace_cell [$cell getName] $master
            set worst [fix_worst $key $reference]
            if {$worst < $best_worst} {
                set best_master $master
                set best_worst  $worst
            }
        }
        replace_cell [$cell getName] $best_master
    }
    return $best_worst
}

# Pads added (positive) or taken out next to the root, then sized. The
# masters of the pads that stay are those given, from the root on.
proc fix_apply {key change masters} {
    for {set index 0} {$index < abs($change)} {incr index} {
        if {$change > 0} {
            if {![fix_add_pad $key]} {
                return 0
            }
        } elseif {![fix_remove_pad $key]} {
            return 0
        }
    }
    set pads [pads_of $key]
    set kept [lrange $masters [expr {max(0, -$change)}] end]
    set offset [expr {max(0, $change)}]
    foreach master $kept index [lsearch -all $kept *] {
        set pad [lindex $pads [expr {$index + $offset}]]
        if {$pad ne "" && [[$pad getMaster] getName] ne $master} {
            replace_cell [$pad getName] $master
        }
    }
    return 1
}

set clock_fix_lines {}
set fix_pads_added   0
set fix_pads_removed 0
set fix_left         {}
set keys [lsort [lmap root [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] \
                                clk_group_*] {string range $root 10 end}]]
foreach key $keys {
    if {[key_side $key] eq "other"} continue
    set reference [fix_reference $key]
    set error [fix_error $key $reference]
    set start_worst [fix_worst $key $reference]
    if {abs($error) <= $clock_fix_tolerance
        && $start_worst <= $clock_window_offset - $clock_fix_tolerance} {
        continue
    }
    # The whole pads that bring the group nearest its window's middle, one
    # either side of that number, and none, each with its pads sized; the
    # best is kept
    set masters [fix_masters $key]
    set steps [expr {int(round(-$error / $clock_fix_pad_ps))}]
    set best_change 0
    set best_worst  $start_worst
    set best_masters $masters
    foreach change [lsort -integer -unique [list 0 [expr {$steps - 1}] $steps [expr {$steps + 1}]]] {
        if {[fix_apply $key $change $masters]} {
            set worst [fix_size $key $reference]
            if {$worst < $best_worst - 0.5} {
                set best_change  $change
                set best_worst   $worst
                set best_masters [fix_masters $key]
            }
        }
        # Back to the start
        fix_apply $key [expr {[llength $masters] - [llength [pads_of $key]]}] {}
        foreach pad [pads_of $key] master $masters {
            if {[[$pad getMaster] getName] ne $master} {
                replace_cell [$pad getName] $master
            }
        }
    }
    fix_apply $key $best_change {}
    foreach pad [pads_of $key] master $best_masters {
        if {[[$pad getMaster] getName] ne $master} {
            replace_cell [$pad getName] $master
        }
    }
    if {$best_change > 0} {
        incr fix_pads_added $best_change
    } else {
        incr fix_pads_removed [expr {-$best_change}]
    }
    set error [fix_error $key $reference]
    set worst [fix_worst $key $reference]
    puts [format "clock_fix: %-22s worst corner %5.1f -> %5.1f ps from the window's middle (mean %+.1f), %+d pads" \
              $key $start_worst $worst $error $best_change]
    if {$worst > $clock_window_offset} {
        lappend fix_left $key
    }
}
puts "clock_fix: $fix_pads_added pads added, $fix_pads_removed removed;\
      outside after the fix: [expr {[llength $fix_left] ? [join $fix_left {, }] : {none}}]"
lappend clock_fix_lines \
    [format "%-36s %10d" clock_fix_pads_added $fix_pads_added] \
    [format "%-36s %10d" clock_fix_pads_removed $fix_pads_removed] \
    [format "%-36s %10d" clock_fix_groups_left [llength $fix_left]]
