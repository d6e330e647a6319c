# ----------------------------------------------------------------------
# liberty.tcl
# Timing view of one level, one corner and mode
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set corner              $::env(HANDOFF_CORNER)
set mode                $::env(HANDOFF_MODE)
set odb                 $level_dir/$level.odb
set spef                $level_dir/$level.spef
require_file $odb
require_file $spef

# ----------------------------------------------------------------------
# Database, one corner, extracted parasitics
# ----------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the level above.
# The SPEF is read ahead of the SDC, whose reference pin search times the
# design. Read after it, the engine's clock-to-output arcs at SS came out
# 21 to 39 ps shorter, and below report_checks in the same session.
read_db $odb
read_corner_libs $corner $mode
read_spef $spef

# ----------------------------------------------------------------------
# Constraints without a driving cell
# ----------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written without one. The engine SDC leaves it out under
# ::lsd_abstract_views; the top SDC has no such switch, so a run-time copy
# without its set_driving_cell line is read instead.
set ::clock_tree_built 1
set sdc constraints/$level.$mode.sdc
if {$level eq "lsd_engine"} {
    set ::lsd_abstract_views 1
    read_sdc $sdc
} else {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set kept {}
    set removed 0
    foreach line [split $text \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr removed
            continue
        }
        lappend kept $line
    }
    if {$removed != 1} {
        error "$sdc: expected one set_driving_cell line, found $removed"
    }
    set view_sdc $work_dir/${level}_${mode}_$corner.views.sdc
    set copy [open $view_sdc w]
    puts -nonewline $copy [join $kept \n]
    close $copy
    read_sdc $view_sdc
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at
# 1, so in shift mode the chains behind a clock gate had no arcs. The shift
# view is written with scan_en free and holds the functional arcs as well.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# The constraints as read must hold no driver
set check_sdc $work_dir/${level}_${mode}_$corner.check.sdc
write_sdc -no_timestamp $check_sdc
set check [open $check_sdc]
set written [read $check]
close $check
if {[regexp {set_driving_cell} $written]} {
    error "the constraints for the $corner view still set a driving cell"
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

set library ${level}_${mode}_$corner
set view $level_dir/$library.lib
write_timing_model -library_name $library -cell_name $level $view

# A slew limit on every input but the clock (flow/view_limits.tcl)
source $::env(FLOW_DIR)/view_limits.tcl
set limited [view_limit_input_slew $view $view_input_slew_ps {clk}]
puts "handoff: max_transition $view_input_slew_ps ps on $limited input groups"

# Every signal pin carries an arc, but the clock, and scan_en where the
# mode holds it constant
set exempt [expr {$mode eq "func" ? {clk VDD VSS scan_en} : {clk VDD VSS}}]
set stream [open $view]
set model [read $stream]
close $stream
set pins 0
set bare {}
foreach {match pin body} [regexp -all -inline {pin\("([^"]+?)"\) \{(.*?)\n    \}} $model] {
    incr pins
    if {$pin ni $exempt && ![string match *timing()* $body]} {
        lappend bare $pin
    }
}
if {$pins == 0 || [llength $bare]} {
    file delete $view
    error "$view: [llength $bare] of $pins pins without an arc, first [lrange $bare 0 4]"
}
puts "handoff: wrote $view"
