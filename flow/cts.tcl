# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock pins and post-tree repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/views.tcl

read_db $out_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slow and fast corners in one session, so that repair sees both
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $macro_lib
}

read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The platform's clock wire is 51 ohm/um. The tree is routed on M4 to M6,
# so it is estimated with M5 (19 ohm/um) to avoid an oversized tree.
set_wire_rc -clock -layer M5

# The tree builder puts the SRAMs on a macro tree of their own, which is
# clocked well before the registers. Their clock pins are taken off the net
# here and joined to a leaf of the register tree once it is built.
set sram_clock_pins {}
foreach sram [macro_insts] {
    set pin [$sram findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
}

set clock_buffer BUFx12_ASAP7_75t_L

# The dummy loads that balance the tree are CKINVDC cells, which the tree
# builder finds in no LEF with both corners loaded (CTS-0118). The tree's
# nets get no double-spacing rule: read back from the routed database, the
# root nets' pin-access wires beside the M1 and M2 rails broke that rule,
# and the ECO's router stalled on them at 467 and then, with those nets
# routed again, at 246 violations (R-11, runs/2026-12-21-engine-eco.rst).
# Sign-off holds such nets to the layers' own spacing.
clock_tree_synthesis \
    -root_buf              $clock_buffer \
    -buf_list              $clock_buffer \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 30 \
    -dont_use_dummy_load \
    -apply_ndr             none \
    -repair_clock_nets

# Nets of the ungated tree that drive register clock pins, as
# {net driver} pairs, found from the clock port through buffers only
proc register_leaf_nets {} {
    set found {}
    set todo [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend todo [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                set drives_registers 1
            }
        }
        if {!$drives_registers} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend found [list $net [$iterm getInst]]
            }
        }
    }
    return $found
}

set leaves [register_leaf_nets]
if {![llength $leaves]} {
    error "no leaf net of the register tree found"
}

# Each SRAM gets a buffer of its own beside the leaf buffer nearest to its
# clock pin, fed from the tree sram_clock_levels levels above that leaf.
# Hung on the leaf net itself, its 25 fF pin delayed the leaf's registers
# by about 50 ps. Fed at the leaf's input (one level), the SRAMs were
# clocked 15 ps after the mean register at SS, and their 50 ps hold took
# over half of the engine's hold buffers, while the write paths into them
# had 439 ps of setup to spare. Five levels up they are clocked 80 to
# 95 ps before the mean at SS.
set sram_clock_levels 5

proc tree_net_above {driver levels} {
    set net [[$driver findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
        set above ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set above [$iterm getInst]
            }
        }
        if {$above eq ""} {
            break
        }
        set net [[$above findITerm A] getNet]
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach pin $sram_clock_pins {
    set sram [$pin getInst]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set name [string map {. _} [$sram getName]]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clkbuf]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [tree_net_above $nearest $sram_clock_levels]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
    $buffer setLocation [expr {[[$sram getBBox] xMin] - $halo - [$buffer_master getWidth]}] $pin_y
    $buffer setPlacementStatus PLACED
    puts "cts: [$sram getName]/clk on [$buffer getName], beside [$nearest getName]\
          at [format %.1f [expr {double($nearest_distance) / $dbu}]] um"
}

# ----------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------

# The port delays are counted from the mean clock arrival from here on
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

detailed_placement
estimate_parasitics -placement

# Earliest and latest clock arrival of the registers and of the SRAMs
proc arrival_spread {} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set cell [[$pin instance] cell]
        set kind [expr {[$cell name] eq $::macro_master ? "sram" : "register"}]
        dict for {corner time} $corners {
            dict lappend arrivals $kind,$corner [sta::time_sta_ui $time]
        }
    }
    set lines {}
    dict for {key times} $arrivals {
        lassign [split $key ,] kind corner
        set times [lsort -real $times]
        lappend lines [format "%-24s %12.1f" ${kind}_latency_min_${corner}_ps [lindex $times 0]]
        lappend lines [format "%-24s %12.1f" ${kind}_latency_max_${corner}_ps [lindex $times end]]
    }
    return $lines
}

puts [join [arrival_spread] \n]
report_clock_skew -setup -digits 1 > $out_dir/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $out_dir/cts_skew.rpt
report_checks -path_delay max -format end -group_path_count 5 -digits 1 > $out_dir/cts_before_repair.rpt
report_checks -path_delay min -format end -group_path_count 5 -digits 1 >> $out_dir/cts_before_repair.rpt

# ----------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------

# Most links of the placement stitch join flops on different clock
# leaves, and each such link needed hold buffers. The chains are
# re-ordered by leaf here, with their ports, members and end flops kept.
set scan_reorder_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_reorder_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source $::env(FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

# A new link can take a heavily loaded flop output past the slew limit
repair_design

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

set cts_setup_margin 10
set cts_hold_margin  5

repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100

# Hold is repaired with scan enable free, so that the shift paths into SI
# are repaired too. Setup is judged with it held low, as in the SDC,
# because the 600 ps budget of scan_en applies in shift mode at 10 ns.
unset_case_analysis [get_ports scan_en]
sram_hold_guard 1
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 40
set_dont_use $hold_cells
sram_hold_guard 0
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out_dir/4_cts.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set cell_count 0
set slvt_count 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cell_count
    if {[string match *_SL [$master getName]]} {
        incr slvt_count
    }
    if {[string match *clkbuf* [$inst getName]]} {
        incr clock_buffers
    }
}

set summary [open $out_dir/cts_summary.rpt w]
puts $summary [format "%-24s %12d" standard_cells $cell_count]
puts $summary [format "%-24s %12d" clock_buffers $clock_buffers]
puts $summary [format "%-24s %12.2f" slvt_pct [expr {100.0 * $slvt_count / $cell_count}]]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-24s %12.1f" setup_wns_${corner}_ps \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%-24s %12.1f" setup_tns_${corner}_ps \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $summary [format "%-24s %12.1f" hold_wns_${corner}_ps \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $summary [format "%-24s %12.1f" insertion_${corner}_ps [mean_clock_arrival clk $corner]]
}

foreach line [arrival_spread] {
    puts $summary $line
}
close $summary

report_clock_skew -setup -digits 1 >> $out_dir/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $out_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_drv.rpt
report_design_area
