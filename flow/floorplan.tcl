# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, SRAM column, pins, taps and scan flops
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/views.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_slow_views
read_verilog $out_dir/1_synth.v
link_design $design
read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------

set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_urx $core_ury] \
    -site      $place_site

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer \
                   -clock  $min_route_layer-$max_route_layer

repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# ABC buffers high-fanout nets as long chains (20 stages on one select), so
# its buffers go and repair_design builds the trees after placement
remove_buffers

# ----------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro_count [llength [macro_insts]]
if {$macro_count != [llength $macro_order]} {
    error "found $macro_count instances of $macro_master, expected [llength $macro_order]"
}

# SRAM pins sit on M4 at a 48 nm pitch from the origin, so each y origin is
# kept on that grid to put the pins on the M4 tracks
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set macro_x [expr {floor(($core_urx - $macro_width) / 0.054) * 0.054}]

set channel_y [expr {ceil($core_margin / 0.048) * 0.048}]
set vector_y  [expr {ceil(($channel_y + $macro_height + $macro_gap) / 0.048) * 0.048}]
set result_y  [expr {floor(($core_ury - $macro_height) / 0.048) * 0.048}]

foreach bank $macro_order y [list $channel_y $vector_y $result_y] {
    set inst [macro_of_bank $bank]
    place_macro -macro_name [$inst getName] -location [list $macro_x $y] \
        -orientation $macro_orient -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Ports of a bus in bit order, west to east
proc port_bits {name} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name} {
            lappend bits [list -1 $term_name]
        } elseif {[regexp {^(.+)\[(\d+)\]$} $term_name -> base bit] && $base eq $name} {
            lappend bits [list $bit $term_name]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    set names {}
    foreach entry [lsort -integer -index 0 $bits] {
        lappend names [lindex $entry 1]
    }
    return $names
}

# Pins spread evenly on M5 tracks between x0 and x1, clear of keep_x
proc place_edge_pins {names y x0 x1 {keep_x ""}} {
    set count [llength $names]
    set step [expr {($x1 - $x0) / $count}]
    set x $x0
    foreach name $names {
        if {$keep_x ne "" && abs($x - $keep_x) < $::pin_pitch} {
            set x [expr {$keep_x + $::pin_pitch}]
        }
        set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
        place_pin -pin_name $name -layer $::pin_layer -location [list $track $y] \
            -pin_size [list $::pin_width $::pin_depth] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

set pin_x0 [expr {$core_margin + 1.0}]
set pin_x1 [expr {$macro_x - $macro_halo - 1.0}]
set clk_x  [expr {round(($die_width / 2 - 0.012) / 0.048) * 0.048 + 0.012}]

place_pin -pin_name clk -layer $pin_layer -location [list $clk_x 0] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary

set south_pins {}
foreach name {rst_n scan_en scan_in bank_wr_en bank_wr_sel bank_wr_addr \
              bank_wr_data bank_rd_en bank_rd_addr scan_out} {
    lappend south_pins {*}[port_bits $name]
}
place_edge_pins $south_pins 0 $pin_x0 $pin_x1 $clk_x
place_edge_pins [port_bits bank_rd_data] $die_height $pin_x0 $pin_x1

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_swap.tcl

report_design_area
write_db $out_dir/2_1_floorplan.odb
