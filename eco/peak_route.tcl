# ============================================================================
# peak_route.tcl -- detailed routing of the BUFFER_PEAK ECO
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/clock_guides.tcl
source flow/ilkrx/setup.tcl
source eco/settings.tcl

set round $::env(PEAK_ROUTE_ROUND)
set dir build/flow/reports
set block_input [dict get {1 peak_placed 2 peak_route1} $round]

open_stage $block_input
set_routing_layers -signal $signal_layers
source $rules_tcl
set block [ord::get_db_block]

# The first round routes the changed nets on the kept wiring of the block
# and stops early. Nets of the block that its violations name are then
# unrouted as well, and the second round routes them all to the end.
if {$round == 1} {
  detailed_route \
    -output_drc $dir/peak_route1.drc.rpt \
    -droute_end_iter $peak_first_round_iterations \
    -verbose 1
  save_stage peak_route1
  exit
}

set changed [split [string trim [read [set handle [open $dir/peak_changed_nets.txt]]]] "\n"]
close $handle
set report [open $dir/peak_route1.drc.rpt]
set named [dict create]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      dict set named $name 1
    }
  }
}
close $report

set unrouted {}
foreach name [dict keys $named] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || $name in $changed} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![clock_net_is_final $net]} {
    puts "eco: $name is an upper clock net in a violation and keeps its wiring"
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend unrouted $name
}
puts "eco: [dict size $named] nets named by the first round's violations, [llength $unrouted] more unrouted"

detailed_route \
  -output_drc $dir/peak.drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $dir/peak.antenna.rpt

save_stage peak

set handle [open $dir/peak_unrouted_nets.txt w]
puts $handle [join [lsort $unrouted] "\n"]
close $handle
set handle [open $dir/peak.summary.rpt a]
puts $handle [format "%-24s %8d" "neighbours rerouted" [llength $unrouted]]
puts $handle [format "%-24s %8d" "router violations" $violations]
close $handle
puts "eco: [llength $unrouted] neighbouring nets rerouted, $violations router violations"
