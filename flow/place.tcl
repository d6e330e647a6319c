# ----------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/views.tcl
open_stage 2_2_pdn.odb

set_dont_use $dont_use_cells

# Scan enable is left free until its buffer tree is built, because
# buffer_ports and repair_design skip a net under case analysis
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

global_placement \
    -density   $place_density \
    -pad_left  $place_pad_global \
    -pad_right $place_pad_global

source $::env(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# A first setup repair at SS shows what the RTL leaves for the later stages
if {$place_repair_timing} {
    repair_timing -setup -setup_margin 0
    repair_design
}

detailed_placement
check_placement -verbose

# Port and repair buffers are new since the grid stage
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match *_SL [$master getName]]} {
            incr slvt_count
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [open $out_dir/place_summary.rpt w]
puts $summary [format "%-24s %12d" standard_cells $cell_count]
puts $summary [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %12.1f" sram_area_um2 $macro_area]
puts $summary [format "%-24s %12.1f" core_area_um2 $core_area]
puts $summary [format "%-24s %12.2f" utilization_pct $utilization]
puts $summary [format "%-24s %12.2f" slvt_pct [expr {100.0 * $slvt_count / $cell_count}]]
puts $summary [format "%-24s %12.1f" setup_wns_ss_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-24s %12.1f" setup_tns_ss_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_drv.rpt
report_design_area

# Static drop with the supplies fed on the M6 straps, default activity and
# the SRAMs at the specification's 4 mW each
report_power > $out_dir/place_power.rpt
foreach sram [macro_insts] {
    set_pdnsim_inst_power -inst [$sram getName] -power $sram_power_w
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def

exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/image.py $out_dir/3_place.def $out_dir/3_place.png \
    $tech_lef {*}$cell_lefs $macro_lef
