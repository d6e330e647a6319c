# ----------------------------------------------------------------------
# floorplan.tcl
# Die, engine placement, blockages and pins of the top
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/top.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $engine_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $engine_lib_slow
read_verilog $out_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# ----------------------------------------------------------------------
# Die from the engine outline
# ----------------------------------------------------------------------

set engine [[ord::get_db] findMaster $engine_master]
set engine_width  [expr {[$engine getWidth] / double($dbu)}]
set engine_height [expr {[$engine getHeight] / double($dbu)}]
puts "engine outline $engine_width x $engine_height um"

# Gaps never exceed the limit, so they are snapped downwards
set west        [snap $west_strip $grid_x]
set column_step [snap [expr {$engine_width + $channel_width}] $grid_x]
set channel     [expr {$column_step - $engine_width}]
set outer       [snap_down $outer_strip $grid_y]
set spine       [snap_down $spine_width $grid_y]

set south_y     $outer
set north_y     [expr {$outer + $engine_height + $spine}]
set die_height  [expr {2 * $outer + 2 * $engine_height + $spine}]
set east_edge   [expr {$west + 3 * $column_step + $engine_width}]
set die_width   [expr {ceil(($east_edge + $east_strip) / $grid_x - 1e-9) * $grid_x}]
set east        [expr {$die_width - $east_edge}]

foreach {name value} [list west $west channel $channel outer $outer spine $spine east $east] {
    if {$name ne "west" && $name ne "east" && $value > $max_gap + 1e-6} {
        error "$name of $value um exceeds the gap limit of $max_gap um"
    }
    puts [format "%-8s %8.3f um" $name $value]
}
puts [format "die      %8.3f x %.3f um, aspect %.3f" $die_width $die_height \
    [expr {$die_width / $die_height}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      $place_site

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------

for {set column 0} {$column < 4} {incr column} {
    set x [expr {$west + $column * $column_step}]
    place_macro -macro_name [lindex $north_engines $column] \
        -location [list $x $north_y] -orientation $north_orient
    place_macro -macro_name [lindex $south_engines $column] \
        -location [list $x $south_y] -orientation $south_orient
}

foreach name [concat $north_engines $south_engines] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-11s %-3s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Rows, taps and blockages
# ----------------------------------------------------------------------

# Rows under the engines and their halos are cut, and a hard blockage
# over the same area keeps repair buffers out as well
tapcell \
    -distance        $tap_distance \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell \
    -halo_width_x    $engine_halo_x \
    -halo_width_y    $engine_halo_y

foreach name [concat $north_engines $south_engines] {
    set box [[$block findInst $name] getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - [to_dbu $engine_halo_x]}] \
        [expr {[$box yMin] - [to_dbu $engine_halo_y]}] \
        [expr {[$box xMax] + [to_dbu $engine_halo_x]}] \
        [expr {[$box yMax] + [to_dbu $engine_halo_y]}]]
}

# ----------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------

# Mapped flops become their scan twins here. The twins have more pins,
# which swapMaster refuses, so each flop is created again under its own
# name. SE goes to scan_en, and SI is connected when the chains are
# stitched after global placement.
set scan_enable [$block findNet scan_en]
set swap_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach {plain scan} $scan_swap {
        if {$master_name ne "${plain}_ASAP7_75t_L"} continue
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block \
            [[ord::get_db] findMaster "${scan}_ASAP7_75t_L"] $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                odb::dbITerm_connect [$scan_inst findITerm $pin] $net
            }
        }
        odb::dbITerm_connect [$scan_inst findITerm SE] $scan_enable
        incr swap_count
    }
}
puts "scan flops $swap_count"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc bus_bits {name} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $name]
        }
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
            lappend bits [list $index $bterm_name]
        }
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

# Pins on the west or east edge, in list order from south to north,
# alternating between the pin layers and each on a track of its layer
proc place_edge_pins {edge names low high} {
    set count  [llength $names]
    set margin $::pin_edge_margin
    set step   [expr {($high - $low - 2 * $margin) / max($count - 1, 1)}]
    set x      [expr {$edge eq "west" ? $::pin_depth / 2 : $::die_width - $::pin_depth / 2}]
    set index  0
    foreach name $names {
        set layer  [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
        set offset [set ::track_offset_$layer]
        set pitch  [set ::track_pitch_$layer]
        set y      [expr {$low + $margin + $index * $step}]
        set y      [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $::pin_depth [set ::pin_width_$layer]] -force_to_die_boundary
        incr index
    }
}

set spine_low   [expr {$south_y + $engine_height}]
set spine_high  $north_y
set north_top   [expr {$north_y + $engine_height}]
set spine_mid   [expr {($spine_low + $spine_high) / 2}]

# West edge, spine band: clock in the middle, reset and scan inputs
set top_scan_out {}
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
    lappend top_scan_out "scan_out\[[expr {$top_scan_first + $chain}]\]"
}
# The chains of the eastern engines enter from the east edge: from the
# west, engine 7's scan inputs missed the functional input budget by
# 100 ps after the tree
set east_scan_in {}
set west_scan_in {}
foreach name [bus_bits scan_in] {
    regexp {\[(\d+)\]} $name -> bit
    set engine [expr {$bit / 4}]
    if {$engine < 8 && "u_engine_$engine" in $east_scan_engines} {
        lappend east_scan_in $name
    } else {
        lappend west_scan_in $name
    }
}
set spine_pins [concat $west_scan_in $top_scan_out [list rst_n scan_en]]
set half [expr {[llength $spine_pins] / 2}]
set spine_pins [concat [lrange $spine_pins 0 [expr {$half - 1}]] clk [lrange $spine_pins $half end]]
place_edge_pins west $spine_pins $spine_low $spine_high

# West edge: channel port north of the spine, vector port south of it
place_edge_pins west [concat chan_valid chan_ready [bus_bits chan_data]] $north_y $north_top
place_edge_pins west [concat vec_valid vec_ready [bus_bits vec_data]] $south_y $spine_low

# North and south edges: each engine's chain outputs leave the die straight
# across the outer strip from the engine's own scan_out pins, on M5 and on
# the same tracks. Returned along a strip to the west corner, the chains of
# the far engines missed the functional output budget by 240 ps.
foreach name [concat $north_engines $south_engines] {
    regexp {u_engine_(\d+)} $name -> engine
    set north [expr {$name in $north_engines}]
    set y     [expr {$north ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
    for {set chain 0} {$chain < 4} {incr chain} {
        set box [[[$block findInst $name] findITerm "scan_out\[$chain\]"] getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name "scan_out\[[expr {4 * $engine + $chain}]\]" -layer M5 \
            -location [list $x $y] -pin_size [list $pin_width_M5 $pin_depth] -force_to_die_boundary
    }
}

# East edge: scan inputs of the eastern engines in the spine band, the
# LLR port on both sides of it
place_edge_pins east $east_scan_in $spine_low $spine_high
set east_pins [concat llr_valid [bus_bits llr_data]]
set east_half [expr {[llength $east_pins] / 2}]
set east_span [expr {0.45 * $die_height}]
place_edge_pins east [lrange $east_pins 0 [expr {$east_half - 1}]] [expr {$spine_mid - $east_span}] $spine_low
place_edge_pins east [lrange $east_pins $east_half end] $spine_high [expr {$spine_mid + $east_span}]

# Every port must have been placed
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

write_db $out_dir/2_1_floorplan.odb
