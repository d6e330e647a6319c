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
