# ============================================================================
# route.tcl -- ilkrx global and detailed routing
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/lib/clock_guides.tcl
source flow/ilkrx/setup.tcl

set dir build/flow/reports
file mkdir $dir

# ROUTE_STEP picks the step: global writes groute.odb, detail reads it back
# and writes route.odb, so that the global route can be judged first.
set step $::env(ROUTE_STEP)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  open_stage cts
  set ::clock_tree_built 1
  read_sdc $sdc_func

  # Routing layers and band settings live outside the database
  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  source $rules_tcl

  # Without -allow_congestion the router stops with an error on overflow
  pin_access
  global_route -congestion_report_file $dir/groute.congestion.rpt -verbose
  tee -file $dir/groute.wires.rpt -quiet {report_wire_length -global_route -summary}

  # Repair on global-route parasitics. Each round legalizes the changed cells
  # and routes their nets again.
  estimate_parasitics -global_routing
  write_corner_timing groute_before_repair
  set_dont_use $repair_dont_use
  repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $dir/groute_repair_design.congestion.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $groute_setup_margin \
    -repair_tns $setup_repair_tns -max_iterations $setup_repair_moves -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $dir/groute_repair_timing.congestion.rpt
  global_connect
  check_placement -verbose

  estimate_parasitics -global_routing
  save_stage groute

  write_corner_timing groute
  write_stage_reports groute
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {$step eq "detail"} {
  open_stage groute
  if {![grt::have_routes]} {
    error "route: groute.odb holds no global route"
  }
  set_routing_layers -signal $signal_layers
  source $rules_tcl

  set block [ord::get_db_block]
  lassign [lift_clock_guides $block [lindex $clock_layers 0] [lindex $clock_layers 1] $rule_bands] \
    lifted_nets lifted_segments lifted_length lifted_jogs
  puts [format "route: %d clock nets, %d guide segments (%.1f um) lifted to the clock layers, %d moved out of a band" \
    $lifted_nets $lifted_segments $lifted_length $lifted_jogs]

  # The smallest decap is four sites wide, so the one- and two-site fillers
  # go in with them to close the narrower gaps.
  filler_placement [concat $decap_masters $filler_masters]
  global_connect

  detailed_route \
    -output_drc $dir/route.drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]

  # ASAP7 has no antenna rules, so the check must come out clean
  check_antennas -report_file $dir/route.antenna.rpt

  # The database and DEF are written ahead of extraction, which drops the
  # router's patches.
  save_stage route
  write_def build/flow/route.def

  tee -file $dir/route.wires.rpt -quiet {report_wire_length -detailed_route -summary}
  set file [open $dir/route.drc.count w]
  puts $file "router violations $violations"
  close $file
  puts "route: $violations router violations"

  # Timing on extracted parasitics, read for each corner
  set ::clock_tree_built 1
  read_sdc $sdc_func
  extract_kit_parasitics build/flow/route.spef {slow fast}
  write_corner_timing route
  write_stage_reports route
}
