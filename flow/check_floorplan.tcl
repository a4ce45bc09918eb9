# ============================================================================
# check_floorplan.tcl -- placed ilkrx against its floorplan and scan targets
# ============================================================================

source flow/ilkrx/setup.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization  48.0
set utilization_window  0.5
set target_aspect       4.0
set aspect_window       0.05
set target_macro_count  9
set target_orientation  MY
set lane_pin_distance   14.0
set lower_region_floor  16.0
set target_signal       M2-M7
set target_clock        {M6 M7}
set target_supply_pins  M9
set target_chains       16
set target_length_range 1
set pin_sides {
  pcs_*      north  M5
  seg_*      south  M5
  clk        south  M5
  fc_*       west   M4
  apb_*      west   M4
  rst_n      west   M4
  presetn    west   M4
  pclk       west   M4
  scan_*     east   M4
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set cell_property [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find $block macro_area_um2]
check {$cell_property ne "NULL" && $macro_property ne "NULL"} "floorplan areas recorded"
if {$cell_property ne "NULL" && $macro_property ne "NULL"} {
  set utilization [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) \
    / ($core_width * $core_height)}]
  check {abs($utilization - $target_utilization) <= $utilization_window} \
    [format "floorplan utilization %.2f%% (target %.1f%%)" $utilization $target_utilization]
}
set aspect [expr {$core_width / $core_height}]
check {abs($aspect - $target_aspect) <= $aspect_window} \
  [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# Cells, taps and macros over the core
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info utilization now %.1f%%" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
check {[llength $macros] == $target_macro_count} "[llength $macros] $macro_master macros"

set expected_order {lane0 lane1 lane2 lane3 flags lane4 lane5 lane6 lane7}
set found_order {}
foreach inst $macros {
  if {[string match *flags* [$inst getName]]} {
    lappend found_order flags
  } elseif {[regexp {lane\D*(\d+)} [$inst getName] -> lane]} {
    lappend found_order lane$lane
  } else {
    lappend found_order [$inst getName]
  }
}
check {$found_order eq $expected_order} "macro order west to east: $found_order"

set pitch [expr {$core_width / $target_macro_count}]
set slot 0
set row_y {}
foreach inst $macros {
  set box [$inst getBBox]
  set centre [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - [um [$core xMin]]}]
  set expected [expr {($slot + 0.5) * $pitch}]
  check {[$inst getOrient] eq $target_orientation} "[$inst getName] orientation [$inst getOrient]"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] fixed"
  check {abs($centre - $expected) <= 0.1} \
    [format "%s centre %.2f um, pitch slot %.2f um" [$inst getName] $centre $expected]
  lappend row_y [$box yMin]
  incr slot
}
check {[llength [lsort -unique $row_y]] == 1} "macros in one row"

if {[llength $macros] > 0} {
  set box [[lindex $macros 0] getBBox]
  set lower [expr {[um [$box yMin]] - $macro_halo_y - [um [$core yMin]]}]
  set upper [expr {[um [$core yMax]] - [um [$box yMax]] - $macro_halo_y}]
  check {$lower >= $lower_region_floor} [format "region below the macros %.2f um" $lower]
  check {$upper > 0} [format "region above the macros %.2f um" $upper]
}

# ----------------------------------------------------------------------------
# Macro halos
# ----------------------------------------------------------------------------

check {$macro_halo_x > 0 && $macro_halo_y > 0} "macro halo $macro_halo_x x $macro_halo_y um"
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc overlaps {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
set rows_inside 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    incr rows_inside [overlaps [$row getBBox] $keepout]
  }
}
check {$rows_inside == 0} "$rows_inside rows inside a macro halo"

# After global placement the cells are not on their rows yet, so the rows
# alone keep the halos clear. Cells are judged once they are legalized.
set row_spans {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict lappend row_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
}
set off_row 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $row_spans [$box yMin]]} {
    foreach span [dict get $row_spans [$box yMin]] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    incr off_row
  }
}
if {$off_row > 0} {
  puts "note $off_row cells are off their rows (not legalized), so cells in halos are not judged"
} else {
  set cells_inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach keepout $keepouts {
      incr cells_inside [overlaps [$inst getBBox] $keepout]
    }
  }
  check {$cells_inside == 0} "$cells_inside cells inside a macro halo"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side none
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      }
      return [list $side $layer $box]
    }
  }
  return {none none NULL}
}

set wrong_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  lassign [pin_place $bterm] side layer box
  set expected {}
  foreach {pattern expected_side expected_layer} $pin_sides {
    if {[string match $pattern $name]} {
      set expected [list $expected_side $expected_layer]
      break
    }
  }
  if {$expected ne [list $side $layer]} {
    lappend wrong_pins "$name ($side $layer, wanted [join $expected { }])"
  }
}
check {[llength $wrong_pins] == 0} "$signal_pins signal pins on their sides and layers [lrange $wrong_pins 0 4]"

