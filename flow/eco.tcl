# ----------------------------------------------------------------------
# eco.tcl
# Repair on extracted parasitics of the routed engine
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/views.tcl

read_db $out_dir/5_route.odb
set block [ord::get_db_block]

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $macro_lib
}
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/5_route.spef
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $min_route_layer-$max_route_layer \
                   -clock  M4-$max_route_layer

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
        read_sdc constraints/lsd_engine.$mode.sdc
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
    read_sdc $::env(FUNC_SDC)
    lappend lines \
        [format "%-36s %10d" ${stage}_slew_violations [sta::max_slew_violation_count]] \
        [format "%-36s %10.1f" ${stage}_slew_worst_ps \
             [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]] \
        [format "%-36s %10d" ${stage}_cap_violations [sta::max_capacitance_violation_count]]
    puts [join $lines \n]
    lappend ::summary_lines {*}$lines
}

figures before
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

set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    dict set pins_before [$net getName] [lsort $pins]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

global_route -start_incremental

# Clock leaves whose slowest register clock pin is over eco_clock_slew_ps
# at SS are split: the half of their flip-flops on the far side, along the
# longer side of their box, get a second leaf buffer at their centre, fed
# from the same net. In R-17 one leaf of the context clock gate, 12
# flip-flops over 60 um, reached 63.2 ps at TT against the limit of 60
# (69.4 ps at SS), and a BUFx16f driver alone brought it to 60.2 ps. The
# two nets carry no parasitics until the router and extraction.
set eco_clock_slew_ps 62.0
set eco_clock_leaf    BUFx12_ASAP7_75t_L
set clock_splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $eco_clock_leaf || [llength $sinks] < 4} {
        continue
    }
    set worst 0.0
    set leaf 1
    set xs {}
    set ys {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} {
            set leaf 0
            break
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {!$leaf || $worst <= $eco_clock_slew_ps} {
        continue
    }

    # Far half along the longer side
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width > $height ? 0 : 1}]
    set driver_at [lindex [$driver getLocation] $axis]
    set ranked {}
    foreach iterm $sinks {
        lappend ranked [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set half [expr {[llength $ranked] / 2}]
    set low  [lrange $ranked 0 [expr {$half - 1}]]
    set high [lrange $ranked $half end]
    set low_mean  [expr {[tcl::mathop::+ {*}[lmap item $low {lindex $item 0}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap item $high {lindex $item 0}]] / double([llength $high])}]
    set far [expr {abs($high_mean - $driver_at) > abs($low_mean - $driver_at) ? $high : $low}]

    set master [$driver getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_eco_split_$clock_splits]
    set split_net [odb::dbNet_create $block clknet_eco_split_$clock_splits]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    set sx 0
    set sy 0
    foreach item $far {
        set iterm [lindex $item 1]
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
        $iterm disconnect
        $iterm connect $split_net
    }
    $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts "eco: [$net getName] split, [llength $far] of [llength $sinks] sinks to [$buffer getName] ([format %.1f $worst] ps at SS)"
    incr clock_splits
}
lappend summary_lines [format "%-36s %10d" clock_leaves_split $clock_splits]

set eco_slew_margin 10
set eco_cap_margin  10
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
step_done repair_design

# Extraction of the first run left one scan path 1.5 ps short of hold at
# FF, 6.5 ps below the margin that repair had kept on global-route
# parasitics. Hold is repaired again on the extracted parasitics with the
# route stage's margin and scan enable free, as at the route stage. Setup
# is only checked. In release 1.0 a margin of 5 ps left +3.1 ps at FF
# after the ECO's routing (sign-off), so it is 8 ps.
set eco_hold_margin 8

unset_case_analysis [get_ports scan_en]
sram_hold_guard 1
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
sram_hold_guard 0
set_case_analysis 0 [get_ports scan_en]
step_done repair_hold

# ----------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------

# Cells that kept their master are locked, so that the placer moves only
# new and resized cells and leaves the routed neighbours in place
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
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

# A net is rerouted when its pins changed or when one of its cells was
# added, resized or moved. Every other net keeps its wires, which the
# router then leaves alone.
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

# The nets of the cells that abut a new or resized cell in its row are
# routed again too. Their pins can lose the access point that their wires
# reach once a cell sits beside them, and the router then stops
# (DRT-1231): in R-12 the stock schedule stopped so on three SE pins in
# turn, each time in its first iteration.
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbour_nets 0
foreach inst $changed_insts {
    set box [$inst getBBox]
    if {![dict exists $row_cells [$box yMin]]} continue
    foreach entry [dict get $row_cells [$box yMin]] {
        lassign $entry low high other
        if {$high < [$box xMin] || $low > [$box xMax] || $other eq $inst} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $reroute [$net getName]]} {
                dict set reroute [$net getName] $net
                incr neighbour_nets
            }
        }
    }
}
puts "eco: $neighbour_nets nets of abutting cells routed again"
lappend summary_lines [format "%-36s %10d" nets_of_neighbours $neighbour_nets]

# On the engine every signal net is then routed again from its guides. With
# only the changed nets and their neighbours rerouted (179 nets in R-12),
# the router's own schedule left 705 violations after its first iteration,
# most of them shorts and end-of-line keep-outs on M2 and M3 between nets
# that kept their wires, and its 63 further iterations changed none of
# them. A detailed route of the whole block from its guides took 38 minutes
# in the route stage and ended clean.
set all_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $reroute [$net getName]]} {
        dict set reroute [$net getName] $net
        incr all_nets
    }
}
puts "eco: $all_nets further nets routed again"
lappend summary_lines [format "%-36s %10d" nets_routed_again_all $all_nets]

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

figures repaired
step_done figures_repaired

# ----------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------

# Decap carries M1 shapes, so fill goes in before the router runs
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
                FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose

# Detailed routing of the changed nets (flow/eco_route.tcl). On the engine
# the repair passes stalled: at 467 violations in R-11 and at 321 in R-12
# (67 new cells; 192 shorts, most of them on M2 and M3 between the new
# nets and their neighbours), and again after the nets in them were routed
# anew. The router's own schedule, on R-08 with 223 new cells, ended
# without a violation in 93 minutes, so the engine takes that.
set eco_router stock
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
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/5_2_eco.spef
}
figures extracted
step_done extraction

set summary [open $out_dir/eco_summary.rpt w]
puts $summary [join $summary_lines \n]
close $summary

if {$violations} {
    error "eco: $violations violations after detailed routing, see $out_dir/eco_drc.rpt"
}
if {![design_is_routed]} {
    error "eco: nets left unrouted after detailed routing"
}
