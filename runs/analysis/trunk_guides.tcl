# ============================================================================
# trunk_guides.tcl -- routing guides of the clock nets above the final level
# ============================================================================

# Writes one line for each guide of each clock net above the final level:
#   guide NET LAYER X0 Y0 X1 Y1
# Usage: GUIDE_DB=build/flow/eco.odb GUIDE_OUT=FILE openroad -exit trunk_guides.tcl

source flow/lib/clock_guides.tcl
foreach name {GUIDE_DB GUIDE_OUT} {
  if {![info exists ::env($name)]} {
    error "trunk_guides.tcl: $name is not set"
  }
}
read_db $::env(GUIDE_DB)
set block [ord::get_db_block]
set file [open $::env(GUIDE_OUT) w]
set nets 0
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [clock_net_is_final $net]} {
    continue
  }
  incr nets
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $file "guide [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr guides
  }
}
close $file
if {!$guides} {
  error "trunk_guides.tcl: the clock nets above the final level have no guides in $::env(GUIDE_DB)"
}
puts "trunk_guides: $nets nets, $guides guides"
