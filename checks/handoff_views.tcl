# ============================================================================
# handoff_views.tcl -- die and core of the routed database
# ============================================================================

foreach name {VIEWS_DB VIEWS_OUT} {
  if {![info exists ::env($name)]} {
    error "handoff_views.tcl: $name is not set"
  }
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "handoff_views.tcl: $::env(VIEWS_DB) holds no block"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set file [open $::env(VIEWS_OUT) w]
puts $file "dbu [$block getDbUnitsPerMicron]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $file

puts "handoff_views.tcl: done"
