# ----------------------------------------------------------------------
# hold_classes.tcl
# Hold buffers of a tree-stage database by class
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "hold_classes: $name is not set"
    }
    return $default
}

set design       [setting HOLD_CLASSES_DESIGN]
set output_dir   [setting HOLD_CLASSES_OUT]
set build_root   [setting BUILD_DIR]
set database     [setting HOLD_CLASSES_DB $build_root/$design/4_cts.odb]
set stage_log    [setting HOLD_CLASSES_LOG [file dirname $database]/cts.log]
set hold_pattern [setting HOLD_CLASSES_PATTERN {^hold[0-9]+$}]
set reference    [setting HOLD_CLASSES_REFERENCE none]

if {$design ni {lsd_engine lsd_top}} {
    error "hold_classes: HOLD_CLASSES_DESIGN is $design, not lsd_engine or lsd_top"
}
foreach file [list $database $stage_log] {
    if {![file readable $file]} {
        error "hold_classes: $file not found"
    }
}

set repeater_masters {^(BUF|HB|INV|CKINV)}
set hold_masters     {^(BUF|HB)}
set register_masters {^(SDF|DFF|DHL|DLL|ICG)}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

if {$design eq "lsd_engine"} {
    # Checked first, since views.tcl makes the build folder if it is missing
    if {![file isdirectory $build_root/$design]} {
        error "hold_classes: $build_root/$design not found"
    }
    if {![info exists ::env(NUM_THREADS)]} {
        set ::env(NUM_THREADS) 4
    }
    source $::env(FLOW_DIR)/views.tcl
    set func_sdc $::env(FUNC_SDC)
    set classes  {sram_inputs bank_port_inputs scan scan_en other}
    # The engine's margin is local to cts.tcl, so it is repeated here
    set hold_margin 5
} else {
    source $::env(FLOW_DIR)/top.tcl
    set func_sdc  $::env(TOP_SDC_FUNC)
    set shift_sdc $::env(TOP_SDC_SHIFT)
    set classes   {engine_inputs spine_request_hops return_hops ingress_scheduler scan scan_en other}
    set hold_margin $cts_hold_margin
}
file mkdir $output_dir

# ----------------------------------------------------------------------
# Hold buffers and the stage's log
# ----------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]

# Instances by name
set hold_buffers {}
set wrong_masters {}
foreach inst [$block getInsts] {
    if {![regexp $hold_pattern [$inst getName]]} continue
    lappend hold_buffers $inst
    if {![regexp $hold_masters [[$inst getMaster] getName]]} {
        lappend wrong_masters "[$inst getName] ([[$inst getMaster] getName])"
    }
}

# RSZ-0032 lines
set channel [open $stage_log]
set logged_runs [regexp -all -inline {RSZ-0032\] Inserted ([0-9]+) hold buffers} [read $channel]]
close $channel
set logged 0
foreach {line count} $logged_runs {
    incr logged $count
}

set found [llength $hold_buffers]
if {!$found} {
    error "hold_classes: no instance matches $hold_pattern in $database,\
           where $stage_log reports $logged hold buffers"
}
if {[llength $wrong_masters]} {
    error "hold_classes: not buffers: [join [lrange $wrong_masters 0 9] {, }]"
}

# Gaps in the numbering are insertions the resizer took back. This
# OpenROAD restarts its RSZ-0032 count at each one, so with a single
# repair run the log counts only the buffers after the last gap.
set indexes {}
foreach inst $hold_buffers {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend indexes $index
}
set indexes [lsort -integer $indexes]
set gaps {}
for {set i 1} {$i < $found} {incr i} {
    if {[lindex $indexes $i] != [lindex $indexes $i-1] + 1} {
        lappend gaps [expr {[lindex $indexes $i-1] + 1}]
    }
}
set count_note "as in the database"
if {$found != $logged} {
    set after_gap -1
    if {[llength $gaps]} {
        set after_gap [expr {$found - [lsearch -integer -bisect $indexes [lindex $gaps end]] - 1}]
    }
    if {[llength $logged_runs] != 2 || $after_gap != $logged} {
        error "hold_classes: $found hold buffers in $database, $logged in $stage_log"
    }
    set count_note "the buffers after hold[lindex $gaps end], the last of [llength $gaps] rolled-back insertions"
}

