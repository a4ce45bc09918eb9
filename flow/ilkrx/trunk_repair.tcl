# ============================================================================
# trunk_repair.tcl -- ilkrx repair route of the whole block after the clock
# trunk sessions
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/lib/clock_guides.tcl
source flow/ilkrx/setup.tcl
source flow/ilkrx/clock_trunk_route.tcl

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
# meet a signal net or a rule band (runs R27 and R28: three shorts on M6 and
# M7 that 60 iterations did not clear). The wires of every net named in a
# violation are then destroyed, and the route runs again; one such round
# follows each repair route. In a trial on R27's database this gave 0
# violations, and the two upper clock nets among them then left the rule
# report's pin access by 0.512 um, which the sessions of nets alone below
# take back (R27 record, section 4; R28 record, section 4). Routing again
# the signal nets within 2 um of the violations as well did not clear them
# in run R28. Returns the names of the nets destroyed.
proc destroy_violation_nets {block report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  close $file
  if {![llength $names]} {
    error "trunk repair: no net named in the violations of $report"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "trunk repair: net $name of $report has no wire"
    }
    odb::dbWire_destroy [$net getWire]
  }
  return $names
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Routing again the nets around a violation can take an upper clock net
# off the rule report's pin access, where it changes track through M5 (run
# R27: 0.192 um). So the stage runs, each in a session of its own: the
# repair route on the trunk_alone database, then sessions of nets alone
# on its result until no net is off the pin access (at most six), and, if
# one of them routed a net, the repair route once more and sessions after
# it again, up to three repair routes (run R28, section 4: that order on
# R27's database ended with 0 violations and a clean rule report). This
# script is the driver and, with TRUNK_REPAIR_STEP set, each step; the
# steps' output is part of this stage's log.

proc repair_route {block dir} {
  global route_iterations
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
      if {$violations == 0 || [llength $cleared] == 1 || $attempt == 8} {
        break
      }
      set nets [destroy_violation_nets $block $dir/trunk.drc.rpt]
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
  return $violations
}

proc run_step {step input output} {
  puts "trunk repair: step $step, $input to $output"
  set ::env(TRUNK_REPAIR_STEP) $step
  set ::env(TRUNK_REPAIR_INPUT) $input
  set ::env(TRUNK_REPAIR_OUTPUT) $output
  exec openroad -no_init -no_splash -exit flow/ilkrx/trunk_repair.tcl >@ stdout 2>@ stderr
  unset ::env(TRUNK_REPAIR_STEP)
}

proc read_count {path} {
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  file delete $path
  if {![regexp {^(\w+) (\d+)$} $text -> name value]} {
    error "trunk repair: unparsed count '$text' in $path"
  }
  return $value
}

set step [expr {[info exists ::env(TRUNK_REPAIR_STEP)] ? $::env(TRUNK_REPAIR_STEP) : "driver"}]

if {$step eq "route"} {
  open_stage $::env(TRUNK_REPAIR_INPUT)
  set_routing_layers -signal $signal_layers
  source $rules_tcl
  set violations [repair_route [ord::get_db_block] $dir]
  save_stage $::env(TRUNK_REPAIR_OUTPUT)
  set file [open build/flow/trunk_repair.count w]
  puts $file "violations $violations"
  close $file
} elseif {$step eq "alone"} {
  open_stage $::env(TRUNK_REPAIR_INPUT)
  set_routing_layers -signal $signal_layers
  source $rules_tcl
  lassign [route_clock_trunks_alone [ord::get_db_block] $rule_bands [lindex $clock_layers 0] 1.0 0.5 0.08 \
    2.0 {M2 M3 M4 M5} [list -output_drc $dir/trunk_repair_alone.drc.rpt -droute_end_iter $route_iterations \
                         -verbose 1 -no_pin_access]] \
    trunk_nets off_nets groups violations
  if {$off_nets > 0} {
    save_stage $::env(TRUNK_REPAIR_OUTPUT)
  }
  set file [open build/flow/trunk_repair.count w]
  puts $file "off $off_nets"
  close $file
} elseif {$step eq "driver"} {
  file delete build/flow/trunk_repair.count
  run_step route trunk_alone trunk_round
  set violations [read_count build/flow/trunk_repair.count]
  set routes 1
  for {set cycle 1} {1} {incr cycle} {
    set sessions 0
    for {set session 1} {1} {incr session} {
      run_step alone trunk_round trunk_round
      if {[read_count build/flow/trunk_repair.count] == 0} {
        break
      }
      if {$session == 6} {
        error "trunk repair: nets still off the pin access after six sessions of nets alone"
      }
      incr sessions
    }
    puts "trunk repair: $sessions sessions of nets alone after repair route $routes"
    if {$sessions == 0} {
      break
    }
    if {$routes == 3} {
      error "trunk repair: nets off the pin access after three repair routes"
    }
    run_step route trunk_round trunk_round
    set violations [read_count build/flow/trunk_repair.count]
    incr routes
  }
  file rename -force build/flow/trunk_round.odb build/flow/trunk.odb

  open_stage trunk
  set_routing_layers -signal $signal_layers
  source $rules_tcl
  check_antennas -report_file $dir/trunk.antenna.rpt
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
} else {
  error "trunk repair: unknown step $step"
}
