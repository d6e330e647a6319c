# ----------------------------------------------------------------------
# clock_trunk.tcl
# Clock trunk, column taps and register groups
# ----------------------------------------------------------------------

# Sourced by cts.tcl before the tree is built, with the functional SDC
# read. The clock runs from the west pin along the spine as a buffered
# trunk, split twice so that the four column taps lie at equal wire
# length. Each tap drives its column's two engine clock pins and the
# roots of the register groups that exchange data with those engines.
# The tree builder then builds one tree under each group root.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc clock_buffer_at {name master_name x y input_net} {
    set master [[ord::get_db] findMaster $master_name]
    set inst   [odb::dbInst_create $::block $master $name]
    set net    [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $net
}

# ----------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------

# Top registers among the given STA pins, as database instance names
proc top_registers {pins} {
    set found {}
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set db_inst [sta::sta_to_db_inst $inst]
        set master [[$db_inst getMaster] getName]
        if {$master eq $::engine_master} continue
        if {[$db_inst findITerm CLK] eq "NULL"} continue
        lappend found [$db_inst getName]
    }
    return [lsort -unique $found]
}

# A register that launches into an engine is on the request side of its
# column, one that captures from an engine on the return side. The
# response register captures from both engines of the east column.
set group_of [dict create]
set group_side [dict create]
for {set column 0} {$column < 4} {incr column} {
    foreach row {north south} {
        set engine [lindex [set ${row}_engines] $column]
        set inputs  [get_pins [list $engine/bank_wr_* $engine/bank_rd_en $engine/bank_rd_addr* $engine/rst_n]]
        set outputs [get_pins $engine/bank_rd_data*]
        foreach name [top_registers [get_fanin -to $inputs -startpoints_only -flat]] {
            if {![dict exists $group_of $name]} {
                dict set group_of $name request_$column
            }
        }
        foreach name [top_registers [get_fanout -from $outputs -endpoints_only -flat]] {
            set group return_${row}_$column
            if {$column == 3} {
                set group return_3
            }
            if {[dict exists $group_of $name]} {
                if {[string match request_* [dict get $group_of $name]]} {
                    puts "clock_trunk: $name launches into and captures from engines, kept on the request side"
                }
                continue
            }
            dict set group_of $name $group
        }
    }
}

# Every other register and clock gate joins the nearest column's group of
# its own, timed like the request side
set tap_x {}
foreach engine $north_engines {
    lappend tap_x [lindex [pin_centre [[$block findInst $engine] findITerm clk]] 0]
}
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $engine_master} continue
    lappend sinks $iterm
    if {[dict exists $group_of $name]} continue
    set x [lindex [pin_centre $iterm] 0]
    set nearest 0
    for {set column 1} {$column < 4} {incr column} {
        if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $nearest])} {
            set nearest $column
        }
    }
    dict set group_of $name other_$nearest
}

# Each group is split by the region its registers lie in: a channel
# between engine columns (its north or south half, or the spine's mouth),
# or the spine or an outer strip under one column. A tree then never has
# sinks on both sides of an engine: in R-11 one leaf of the south return
# group of column 2 hung from a net that crossed engine 6 (slew 750 ps,
# 270 ps late). The region goes before the column in the group's name,
# which keeps its side first and its column last.
set column_x {}
foreach engine $north_engines {
    set box [[$block findInst $engine] getBBox]
    lappend column_x [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set north_box [[$block findInst [lindex $north_engines 0]] getBBox]
set south_box [[$block findInst [lindex $south_engines 0]] getBBox]
set spine_low  [expr {[$south_box yMax] / double($dbu)}]
set spine_high [expr {[$north_box yMin] / double($dbu)}]

proc region_of {x y} {
    set channel 0
    for {set column 0} {$column < 4} {incr column} {
        lassign [lindex $::column_x $column] low high
        if {$x >= $low && $x <= $high} {
            if {$y > $::spine_high} {
                return n$column
            }
            if {$y < $::spine_low} {
                return s$column
            }
            return m$column
        }
        if {$x > $high} {
            set channel [expr {$column + 1}]
        }
    }
    if {$y > $::spine_high} {
        return k${channel}n
    }
    if {$y < $::spine_low} {
        return k${channel}s
    }
    return k${channel}m
}

set region_x [dict create]
foreach iterm $sinks {
    set name  [[$iterm getInst] getName]
    set group [dict get $group_of $name]
    lassign [pin_centre $iterm] x y
    set split [regsub {_([0-9])$} $group "_[region_of $x $y]_\\1"]
    dict set group_of $name $split
    dict lappend region_x $split $x
    dict lappend region_y $split $y
}

# Channel centres, west edge to east edge of the die
set die_box [$block getDieArea]
set channel_x [list [expr {[lindex $column_x 0 0] / 2.0}]]
for {set column 1} {$column < 4} {incr column} {
    lappend channel_x [expr {([lindex $column_x [expr {$column - 1}] 1] + [lindex $column_x $column 0]) / 2.0}]
}
lappend channel_x [expr {([lindex $column_x 3 1] + [$die_box xMax] / double($dbu)) / 2.0}]

proc nearest_channel {x} {
    set best 0
    for {set index 1} {$index < [llength $::channel_x]} {incr index} {
        if {abs($x - [lindex $::channel_x $index]) < abs($x - [lindex $::channel_x $best])} {
            set best $index
        }
    }
    return $best
}

set group_sizes [dict create]
foreach iterm $sinks {
    dict incr group_sizes [dict get $group_of [[$iterm getInst] getName]]
}
foreach group [lsort [dict keys $group_sizes]] {
    puts [format "clock_trunk: group %-16s %6d sinks" $group [dict get $group_sizes $group]]
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}

set spine_y [expr {([lindex [pin_centre [[$block findInst [lindex $north_engines 0]] findITerm clk]] 1] + \
                    [lindex [pin_centre [[$block findInst [lindex $south_engines 0]] findITerm clk]] 1]) / 2}]
set clock_pin_x 0
foreach box [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] {
    set clock_pin_x [expr {[$box xMax] / double($dbu)}]
}

set centre_x [expr {([lindex $tap_x 0] + [lindex $tap_x 3]) / 2}]
set west_x   [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_x   [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]

# A run of repeaters from x0 to x1 along the spine, the last at x1
proc trunk_run {name x0 x1 input_net} {
    set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::clock_trunk_spacing)))}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
        set net [clock_buffer_at ${name}_$index $::clock_trunk_buffer $x $::spine_y $net]
    }
    return $net
}

