# ============================================================================
# slvt_swap.tcl -- deliberate test bug: repair swaps freely to SLVT
# ============================================================================

read_db build/flow/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Standard cells other than taps, fill and decaps
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $name -> base flavour]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
  if {$flavour eq "SL"} {
    incr slvt
  } else {
    lappend cells [list $inst $base]
  }
}

# Swap to the SLVT twin until 40% of the cells are SLVT
set total [expr {[llength $cells] + $slvt}]
foreach cell $cells {
  if {$slvt >= 0.4 * $total} break
  lassign $cell inst base
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
puts "slvt_swap.tcl: $slvt of $total cells are SLVT"

# The database may be a link into another build, so it is replaced
file delete build/flow/final.odb
write_db build/flow/final.odb
