# ----------------------------------------------------------------------
# views.tcl
# Library views and database loading for OpenROAD
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/engine.tcl
set_thread_count $::env(NUM_THREADS)

set out_dir             $build_dir/$design
file mkdir $out_dir

proc read_slow_views {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_liberty $::macro_lib
}

proc open_stage {odb} {
    read_db $::out_dir/$odb
    read_slow_views
    read_sdc $::env(FUNC_SDC)
    source $::platform_dir/setRC.tcl
}

proc macro_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_master} {
            lappend found $inst
        }
    }
    return $found
}

# The SRAM instance whose path names its bank
proc macro_of_bank {bank} {
    set found {}
    foreach inst [macro_insts] {
        if {[string match *${bank}* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $::macro_master instance for bank $bank, found [llength $found]"
    }
    return [lindex $found 0]
}

# The SRAM model asks 50 ps of hold at every corner, and extraction read
# up to 8 ps less hold slack at its inputs than the global-route estimate.
# During hold repair the SRAM clock pins get a larger hold uncertainty
# than the SDC's 10 ps, so that their inputs are repaired with a guard
# band; the SDC's value is restored afterwards.
set sram_hold_guard_ps 20

proc sram_clock_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] \
                -filter "name == clk"]
}

proc sram_hold_guard {on} {
    set pins [sram_clock_pins]
    if {![llength $pins]} {
        error "sram_hold_guard: no SRAM clock pin found"
    }
    if {$on} {
        set_clock_uncertainty -hold [expr {10 + $::sram_hold_guard_ps}] $pins
    } else {
        unset_clock_uncertainty -hold $pins
    }
}
