# ----------------------------------------------------------------------
# check_top_floorplan.tcl
# Holds the placed top to its floorplan targets
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/top.tcl

set database [expr {[info exists ::env(TOP_CHECK_DB)] ? $::env(TOP_CHECK_DB) : "$out_dir/3_place.odb"}]
if {![file exists $database]} {
    puts "FAIL database $database not found"
    exit 2
}
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------
# Engines and gaps
# ----------------------------------------------------------------------

set boxes [dict create]
foreach {names orient} [list $north_engines $north_orient $south_engines $south_orient] {
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "engine $name missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $engine_master} {
            fail "$name is not a $engine_master"
        }
        if {[$inst getOrient] ne $orient} {
            fail "$name placed [$inst getOrient], expected $orient"
        }
        if {![$inst isPlaced]} {
            fail "$name not placed"
        }
        set box [$inst getBBox]
        dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $boxes] != 8} {
    puts "FAIL [dict size $boxes] of 8 engines found"
    exit 1
}

set widest 0.0
for {set column 0} {$column < 4} {incr column} {
    lassign [dict get $boxes [lindex $north_engines $column]] nx0 ny0 nx1 ny1
    lassign [dict get $boxes [lindex $south_engines $column]] sx0 sy0 sx1 sy1
    set spine [um [expr {$ny0 - $sy1}]]
    if {$spine <= 0} {
        fail "column $column: north engine not north of the south engine"
    }
    if {$spine > $max_gap + 1e-6} {
        fail "column $column: spine $spine um over $max_gap um"
    }
    set widest [expr {max($widest, $spine)}]
    if {$column == 0} continue
    foreach names [list $north_engines $south_engines] {
        lassign [dict get $boxes [lindex $names [expr {$column - 1}]]] ax0 ay0 ax1 ay1
        lassign [dict get $boxes [lindex $names $column]] bx0 by0 bx1 by1
        set channel [um [expr {$bx0 - $ax1}]]
        if {$channel <= 0 || $channel > $max_gap + 1e-6} {
            fail "channel west of [lindex $names $column] is $channel um"
        }
        if {$ay0 != $by0} {
            fail "[lindex $names $column] not aligned with its row"
        }
        set widest [expr {max($widest, $channel)}]
    }
}

set die        [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {$die_width / $die_height}]
if {abs($aspect - $aspect_target) > $aspect_band} {
    fail [format "aspect %.3f outside %.3f +- %.3f" $aspect $aspect_target $aspect_band]
}
puts [format "die %.3f x %.3f um, aspect %.3f, widest gap %.3f um" \
    $die_width $die_height $aspect $widest]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set spine_low  [lindex [dict get $boxes [lindex $south_engines 0]] 3]
set spine_high [lindex [dict get $boxes [lindex $north_engines 0]] 1]
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} {
                fail "pin $name on $layer"
            }
            set edge [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "none")}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set expected [expr {[string match llr_* $name] ? "east" : "west"}]
            if {$edge ne $expected} {
                fail "pin $name on edge $edge, expected $expected"
            }
            if {[string match chan_* $name] && $y < $spine_high} {
                fail "pin $name south of the spine"
            }
            if {[string match vec_* $name] && $y > $spine_low} {
                fail "pin $name north of the spine"
            }
            if {$name eq "clk" && ($y < $spine_low || $y > $spine_high)} {
                fail "clock pin outside the spine"
            }
            incr pin_count
        }
    }
}
puts "pins checked $pin_count"

# ----------------------------------------------------------------------
# Top cells outside the engines
# ----------------------------------------------------------------------

set over 0
set cell_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr cell_count
    set box [$inst getBBox]
    dict for {name engine_box} $boxes {
        lassign $engine_box x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$over < 10} {
                fail "cell [$inst getName] over $name"
            }
            incr over
        }
    }
}
if {$over > 10} {
    fail "$over cells over engines in all"
}
puts "top cells checked $cell_count"

# ----------------------------------------------------------------------
# Top scan chains
# ----------------------------------------------------------------------

set scan_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_total
    }
}
# From a chain net, through any repair buffers, to the next scan input
# or to the chain's output port
proc next_hop {net out_port} {
    set pending [list $net]
    set found {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_port} {
                lappend found PORT
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set chained 0
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
    set port     [expr {$top_scan_first + $chain}]
    set out_port "scan_out\[$port\]"
    set net      [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length   0
    set state    open
    while {$state eq "open"} {
        if {$net eq "NULL"} {
            set state broken
            break
        }
        set hops [next_hop $net $out_port]
        if {$hops eq "PORT" && $length > 0} {
            set state closed
        } elseif {[llength $hops] == 1 && $hops ne "PORT"} {
            incr length
            if {$length > $scan_total} {
                set state loop
                break
            }
            set net [[$hops findITerm QN] getNet]
        } else {
            set state "forked ([llength $hops] ends)"
        }
    }
    if {$state ne "closed"} {
        fail "chain $port $state after $length flops"
    } else {
        puts "chain $port: $length flops"
    }
    incr chained $length
}
if {$chained != $scan_total} {
    fail "$chained of $scan_total scan flops on the top chains"
}

# ----------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------

set max_level [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $max_level} {
            incr high
        }
    }
}
if {$high > 0} {
    fail "$high route guides above $max_route_layer"
}

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
