# ----------------------------------------------------------------------
# eco.tcl
# Hold repair on the routed engine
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
# Repair
# ----------------------------------------------------------------------

# Extraction of the first run left one scan path 1.5 ps short of hold at
# FF, 6.5 ps below the margin that repair had kept on global-route
# parasitics. Hold is repaired again on the extracted parasitics with the
# route stage's margin, and setup is only checked.
set eco_hold_margin 5

puts [format "eco: before, setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

remove_fillers
global_route -start_incremental

sram_hold_guard 1
repair_timing -hold -hold_margin $eco_hold_margin
sram_hold_guard 0

detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------

set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
                FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose

detailed_route \
    -output_drc      $out_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1

write_db $out_dir/5_2_eco.odb

set violations 0
if {[file exists $out_dir/eco_drc.rpt]} {
    set report [open $out_dir/eco_drc.rpt]
    set violations [regexp -all -line {violation type} [read $report]]
    close $report
}
if {$violations || ![design_is_routed]} {
    error "eco: $violations violations after detailed routing, see $out_dir/eco_drc.rpt"
}
