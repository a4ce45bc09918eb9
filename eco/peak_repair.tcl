# ============================================================================
# peak_repair.tcl -- timing repair of the routed BUFFER_PEAK ECO
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/ilkrx/setup.tcl
source eco/settings.tcl

open_stage peak_routed
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $rules_tcl

set block [ord::get_db_block]
set dir build/flow/reports

set ::clock_tree_built 1
read_sdc $sdc_func
extract_kit_parasitics build/flow/peak_routed.spef {slow fast}
write_corner_timing peak_routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

set new_cells [dict create]
set handle [open $dir/peak_new_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set new_cells $name 1
}
close $handle

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $repair_dont_use
repair_design
repair_timing -setup -setup_margin $peak_setup_margin -repair_tns $eco_setup_repair_tns \
  -max_iterations $eco_setup_repair_moves -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $peak_hold_margin -verbose
write_corner_timing peak_repair

# A cell of the release keeps its place. One that the repair gave a wider
# master keeps it where the row leaves room on its right, a site more where
# either neighbour is padded, and takes its own master back otherwise. A
# change of flavour keeps the width. (Held as dont_touch instead, the
# release's cells stopped repair_design with RSZ-3006 at the first net that
# one of them loads. Taking every resized cell back cost 67 ps of setup.)
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set padded [dict create]
foreach name $rule_padding_masters {
  dict set padded $name 1
}
proc room_right {inst master} {
  global rows padded site_width
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] + [$master getWidth]}]
  if {[dict exists $padded [$master getName]]} {
    incr x1 $site_width
  }
  foreach other [dict get $rows [$box yMin]] {
    lassign $other ox0 ox1 other_inst
    if {$other_inst eq $inst || $ox1 <= [$box xMin]} {
      continue
    }
    set limit $ox0
    if {[dict exists $padded [[$other_inst getMaster] getName]]} {
      set limit [expr {$ox0 - $site_width}]
    }
    if {$x1 > $limit} {
      return 0
    }
  }
  return 1
}

proc take_back_widened {} {
  global cells_before new_cells kept reverted rows
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict exists $new_cells $name] || $inst in $kept} {
      continue
    }
    set master_before [[ord::get_db] findMaster [dict get $cells_before $name]]
    set master [$inst getMaster]
    if {$master eq $master_before || [$master getWidth] == [$master_before getWidth]} {
      continue
    }
    if {[$master getWidth] > [$master_before getWidth] && [room_right $inst $master]} {
      lappend kept $inst
      continue
    }
    $inst swapMaster $master_before
    lappend reverted $inst
  }
}

set reverted {}
set kept {}
take_back_widened
puts "eco: [llength $kept] resized cells of the release kept in place:\
  [lmap inst $kept { string cat [$inst getName] / [[$inst getMaster] getName] }]"
puts "eco: [llength $reverted] cells of the release took their own master back:\
  [lmap inst $reverted { string cat [$inst getName] / [[$inst getMaster] getName] }]"
write_corner_timing peak_repair_reverted

# A second setup repair works round the cells taken back, which it may not
# resize again
if {[llength $reverted]} {
  foreach inst $reverted {
    $inst setDoNotTouch 1
  }
  if {[catch {repair_timing -setup -setup_margin $peak_setup_margin -repair_tns $eco_setup_repair_tns \
                -max_iterations $eco_setup_repair_moves -skip_buffer_removal -verbose} message]} {
    puts "eco: second setup repair stopped: $message"
  }
  foreach inst $reverted {
    $inst setDoNotTouch 0
  }
  take_back_widened
  write_corner_timing peak_repair_second
}

# ----------------------------------------------------------------------------
# Legalization and guides
# ----------------------------------------------------------------------------

set placed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict exists $new_cells $name]} {
    dict set placed $name 1
  }
}
set positions [dict create]
dict for {name flag} $placed {
  set inst [$block findInst $name]
  dict set positions $name [list [$inst getLocation] [$inst getOrient]]
}
set locked {}
source $rules_tcl
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, and every net of a cell that the repair resized
# or the legalization moved, are routed again.
set moved_nets [dict create]
dict for {name position} $positions {
  set inst [$block findInst $name]
  if {$position ne [list [$inst getLocation] [$inst getOrient]]
      || ([dict exists $cells_before $name] && [dict get $cells_before $name] ne [[$inst getMaster] getName])} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set moved_nets [$net getName] 1
      }
    }
  }
}
foreach inst $kept {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set moved_nets [$net getName] 1
    }
  }
}
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]
      || [dict exists $moved_nets $name]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Each net routed again gets a guide over the box of its pins on M1 to M5,
# widened by two global-routing cells. With an incremental global route
# here, the router found 9,759 nets of the block whose guides missed a pin
# and stopped (checkConnectivity).
set gcell [expr {int(0.57 * [$block getDbUnitsPerMicron])}]
set guide_layers [lmap name {M1 M2 M3 M4 M5} { [ord::get_db_tech] findLayer $name }]
foreach name $changed {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    continue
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

filler_placement [concat $decap_masters $filler_masters]
global_connect
save_stage peak_repaired

set handle [open $dir/peak_repair_cells.txt w]
puts $handle [join [lsort [dict keys $placed]] "\n"]
close $handle
set handle [open $dir/peak_repair_nets.txt w]
puts $handle [join [lsort $changed] "\n"]
close $handle
puts "eco: repair placed [dict size $placed] cells and changed [llength $changed] nets"