# Bands as the database holds them, from the rule settings of its floorplan
set in_band {}
set band_count 0
foreach obstruction [$block getObstructions] {
  set band [$obstruction getBBox]
  if {[[$band getTechLayer] getName] ni {M6 M7}} {
    continue
  }
  incr band_count
  set keepout [list [$band xMin] [$band yMin] [$band xMax] [$band yMax]]
  foreach bterm [$block getBTerms] {
    lassign [pin_place $bterm] side layer box
    if {$box ne "NULL" && [[$bterm getNet] getSigType] ni {POWER GROUND} && [overlaps $box $keepout]} {
      lappend in_band [$bterm getName]
    }
  }
}
check {$band_count > 0} "$band_count reserved band blockages"
check {[llength $in_band] == 0} "[llength $in_band] pins in a reserved band [lrange $in_band 0 4]"

# Port names with or without escaped brackets
set ports_by_name {}
foreach bterm [$block getBTerms] {
  dict set ports_by_name [string map {\\ {}} [$bterm getName]] $bterm
}
proc pin_x {name} {
  set box [lindex [pin_place [dict get $::ports_by_name $name]] 2]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Lane order and distance from each lane macro
set lane_macros {}
foreach inst $macros {
  if {[regexp {lane\D*(\d+)} [$inst getName] -> lane]} {
    dict set lane_macros $lane $inst
  }
}
set previous_east -1
set order_ok 1
for {set lane 0} {$lane < 8} {incr lane} {
  set positions [list [pin_x "pcs_ctrl\[$lane\]"]]
  for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
    lappend positions [pin_x "pcs_data\[$bit\]"]
  }
  set west [tcl::mathfunc::min {*}$positions]
  set east [tcl::mathfunc::max {*}$positions]
  if {$west <= $previous_east} {
    set order_ok 0
  }
  set previous_east $east
  if {[dict exists $lane_macros $lane]} {
    set box [[dict get $lane_macros $lane] getBBox]
    set distance [um [expr {abs(($west + $east) / 2 - ([$box xMin] + [$box xMax]) / 2)}]]
    check {$distance <= $lane_pin_distance} \
      [format "lane %d macro %.2f um from the middle of its input pins" $lane $distance]
  }
}
check {$order_ok} "pcs_* pins in lane order, word 0 at the west end"

set previous_east -1
set order_ok 1
for {set lane 0} {$lane < 8} {incr lane} {
  set positions {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
    lappend positions [pin_x "seg_data\[$bit\]"]
  }
  if {[tcl::mathfunc::min {*}$positions] <= $previous_east} {
    set order_ok 0
  }
  set previous_east [tcl::mathfunc::max {*}$positions]
}
check {$order_ok} "seg_data pins in lane order, lane 0 at the west end"

set clock_x [pin_x clk]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
check {abs($clock_x - $middle) <= $dbu} [format "clk pin %.2f um from the middle of the south edge" [um [expr {abs($clock_x - $middle)}]]]
set west_side 0
set east_side 0
set outside 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match seg_* $name] || [string match seg_data* $name]} {
    continue
  }
  set x [pin_x [string map {\\ {}} $name]]
  if {abs($x - $middle) > $pitch * $dbu / 2} {
    incr outside
  } elseif {$x < $clock_x} {
    incr west_side
  } else {
    incr east_side
  }
}
check {$outside == 0 && $west_side > 0 && $east_side > 0} \
  "segment sideband pins around clk: $west_side west, $east_side east, $outside away from the middle"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Whether a net reaches the scan_en port through buffers only
set enable_nets {}
proc from_scan_enable {net} {
  set name [$net getName]
  if {[dict exists $::enable_nets $name]} {
    return [dict get $::enable_nets $name]
  }
  set reached 0
  foreach bterm [$net getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq "scan_en"} {
      set reached 1
    }
  }
  if {!$reached} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        set reached [expr {$input ne "NULL" && [from_scan_enable $input]}]
      }
    }
  }
  dict set ::enable_nets $name $reached
  return $reached
}

set scan_flops {}
set plain_flops {}
set loose_enable 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net eq "NULL" || ![from_scan_enable $enable_net]} {
      incr loose_enable
    }
  } elseif {[string match DFF* $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
set recorded [odb::dbIntProperty_find $block scan_flop_count]
check {$recorded ne "NULL" && [$recorded getValue] == [llength $scan_flops]} \
  "[llength $scan_flops] scan flops, [expr {$recorded eq "NULL" ? "none" : [$recorded getValue]}] flops in the netlist"
check {[llength $plain_flops] == 0} "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"
check {$loose_enable == 0} "$loose_enable scan flops with SE off scan_en"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set reset_ports {rst_n presetn}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [string map {\\ {}} [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      ICG*                          { set net [[$cell findITerm CLK] getNet] }
      BUF* - HB* - INV* - CKINV*    { set net [[$cell findITerm A] getNet] }
      default                       { break }
    }
  }
  return none
}

# Source of a data pin through buffers and inverters: {cell INST} or {port NAME}
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [string map {\\ {}} [$bterm getName]]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]] && ![string match INV* [[$cell getMaster] getName]]} {
      return [list cell $cell]
    }
    set net [[$cell findITerm A] getNet]
  }
  return {none {}}
}

