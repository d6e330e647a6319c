# ----------------------------------------------------------------------
# port_clock.tcl
# Clock arrival at the registers on both sides of the bank port
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/engine.tcl
set_thread_count 4

proc fail {message} {
    puts "port_clock: FAIL, $message"
    exit 1
}

foreach name {CHECK_DB PORT_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "$name not given or not found"
    }
}
set skew_limit_ps 50.0
if {[info exists ::env(PORT_SKEW_PS)] && $::env(PORT_SKEW_PS) ne ""} {
    set skew_limit_ps $::env(PORT_SKEW_PS)
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
set level [expr {$design eq "lsd_top" ? "top" : "engine"}]
if {[info exists ::env(PORT_LEVEL)] && $::env(PORT_LEVEL) ne ""} {
    set level $::env(PORT_LEVEL)
}

# ----------------------------------------------------------------------
# Views and propagated clocks
# ----------------------------------------------------------------------

foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $macro_lib
if {$level eq "top"} {
    if {![info exists ::env(ENGINE_LIB_SLOW)] || ![file exists $::env(ENGINE_LIB_SLOW)]} {
        fail "ENGINE_LIB_SLOW not given or not found"
    }
    if {![info exists ::env(ENGINE_INSERTION_PS)] || $::env(ENGINE_INSERTION_PS) eq ""} {
        fail "ENGINE_INSERTION_PS not given"
    }
    read_liberty $::env(ENGINE_LIB_SLOW)
}

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
    read_spef $::env(PORT_SPEF)
} else {
    estimate_parasitics -placement
}

# Latency of every register's active clock edge in ps, by instance name
set arrival [dict create]
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
    fail "no register clocked by clk"
}
dict for {pin corners} [dict get $latencies clk] {
    set instance [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set arrival $instance [sta::time_sta_ui [lindex $corners 1]]
}

# The tree must exist: buffers between the clock port and the registers
set clock_buffers 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name] || [string match CLK* $master_name]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            incr clock_buffers
        }
    }
}
if {$clock_buffers == 0} {
    fail "$design has no clock tree buffers"
}

# Registers reached from a net through logic, at a data input (forward), or
# through buffers and inverters to a data output (backward). The forward
# search passes the reset gating in front of the input registers.
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![dict exists $::arrival [$inst getName]]}]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![string match ICG* [$master getName]]
                  && ![dict exists $::arrival [$inst getName]]}]
}

# Hold buffers after routing stand up to a dozen deep between a port and
# its register
set search_depth 32

proc registers_from {net} {
    set found {}
    set todo [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < $::search_depth && [llength $todo] > 0} {incr depth} {
        set next {}
        foreach net $todo {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $::arrival [$inst getName]]} {
                    lappend found [$inst getName]
                } elseif {[is_logic $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set todo $next
    }
    return [lsort -unique $found]
}

proc registers_to {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {[dict exists $::arrival [$inst getName]]} { return [list [$inst getName]] }
        if {![is_repeater $inst]} { return {} }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return {}
}

proc port_nets {pattern io} {
    set nets {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq $io && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    return $nets
}

proc summary {label instances} {
    set times [lsort -real [lmap instance $instances {dict get $::arrival $instance}]]
    if {[llength $times] == 0} {
        fail "no registers found for $label"
    }
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    puts [format "%-34s %6d %9.1f %9.1f %9.1f" $label [llength $times] \
        [lindex $times 0] [expr {$sum / [llength $times]}] [lindex $times end]]
    return $times
}

set failures 0
proc judge {label skew} {
    if {abs($skew) > $::skew_limit_ps} {
        puts [format "FAIL  %-40s skew %+7.1f ps" $label $skew]
        incr ::failures
    }
}

puts [format "%-34s %6s %9s %9s %9s" "clock arrival (ps)" regs min mean max]

# ----------------------------------------------------------------------
# Engine: port registers against the mean register arrival
# ----------------------------------------------------------------------

# The port budgets count from this mean, and the top's tree is balanced to it
if {$level eq "engine"} {
    set input_regs {}
    foreach net [concat [port_nets rst_n INPUT] [port_nets bank_* INPUT]] {
        set registers [registers_from $net]
        if {[llength $registers] == 0} {
            fail "no register behind input [$net getName]"
        }
        lappend input_regs {*}$registers
    }
    set output_regs {}
    foreach net [port_nets bank_rd_data* OUTPUT] {
        set registers [registers_to $net]
        if {[llength $registers] == 0} {
            fail "no register in front of output [$net getName]"
        }
        lappend output_regs {*}$registers
    }
    set input_regs  [lsort -unique $input_regs]
    set output_regs [lsort -unique $output_regs]

    set all_times [summary "all registers" [dict keys $arrival]]
    set sum 0.0
    foreach time $all_times { set sum [expr {$sum + $time}] }
    set mean [expr {$sum / [llength $all_times]}]
    summary "bank input registers" $input_regs
    summary "bank output registers" $output_regs

    foreach instance [concat $input_regs $output_regs] {
        judge $instance [expr {[dict get $arrival $instance] - $mean}]
    }
    set reference [format "the mean register arrival of %.1f ps" $mean]
}

# ----------------------------------------------------------------------
# Top: hop registers against each engine's clock pin plus insertion
# ----------------------------------------------------------------------

if {$level eq "top"} {
    set insertion $::env(ENGINE_INSERTION_PS)
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lsd_engine"} continue
        set engine [$inst getName]
        set clock_pin [get_pins $engine/clk]
        set rising [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
        if {![dict exists $rising clk]} {
            fail "no clock arrival at $engine/clk"
        }
        set pin_arrival [sta::time_sta_ui [lindex [dict get $rising clk] 1]]
        set engine_side [expr {$pin_arrival + $insertion}]
        set drivers {}
        set captures {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match bank_* [[$iterm getMTerm] getName]]} continue
            if {[$iterm isInputSignal]} {
                lappend drivers {*}[registers_to $net]
            } else {
                lappend captures {*}[registers_from $net]
            }
        }
        puts [format "%-34s %6s %9.1f" "$engine clk pin + insertion" "" $engine_side]
        summary "$engine hop registers to it" [lsort -unique $drivers]
        summary "$engine hop registers from it" [lsort -unique $captures]
        foreach instance [lsort -unique [concat $drivers $captures]] {
            judge "$engine $instance" [expr {[dict get $arrival $instance] - $engine_side}]
        }
    }
    set reference "each engine's clock pin plus $insertion ps"
}

if {$failures > 0} {
    fail "$design: $failures port registers more than $skew_limit_ps ps from $reference"
}
puts "port_clock: PASS, $design: every port register within $skew_limit_ps ps of $reference"
