# ----------------------------------------------------------------------
# routing_layers.tcl
# Routing layers of signal, clock and supply wires
# ----------------------------------------------------------------------

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "routing_layers: FAIL, database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "(CHECK_DB)"}] not found"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]

set level ""
if {[info exists ::env(ROUTE_LEVEL)]} {
    set level $::env(ROUTE_LEVEL)
}
if {$level eq ""} {
    set level [expr {$design eq "lsd_top" ? "top" : "engine"}]
}
# Highest routing level of signal and clock wires, and of supply wires
switch -- $level {
    engine  { set signal_top 6; set supply_top 6 }
    top     { set signal_top 7; set supply_top 9 }
    default {
        puts "routing_layers: FAIL, unknown level $level"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Layers of every wire
# ----------------------------------------------------------------------

# Routing levels touched by a via: both of its metal layers
proc via_levels {via} {
    set levels {}
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
            lappend levels [$layer getRoutingLevel]
        }
    }
    return $levels
}

proc wire_levels {wire} {
    set levels {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
            || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE
            || $opcode == $::odb::dbWireDecoder_RECT} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL"} {
                lappend levels [$layer getRoutingLevel]
            }
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            lappend levels {*}[via_levels [$decoder getVia]]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            lappend levels {*}[via_levels [$decoder getTechVia]]
        }
    }
    return [lsort -unique -integer $levels]
}

proc swire_levels {swire} {
    set levels {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lappend levels {*}[via_levels $via]
        } else {
            lappend levels [[$box getTechLayer] getRoutingLevel]
        }
    }
    return [lsort -unique -integer $levels]
}

# Wire count and up to three offending nets for each layer and kind
set counts [dict create]
set offenders [dict create]
proc tally {kind levels net limit} {
    foreach routing_level $levels {
        dict incr ::counts "$kind $routing_level"
        if {$routing_level > $limit} {
            dict lappend ::offenders "$kind $routing_level" [$net getName]
        }
    }
}

set routed_signal 0
set routed_supply 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {[$net isSpecial] || $type eq "POWER" || $type eq "GROUND"} {
        set kind supply
        set limit $supply_top
    } elseif {$type eq "CLOCK"} {
        set kind clock
        set limit $signal_top
    } else {
        set kind signal
        set limit $signal_top
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        tally $kind [wire_levels $wire] $net $limit
        if {$kind eq "supply"} { incr routed_supply } else { incr routed_signal }
    }
    foreach swire [$net getSWires] {
        tally $kind [swire_levels $swire] $net $limit
        if {$kind eq "supply"} { incr routed_supply } else { incr routed_signal }
    }
}

# ----------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------

set tech [ord::get_db_tech]
proc layer_name {level} {
    foreach layer [$::tech getLayers] {
        if {[$layer getRoutingLevel] == $level} {
            return [$layer getName]
        }
    }
    return "level$level"
}

puts [format "%-8s %-8s %10s" kind layer nets]
foreach key [lsort [dict keys $counts]] {
    lassign $key kind routing_level
    puts [format "%-8s %-8s %10d" $kind [layer_name $routing_level] [dict get $counts $key]]
}

set failures 0
foreach key [lsort [dict keys $offenders]] {
    lassign $key kind routing_level
    set names [lsort -unique [dict get $offenders $key]]
    puts [format "FAIL  %s wires on %s in %d nets, e.g. %s" $kind [layer_name $routing_level] \
        [llength $names] [join [lrange $names 0 2] " "]]
    incr failures
}

set limits "signal and clock up to [layer_name $signal_top], supply up to [layer_name $supply_top]"
if {$routed_signal == 0} {
    puts "routing_layers: FAIL, $design has no routed signal nets"
    exit 1
}
if {$failures > 0} {
    puts "routing_layers: FAIL, $design ($level): $limits"
    exit 1
}
puts "routing_layers: PASS, $design ($level): $routed_signal routed nets, $limits"
