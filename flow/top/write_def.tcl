# ----------------------------------------------------------------------
# write_def.tcl
# DEF of the placed top for the layout image
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/top.tcl

read_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
