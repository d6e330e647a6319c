# ----------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan checks of the placed engine
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/engine.tcl
set_thread_count $::env(NUM_THREADS)

set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
    puts "check_floorplan: FAIL $odb_file not found"
    exit 1
}
read_db $odb_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc result {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr ::failures
    }
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

result settings_max_layer [expr {$max_route_layer eq "M6"}] "max_route_layer $max_route_layer"
set block_max [$block getMaxRoutingLayer]
set top_layer [$tech findLayer M6]
result block_max_layer [expr {$block_max == [$top_layer getRoutingLevel]}] \
    "routing level $block_max, M6 is [$top_layer getRoutingLevel]"

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $macro_master} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "%.2f%% of %.0f um2, target %.1f +/- %.1f" $utilization $core_area \
        $utilization_target $utilization_band]

# ----------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------

result sram_count [expr {[llength $macros] == [llength $macro_order]}] \
    "[llength $macros] instances of $macro_master"

set column_x {}
set bank_y {}
foreach bank $macro_order {
    set found {}
    foreach inst $macros {
        if {[string match *${bank}* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        result sram_$bank 0 "[llength $found] instances match $bank"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set name [$inst getName]

    result sram_${bank}_orient [expr {[$inst getOrient] eq $macro_orient}] \
        "$name is [$inst getOrient]"
    result sram_${bank}_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "$name is [$inst getPlacementStatus]"

    # Signal pins must lie on the west edge of the placed SRAM
    set pin_edge_ok 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        if {[$pin_box xMin] - [$box xMin] > $dbu} {
            set pin_edge_ok 0
        }
    }
    result sram_${bank}_pins_west $pin_edge_ok "$name signal pins within 1 um of its west edge"

    set east_gap [um [expr {[$core xMax] - [$box xMax]}]]
    result sram_${bank}_east_edge [expr {$east_gap >= 0 && $east_gap <= 0.5}] \
        [format "%.3f um from the core's east edge" $east_gap]

    lappend column_x [$box xMin]
    lappend bank_y [$box yMin]

    # Halo: no row and no cell within macro_halo of the SRAM
    set halo [expr {round($macro_halo * $dbu) - 1}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        if {[overlaps [$other getBBox] $x0 $y0 $x1 $y1]} {
            lappend intruders [$other getName]
        }
    }
    result sram_${bank}_halo_cells [expr {![llength $intruders]}] \
        "[llength $intruders] cells within $macro_halo um [lrange $intruders 0 2]"
    set bad_rows 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            incr bad_rows
        }
    }
    result sram_${bank}_halo_rows [expr {!$bad_rows}] "$bad_rows rows within $macro_halo um"
}

result sram_column [expr {[llength [lsort -unique $column_x]] == 1}] \
    "west edges at [lmap x [lsort -unique $column_x] {um $x}] um"
result sram_order [expr {$bank_y eq [lsort -integer $bank_y]}] \
    "$macro_order from south to north at [lmap y $bank_y {um $y}] um"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_box {term} {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return $box
        }
    }
    return ""
}

set request_patterns {rst_n bank_wr_* bank_rd_en bank_rd_addr* scan_*}
set side_errors {}
set layer_errors {}
set buses {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set box [pin_box $term]
    if {$box eq ""} {
        lappend side_errors "$name unplaced"
        continue
    }
    set layer [[$box getTechLayer] getName]

    if {[$term getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
            lappend layer_errors "$name on $layer"
        }
        continue
    }
    if {$layer ne $pin_layer} {
        lappend layer_errors "$name on $layer"
    }

    set south [expr {[$box yMin] == [$die yMin]}]
    set north [expr {[$box yMax] == [$die yMax]}]
    set want ""
    if {$name eq "clk"} {
        set want south
        set centre [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
        result clk_pin_centre [expr {abs($centre) <= 0.5}] [format "%.3f um from the centre" $centre]
    } elseif {[string match bank_rd_data* $name]} {
        set want north
    } else {
        foreach pattern $request_patterns {
            if {[string match $pattern $name]} {
                set want south
            }
        }
    }
    if {$want eq ""} {
        lappend side_errors "$name has no expected side"
    } elseif {!([set $want])} {
        lappend side_errors "$name not on the $want edge"
    }

    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit [$box xMin]]
    }
}
result pin_sides [expr {![llength $side_errors]}] "[llength $side_errors] errors [lrange $side_errors 0 3]"
result pin_layers [expr {![llength $layer_errors]}] "[llength $layer_errors] errors [lrange $layer_errors 0 3]"

