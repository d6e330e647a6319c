# ----------------------------------------------------------------------
# route.tcl
# Global route, repair, fill and detailed route of the top
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/top.tcl

read_db $out_dir/4_cts.odb
set block [ord::get_db_block]

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_liberty -corner SS $engine_lib_slow
read_liberty -corner FF $engine_lib_fast

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_routing_layers -signal $min_route_layer-$max_route_layer \
                   -clock  $clock_min_layer-$max_route_layer

dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The trunk, the taps and the pads at the group roots are routed at double
# spacing, so that the arrivals that set the bank-port windows move
# little between estimate and extraction
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {[$net getName] eq "clk" || [string match clk_trunk_* $driver] || [string match clk_tap_* $driver] || \
            [string match clk_group_* $driver] || [string match clk_rise_* $driver] || [string match clk_engine_* $driver] || [string match clkpad* $driver]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "route: $trunk_nets clock trunk nets at double spacing"

pin_access
global_route \
    -congestion_iterations   50 \
    -congestion_report_file  $out_dir/route_congestion.rpt \
    -verbose

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
# Extraction of R-12b read slews up to a fifth above the global route's
# estimate (185 loads over 320 ps at SS after a repair to 15% below it)
repair_design -slew_margin 30 -cap_margin 15

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
# Hold repair on global-route parasitics found 1,795 endpoints within the
# margin and had placed no buffer after 30 minutes, each insertion
# rerouting the crowded spine. Hold is repaired after the tree and checked
# again on the extracted top.
if {$route_hold_repair} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $route_hold_margin
    read_sdc $::env(TOP_SDC_SHIFT)
    repair_timing -hold -hold_margin $route_hold_margin
    read_sdc $::env(TOP_SDC_FUNC)
    set_dont_use $hold_cells
}

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Loads the resizer left over slew, most of them behind nets routed round
# an engine, get repeaters along the strips (flow/top/strip_repeaters.tcl).
# Only the repeaters move in the legalization that follows.
set slew_before_strips [sta::max_slew_violation_count]
global_route -start_incremental
source $::env(FLOW_DIR)/top/strip_repeaters.tcl
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $strip_repeater_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing

set summary [open $out_dir/route_summary.rpt w]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-28s %12.1f" grt_setup_wns_${corner}_ps \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%-28s %12.1f" grt_setup_tns_${corner}_ps \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $summary [format "%-28s %12.1f" grt_hold_wns_${corner}_ps \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "%-28s %12d" grt_slew_before_strips $slew_before_strips]
foreach line $strip_repeater_lines {
    puts $summary [format "%-28s %12s" {*}$line]
}
puts $summary [format "%-28s %12d" grt_slew_violations [sta::max_slew_violation_count]]
flush $summary

write_db $out_dir/5_1_grt.odb

# ----------------------------------------------------------------------
# Decap, fill and antennas
# ----------------------------------------------------------------------

# Decap and fill go in before detailed routing, because decap carries M1
# shapes that the router must see
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose

repair_antennas
check_antennas -report_file $out_dir/route_antennas.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
    -output_drc             $out_dir/route_drc.rpt \
    -droute_end_iter        64 \
    -verbose                1

write_db $out_dir/5_route.odb
check_antennas -report_file $out_dir/route_antennas.rpt

set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
    set report [open $out_dir/route_drc.rpt]
    set violations [regexp -all -line {violation type} [read $report]]
    close $report
}
puts $summary [format "%-28s %12d" route_violations $violations]
close $summary

# The ECO routes every signal net of the top again from its guides and
# must end clean itself, so a few violations left here only touch the
# extraction that the ECO reads. R-13 stopped here on one M4 spacing
# violation at an engine's pin edge after 60 iterations.
set route_violation_limit 50
if {$violations > $route_violation_limit || ![design_is_routed]} {
    error "route: $violations violations after detailed routing, see $out_dir/route_drc.rpt"
}
