# ============================================================================
# rules_band_pin.tcl -- deliberate test bug: pcs_valid pin in an M7 band
# ============================================================================

read_db build/flow/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M7]

# The pin moves up to M7, at the north edge in the middle of the first band
set text [read [open build/rules/ilkrx_rules.tcl]]
regexp {\{M7\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s+\d+\}} $text -> x0 x1
set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
set bpin [lindex [[$block findBTerm pcs_valid] getBPins] 0]
foreach box [$bpin getBoxes] {
  odb::dbBox_destroy $box
}
odb::dbBox_create $bpin $layer [expr {$x - 40}] [expr {[$die yMax] - 200}] [expr {$x + 40}] [$die yMax]

file delete build/flow/final.odb
write_db build/flow/final.odb
