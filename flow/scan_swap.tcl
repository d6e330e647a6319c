# ----------------------------------------------------------------------
# scan_swap.tcl
# Replace plain flops by their scan twins
# ----------------------------------------------------------------------

# scan_replace fails on ASAP7, so each DFFHQN is rebuilt as an SDFH of the
# same drive and name. SDFH keeps the D to QN relation of DFFHQN, and its
# SI to QN path inverts, which the chain stitching accounts for.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_term [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable_term connect $scan_enable_net
}

set swap_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> plain suffix]} continue
    if {![dict exists $scan_swap $plain]} {
        error "[$inst getName] is a $master_name, which has no scan twin"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster [dict get $scan_swap $plain]_$suffix]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swap_count
}

puts "scan_swap: $swap_count flops replaced by scan flops"
