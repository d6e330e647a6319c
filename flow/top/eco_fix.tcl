# ----------------------------------------------------------------------
# eco_fix.tcl
# Last repairs on the extracted top after the ECO
# ----------------------------------------------------------------------

# The ECO (flow/top/eco.tcl) repairs on the route stage's extraction with
# estimates for the nets it changes, and then routes every signal net
# again. What its own extraction still shows is repaired here, each class
# only where it misses or lies within its margin: the bank-port windows
# (flow/top/clock_fix.tcl), slew behind long runs, setup and hold. In R-14 the ECO's extraction
# left hold at FF on 12 endpoints (-11.3 ps, the request registers of
# column 1, whose tap net the ECO had routed again) and slew on 8 loads
# (worst 510.9 ps), each behind a resizer buffer that stood across an
# engine from its load. The clock nets that this stage leaves alone keep
# their wires, so hold is judged against the clock as it will be read.
#
# The nets are then routed as in the ECO: every signal net but the
# unchanged clock nets again from its guides. Routing only the changed
# nets among the kept wires did not converge on the top: 2,012 violations
# after the first pass for 121 changed nets on R-13's ECO database, and
# 7,594 at 80% of the first pass for 867 on R-12b's. With
# fix_incremental_route set to 1 the changed nets are tried alone first.

source $::env(FLOW_DIR)/top.tcl

read_db $out_dir/5_2_eco.odb
set block [ord::get_db_block]

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_liberty -corner SS $engine_lib_slow
read_liberty -corner FF $engine_lib_fast
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/5_2_eco.spef
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $min_route_layer-$max_route_layer \
                   -clock  $clock_min_layer-$max_route_layer
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

source $::env(FLOW_DIR)/top/eco_procs.tcl

set before [figures before]
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $out_dir/fix_before.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $out_dir/fix_before.rpt
report_check_types -max_slew -max_capacitance -violators -max_count 20 >> $out_dir/fix_before.rpt
step_done figures_before

# Margins: only what misses or nearly misses is touched. The hold margin
# allows for the data nets routed again; the clock nets keep their wires.
set fix_slew_margin   10
set fix_cap_margin    0
# Loads whose slew at SS lies within this share of the limit, behind a
# run longer than the strip spacing, get strip repeaters too. The full
# reroute moves a long run's slew: in R-14 wire3131/A went from 309.2 ps
# on the ECO's extraction to 345.3 ps after it, against 320 ps, while the
# other long runs on the east strip moved by 0 to 9 ps
# (runs/2026-12-22-top-r15.rst).
set fix_strip_near    0.15
set fix_setup_margin  2
set fix_hold_margin   8
# A bank-port side within this much of its window's edges is mended. The
# stage reads the windows on the ECO's extraction against the engines'
# mean arrivals from their views; make hier-clock reads them flat after
# this stage has routed the data nets again. On the release 1.1 run of
# c2389a3 the two differed by up to 1.0 ps (return_north_k2n_2 at -20.1
# ps here, -19.1 ps on the extraction), and with a margin of 1 ps
# u_engine_1's return side, left alone here, ended at -0.0 ps at FF in
# make hier-clock. The margin is three times that difference.
set fix_window_margin 3.0
set fix_incremental_route 0
# The ECO's clock step (flow/top/clock_groups.tcl) changes tap nets (a
# pad at the head of a chain, a resized cell on the tap), which are then
# routed again and move every register behind them: in R-14 the request
# groups of column 1 came out 10 to 17 ps later against their engines
# than the ECO had read them, after their tap net was routed again. Here
# the windows are mended by flow/top/clock_fix.tcl, which changes no tap
# net; with fix_clock_windows set to 0 they are only reported.
set fix_clock_windows 1

remove_fillers
snapshot
global_route -start_incremental

# ----------------------------------------------------------------------
# Bank-port windows
# ----------------------------------------------------------------------

# clock_groups.tcl read with no padding round and no trim only reports
# the windows on the extraction
set pad_rounds  $clock_pad_rounds
set trim_limit  $clock_trim_tolerance
set clock_pad_rounds       0
set clock_trim_tolerance   1e9
set clock_groups_legalize    ""
set clock_groups_parasitics  ""
set clock_groups_carry_wire  1
source $::env(FLOW_DIR)/top/clock_groups.tcl

