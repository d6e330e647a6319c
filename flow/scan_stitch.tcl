# ----------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan chains by placed location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan_stitch: only $flop_count scan flops for $scan_chains chains"
}

# The chains take equal stripes from west to east, and each runs through
# its stripe in rows of scan_row_bin, turning at the stripe edges
set by_x [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
        lassign $entry inst x y
        set row [expr {int(floor($y / $scan_row_bin))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst $row $key]
    }
    lappend chains [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

set buffer_master   [$db findMaster $scan_buffer]
set inverter_master [$db findMaster $scan_inverter]
set report [open $out_dir/scan_chains.rpt w]
puts $report [format "%-6s %8s %-10s %-10s %s" chain length end_cell polarity first_flop]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]

    # Chain input, behind the port buffer if there is one
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $in_net
    }
    set loads [$in_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [master_of [lindex $loads 0]]]} {
        set in_net [output_net [[lindex $loads 0] getInst] Y]
    }

    set previous $in_net
    foreach entry $members {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # Chain output: the tie that held the port low gives way to a buffer, or
    # to an inverter where an odd count of SDFH inversions is left
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set target [$out_term getNet]
    set driver [net_driver $target]
    if {$driver ne "NULL" && [string match BUF* [master_of $driver]]} {
        set target [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $target]
    }
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
        }
        $driver disconnect
        odb::dbInst_destroy $tie
    }

    set length [llength $members]
    set end_master [expr {$length % 2 ? $inverter_master : $buffer_master}]
    set end_cell [odb::dbInst_create $block $end_master scan_end_$chain]
    [$end_cell findITerm A] connect $previous
    [$end_cell findITerm Y] connect $target
    set last [lindex $members end 0]
    set location [$last getLocation]
    $end_cell setLocation [lindex $location 0] [lindex $location 1]
    $end_cell setPlacementStatus PLACED

    puts $report [format "%-6d %8d %-10s %-10s %s" $chain $length \
        [$end_master getName] non-inverting [[lindex $members 0 0] getName]]
}
close $report

puts "scan_stitch: $flop_count scan flops in $scan_chains chains"