# ----------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------

# Corners and libraries
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
    if {$design eq "lsd_engine"} {
        read_liberty -corner $corner $macro_lib
    }
}
if {$design eq "lsd_top"} {
    read_liberty -corner SS $engine_lib_slow
    read_liberty -corner FF $engine_lib_fast
}

# Constraints and parasitics
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The clock is propagated first, because the estimate skips the nets of
# an ideal clock
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The SDC's port delays refer to the register nearest the mean clock
# arrival, which the stage picked on the tree as it stood at its second
# read_sdc. HOLD_CLASSES_REFERENCE names that clock pin, and it then
# replaces the pick made here on the finished tree.
proc reference_override {command code result operation} {
    if {[file tail [lindex $command end]] ne "sdc.tcl" || $::reference eq "none"} return
    if {[info commands ::sdc_at_mean_arrival] ne ""} {
        rename ::sdc_at_mean_arrival {}
    }
    rename ::at_mean_arrival ::sdc_at_mean_arrival
    proc ::at_mean_arrival {clock} {
        set words [::sdc_at_mean_arrival $clock]
        if {[lsearch $words -reference_pin] < 0} {
            return $words
        }
        set pin [get_pins -quiet $::reference]
        if {[llength $pin] != 1} {
            error "hold_classes: reference pin $::reference not found"
        }
        return [list -clock [lindex $words 1] -reference_pin $pin]
    }
}
trace add execution source leave reference_override

set ::clock_tree_built 1
read_sdc $func_sdc
set picked [join [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 1}] ", "]
set reference_text "$picked, picked here"
if {$reference ne "none"} {
    set reference_text "$reference, in place of $picked"
}

# As in the hold repair: scan_en free, SRAM guard band on
if {$design eq "lsd_engine"} {
    unset_case_analysis [get_ports scan_en]
    sram_hold_guard 1
}

# ----------------------------------------------------------------------
# Endpoints behind each hold buffer
# ----------------------------------------------------------------------

proc cell_role {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set name [$master getName]
    if {[regexp $::hold_pattern [$inst getName]] || [regexp $::repeater_masters $name]} {
        return repeater
    }
    if {[regexp $::register_masters $name]} {
        return register
    }
    return logic
}

# Forward through repeaters to register, macro and port pins, as
# {pin {kind pin_name instance}}. A buffer that reaches none of them
# that way feeds logic, and is followed on through it.
proc endpoints_of {buffer} {
    set found {}
    set seen [dict create [$buffer getName] 1]
    set todo [list $buffer]
    set frontier {}
    set beyond 0
    while {1} {
        while {[llength $todo]} {
            set inst [lindex $todo end]
            set todo [lrange $todo 0 end-1]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                foreach bterm [$net getBTerms] {
                    dict set found [$bterm getName] [list port [$bterm getName] {}]
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set next [$load getInst]
                    set role [cell_role $next]
                    if {$role in {register macro}} {
                        dict set found [$load getName] \
                            [list $role [[$load getMTerm] getName] [$next getName]]
                    } elseif {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        if {$role eq "repeater" || $beyond} {
                            lappend todo $next
                        } else {
                            lappend frontier $next
                        }
                    }
                }
            }
        }
        if {[dict size $found] || $beyond || ![llength $frontier]} {
            return [list $found $beyond]
        }
        set beyond 1
        set todo $frontier
    }
}

set buffer_endpoints [dict create]
set buffer_logic     [dict create]
set endpoint_info    [dict create]
set endpoint_buffers [dict create]
foreach buffer $hold_buffers {
    set name [$buffer getName]
    lassign [endpoints_of $buffer] ends beyond
    dict set buffer_endpoints $name [dict keys $ends]
    dict set buffer_logic $name $beyond
    dict for {end info} $ends {
        dict set endpoint_info $end $info
        dict lappend endpoint_buffers $end $name
    }
}

# ----------------------------------------------------------------------
# Worst hold path of each endpoint
# ----------------------------------------------------------------------

proc sta_name {name} {
    return [string map {\\ {}} $name]
}

