# ----------------------------------------------------------------------
# eco_extract.tcl
# Parasitics of the routed engine for the ECO
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/views.tcl

read_db $out_dir/5_route.odb
foreach lib [kit_libs TT] {
    read_liberty $lib
}
read_liberty $macro_lib
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
