# ============================================================================
# peak_route.tcl -- detailed routing of the BUFFER_PEAK ECO
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/clock_guides.tcl
source flow/ilkrx/setup.tcl
source eco/settings.tcl

# Rounds of one routing, each saved as NAME1, NAME2 and so on
set round $::env(PEAK_ROUTE_ROUND)
set routing $::env(PEAK_ROUTE_NAME)
set dir build/flow/reports
set block_input [expr {$round == 1 ? $::env(PEAK_ROUTE_INPUT) : "$routing[expr {$round - 1}]"}]

open_stage $block_input
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $rules_tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The first round routes the changed nets on the kept wiring of the block
# and stops early, since the router does not take up the kept wires that
# block them. Each later round first unroutes every net that the last
# round's violations name. A round stops after a set number of iterations,
# because the router's later iterations rip up wide regions of the kept
# wiring: on the first trial the violations fell from 74 to 2 in 21
# iterations and rose to 191 by the 64th.
set iterations $peak_later_round_iterations
set unrouted {}
if {$round == 1} {
  set iterations $peak_first_round_iterations
} else {
  set report [open $dir/$routing[expr {$round - 1}].drc.rpt]
  set named [dict create]
  set boxes {}
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line \
           -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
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

  # From the third round on, every net with a pin on a cell near a
  # violation is unrouted too, since a violation that two rounds of its own
  # nets left in place sits among pins that the kept wiring around it
  # blocks (one short stayed through four rounds on the first trial).
  if {$round >= 3} {
    set reach [expr {int($peak_violation_reach * $dbu)}]
    foreach box $boxes {
      lassign [lmap value $box { expr {int($value * $dbu)} }] x0 y0 x1 y1
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMax] < $x0 - $reach || [$cell xMin] > $x1 + $reach
            || [$cell yMax] < $y0 - $reach || [$cell yMin] > $y1 + $reach} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
            dict set named [$net getName] 1
          }
        }
      }
    }
  }

  # The router routes every net that has a guide, and the release's nets
  # have none, so an unrouted net of the release gets a guide over the box of
  # its pins on M1 to M5, widened by two global-routing cells. Without them
  # the first trial left 195 nets open without a router violation.
  set gcell [expr {int(0.57 * $dbu)}]
  set guide_layers [lmap name {M1 M2 M3 M4 M5} { $tech findLayer $name }]
  foreach name [dict keys $named] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![clock_net_is_final $net]} {
      puts "eco: $name is an upper clock net in a violation and keeps its wiring"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]]} {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set x0 [expr {max(0, ([lindex $xs 0] / $gcell - 2) * $gcell)}]
      set y0 [expr {max(0, ([lindex $ys 0] / $gcell - 2) * $gcell)}]
      set x1 [expr {([lindex $xs end] / $gcell + 3) * $gcell}]
      set y1 [expr {([lindex $ys end] / $gcell + 3) * $gcell}]
      foreach layer $guide_layers via_layer [concat [lrange $guide_layers 1 end] [lindex $guide_layers end-1]] {
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
    }
    lappend unrouted $name
  }
  puts "eco: [dict size $named] nets in the last round's violations, [llength $unrouted] unrouted"
}

detailed_route \
  -output_drc $dir/$routing$round.drc.rpt \
  -droute_end_iter $iterations \
  -verbose 1
set violations [drt::detailed_route_num_drvs]

# Nets of two pins or more left with no wiring count as violations
set unwired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  puts "eco: [llength $unwired] nets without wiring: [lrange $unwired 0 9]"
  set report [open $dir/$routing$round.drc.rpt a]
  foreach name $unwired {
    puts $report "violation type: No wiring\n\tsrcs: net:$name"
  }
  close $report
  incr violations [llength $unwired]
}
check_antennas -report_file $dir/$routing$round.antenna.rpt
save_stage $routing$round

set handle [open $dir/$routing$round.unrouted.txt w]
puts $handle [join [lsort $unrouted] "\n"]
close $handle
set handle [open $dir/$routing$round.drc.count w]
puts $handle $violations
close $handle
puts "eco: round $round, [llength $unrouted] nets unrouted, $violations router violations"
