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
# trunk_alone database: 62,057 of 62,249 routed nets without a guide). The
# router cannot route a net again without its guides: in run R26 this route
# stopped with DRT-1231 on a pin of the first such net that it had to
# reroute. The held nets' wires are still the ECO's, so each net without a
# guide takes back its guides from the ECO's database, and the route stops
# if a net is left without one. The ECO's database is not among the inputs
# of this stage's stamp; it reaches the stage through the trunk_alone
# database, which is made from it. flow/ilkrx/trunk.tcl still holds an
# older copy of this route, without the guides, under TRUNK_STEP=repair;
# make does not run it.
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

open_stage trunk_alone
set_routing_layers -signal $signal_layers
source $rules_tcl
restore_eco_guides [ord::get_db_block] build/flow/eco.odb

detailed_route -output_drc $dir/trunk.drc.rpt -droute_end_iter $route_iterations -verbose 1 \
  -no_pin_access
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