set order_errors {}
dict for {base bits} $buses {
    set previous ""
    foreach entry [lsort -integer -index 0 $bits] {
        set x [lindex $entry 1]
        if {$previous ne "" && $x <= $previous} {
            lappend order_errors "$base\[[lindex $entry 0]\]"
        }
        set previous $x
    }
}
result pin_bit_order [expr {![llength $order_errors]}] \
    "[dict size $buses] buses west to east, errors [lrange $order_errors 0 3]"

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_rows 0
set rows_without 0
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $taps_by_row [$box yMin]]} {
        incr rows_without
        continue
    }
    set inside 0
    foreach x [dict get $taps_by_row [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        incr rows_without
    }
}
result taps_every_row [expr {!$rows_without}] "$rows_without of [llength [$block getRows]] rows without a tap"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# Scan inputs, output ports and the inversion count reached from a net
# through buffers and inverters
proc reach {net parity} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend found [list si $inst $parity]
        } elseif {[is_repeater $inst]} {
            set next_parity [expr {[string match INV* [[$inst getMaster] getName]] ? !$parity : $parity}]
            lappend found {*}[reach [[$inst getFirstOutput] getNet] $next_parity]
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            lappend found [list port [$term getName] $parity]
        }
    }
    return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DFF* $master]} {
        lappend plain_flops [$inst getName]
    }
}
result scan_no_plain_flops [expr {![llength $plain_flops]}] \
    "[llength $plain_flops] flops without scan [lrange $plain_flops 0 2]"

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_name "scan_out\[$chain\]"
    if {$in_term eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
        result scan_chain_$chain 0 "port scan_in\[$chain\] or $out_name missing"
        continue
    }
    set length 0
    set parity 0
    set status ""
    set targets [reach [$in_term getNet] 0]
    while {1} {
        set inputs [lsearch -all -inline -index 0 $targets si]
        set ports  [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $targets port] scan_out*]
        if {[llength $inputs] == 1 && ![llength $ports]} {
            lassign [lindex $inputs 0] kind inst path_parity
            set name [$inst getName]
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                set status "$name reached twice"
                break
            }
            dict set scan_flops $name 1
            incr length
            # Each SDFH inverts from SI to QN
            set parity [expr {($path_parity + 1) % 2}]
            set targets [reach [[$inst findITerm QN] getNet] $parity]
            continue
        }
        if {![llength $inputs] && [llength $ports] == 1 && [lindex $ports 0 1] eq $out_name} {
            set parity [lindex $ports 0 2]
            break
        }
        set status "[llength $inputs] scan inputs and ports [lmap p $ports {lindex $p 1}] after $length flops"
        break
    }
    if {$status eq "" && $parity} {
        set status "inverting from scan_in to scan_out"
    }
    incr chained $length
    result scan_chain_$chain [expr {$status eq "" && $length > 0}] \
        [expr {$status eq "" ? "$length flops, non-inverting" : $status}]
}
result scan_all_chained [expr {$chained == [dict size $scan_flops]}] \
    "$chained of [dict size $scan_flops] scan flops in chains"

set enable_errors 0
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach name [dict keys $scan_flops] {
    set net [[[$block findInst $name] findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL"} {
        incr enable_errors
    }
}
result scan_enable [expr {!$enable_errors}] "$enable_errors scan flops whose SE is not fed by scan_en"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: FAIL, $failures checks failed on $odb_file"
    exit 1
}
puts "check_floorplan: PASS on $odb_file"
exit 0
