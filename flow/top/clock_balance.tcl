# ----------------------------------------------------------------------
# clock_balance.tcl
# Leaf arrival balancing of the top's clock tree
# ----------------------------------------------------------------------

# Sourced by cts.tcl after clock_tree_synthesis. The tree builder leaves
# the top's leaf buffers spread over about 250 ps at SS, because its H-tree
# branch points fall over the engines and the leaves in the strips hang
# from long wires. Every group of registers on one clock net, and every
# engine clock pin with the engine's own insertion delay, is padded with
# delay buffers up to the latest group. Moving late branches up the tree
# was tried and made them later, because the skipped repeaters drove long
# wires.

# Arrival of a pin's rising clock at SS, in ps
proc clock_pin_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    return [sta::time_sta_ui [dict get $times clk SS]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Register clock pins of the top, grouped by the buffer that drives them,
# each pin with its arrival at SS
proc register_groups {} {
    set groups {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] getName] eq $::engine_master} continue
        set driver [driver_of [[$inst findITerm CLK] getNet]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        dict lappend groups [$driver getName] [list [get_full_name $pin] [sta::time_sta_ui [dict get $corners SS]]]
    }
    return $groups
}

proc mean_arrival {pins times} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [dict get $times $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc register_times {} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        dict set times [get_full_name $pin] [sta::time_sta_ui [dict get $corners SS]]
    }
    return $times
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

# ----------------------------------------------------------------------
# Groups and chain heads
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# A buffer that drives only registers is padded at its input. Where a
# buffer drives registers and further buffers, the registers are split
# off behind the padding, so that the buffers below are not delayed twice.
set groups  {}
set heads   {}
dict for {driver members} [register_groups] {
    set pins [lmap member $members {lindex $member 0}]
    set pure 1
    foreach iterm [[[[$block findInst $driver] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set pure 0
        }
    }
    dict set groups $driver $pins
    dict set heads  $driver [expr {$pure ? [list $driver/A] : $pins}]
}
foreach name [concat $north_engines $south_engines] {
    dict set heads $name [list $name/clk]
}

# ----------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------

# Buffers go in rounds, because the delay of a buffer depends on the next
# one's load. The first round counts a longer step, so that no group
# overshoots.
set engine_insertion [engine_insertion_ps SS]
set added 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set times [register_times]
    set arrivals {}
    dict for {driver pins} $groups {
        dict set arrivals $driver [mean_arrival $pins $times]
    }
    foreach name [concat $north_engines $south_engines] {
        dict set arrivals $name [expr {[clock_pin_arrival $name/clk] + $engine_insertion}]
    }
    if {$round == 0} {
        set target [percentile [dict values $arrivals] $clock_balance_percentile]
        puts [format "clock_balance: %d groups, %.1f to %.1f ps, target %.1f ps" [dict size $arrivals] \
            [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target]
    }

    set inserted 0
    dict for {key arrival} $arrivals {
        set step  [expr {$round ? $clock_balance_step_ps : 1.2 * $clock_balance_step_ps}]
        set count [expr {int(($target - $arrival + $clock_balance_tolerance / 2.0) / $step)}]
        if {$count < 1} continue
        set head [dict get $heads $key]
        set iterm [sta::sta_to_db_pin [lindex [get_pins [lindex $head 0]] 0]]
        set box   [$iterm getBBox]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $head] \
                -location $location -buffer_name clkbal -net_name clkbal
            # The tool appends a number to the name, so the new buffer is
            # found as the driver of the pins it took over
            set buffer [driver_of [$iterm getNet]]
            set iterm  [$buffer findITerm A]
            set head   [list [$buffer getName]/A]
            incr added
            incr inserted
        }
        dict set heads $key $head
    }
    puts "clock_balance: round $round, $inserted delay buffers"
    if {!$inserted} break
    detailed_placement
    estimate_parasitics -placement
}

set times [register_times]
set final {}
dict for {driver pins} $groups {
    lappend final [mean_arrival $pins $times]
}
puts [format "clock_balance: %d buffers added, groups %.1f to %.1f ps, 5%% to 95%% %.1f to %.1f ps" $added \
    [tcl::mathfunc::min {*}$final] [tcl::mathfunc::max {*}$final] [percentile $final 0.05] [percentile $final 0.95]]
