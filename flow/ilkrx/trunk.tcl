# ============================================================================
# trunk.tcl -- ilkrx upper clock tree routed on M6 and M7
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
set step $::env(TRUNK_STEP)

# ----------------------------------------------------------------------------
# Trunk passes
# ----------------------------------------------------------------------------

# One pass routes every upper clock net, with windows that reach half of
# the rule report's pin access; the windows of two pins of one net keep
# trunk_gap apart, and so do the windows of a clock gate's pins on two such
# nets (CLK and GCLK). Pin access comes from the ECO's detailed route.
#
# The nets that borrow another net's window are not routed again with
# smaller windows: such a second pass (runs R25 to R27) moved none of them
# inside, took about 1.5 hours, and left shorts that the repair route could
# not clear (R27 record). The sessions of nets alone below route again, in
# groups of their own, the nets whose lower-layer wiring leaves the rule
# report's pin access.
if {$step eq "pass"} {
  open_stage eco
  set_routing_layers -signal $signal_layers
  source $rules_tcl
  set block [ord::get_db_block]

  set trunk_reaches {0.5}
  set trunk_gap 0.08
  lassign [route_clock_trunks $block $rule_bands [lindex $clock_layers 0] $trunk_reaches $trunk_gap \
    {M2 M3 M4 M5} [list -output_drc $dir/trunk_pass.drc.rpt -droute_end_iter $route_iterations \
                     -verbose 1 -no_pin_access] {ICG*}] \
    trunk_nets routes nets_left pass_violations
  puts "trunk: $trunk_nets clock nets, $routes detailed routes, $nets_left nets still off their windows"

  save_stage trunk_pass
}

# ----------------------------------------------------------------------------
# Nets alone
# ----------------------------------------------------------------------------

# Nets whose lower-layer wiring still leaves the rule report's pin access of
# 1 um go once more with the first pass's windows, in groups whose spans
# (pins grown by 2 um) keep clear of each other's windows. Each session
# routes one group, and make runs sessions until no net is left (run R15:
# 14 nets in six sessions). The session writes its counts for make.
if {$step eq "alone"} {
  open_stage trunk_alone
  set_routing_layers -signal $signal_layers
  source $rules_tcl
  set block [ord::get_db_block]

  lassign [route_clock_trunks_alone $block $rule_bands [lindex $clock_layers 0] 1.0 0.5 0.08 2.0 \
    {M2 M3 M4 M5} [list -output_drc $dir/trunk_alone.drc.rpt -droute_end_iter $route_iterations \
                     -verbose 1 -no_pin_access]] \
    trunk_nets off_nets groups violations
  if {$off_nets > 0} {
    save_stage trunk_alone
  }
  set file [open build/flow/trunk_alone.count w]
  puts $file "off $off_nets groups $groups violations $violations"
  close $file
  puts "trunk: $off_nets of $trunk_nets nets off the pin access, $groups groups, first group routed with\
    $violations router violations"
}

# The repair route of the whole block that follows these sessions is
# flow/ilkrx/trunk_repair.tcl.