# Chain pins behind a net, through buffers: scan inputs, lockup latch inputs
# and scan_out ports
proc chain_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [string map {\\ {}} [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master_name] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        lappend sinks [list lockup $inst]
      } elseif {[string match BUF* $master_name] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $sinks
}

# Each chain is followed from its scan_in port, one chain pin per net
set chains {}
set breaks {}
set seen {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set lockups {}
  set tail none
  while {$net ne "NULL"} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      lappend breaks "chain $chain has [llength $sinks] chain pins after [llength $flops] flops"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      set tail $object
      break
    }
    if {$kind eq "lockup"} {
      lappend lockups [list [llength $flops] $object]
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[dict exists $seen $object]} {
      lappend breaks "chain $chain meets [$object getName] a second time"
      break
    }
    dict set seen $object $chain
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  lappend chains [list $flops $lockups $tail]
}

if {[dict size $seen] == 0} {
  set own_inputs 0
  set tied_inputs 0
  foreach inst $scan_flops {
    lassign [data_source [$inst findITerm SI]] kind source
    if {$kind eq "cell" && $source eq $inst} {
      incr own_inputs
    } elseif {$kind eq "cell" && [string match TIELO* [[$source getMaster] getName]]} {
      incr tied_inputs
    }
  }
  puts "info chains not stitched yet: $own_inputs of [llength $scan_flops] scan inputs on their own output,\
    $tied_inputs tied low"
} else {
  set lengths [lmap entry $chains {llength [lindex $entry 0]}]
  set wrong_ends {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    if {[lindex $chains $chain 2] ne "scan_out\[$chain\]"} {
      lappend wrong_ends "scan_in\[$chain\] to [lindex $chains $chain 2]"
    }
  }
  check {[llength $breaks] == 0} "[llength $breaks] broken or forked chains [lrange $breaks 0 2]"
  check {[llength $wrong_ends] == 0} \
    "$target_chains chains from scan_in\[k\] to scan_out\[k\] [lrange $wrong_ends 0 3]"
  check {[dict size $seen] == [llength $scan_flops]} \
    "[dict size $seen] of [llength $scan_flops] scan flops in a chain"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check {$longest - $shortest <= $target_length_range} "chain lengths $shortest to $longest"

  # A lockup latch sits exactly where a chain changes clock, and is clocked
  # by the flop that launches into it.
  set crossings 0
  set bad_lockups {}
  foreach entry $chains {
    lassign $entry flops lockups
    set lockup_at [dict create {*}[join $lockups]]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set from [clock_source [[lindex $flops [expr {$index - 1}]] findITerm CLK]]
      set to [clock_source [[lindex $flops $index] findITerm CLK]]
      set crossing [expr {$from ne $to}]
      incr crossings $crossing
      if {$crossing != [dict exists $lockup_at $index]} {
        lappend bad_lockups [[lindex $flops $index] getName]
      } elseif {$crossing && [clock_source [[dict get $lockup_at $index] findITerm CLK]] ne $from} {
        lappend bad_lockups [[dict get $lockup_at $index] getName]
      }
    }
    foreach lockup $lockups {
      if {[lindex $lockup 0] == 0 || [lindex $lockup 0] == [llength $flops]} {
        lappend bad_lockups [[lindex $lockup 1] getName]
      }
    }
  }
  check {[llength $bad_lockups] == 0} \
    "$crossings clock crossings in the chains, each with a lockup latch [lrange $bad_lockups 0 3]"

  # A chain that ends on a synchronizer's first stage drives scan_out from it
  set bad_tails {}
  foreach entry $chains {
    set tail [lindex $entry 0 end]
    if {$tail eq {}} {
      continue
    }
    lassign [data_source [$tail findITerm D]] kind source
    if {($kind eq "port" && $source in $reset_ports) || ($kind eq "cell" \
        && [string match SDF* [[$source getMaster] getName]] \
        && [clock_source [$source findITerm CLK]] ne [clock_source [$tail findITerm CLK]])} {
      lappend bad_tails [$tail getName]
    }
  }
  check {[llength $bad_tails] == 0} "[llength $bad_tails] chains end on a synchronizer first stage $bad_tails"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

check {$signal_layers eq $target_signal} "signal layers $signal_layers"
if {[file exists $rules_tcl]} {
  source $rules_tcl
  check {$rule_clock_layers eq $target_clock} "clock trunk layers $rule_clock_layers"
} else {
  check 0 "rule settings $rules_tcl present"
}

foreach net_name {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  check {[lsort -unique $layers] eq $target_supply_pins} "$net_name pins on [lsort -unique $layers]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
