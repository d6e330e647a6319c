# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of the engine partition
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/views.tcl
open_stage 2_1_floorplan.odb

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The core straps on M5 and M6 run on over the SRAMs, whose M4 supply bars
# are tied to them here
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [lrepeat 4 $pdn_macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

report_design_area
write_db $out_dir/2_2_pdn.odb
