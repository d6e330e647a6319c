# ----------------------------------------------------------------------
# faults.tcl
# Faulty scratch databases for the layout checks
# ----------------------------------------------------------------------

set fault $::env(FAULT)
read_db $::env(FAULT_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

switch -- $fault {

    slvt {
        # Two logic cells in five swapped to their SLVT masters (40%)
        read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
        set index 0
        set swapped 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            if {[incr index] % 5 >= 2} continue
            set name [regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL]
            set twin [$db findMaster $name]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
        puts "faults: $swapped cells swapped to SLVT"
    }

    area {
        # The logic grown by 1,000 um2 of BUFx16f cells, as from a larger RTL
        set master [$db findMaster BUFx16f_ASAP7_75t_L]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set count [expr {int(ceil(1000.0 / $area))}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master fault_buffer_$index
        }
        puts "faults: $count buffers of [format %.3f $area] um2 added"
    }

    layer {
        # One routed signal net moved onto M7 and another onto M8
        set moved 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
                || [llength [$net getITerms]] == 0} continue
            lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
            set layer_name [lindex {M7 M8} $moved]
            odb::dbWire_destroy [$net getWire]
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
            $encoder addPoint $x $y
            $encoder addPoint $x [expr {$y + 2 * $dbu}]
            $encoder end
            puts "faults: [$net getName] rerouted on $layer_name"
            if {[incr moved] == 2} break
        }
    }

    clock {
        # Four buffers inserted in front of the clock pin of one bank input
        # register, so that it is clocked later than the rest
        set flop NULL
        set net [[$block findBTerm bank_wr_en] getNet]
        while {$flop eq "NULL"} {
            set next NULL
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    set flop $inst
                    break
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { set next [$out getNet] }
                }
            }
            if {$flop ne "NULL"} break
            if {$next eq "NULL"} { error "no register behind bank_wr_en" }
            set net $next
        }
        set clock_pin [$flop findITerm CLK]
        set clock_net [$clock_pin getNet]
        $clock_pin disconnect
        set master [$db findMaster BUFx2_ASAP7_75t_L]
        lassign [$flop getLocation] x y
        set previous $clock_net
        for {set index 0} {$index < 4} {incr index} {
            set buffer [odb::dbInst_create $block $master fault_clock_buffer_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $previous
            set previous [odb::dbNet_create $block fault_clock_net_$index]
            $previous setSigType CLOCK
            [$buffer findITerm Y] connect $previous
        }
        $clock_pin connect $previous
        puts "faults: four buffers in front of [$flop getName]/CLK"
    }

    default {
        error "unknown fault $fault"
    }
}

write_db $::env(FAULT_OUT)
