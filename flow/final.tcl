# ----------------------------------------------------------------------
# final.tcl
# Final views, extraction and static drop
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/views.tcl

read_db $out_dir/5_2_eco.odb
set block [ord::get_db_block]

foreach lib [kit_libs TT] {
    read_liberty $lib
}
read_liberty $macro_lib

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------

# Decap and fill went in before detailed routing, so every row is full here
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

# Taps, fill and decap have no Liberty view and stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {DECAP*} [$master getName]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $out_dir/6_final.v

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef

# ----------------------------------------------------------------------
# Power and static drop at TT
# ----------------------------------------------------------------------

# Default switching activity, with the specification's 4 mW on each SRAM.
# Sign-off computes the drop again from its own workload.
report_power > $out_dir/final_power.rpt
foreach sram [macro_insts] {
    set_pdnsim_inst_power -inst [$sram getName] -power $sram_power_w
}

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out_dir/final_grid_$net.rpt
    analyze_power_grid -net $net -source_type STRAPS \
        -error_file   $out_dir/final_ir_$net.rpt \
        -voltage_file $out_dir/final_ir_$net.csv
}

report_design_area