proc windows_out {margin} {
    set width [expr {2.0 * $::clock_window_offset}]
    set out {}
    set arrivals [window_arrivals]
    dict for {key times} $arrivals {
        set side [key_side $key]
        if {$side eq "other"} continue
        foreach corner {0 1} {
            set offset [expr {[lindex $times $corner] - [key_reference $key $arrivals $corner]}]
            if {$side eq "return"} {
                set offset [expr {-$offset}]
            }
            if {$offset < $margin || $offset > $width - $margin} {
                lappend out [format "%s %s %+.1f" $key [lindex {SS FF} $corner] \
                    [expr {$side eq "return" ? -$offset : $offset}]]
            }
        }
    }
    return $out
}

set out [windows_out $fix_window_margin]
lappend summary_lines [format "%-36s %10d" windows_near_or_out [llength $out]]
if {[llength $out]} {
    puts "eco_fix: bank-port sides near or outside their windows: [join $out {, }]"
}
if {[llength $out] && $fix_clock_windows} {
    set fix_masters [concat $clock_pad_buffer $clock_pad_buffer_return $clock_trim_buffers $clock_trim_buffers_return]
    unset_dont_use $fix_masters
    # The pads' nets are short, between pads at one place: no wire is
    # carried over to them
    set clock_groups_carry_wire 0
    source $::env(FLOW_DIR)/top/clock_fix.tcl
    set_dont_use $fix_masters
    lappend summary_lines {*}$clock_fix_lines
    set out [windows_out 0.0]
    lappend summary_lines [format "%-36s %10d" windows_out_after_clock_fix [llength $out]]
    if {[llength $out]} {
        puts "eco_fix: bank-port sides outside their windows after the fix: [join $out {, }]"
    }
}
step_done clock_windows

# ----------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------

# Loads over slew behind long runs get repeaters along the strips, as in
# the ECO, before the resizer
source $::env(FLOW_DIR)/top/strip_repeaters.tcl
lappend summary_lines {*}$strip_repeater_lines
est::set_parasitics_src placement
lappend summary_lines [format "%-36s %10d" nets_estimated_strip [estimate_changed_nets]]

# A second pass takes the loads near the limit: the load list is read
# from the timer's worst slews at the slow corner, over the limit less
# fix_strip_near of it. Loads near their driver are left to the resizer
# as in the first pass.
proc strip_slew_loads {} {
    set file [file join $::out_dir strip_slew_near.rpt]
    report_check_types -max_slew -max_count 500 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set loads {}
    set parsed 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)} \
                 $line match pin limit slew]} {
            incr parsed
            if {$slew < (1.0 - $::fix_strip_near) * $limit} continue
            set iterm [$::block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    if {!$parsed} {
        error "eco_fix: no slew line read from $file"
    }
    return [lsort -unique $loads]
}
set strip_repeater_lines {}
strip_repeaters_run
foreach line $strip_repeater_lines {
    lappend summary_lines "near_$line"
}
lappend summary_lines [format "%-36s %10d" near_nets_estimated_strip [estimate_changed_nets]]
step_done strip_repeaters

# The resizer takes only what the strip step left over the limits: its
# repeaters on R-14's long runs stood across an engine from their loads
# (wire10922 at x = 425 um for wire3377 at x = 550 um, 40 fF of wire
# round the engine)
repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin
step_done repair_design

repair_timing -setup -setup_margin $fix_setup_margin -repair_tns 100
step_done repair_setup

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $fix_hold_margin
read_sdc $::env(TOP_SDC_SHIFT)
repair_timing -hold -hold_margin $fix_hold_margin
read_sdc $::env(TOP_SDC_FUNC)
set_dont_use $hold_cells

# Endpoints that hold repair leaves within the margin (RSZ-0064) get one
# delay cell at the pin, the smallest that covers what they lack at FF
# and still fits their setup slack at SS. In release 1.0 repair left
# u_scheduler.line_next[86]/D at +2.6 ps, a shift register whose two
# flip-flops hang on the "other" groups of columns 0 and 1.
set pad_cells {
    HB1xp67_ASAP7_75t_L 11 22
    HB2xp67_ASAP7_75t_L 17 36
    HB3xp67_ASAP7_75t_L 23 52
    HB4xp67_ASAP7_75t_L 30 70
}
set hold_pads 0
foreach mode {func shift} {
    read_sdc $::env(TOP_SDC_[string toupper $mode])

    # Paths go stale at the first insertion, so the endpoints are read first
    set short {}
    foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $fix_hold_margin] {
        set pin [get_property $path endpoint]
        lappend short [get_full_name $pin] [expr {$fix_hold_margin - [get_property $path slack]}]
    }

    foreach {name lack} $short {
        set pin [sta::find_pin $name]
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -to $pin] 0] slack]
        set chosen ""
        foreach {cell fast slow} $pad_cells {
            if {$fast >= $lack && $slow < $setup - $fix_setup_margin} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            puts "eco_fix: no delay cell fits $name (hold lacks [format %.1f $lack] ps, setup [format %.1f $setup] ps)"
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $chosen -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_pad_$hold_pads -net_name hold_pad_net_$hold_pads
        puts "eco_fix: $chosen at $name ($mode, hold lacked [format %.1f $lack] ps)"
        incr hold_pads
    }
}
read_sdc $::env(TOP_SDC_FUNC)
lappend summary_lines [format "%-36s %10d" hold_pads $hold_pads]
step_done repair_hold

