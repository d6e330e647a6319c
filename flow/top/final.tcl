# ----------------------------------------------------------------------
# final.tcl
# Final database, netlist and extraction of the top
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/top.tcl

read_db $out_dir/5_3_fix.odb
set block [ord::get_db_block]

foreach lib [kit_libs TT] {
    read_liberty $lib
}
read_liberty $engine_lib_typical

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ----------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------

check_placement -verbose
global_connect

# insert_buffer gives a clock balance buffer and its output net the same
# name, and a SPEF node of such a net then reads as a pin of the buffer
# (STA-1652). The buffers are renamed.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbal* $name] && [$block findNet $name] ne "NULL"} {
        $inst rename ${name}_buf
        incr renamed
    }
}
puts "final: $renamed clock balance buffers renamed"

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

report_power > $out_dir/final_power.rpt
report_design_area
