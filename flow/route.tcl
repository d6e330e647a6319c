# ----------------------------------------------------------------------
# route.tcl
# Global route, repair, decap and detailed route
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/views.tcl

read_db $out_dir/4_cts.odb
set block [ord::get_db_block]

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $macro_lib
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Clock nets stay off M2 and M3, where the cell pins crowd
set clock_min_layer M4

set_routing_layers -signal $min_route_layer-$max_route_layer \
                   -clock  $clock_min_layer-$max_route_layer

# Share of each layer's tracks held back from the global router
set route_adjustment {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.20}
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route \
    -congestion_iterations   50 \
    -congestion_report_file  $out_dir/route_congestion.rpt \
    -verbose

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

set route_setup_margin 5
set route_hold_margin  5

# Slew and capacitance are repaired with a margin, since extraction of
# the first routed engine read 13 pins up to 386 ps against 320 ps
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
sram_hold_guard 1
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
sram_hold_guard 0
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing

set summary [open $out_dir/route_summary.rpt w]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-28s %12.1f" grt_setup_wns_${corner}_ps \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%-28s %12.1f" grt_hold_wns_${corner}_ps \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

write_db $out_dir/5_1_grt.odb

# ----------------------------------------------------------------------
# Decap, fill and antennas
# ----------------------------------------------------------------------

# Decap cells carry M1 shapes, so they go in before detailed routing to
# keep the router's wires clear of them. The filler cells come in the same
# call, because the placer stops on a gap that decap alone can't fill.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
                FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose

repair_antennas
check_antennas -report_file $out_dir/route_antennas.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The layers are those of set_routing_layers above, and M1 is used to
# reach the pins
detailed_route \
    -output_drc             $out_dir/route_drc.rpt \
    -droute_end_iter        64 \
    -verbose                1

write_db $out_dir/5_route.odb
check_antennas -report_file $out_dir/route_antennas.rpt

# The router's own count, from its report of the last iteration
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
    set report [open $out_dir/route_drc.rpt]
    set violations [regexp -all -line {violation type} [read $report]]
    close $report
}
puts $summary [format "%-28s %12d" route_violations $violations]
close $summary

if {$violations || ![design_is_routed]} {
    error "route: $violations violations after detailed routing, see $out_dir/route_drc.rpt"
}
