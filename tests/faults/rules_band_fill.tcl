# ============================================================================
# rules_band_fill.tcl -- deliberate test bug: one metal fill shape in an M6 band
# ============================================================================

read_db build/flow/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M6]

# A 0.2 um square of fill in the middle of the first M6 band, mid-height
set text [read [open build/rules/ilkrx_rules.tcl]]
if {![regexp {\{M6\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s+\d+\}} $text -> y0 y1]} {
  error "rules_band_fill.tcl: no M6 band in build/rules/ilkrx_rules.tcl"
}
set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbFill_create $block 0 0 $layer [expr {$x - 100}] [expr {$y - 100}] [expr {$x + 100}] [expr {$y + 100}]

file delete build/flow/final.odb
write_db build/flow/final.odb
