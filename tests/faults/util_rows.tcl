# ============================================================================
# util_rows.tcl -- deliberate test bug: floorplan core cut at the top
# ============================================================================

read_db build/flow/floorplan.odb
set block [ord::get_db_block]

# Rows of the ten top heights are removed, and the core ends below them
set heights [lsort -integer -decreasing -unique [lmap row [$block getRows] {
  lindex [$row getOrigin] 1
}]]
set cut [lrange $heights 0 9]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] in $cut} {
    odb::dbRow_destroy $row
  }
}
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [lindex $cut end]]

file delete build/flow/floorplan.odb
write_db build/flow/floorplan.odb
