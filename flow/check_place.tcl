# ----------------------------------------------------------------------
# check_place.tcl
# Timing, macro and supply checks of a placed database
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/engine.tcl
set_thread_count $::env(NUM_THREADS)

set odb_file            $::env(PLACE_CHECK_ODB)
set sdc_file            $::env(PLACE_CHECK_SDC)
set extra_libs          $::env(PLACE_CHECK_LIBS)
lassign $::env(PLACE_CHECK_GRID) grid_x grid_y
set power_net           VDD
set ground_net          VSS
set failures            0

proc result {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        puts [format "FAIL  %-24s %s" $name $detail]
        incr ::failures
    }
}

proc first {items} {
    return [lrange $items 0 3]
}

foreach file [list $odb_file $sdc_file {*}$extra_libs] {
    if {![file exists $file]} {
        puts "check_place: FAIL $file not found"
        exit 1
    }
}

read_db $odb_file
foreach lib [concat $slow_libs [list $macro_lib] $extra_libs] {
    read_liberty $lib
}
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------

# The timer is updated first, because it adds the inferred clock-gating
# checks to its endpoints only after a search
sta::worst_slack_cmd max

set endpoints {}
foreach pin [concat [sta::endpoints] [all_registers -data_pins]] {
    dict set endpoints [get_full_name $pin] $pin
}
set port_pins [[sta::top_instance] pin_iterator]
while {[$port_pins has_next]} {
    set pin [$port_pins next]
    if {[sta::pin_direction $pin] in {output tristate bidirect}} {
        dict set endpoints [get_full_name $pin] $pin
    }
}
$port_pins finish

# An unloaded output of a cell is an endpoint to the timer, but has no check
set unconstrained {}
set constant_count 0
dict for {name pin} $endpoints {
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant_count
        continue
    }
    if {[get_property $pin slack_max] in {INF -INF}} {
        lappend unconstrained $name
    }
}
result endpoints [expr {![llength $unconstrained]}] \
    "[llength $unconstrained] of [dict size $endpoints] without a required time ($constant_count constant) [first $unconstrained]"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
result macro_count [expr {[llength $macros] > 0}] "[llength $macros] macros"

set grid_x_dbu [expr {round($grid_x * $dbu)}]
set grid_y_dbu [expr {round($grid_y * $dbu)}]
set status_errors {}
set core_errors {}
set grid_errors {}
set overlap_errors {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend status_errors "$name [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend core_errors $name
    }
    if {([$box xMin] - [$die xMin]) % $grid_x_dbu || ([$box yMin] - [$die yMin]) % $grid_y_dbu} {
        lappend grid_errors "$name at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]"
    }
    foreach other [concat $macros $cells] {
        if {$other ne $inst && [overlap $box [$other getBBox]]} {
            lappend overlap_errors "$name and [$other getName]"
        }
    }
}
result macro_status [expr {![llength $status_errors]}] "[llength $status_errors] not FIRM or LOCKED [first $status_errors]"
result macro_in_core [expr {![llength $core_errors]}] "[llength $core_errors] outside the core [first $core_errors]"
result macro_grid [expr {![llength $grid_errors]}] \
    "[llength $grid_errors] off the $grid_x x $grid_y um grid [first $grid_errors]"
result macro_overlap [expr {![llength $overlap_errors]}] "[llength $overlap_errors] overlaps [first $overlap_errors]"

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set supply_errors {}
set supply_count 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_count
        set want [expr {$type eq "POWER" ? $power_net : $ground_net}]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend supply_errors "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {![llength $supply_errors]}] \
    "[llength $supply_errors] of $supply_count not on $power_net or $ground_net [first $supply_errors]"

foreach net_name [list $power_net $ground_net] {
    set connected [expr {![catch {check_power_grid -net $net_name} status] && $status == 1}]
    result supply_$net_name $connected "check_power_grid returned $status"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "check_place: FAIL, $failures checks failed on $odb_file with $sdc_file"
    exit 1
}
puts "check_place: PASS on $odb_file with $sdc_file"
exit 0
