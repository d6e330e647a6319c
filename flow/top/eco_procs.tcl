# ----------------------------------------------------------------------
# eco_procs.tcl
# Figures and parasitics of changed nets for the top's repair on
# extracted parasitics
# ----------------------------------------------------------------------

# Sourced by flow/top/eco_fix.tcl with $block set. flow/top/eco.tcl holds
# the same procedures in its own text, written before this file.

set summary_lines {}
set step_start [clock seconds]

proc step_done {step} {
    set now [clock seconds]
    set seconds [expr {$now - $::step_start}]
    set ::step_start $now
    puts "eco: $step took $seconds s"
    lappend ::summary_lines [format "%-36s %10d" time_${step}_s $seconds]
}

# Setup in the functional mode, hold in both, and the electrical checks.
# Shift-mode setup read in the same session as the functional SDC fell
# 4.5 ns short where a session of its own had 4.6 ns to spare, so only
# hold is taken in that mode.
proc figures {stage} {
    set lines {}
    foreach mode {func shift} {
        read_sdc $::env(TOP_SDC_[string toupper $mode])
        foreach corner {SS FF} {
            set scene [sta::find_scene $corner]
            if {$mode eq "func"} {
                lappend lines \
                    [format "%-36s %10.1f" ${stage}_${mode}_setup_wns_${corner}_ps \
                         [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
                    [format "%-36s %10.1f" ${stage}_${mode}_setup_tns_${corner}_ps \
                         [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
            }
            lappend lines \
                [format "%-36s %10.1f" ${stage}_${mode}_hold_wns_${corner}_ps \
                     [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] \
                [format "%-36s %10.1f" ${stage}_${mode}_hold_tns_${corner}_ps \
                     [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        }
        lappend lines [format "%-36s %10d" ${stage}_${mode}_hold_endpoints \
                           [sta::endpoint_violation_count min]]
    }
    read_sdc $::env(TOP_SDC_FUNC)
    lappend lines \
        [format "%-36s %10d" ${stage}_slew_violations [sta::max_slew_violation_count]] \
        [format "%-36s %10.1f" ${stage}_slew_worst_ps \
             [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]] \
        [format "%-36s %10d" ${stage}_cap_violations [sta::max_capacitance_violation_count]]
    puts [join $lines \n]
    lappend ::summary_lines {*}$lines
    return $lines
}

# Value of one figure from the lines that figures returned
proc figure {lines name} {
    foreach line $lines {
        if {[lindex $line 0] eq $name} {
            return [lindex $line 1]
        }
    }
    error "eco: no figure $name"
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Pins of every net and place of every cell, before the repair
proc snapshot {} {
    set ::pins_before {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set ::pins_before [$net getName] [net_pins $net]
        }
    }
    set ::placed_before {}
    foreach inst [$::block getInsts] {
        dict set ::placed_before [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set ::estimated_pins $::pins_before
}

# A net that an edit changes keeps its extraction, which reaches none of
# its new pins; a new net has none. Changed signal nets are estimated from
# placement. Clock nets keep their extraction: estimated from placement,
# the engines' clock pins of R-13 read 49 to 56 ps late and the groups'
# 64 to 110 ps; the clock ECO carries the extracted wire over to the pins
# it adds (flow/top/clock_groups.tcl).
proc clock_like {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[string match clk* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc estimate_changed_nets {{insts {}}} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [net_pins $net]
        if {[dict exists $::estimated_pins $name] && [dict get $::estimated_pins $name] eq $pins} continue
        dict set ::estimated_pins $name $pins
        dict set nets $name $net
    }
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    set count 0
    dict for {name net} $nets {
        if {[clock_like $net] || [llength [net_pins $net]] < 2} continue
        est::estimate_parasitic_net [sta::find_net [$net getName]]
        incr count
    }
    sta::delays_invalid
    return $count
}

# Cells added, resized or moved since the snapshot
proc changed_cells {} {
    set changed {}
    set counts {new 0 resized 0 moved 0}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $::placed_before $name]} {
            dict incr counts new
        } elseif {[lindex [dict get $::placed_before $name] 0] ne [lindex $now 0]} {
            dict incr counts resized
        } elseif {[dict get $::placed_before $name] ne $now} {
            dict incr counts moved
        } else {
            continue
        }
        lappend changed $inst
    }
    return [list $changed $counts]
}

# Nets with a changed cell or changed pins
proc changed_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || ![dict exists $::pins_before $name]} {
            continue
        }
        if {[net_pins $net] ne [dict get $::pins_before $name]} {
            dict set nets $name $net
        }
    }
    return $nets
}

# Legalization of new, resized and moved cells with the others locked
proc legalize_changed {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::placed_before $name]
            && [dict get $::placed_before $name] eq
               [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
