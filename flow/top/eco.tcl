# ----------------------------------------------------------------------
# eco.tcl
# Repair on extracted parasitics of the routed top
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/top.tcl

read_db $out_dir/5_route.odb
set block [ord::get_db_block]

# Same renaming as in eco_extract.tcl, so that the SPEF's instances match
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_buf
        incr renamed
    }
}
puts "eco: $renamed buffers renamed"

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_liberty -corner SS $engine_lib_slow
read_liberty -corner FF $engine_lib_fast
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/5_route.spef
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $min_route_layer-$max_route_layer \
                   -clock  $clock_min_layer-$max_route_layer
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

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
# Shift-mode setup read in this session, after the functional SDC, fell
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
}

figures before
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $out_dir/eco_before.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $out_dir/eco_before.rpt
report_check_types -max_slew -max_capacitance -violators -max_count 20 >> $out_dir/eco_before.rpt
step_done figures_before

# ----------------------------------------------------------------------
# Placement and connections before repair
# ----------------------------------------------------------------------

remove_fillers

set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set pins_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------
# Parasitics of changed nets
# ----------------------------------------------------------------------

# A net that an edit changes keeps its extraction, which reaches none of
# its new pins; a new net has none. In R-13 the timer so read the new
# nets without wire: the resizer left the strip repeaters' nets alone,
# and the figures before the router were hold +10.0 ps at FF where the
# extraction after it read -26.4 ps. Changed signal nets are therefore
# estimated from placement (est::estimate_parasitic_net), and the
# resizer does the same for the nets it changes once the source of
# estimates is set, after the clock ECO. The other nets keep their
# extraction. Clock nets keep it too: estimated from placement, the
# engines' clock pins of R-13 read 49 to 56 ps late and the groups' 64 to
# 110 ps, so the clock ECO carries the extracted wire over to the pins it
# adds (flow/top/clock_groups.tcl).
set estimated_pins $pins_before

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

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

global_route -start_incremental

# Clock leaves: a leaf buffer that legalization left far from its flops
# drives them over a long wire. On R-12b one stood 30 to 47 um west of
# its 13 flops in the north strip, at 63.1 ps of slew at TT against 60.
# Each leaf driver whose slowest sink is over eco_clock_slew_ps at SS is
# moved to the centre of its sinks; the clock ECO below then sets the
# windows again, and the legalization places it.
set eco_clock_slew_ps 56.0
set clock_moves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    # Only leaves: a driver of register clock pins alone. The taps and the
    # group trees keep their places along the planned routes.
    set leaf [expr {[llength $sinks] > 1}]
    foreach iterm $sinks {
        if {![[[$iterm getInst] getMaster] isSequential]} {
            set leaf 0
        }
    }
    if {$driver eq "" || !$leaf
        || [[[$driver getInst] getMaster] getType] ne "CORE"} {
        continue
    }
    set worst 0.0
    set sx 0
    set sy 0
    foreach iterm $sinks {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        set box [$iterm getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$worst <= $eco_clock_slew_ps} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    $inst setLocation [expr {$sx / [llength $sinks] - [$master getWidth] / 2}] \
                      [expr {$sy / [llength $sinks] - [$master getHeight] / 2}]
    puts "eco: [$inst getName] moved to its [llength $sinks] sinks ([format %.1f $worst] ps at SS)"
    incr clock_moves
}
lappend summary_lines [format "%-36s %10d" clock_leaf_moves $clock_moves]
step_done clock_leaves

# Clock ECO: the bank-port windows are closed again on the extracted
# parasitics, padding or sizing at the taps. The pads are legalized with
# the other new cells below, and their nets keep no parasitics until then.
unset_dont_use [concat $clock_pad_buffer $clock_trim_buffers]
set clock_groups_legalize    ""
set clock_groups_parasitics  ""
set clock_groups_carry_wire  1
source $::env(FLOW_DIR)/top/clock_groups.tcl
set_dont_use [concat $clock_pad_buffer $clock_trim_buffers]
step_done clock_windows

# The margins allow for the full detailed route that follows: hold twice
# the tree's. A slew margin of 30%, as at the global route, added 1,471
# buffers on R-12b's extraction.
set eco_slew_margin  20
set eco_cap_margin   10
set eco_setup_margin 5
set eco_hold_margin  10

# Loads over slew behind long runs get repeaters along the strips first
# (flow/top/strip_repeaters.tcl), on the extracted slews, and the
# engines' outputs that drive long top wires a repeater at the pin
# (flow/top/strip_engine.tcl). In R-13 the resizer came first: it buffered
# such nets next to their drivers, the incremental global route put the
# new nets on M2 and M3 (net10930: 148 um on M2, 155 um on M3, where the
# route stage had M6 and M7), and the slew at wire3410/A went from
# 413.5 ps to 893.7 ps. The new nets carry no parasitics, so the resizer
# then leaves them alone.
source $::env(FLOW_DIR)/top/strip_repeaters.tcl
lappend summary_lines {*}$strip_repeater_lines
source $::env(FLOW_DIR)/top/strip_engine.tcl
lappend summary_lines {*}$strip_engine_lines

# From here the resizer estimates the nets it changes, and the nets that
# the strip steps changed are estimated first
est::set_parasitics_src placement
lappend summary_lines [format "%-36s %10d" nets_estimated_strip [estimate_changed_nets]]
step_done strip_repeaters

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
step_done repair_design


repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
step_done repair_setup

# Hold is repaired in each mode in turn, as after the tree
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc $::env(TOP_SDC_SHIFT)
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc $::env(TOP_SDC_FUNC)
set_dont_use $hold_cells
step_done repair_hold

# ----------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------

