# ----------------------------------------------------------------------
# engine_views.tcl
# Abstract and timing views of the engine for the top
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/views.tcl

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner              $::env(VIEW_CORNER)
set view_odb            $::env(VIEW_ODB)
set view_spef           [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
set view_dir            $out_dir/views
file mkdir $view_dir

read_db $out_dir/$view_odb
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_liberty $macro_lib

# The routed engine is read with its extracted parasitics and its tree,
# so that the views carry the engine's clock insertion delay; the placed
# one with wires estimated from placement and ideal clocks. Parasitics go
# in before the SDC, whose port delays count from the mean clock arrival
# at the time it is read. Read the other way round, the routed views'
# output arcs came out 21 to 39 ps early at SS.
source $platform_dir/setRC.tcl
if {$view_spef ne ""} {
    set ::clock_tree_built 1
    read_spef $view_spef
} else {
    estimate_parasitics -placement
}

# The top's own driver is timed at the top, so the view leaves it out
set ::lsd_abstract_views 1
read_sdc $::env(FUNC_SDC)

write_timing_model -library_name lsd_engine_$corner $view_dir/lsd_engine_$corner.lib

# A slew limit on every input but the clock (flow/view_limits.tcl)
source $::env(FLOW_DIR)/view_limits.tcl
set limited [view_limit_input_slew $view_dir/lsd_engine_$corner.lib $view_input_slew_ps {clk}]
puts "engine_views: max_transition $view_input_slew_ps ps on $limited input groups"

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/lsd_engine.lef
}

# ----------------------------------------------------------------------
# Clock arrival at the bank port's registers
# ----------------------------------------------------------------------

# The top's clock ECO aims its register groups at these means: the
# request side at the registers that capture from the bank port's inputs,
# the return side at those that launch into bank_rd_data. Each arrival is
# taken midway between early and late from the clk pin, as the bank-port
# window check (checks/hier_clock.tcl) takes it on the flat design.
# With ideal clocks every register is taken as clocked at 0, as the
# view's own insertion delay is then. On the placed engine the arrivals
# read with ideal clocks ran from 89 ps to 2.4 ns, which are no insertion
# delays; their cause was not traced.
set arrival [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set time [expr {$view_spef eq "" ? 0.0 : [sta::time_sta_ui [lindex $corners 1]]}]
    dict set arrival [get_full_name [$pin instance]] $time
}

proc port_side {label pins} {
    set names {}
    foreach pin $pins {
        set name [get_full_name [$pin instance]]
        if {[dict exists $::arrival $name]} {
            lappend names $name
        }
    }
    set names [lsort -unique $names]
    if {![llength $names]} {
        error "engine_views: no register on the $label side of the bank port"
    }
    set times [lsort -real [lmap name $names {dict get $::arrival $name}]]
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    return [format "%-10s %8d %10.1f %10.1f %10.1f" $label [llength $times] \
                [expr {$sum / [llength $times]}] [lindex $times 0] [lindex $times end]]
}

set inputs  [get_ports [list bank_wr_* bank_rd_en bank_rd_addr*]]
set outputs [get_ports bank_rd_data*]
set rows [list \
    [port_side request [get_fanout -from $inputs -endpoints_only -flat]] \
    [port_side return [get_fanin -to $outputs -startpoints_only -flat]]]

set channel [open $view_dir/lsd_engine_$corner.port_clock w]
puts $channel "# lsd_engine_$corner.port_clock, written by flow/engine_views.tcl"
puts $channel "# from $view_odb[expr {$view_spef ne {} ? " with [file tail $view_spef]" : ", ideal clocks"}], corner $corner"
puts $channel "# clock arrival in ps from the clk pin at the bank port's registers"
puts $channel [format "%-10s %8s %10s %10s %10s" side registers mean_ps min_ps max_ps]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
