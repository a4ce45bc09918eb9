# ============================================================================
# floorplan_pin_side.tcl -- deliberate test bug: pcs_valid on the south edge
# ============================================================================

read_db build/flow/gplace.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# The pin keeps its layer and x but moves from the north to the south edge
set bpin [lindex [[$block findBTerm pcs_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
lassign [list [$box xMin] [$box xMax]] x0 x1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $height}]

file delete build/flow/gplace.odb
write_db build/flow/gplace.odb