proc path_text {end corner {through {}}} {
    set kind [lindex [dict get $::endpoint_info $end] 0]
    set to [expr {$kind eq "port" ? [get_ports $end] : [get_pins $end]}]
    set options [list -path_delay min -corner $corner -to $to \
                     -format full_clock_expanded -digits 3]
    if {[llength $through]} {
        lappend options -through $through
    }
    sta::redirect_string_begin
    set failed [catch {report_checks {*}$options} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "hold_classes: report_checks to $end: $message"
    }
    return $text
}

# Launch and capture sides of a full_clock_expanded report, with the
# delay of each hold buffer's stage (its input wire and the cell)
proc parse_path {text} {
    if {![regexp -line {^Startpoint: (\S+)(.*)$} $text -> start rest]} {
        return {}
    }
    set start_kind [expr {[string match "*input port*" $rest] ? "port" : "cell"}]
    set section 0
    set launch_lines {}
    set capture_lines {}
    set result [dict create start $start start_kind $start_kind \
                    uncertainty 0.0 crpr 0.0 hold 0.0]
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*?)\s*$} $line -> delay time what]} {
            if {[regexp {^clock \S+ \((rise|fall) edge\)} $what]} {
                incr section
            }
            set pin ""
            regexp {^[v^] (\S+)} $what -> pin
            set entry [list $delay $time $what $pin]
            switch -- $what {
                "clock uncertainty"             { dict set result uncertainty $delay }
                "clock reconvergence pessimism" { dict set result crpr $delay }
                "library hold time"             { dict set result hold $delay }
                "output external delay"         { dict set result hold $delay }
                default {
                    if {$section == 1} {
                        lappend launch_lines $entry
                    } elseif {$section == 2} {
                        lappend capture_lines $entry
                    }
                }
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data (arrival|required) time} $line -> time key]} {
            # Each comes again in the summary below
            if {![dict exists $result $key]} {
                dict set result $key $time
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> time]} {
            dict set result slack $time
        }
    }
    foreach key {arrival required slack} {
        if {![dict exists $result $key]} {
            error "hold_classes: no $key in the report from $start"
        }
    }

    # Launch clock arrival: the startpoint's clock pin, or for a port the
    # reference before its input delay
    set data_from -1
    for {set i 0} {$i < [llength $launch_lines]} {incr i} {
        lassign [lindex $launch_lines $i] delay time what pin
        if {$start_kind eq "port" && [string match "* input external delay" $what]} {
            dict set result launch [expr {$time - $delay}]
            set data_from [expr {$i + 1}]
            break
        }
        if {$start_kind eq "cell" && [string first "$start/" $pin] == 0} {
            dict set result launch $time
            set data_from [expr {$i + 1}]
            break
        }
    }
    if {$data_from < 0} {
        error "hold_classes: no launch clock pin for $start"
    }

    set buffer_delay 0.0
    set buffers {}
    foreach entry [lrange $launch_lines $data_from end] {
        lassign $entry delay time what pin
        set cell [lindex [split $pin /] 0]
        if {[regexp $::hold_pattern $cell]} {
            set buffer_delay [expr {$buffer_delay + $delay}]
            lappend buffers $cell
        }
    }
    dict set result buffer_delay $buffer_delay
    dict set result buffers $buffers

    set capture ""
    foreach entry $capture_lines {
        if {[lindex $entry 3] ne ""} {
            set capture [lindex $entry 1]
        }
    }
    if {$capture eq ""} {
        error "hold_classes: no capture clock pin in the path from $start"
    }
    dict set result capture $capture

    dict with result {
        set data_delay  [expr {$arrival - $launch}]
        set requirement [expr {$required - $launch - ($data_delay - $buffer_delay)}]
        if {abs($capture + $uncertainty + $crpr + $hold - $required) > 0.01
            || abs($arrival - $required - $slack) > 0.01} {
            error "hold_classes: report from $start does not add up:\
                   capture $capture, uncertainty $uncertainty, crpr $crpr, hold $hold,\
                   required $required, arrival $arrival, slack $slack"
        }
    }
    dict set result data_delay $data_delay
    dict set result requirement $requirement
    return $result
}

# The worst path to the endpoint, or else the worst through its buffers
proc endpoint_path {end corner} {
    set buffers [dict get $::endpoint_buffers $end]
    set path [parse_path [path_text $end $corner]]
    if {![dict size $path]} {
        return {}
    }
    foreach cell [dict get $path buffers] {
        if {$cell in $buffers} {
            dict set path through 0
            return $path
        }
    }
    set through [get_pins [lmap cell $buffers {string cat $cell /Y}]]
    set path [parse_path [path_text $end $corner $through]]
    if {[dict size $path]} {
        dict set path through 1
    }
    return $path
}