# Cells that kept their master and place are locked, so that the placer
# moves only new, resized and moved cells and leaves the routed
# neighbours in place
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [dict get $placed_before $name] eq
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
step_done placement

# ----------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------

# A net is changed when its pins changed or when one of its cells was
# added, resized or moved. Its wires are removed and the incremental
# global route gives it new guides; the other nets keep theirs.
set changed_insts {}
set counts {new 0 resized 0 moved 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed_before $name]} {
        dict incr counts new
    } elseif {[lindex [dict get $placed_before $name] 0] ne [lindex $now 0]} {
        dict incr counts resized
    } elseif {[dict get $placed_before $name] ne $now} {
        dict incr counts moved
    } else {
        continue
    }
    lappend changed_insts $inst
}

set reroute {}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $pins_before $name]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    if {[lsort $pins] ne [dict get $pins_before $name]} {
        dict set reroute $name $net
    }
}

set destroyed 0
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict get $counts new] new, [dict get $counts resized] resized and\
      [dict get $counts moved] moved cells, wires of $destroyed nets removed"
foreach key {new resized moved} {
    lappend summary_lines [format "%-36s %10d" cells_$key [dict get $counts $key]]
}
lappend summary_lines [format "%-36s %10d" nets_to_route [dict size $reroute]] \
    [format "%-36s %10d" nets_wires_removed $destroyed]

global_route -end_incremental
step_done global_route

# Every signal net is then routed again from its guides, as on the engine
# (flow/eco.tcl). On R-12b the changed nets alone (867, and 404 more that
# the incremental global route moved) came to 7,594 violations at 80% of
# the router's first pass with the other nets' wires kept, more than the
# full route's first iteration.
# Clock nets that the ECO left alone keep their wires: routed again in
# R-13, they moved the registers' clock arrivals after the hold repair
# and the clock ECO had been judged, and hold at FF went from +10.0 ps
# (estimated) to -26.4 ps on 50 endpoints, worst at the scheduler.
# Their wires go only after the incremental global route, which otherwise
# took every net without wires for a changed one (R-12b: over 25 minutes
# on one thread against 222 s).
# TOP_ECO_ROUTE=changed keeps the other nets' wires and routes only the
# changed nets, on the router's own schedule to its end.
set eco_route_scope [expr {[info exists ::env(TOP_ECO_ROUTE)] ? $::env(TOP_ECO_ROUTE) : "all"}]
if {$eco_route_scope ni {all changed}} {
    error "eco: TOP_ECO_ROUTE must be all or changed, not $eco_route_scope"
}
set all_nets 0
foreach net [$block getNets] {
    if {$eco_route_scope ne "all"} break
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"
        && ![dict exists $reroute [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        dict set reroute [$net getName] $net
        incr all_nets
    }
}
puts "eco: wires of $all_nets further nets removed, to be routed again ($eco_route_scope)"
lappend summary_lines [format "%-36s %10d" nets_routed_again_all $all_nets]

# New and resized cells moved in the legalization: their nets are
# estimated again where they stand
lappend summary_lines [format "%-36s %10d" nets_estimated_placed [estimate_changed_nets $changed_insts]]
figures repaired
puts "eco: bank-port windows before the router"
puts [join [window_report [window_arrivals]] \n]
step_done figures_repaired

# ----------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------

# Decap carries M1 shapes, so fill goes in before the router runs
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose

# Detailed routing of every signal net, on the router's own schedule
# (flow/eco_route.tcl). With the other nets' wires kept, the stock
# schedule's first iteration rips up and routes every net in each window
# again, so the changed nets alone take repair passes instead.
set eco_router [expr {$eco_route_scope eq "all" ? "stock" : "passes"}]
# The fix stage routes every signal net again (flow/top/eco_fix.tcl), and
# does so even with nothing changed where this stage leaves violations, so
# after a full route the violations left are not routed again here: in
# the release 1.1 run two such rounds took 61 of the stage's 135 minutes
# in the router and left the one violation where it was.
if {$eco_route_scope eq "all"} {
    set eco_ripup_rounds 0
}
source $::env(FLOW_DIR)/eco_route.tcl
step_done detailed_route

write_db $out_dir/5_2_eco.odb
check_antennas -report_file $out_dir/eco_antennas.rpt

set violations 0
if {[file exists $out_dir/eco_drc.rpt]} {
    set report [open $out_dir/eco_drc.rpt]
    set violations [regexp -all -line {violation type} [read $report]]
    close $report
}
lappend summary_lines [format "%-36s %10d" route_violations $violations]

# ----------------------------------------------------------------------
# Extraction of the result
# ----------------------------------------------------------------------

# Extraction comes after write_db, because it drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_2_eco.spef
# The wire delays and slews that the clock ECO assigned give way to the
# new extraction
sta::remove_delay_slew_annotations
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/5_2_eco.spef
}
figures extracted
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $out_dir/eco_after.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $out_dir/eco_after.rpt
report_check_types -max_slew -max_capacitance -violators >> $out_dir/eco_after.rpt
step_done extraction

set summary [open $out_dir/eco_summary.rpt w]
puts $summary [join $summary_lines \n]
close $summary

# After a full route the fix stage routes the top again and must end
# clean; after a route of the changed nets alone nothing follows that
# would mend what is left.
if {$violations && $eco_route_scope ne "all"} {
    error "eco: $violations violations after detailed routing, see $out_dir/eco_drc.rpt"
}
if {$violations} {
    puts "eco: $violations violations after detailed routing, left to the fix stage's\
          full route (see $out_dir/eco_drc.rpt)"
}
if {![design_is_routed]} {
    error "eco: nets left unrouted after detailed routing"
}
