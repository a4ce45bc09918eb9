# ============================================================================
# clock_first.tcl -- upper clock nets routed ahead of the signal nets
# ============================================================================

# Experiment on a global-routed database (build/flow/groute.odb). Step
# "first" lifts the clock guides as the route stage does, inserts the
# fillers, and routes only the clock nets above the final level, with M2 to
# M5 blocked outside their pin windows and every other net set aside as a
# special net without guides. Step "rest" reads that database in a session
# of its own and routes the whole block, the clock nets keeping their routes
# as initial routing. Pin access comes from the global route stage: the
# router's own stops with DRT-0300 on the nets set aside.

source flow/lib/kit.tcl
source flow/lib/clock_guides.tcl
source flow/ilkrx/setup.tcl
source flow/ilkrx/clock_trunk_route.tcl

set dir build/flow/reports
file mkdir $dir
set step $::env(FIRST_STEP)

if {$step eq "first"} {
  open_stage groute
  set_routing_layers -signal $signal_layers
  source $rules_tcl
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  lift_clock_guides $block [lindex $clock_layers 0] [lindex $clock_layers 1] $rule_bands
  filler_placement [concat $decap_masters $filler_masters]
  global_connect

  # Set aside every net but the upper clock nets
  set trunks {}
  set set_aside {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![clock_net_is_final $net]} {
      lappend trunks $net
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    lappend set_aside $net $guides
    $net clearGuides
    $net setSpecial
  }

  # Lower layers blocked outside the windows
  set windows {}
  set channels {}
  foreach net $trunks {
    lassign [trunk_regions $net $rule_bands [lindex $clock_layers 0] [expr {round(0.5 * $dbu)}] \
      [expr {round(0.08 * $dbu)}] $dbu] net_windows net_channels
    lappend windows {*}$net_windows
    lappend channels {*}$net_channels
  }
  set area [$block getDieArea]
  set area [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  set blocked [trunk_blocked_area $area $windows]
  set blocked_top [trunk_blocked_area $area [concat $windows $channels]]
  set blockages {}
  foreach layer_name {M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    foreach box [expr {$layer_name eq "M5" ? $blocked_top : $blocked}] {
      set blockage [odb::dbObstruction_create $block $layer {*}$box]
      $blockage setEffectiveWidth [$layer getWidth]
      lappend blockages $blockage
    }
  }
  puts "clock first: [llength $trunks] nets, [llength $windows] windows, [expr {[llength $set_aside] / 2}] nets set aside, [llength $blockages] blockages"

  detailed_route -output_drc $dir/first.drc.rpt -droute_end_iter $route_iterations -verbose 1 \
    -no_pin_access
  puts "clock first: [drt::detailed_route_num_drvs] violations"

  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach {net guides} $set_aside {
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
  }
  save_stage first
}

if {$step eq "rest"} {
  open_stage first
  set_routing_layers -signal $signal_layers
  source $rules_tcl
  detailed_route -output_drc $dir/rest.drc.rpt -droute_end_iter $route_iterations -verbose 1
  puts "clock first, rest: [drt::detailed_route_num_drvs] violations"
  save_stage rest
}