# Least slack at FF or SS less the hold buffers' delay on that path
proc bare_slack {by_corner} {
    set worst ""
    foreach corner {FF SS} {
        set path [dict get $by_corner $corner]
        if {![dict size $path]} continue
        set bare [expr {[dict get $path slack] - [dict get $path buffer_delay]}]
        if {$worst eq "" || $bare < $worst} {
            set worst $bare
        }
    }
    return $worst
}

# The engine's single repair ran in neither SDC mode but with scan_en free
set mode_names  [expr {$design eq "lsd_engine" ? "repair" : "func shift"}]
set repair_mode [lindex $mode_names 0]

set start_time [clock seconds]
set paths [dict create]
set bare  [dict create]
foreach end [dict keys $endpoint_info] {
    foreach corner {FF SS} {
        dict set paths $end $corner [endpoint_path $end $corner]
    }
    dict set bare $end $repair_mode [bare_slack [dict get $paths $end]]
}

# ----------------------------------------------------------------------
# Endpoints served
# ----------------------------------------------------------------------

# Past logic a buffer also reaches endpoints it was not placed for. It
# keeps those that fall below the repair's margin without the buffers,
# or else the one nearest to it.
set kept [dict create]
dict for {buffer ends} $buffer_endpoints {
    if {[dict get $buffer_logic $buffer]} {
        set below_margin {}
        set nearest {}
        set nearest_slack ""
        foreach end $ends {
            set slack [dict get $bare $end $repair_mode]
            if {$slack eq ""} continue
            if {$slack < $hold_margin} {
                lappend below_margin $end
            }
            if {$nearest_slack eq "" || $slack < $nearest_slack} {
                set nearest [list $end]
                set nearest_slack $slack
            }
        }
        if {[llength $below_margin]} {
            set ends $below_margin
        } elseif {[llength $nearest]} {
            set ends $nearest
        }
        dict set buffer_endpoints $buffer $ends
    }
    foreach end $ends {
        dict set kept $end 1
    }
}
set reached [dict size $endpoint_info]
foreach end [dict keys $endpoint_info] {
    if {![dict exists $kept $end]} {
        dict unset endpoint_info $end
        dict unset paths $end
    }
}
set endpoint_buffers [dict create]
dict for {buffer ends} $buffer_endpoints {
    foreach end $ends {
        dict lappend endpoint_buffers $end $buffer
    }
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

# Registers that synthesis named after the top-level net they drive,
# by the instance that drives that net in rtl/top/lsd_top.sv
proc top_owner {name} {
    set name [sta_name $name]
    if {[regexp {^(u_[a-z_]+?(_[0-9]+)?)([./]|$)} $name -> owner]} {
        return $owner
    }
    if {[regexp {^(north|south)_chain\[([1-3])\]} $name -> side hop]} {
        return u_return_${side}_$hop
    }
    if {[regexp {^(?:wr_sel|wr_addr|wr_data|rd_addr|(?:north|south)_(?:wr|rd)_en)_([1-3])[\[$]} $name -> hop]} {
        return u_xbar_hop_$hop
    }
    if {[regexp {^engine_(?:wr|rd)_en\[([0-7])\]} $name -> bit]} {
        return [expr {$bit % 4 ? "u_xbar_hop_[expr {$bit % 4}]" : "u_ingress"}]
    }
    foreach {pattern owner} {
        {^(llr_data|llr_valid)[\[$]}                                 u_response
        {^(stage_n|engine_rst_n|top_rst_n)[\[$]}                     u_reset_pipe
        {^(req_\w+|latency|chan_ready|vec_ready|vector_accept)[\[$]} u_ingress
        {^(read_addr|read_valid|read_en|drained)[\[$]}               u_scheduler
    } {
        if {[regexp $pattern $name]} {
            return $owner
        }
    }
    return ""
}

# Class of an endpoint, and the reason when it could not be classified
proc endpoint_class {end path} {
    lassign [dict get $::endpoint_info $end] kind pin owner
    set start      [expr {[dict size $path] ? [dict get $path start] : ""}]
    set start_kind [expr {[dict size $path] ? [dict get $path start_kind] : ""}]
    set port_start [expr {$start_kind eq "port" ? $start : ""}]
    if {$kind eq "macro"} {
        return [list [expr {$::design eq "lsd_engine" ? "sram_inputs" : "engine_inputs"}] {}]
    }
    if {$pin eq "SE" || $port_start eq "scan_en"} {
        return {scan_en {}}
    }
    if {$pin eq "SI" || [string match {scan_in*} $port_start]} {
        return {scan {}}
    }
    if {$::design eq "lsd_engine"} {
        if {$kind eq "register" && [regexp {^(rst_n|bank_wr_|bank_rd_)} $port_start]} {
            return {bank_port_inputs {}}
        }
    } elseif {$kind eq "register"} {
        set end_owner [top_owner $owner]
        set start_owner [expr {$start_kind eq "cell" ? [top_owner $start] : ""}]
        switch -glob -- $end_owner {
            ""                                     { return [list other "no RTL instance known for [sta_name $owner]"] }
            u_xbar_hop_*                           { return {spine_request_hops {}} }
            u_return_*                             { return {return_hops {}} }
            u_ingress - u_scheduler - u_reset_pipe { return {ingress_scheduler {}} }
        }
        if {$end_owner eq "u_response" && [string match u_return_* $start_owner]} {
            return {return_hops {}}
        }
    }
    if {$kind ni {register port}} {
        return [list other "endpoint kind $kind"]
    }
    if {![dict size $path]} {
        return [list other "no timed path"]
    }
    return {other {}}
}

set endpoint_class [dict create]
set unclassified   {}
foreach end [dict keys $endpoint_info] {
    lassign [endpoint_class $end [dict get $paths $end FF]] class reason
    dict set endpoint_class $end $class
    if {$reason ne ""} {
        lappend unclassified "[sta_name $end]: $reason"
    }
}

# A buffer counts under the class of most of its endpoints
set buffer_class [dict create]
set shared       [dict create]
set dangling     {}
dict for {buffer ends} $buffer_endpoints {
    set votes [dict create]
    foreach end $ends {
        dict incr votes [dict get $endpoint_class $end]
    }
    if {![dict size $votes]} {
        lappend dangling $buffer
        dict set buffer_class $buffer other
        continue
    }
    set best ""
    foreach class $classes {
        if {[dict exists $votes $class]
            && ($best eq "" || [dict get $votes $class] > [dict get $votes $best])} {
            set best $class
        }
    }
    dict set buffer_class $buffer $best
    if {[dict size $votes] > 1} {
        dict incr shared $best
    }
}

# ----------------------------------------------------------------------
# Shift mode at the top
# ----------------------------------------------------------------------

if {$design eq "lsd_top"} {
    # The stage read the shift SDC on the finished tree, so its own pick stands
    set reference none
    read_sdc $shift_sdc
    foreach end [dict keys $endpoint_info] {
        set by_corner [dict create]
        foreach corner {FF SS} {
            dict set by_corner $corner [endpoint_path $end $corner]
        }
        dict set bare $end shift [bare_slack $by_corner]
    }
}

proc needed_in {end} {
    set need {}
    foreach mode $::mode_names {
        set slack [dict get $::bare $end $mode]
        if {$slack ne "" && $slack < $::hold_margin} {
            lappend need $mode
        }
    }
    return [expr {[llength $need] ? [join $need +] : "none"}]
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

proc spread {values} {
    if {![llength $values]} {
        return {{} {} {}}
    }
    set values [lsort -real $values]
    set count  [llength $values]
    set middle [expr {$count / 2}]
    set median [expr {$count % 2 ? [lindex $values $middle]
                      : ([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
    return [list [lindex $values 0] $median [lindex $values end]]
}

proc spread_text {triple} {
    if {[lindex $triple 0] eq ""} {
        return "-"
    }
    return [format "%.1f / %.1f / %.1f" {*}$triple]
}

set figures  {buffer_delay skew hold requirement slack launch capture uncertainty crpr}
set headings [list {buffer delay (ps)} {capture - launch (ps)} {library hold (ps)} \
                  {requirement (ps)} {slack (ps)}]
set clock_headings {{launch clock (ps)} {capture clock (ps)} {uncertainty (ps)} {CRPR (ps)}}

# Per-class figures
set rows  {}
set needs [dict create]
foreach class $classes {
    set buffers 0
    dict for {buffer owner} $buffer_class {
        if {$owner eq $class} {
            incr buffers
        }
    }
    set ends 0
    set untimed 0
    foreach figure $figures {
        set values($figure) {}
    }
    dict for {end owner} $endpoint_class {
        if {$owner ne $class} continue
        incr ends
        dict incr needs "$class [needed_in $end]"
        set path [dict get $paths $end FF]
        if {![dict size $path]} {
            incr untimed
            continue
        }
        lappend values(buffer_delay) [dict get $path buffer_delay]
        lappend values(skew)         [expr {[dict get $path capture] - [dict get $path launch]}]
        lappend values(hold)         [dict get $path hold]
        lappend values(requirement)  [dict get $path requirement]
        lappend values(slack)        [dict get $path slack]
        foreach figure {launch capture uncertainty crpr} {
            lappend values($figure) [dict get $path $figure]
        }
    }
    set shared_count [expr {[dict exists $shared $class] ? [dict get $shared $class] : 0}]
    set row [list $class $buffers $shared_count $ends $untimed]
    foreach figure $figures {
        lappend row [spread $values($figure)]
    }
    lappend rows $row
}

# Aligned text
set line_format "%-20s %8s %7s %9s %8s  %-22s %-24s %-20s %-23s %-20s"
set table [list [format $line_format class buffers shared endpoints untimed {*}$headings]]
set total_buffers 0
set total_ends    0
set total_shared  0
foreach row $rows {
    lassign $row class buffers shared_count ends untimed
    incr total_buffers $buffers
    incr total_ends    $ends
    incr total_shared  $shared_count
    lappend table [format $line_format $class $buffers $shared_count $ends $untimed \
                       {*}[lmap triple [lrange $row 5 9] {spread_text $triple}]]
}
lappend table [format $line_format total $total_buffers $total_shared $total_ends "" "" "" "" "" ""]

set clock_format "%-20s  %-24s %-24s %-20s %-22s"
set clock_table [list [format $clock_format class {*}$clock_headings]]
foreach row $rows {
    lappend clock_table [format $clock_format [lindex $row 0] \
                             {*}[lmap triple [lrange $row 10 13] {spread_text $triple}]]
}

if {$total_buffers != $found} {
    error "hold_classes: $total_buffers of $found hold buffers classified"
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

proc csv_line {fields} {
    return [join [lmap field $fields {
        expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
    }] ,]
}

proc ps {value} {
    return [expr {$value eq "" ? "" : [format %.3f $value]}]
}

# Class table
set channel [open $output_dir/hold_classes_$design.csv w]
set header {class buffers shared_buffers endpoints untimed_endpoints}
foreach figure $figures {
    lappend header ${figure}_min_ps ${figure}_median_ps ${figure}_max_ps
}
puts $channel [csv_line $header]
foreach row $rows {
    set fields [lrange $row 0 4]
    foreach triple [lrange $row 5 end] {
        lappend fields {*}[lmap value $triple {ps $value}]
    }
    puts $channel [csv_line $fields]
}
close $channel

# Endpoint list
set channel [open $output_dir/hold_classes_${design}_endpoints.csv w]
puts $channel [csv_line {endpoint kind class startpoint hold_buffers hold_stages through_filter
    buffer_delay_ps launch_ps capture_ps library_hold_ps uncertainty_ps crpr_ps data_delay_ps
    requirement_ps slack_ps slack_SS_ps below_margin_without_buffers}]
foreach end [lsort [dict keys $endpoint_info]] {
    set path [dict get $paths $end FF]
    set timed [dict size $path]
    set fields [list [sta_name $end] [lindex [dict get $endpoint_info $end] 0] \
                    [dict get $endpoint_class $end] \
                    [expr {$timed ? [sta_name [dict get $path start]] : ""}] \
                    [llength [dict get $endpoint_buffers $end]] \
                    [expr {$timed ? [llength [dict get $path buffers]] : ""}] \
                    [expr {$timed ? [dict get $path through] : ""}]]
    foreach key {buffer_delay launch capture hold uncertainty crpr data_delay requirement slack} {
        lappend fields [expr {$timed ? [ps [dict get $path $key]] : ""}]
    }
    set slow [dict get $paths $end SS]
    lappend fields [expr {[dict size $slow] ? [ps [dict get $slow slack]] : ""}]
    lappend fields [needed_in $end]
    puts $channel [csv_line $fields]
}
close $channel

# Buffer list
set channel [open $output_dir/hold_classes_${design}_buffers.csv w]
puts $channel [csv_line {buffer master class endpoints endpoint_classes past_logic}]
foreach inst $hold_buffers {
    set name [$inst getName]
    set ends [dict get $buffer_endpoints $name]
    set end_classes [lsort -unique [lmap end $ends {dict get $endpoint_class $end}]]
    puts $channel [csv_line [list $name [[$inst getMaster] getName] [dict get $buffer_class $name] \
                                 [llength $ends] [join $end_classes " "] [dict get $buffer_logic $name]]]
}
close $channel

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set filtered 0
set past_logic 0
dict for {end by_corner} $paths {
    if {[dict size [dict get $by_corner FF]] && [dict get $by_corner FF through]} {
        incr filtered
    }
}
dict for {buffer beyond} $buffer_logic {
    incr past_logic $beyond
}

# Summary
puts ""
puts "hold_classes: $design, [file normalize $database]"
puts [format "%-32s %s" "hold buffers" "$found, [llength $gaps] gaps in the numbering"]
puts [format "%-32s %s" "RSZ-0032 in the stage's log" "$logged, $count_note"]
puts [format "%-32s %s" "buffers feeding logic only" $past_logic]
puts [format "%-32s %s" "endpoints reached / served" "$reached / [dict size $endpoint_info]"]
puts [format "%-32s %s" "paths found with -through (FF)" $filtered]
puts [format "%-32s %s" "port delay reference" $reference_text]
puts [format "%-32s %s" "path analysis" "[expr {[clock seconds] - $start_time}] s"]
if {$design eq "lsd_engine"} {
    puts "scan_en free and SRAM clock pins at [expr {10 + $sram_hold_guard_ps}] ps hold uncertainty, as in the repair"
}
puts ""
puts "FF corner, worst min path through each endpoint's hold buffers, min / median / max"
puts [join $table \n]
puts ""
puts [join $clock_table \n]

# Modes
puts ""
puts "endpoints below the $hold_margin ps margin without their buffers (FF or SS), by mode"
foreach class $classes {
    set counts {}
    dict for {key count} $needs {
        if {[lindex $key 0] eq $class} {
            lappend counts "[lindex $key 1] $count"
        }
    }
    if {[llength $counts]} {
        puts [format "  %-20s %s" $class [join $counts {, }]]
    }
}

# Other endpoints
set other_kinds [dict create]
dict for {end class} $endpoint_class {
    if {$class ne "other"} continue
    lassign [dict get $endpoint_info $end] kind pin owner
    set path [dict get $paths $end FF]
    set start [expr {[dict size $path] ? [dict get $path start] : ""}]
    if {$design eq "lsd_top"} {
        set to [expr {$kind eq "register" ? [top_owner $owner] : $kind}]
        set from none
        if {[dict size $path]} {
            set from [expr {[dict get $path start_kind] eq "cell" ? [top_owner $start] : "port"}]
        }
        foreach side {to from} {
            if {[set $side] eq ""} {
                set $side "unknown instance"
            }
        }
    } else {
        set to $kind
        set from [expr {[dict size $path] ? [dict get $path start_kind] : "none"}]
    }
    dict incr other_kinds "$to from $from"
}
if {[dict size $other_kinds]} {
    puts ""
    puts "other, by endpoint and startpoint"
    dict for {key count} $other_kinds {
        puts [format "  %-44s %6d" $key $count]
    }
}

# Warnings
if {[llength $dangling]} {
    puts ""
    puts "WARNING: [llength $dangling] hold buffers reach no endpoint, counted as other:"
    puts "  [join $dangling "\n  "]"
}
if {[llength $unclassified]} {
    puts ""
    puts "WARNING: [llength $unclassified] endpoints not classified, counted as other:"
    puts "  [join $unclassified "\n  "]"
}
puts ""
puts "written: $output_dir/hold_classes_$design.csv, hold_classes_${design}_endpoints.csv,\
      hold_classes_${design}_buffers.csv"