set entry_net  [clock_buffer_at clk_trunk_entry $clock_trunk_buffer [expr {$clock_pin_x + 2}] $spine_y $clock_net]
set centre_net [trunk_run clk_trunk_centre [expr {$clock_pin_x + 2}] $centre_x $entry_net]
set west_net   [trunk_run clk_trunk_west $centre_x $west_x $centre_net]
set east_net   [trunk_run clk_trunk_east $centre_x $east_x $centre_net]

# ----------------------------------------------------------------------
# Taps, engines and group roots
# ----------------------------------------------------------------------

set group_nets {}
for {set column 0} {$column < 4} {incr column} {
    set x [lindex $tap_x $column]
    set feed [expr {$column < 2 ? $west_net : $east_net}]
    set tap_net [trunk_run clk_tap_$column [expr {$column < 2 ? $west_x : $east_x}] $x $feed]

    # Each engine pin has a driver of its own, in front of which its pads go
    foreach row {north south} {
        set engine [$block findInst [lindex [set ${row}_engines] $column]]
        lassign [pin_centre [$engine findITerm clk]] pin_x pin_y
        set driver_y [expr {$row eq "north" ? $pin_y - 1.0 : $pin_y + 1.0}]
        set engine_net [clock_buffer_at clk_engine_[$engine getName] $clock_buffer $pin_x $driver_y $tap_net]
        [$engine findITerm clk] connect $engine_net
    }
    # Each root sits on the spine at its registers' mean x, at most a
    # column's half width and its channel away from the tap, so that the
    # tap's net stays in the spine
    #
    # A group in an outer strip or in a channel's far half gets a run of
    # repeaters up its channel from the spine to its registers' mean y, and
    # its tree starts there. On the long wires that the tree builder drew
    # instead, whose delay does not scale between corners, such groups came
    # 30 to 45 ps early at SS against 0 to 20 ps late at FF.
    set reach [expr {([lindex $column_x 1 0] - [lindex $column_x 0 0]) / 2.0 + 2.0}]
    foreach group [lsort [dict keys $group_sizes]] {
        if {![string match *_$column $group]} continue
        set xs [dict get $region_x $group]
        set ys [dict get $region_y $group]
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set region [lindex [split $group _] end-1]
        set far [expr {[regexp {^[ns][0-9]$} $region] || [regexp {^k[0-9][ns]$} $region]}]
        if {$far} {
            set root_x [lindex $channel_x [nearest_channel $mean_x]]
        } else {
            set root_x [expr {min($x + $reach, max($x - $reach, $mean_x))}]
        }
        set root_net [clock_buffer_at clk_group_$group $clock_buffer $root_x $spine_y $tap_net]
        dict set group_root $group [$block findInst clk_group_$group]
        if {$far} {
            set count [expr {max(1, int(ceil(abs($mean_y - $spine_y) / $clock_trunk_spacing)))}]
            for {set index 1} {$index <= $count} {incr index} {
                set y [expr {$spine_y + ($mean_y - $spine_y) * $index / double($count)}]
                set root_net [clock_buffer_at clk_rise_${group}_$index $clock_buffer $root_x $y $root_net]
            }
        }
        lappend group_nets [$root_net getName]
        dict set group_net $group $root_net
    }
}

foreach iterm $sinks {
    set group [dict get $group_of [[$iterm getInst] getName]]
    $iterm connect [dict get $group_net $group]
}

# Gated clocks get a tree of their own
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend group_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "clock_trunk: [llength $group_nets] tree roots: $group_nets"