legalize_changed
step_done placement

# ----------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------

lassign [changed_cells] changed_insts counts
set reroute [changed_nets $changed_insts]
set destroyed 0
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco_fix: [dict get $counts new] new, [dict get $counts resized] resized and\
      [dict get $counts moved] moved cells, wires of $destroyed nets removed"
foreach key {new resized moved} {
    lappend summary_lines [format "%-36s %10d" cells_$key [dict get $counts $key]]
}
lappend summary_lines [format "%-36s %10d" nets_to_route [dict size $reroute]]

global_route -end_incremental
step_done global_route

lappend summary_lines [format "%-36s %10d" nets_estimated_placed [estimate_changed_nets $changed_insts]]
figures repaired
puts "eco_fix: bank-port windows before the router"
puts [join [window_report [window_arrivals]] \n]
step_done figures_repaired

# ----------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------

filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose

# Violations that the ECO's full route left (flow/top/eco.tcl passes its
# database on with them) call for the full route below even where this
# stage changed nothing. The ECO's router report is read before this
# stage's router overwrites it.
if {![file readable $out_dir/eco_drc.rpt]} {
    error "eco_fix: the ECO's router report $out_dir/eco_drc.rpt is missing"
}
set report [open $out_dir/eco_drc.rpt]
set eco_violations_in [regexp -all -line {violation type} [read $report]]
close $report
lappend summary_lines [format "%-36s %10d" eco_route_violations_in $eco_violations_in]

# The changed nets alone, among the kept wires, when asked
# (flow/eco_route.tcl)
set eco_route_violations -1
if {$eco_violations_in} {
    puts "eco_fix: the ECO left $eco_violations_in router violations; every net is routed again"
} elseif {![dict size $reroute]} {
    # Nothing changed: the wires stay as they are
    set eco_route_violations 0
    proc eco_violations {} {
        return 0
    }
} elseif {$fix_incremental_route} {
    set eco_router passes
    source $::env(FLOW_DIR)/eco_route.tcl
    lappend summary_lines [format "%-36s %10d" route_violations_incremental $eco_route_violations]
    step_done detailed_route
}

# Else, or where violations are left, every signal net but the unchanged
# clock nets is routed again from its guides
if {$eco_route_violations} {
    set all_nets 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"
            && ![dict exists $reroute [$net getName]]} {
            dict set reroute [$net getName] $net
            incr all_nets
        }
    }
    foreach name [dict keys $reroute] {
        set net [dict get $reroute $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco_fix: wires of $all_nets further nets removed, to be routed again"
    lappend summary_lines [format "%-36s %10d" nets_routed_again_all $all_nets]
    set eco_router stock
    source $::env(FLOW_DIR)/eco_route.tcl
    step_done detailed_route_all
}

write_db $out_dir/5_3_fix.odb
check_antennas -report_file $out_dir/fix_antennas.rpt

set violations [eco_violations]
lappend summary_lines [format "%-36s %10d" route_violations $violations]

# ----------------------------------------------------------------------
# Extraction of the result
# ----------------------------------------------------------------------

# Extraction comes after write_db, because it drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_fix.spef
# The wire delays and slews that the clock ECO assigned give way to the
# new extraction
sta::remove_delay_slew_annotations
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/5_3_fix.spef
}
figures extracted
puts "eco_fix: bank-port windows on the extraction"
puts [join [window_report [window_arrivals]] \n]
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $out_dir/fix_after.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $out_dir/fix_after.rpt
report_check_types -max_slew -max_capacitance -violators >> $out_dir/fix_after.rpt
step_done extraction

set summary [open $out_dir/fix_summary.rpt w]
puts $summary [join $summary_lines \n]
close $summary

if {$violations} {
    error "eco_fix: $violations violations after detailed routing, see $out_dir/eco_drc.rpt"
}
if {![design_is_routed]} {
    error "eco_fix: nets left unrouted after detailed routing"
}
