# ============================================================================
# trunk_repair.tcl -- ilkrx repair route of the whole block after the clock
# trunk sessions
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/ilkrx/setup.tcl

set dir build/flow/reports
file mkdir $dir

# The trunk sessions hold every other net as special wiring, against which
# the router checks no corner spacing (run R10: 16 markers on M2 and M3), so
# one more detailed route of the whole block, with every net on its own
# routing, finds and clears them. It runs in a session of its own: run in
# the session of the passes, it dropped the wires of the nets that had been
# held.
#
# The trunk sessions clear the guides of every net that they hold as special
# wiring, and only the clock nets that they route get guides back (R26's
# trunk_alone database: 62,057 of 62,249 routed nets without a guide). A
# net whose wire is destroyed below is routed again from its guides, so each
# net without a guide takes back its guides from the ECO's database, whose
# wires the held nets still have, and the route stops
# if a net is left without one. The ECO's database is not among the inputs
# of this stage's stamp; it reaches the stage through the trunk_alone
# database, which is made from it.
proc restore_eco_guides {block eco_path} {
  set tech [[$block getDataBase] getTech]
  set eco_db [odb::dbDatabase_create]
  odb::read_db $eco_db $eco_path
  set eco_block [[$eco_db getChip] getBlock]
  set restored 0
  set guides 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getGuides]] > 0} {
      continue
    }
    set eco_net [$eco_block findNet [$net getName]]
    if {$eco_net eq "NULL"} {
      error "trunk repair: net [$net getName] is not in $eco_path"
    }
    foreach guide [$eco_net getGuides] {
      set layer [$tech findLayer [[$guide getLayer] getName]]
      set via_layer [$guide getViaLayer]
      if {$via_layer ne "NULL"} {
        set via_layer [$tech findLayer [$via_layer getName]]
      }
      set box [$guide getBox]
      odb::dbGuide_create $net $layer $via_layer \
        [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]
      incr guides
    }
    incr restored
  }
  odb::dbDatabase_destroy $eco_db

  set missing {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "trunk repair: [llength $missing] routed nets without guides, e.g. [lrange $missing 0 4]"
  }
  puts "trunk repair: $guides guides of $restored nets taken from $eco_path"
}

# The route can still stop with DRT-1231 on a pin of a net that it did not
# have to touch: the router finds no access point of the pin in the worker
# that holds the end of the net's wire on it (run R27). The wire of that net
# is then destroyed, so that the router routes it again from its guides,
# and the route runs again, at most eight times. A route that stops for any
# other reason, or leaves a net without its wire, stops the stage.
proc routed_net_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc destroy_pin_net_wire {block pin} {
  if {[string match "PIN/*" $pin]} {
    set bterm [$block findBTerm [string range $pin 4 end]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  } else {
    set split [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "trunk repair: no routed net found for pin $pin"
  }
  odb::dbWire_destroy [$net getWire]
  return [$net getName]
}

# A route that ends with violations leaves them where the upper clock nets,
# which the trunk sessions routed on M6 and M7 around nets held in place,
# meet a signal net or a rule band (run R27: three shorts on M6 and M7 that
# 60 iterations did not clear). The wires of the nets that can move without
# leaving the rule are then destroyed, and the route runs again: every
# signal net named in a violation, every signal net with an M6 or M7 guide
# within reroute_margin of one, and every clock net named in a violation
# whose pins lie within the rule report's pin access (1 um) of one another
# in x and y, so that wiring between them is pin access. Other clock nets
# keep their wires. Returns the names of the nets destroyed.
set reroute_margin 2.0
proc destroy_violation_nets {block report margin_um} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set access [expr {round(1.0 * $dbu)}]
  set names {}
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
        [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    }
  }
  close $file
  if {![llength $boxes]} {
    error "trunk repair: no violation read from $report"
  }

  set destroyed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set named [expr {[lsearch -exact $names [$net getName]] >= 0}]
    if {[$net getSigType] eq "CLOCK"} {
      if {!$named} {
        continue
      }
      set box [$net getTermBBox]
      if {[$box dx] >= $access || [$box dy] >= $access} {
        continue
      }
    } elseif {!$named} {
      set near 0
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni {M6 M7}} {
          continue
        }
        set guide_box [$guide getBox]
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$guide_box xMin] <= $x1 && [$guide_box xMax] >= $x0 && [$guide_box yMin] <= $y1 \
                && [$guide_box yMax] >= $y0} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
      if {!$near} {
        continue
      }
    }
    odb::dbWire_destroy [$net getWire]
    lappend destroyed [$net getName]
  }
  return $destroyed
}

open_stage trunk_alone
set_routing_layers -signal $signal_layers
source $rules_tcl
set block [ord::get_db_block]
restore_eco_guides $block build/flow/eco.odb

set rerouted {}
set cleared {}
for {set attempt 1} {1} {incr attempt} {
  set routed [routed_net_count $block]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $dir/trunk.drc.rpt -droute_end_iter $route_iterations \
                       -verbose 1 -no_pin_access} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    set violations [drt::detailed_route_num_drvs]
    if {$violations == 0 || [llength $cleared] == 2 || $attempt == 8} {
      break
    }
    set nets [destroy_violation_nets $block $dir/trunk.drc.rpt $reroute_margin]
    lappend cleared [llength $nets]
    puts "trunk repair: route $attempt ended with $violations violations; wires of [llength $nets] nets\
      destroyed: [join $nets {, }]"
    continue
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    error "trunk repair: detailed route stopped: $message"
  }
  if {$attempt == 8} {
    error "trunk repair: DRT-1231 on $pin in route $attempt, after routing again [join $rerouted {, }]"
  }
  if {[routed_net_count $block] != $routed} {
    error "trunk repair: the stopped route left [routed_net_count $block] of $routed nets with a wire"
  }
  set net_name [destroy_pin_net_wire $block $pin]
  lappend rerouted $net_name
  puts "trunk repair: route $attempt stopped with DRT-1231 on $pin; wire of net $net_name destroyed"
}
puts "trunk repair: $attempt routes; nets routed again after DRT-1231: [llength $rerouted]\
  ([join $rerouted {, }]); nets routed again for violations: [join $cleared { and }]"
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $dir/trunk.antenna.rpt

save_stage trunk
write_def build/flow/trunk.def
set file [open $dir/trunk.drc.count w]
puts $file "router violations $violations"
close $file
puts "trunk: $violations router violations"

# Timing
set ::clock_tree_built 1
read_sdc $sdc_func
extract_kit_parasitics build/flow/trunk.spef {slow fast}
write_corner_timing trunk
