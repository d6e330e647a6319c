# ----------------------------------------------------------------------
# bad_floorplan.tcl
# Scratch copy of the placed top with floorplan faults
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/top.tcl

read_db $out_dir/3_place.odb
set block [ord::get_db_block]

# Faults: a south engine turned R0, a cell moved over an engine, a pin
# moved to the wrong edge and one link of a top chain cut
set engine [$block findInst u_engine_5]
$engine setPlacementStatus PLACED
$engine setOrient R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
        set engine_box [[$block findInst u_engine_1] getBBox]
        $inst setLocation [expr {[$engine_box xMin] + 10000}] [expr {[$engine_box yMin] + 10000}]
        [$inst findITerm SI] disconnect
        break
    }
}

set bpin [lindex [[$block findBTerm vec_valid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 240}] 100000 [$die xMax] 100024

write_db $::env(TOP_CHECK_DB)
