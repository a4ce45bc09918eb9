# ============================================================================
# peak.tcl -- BUFFER_PEAK functional ECO on the released block
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/ilkrx/setup.tcl
source eco/settings.tcl

open_stage release
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $rules_tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set dir build/flow/reports
file mkdir $dir

set ::clock_tree_built 1
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
}

proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Cells that drive nothing in the release, such as the tree's dummy loads,
# are left out of the sweep below.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

remove_fillers
set idle_before [dict create]
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} {
    dict set idle_before [$inst getName] 1
  }
}
puts "eco: [dict size $idle_before] cells drive nothing in the release"
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

source build/flow/cone.tcl

# The database escapes the brackets of a flattened name
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the released block"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_$pin]
        $iterm connect $net
      }
      return $net
    }
    default {
      error "eco: no rule for a cone input of kind $kind ($name)"
    }
  }
}

global_route -start_incremental
set added {}

# Copied gates
foreach gate $eco_gates {
  lassign $gate name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added $inst
}

# New registers as scan flops, clocked and stitched once placed
set scan_enable_reference {}
set new_flops {}
foreach register $eco_new_registers {
  lassign $register name master_name pins
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    error "eco: no scan flop for $master_name"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] [db_name $name]]
  dict for {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added $inst
  lappend new_flops $inst
}

# Changed registers take their new next state
foreach register $eco_changed_registers {
  lassign $register name pins
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the released block"
  }
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $reference]
  }
}

# Sweep the logic that now drives nothing
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $inst] || [$master isBlock] || [$inst isDoNotTouch]
        || [dict exists $idle_before [$inst getName]]} {
      continue
    }
    if {[string match SDF* [$master getName]] || [string match DLL* [$master getName]]
        || [string match ICG* [$master getName]]} {
      continue
    }
    if {![drives_nothing $inst]} {
      continue
    }
    set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0
          && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set sweep 1
  }
}
puts "eco: [llength $added] cells added, [llength $removed] cells swept"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, the
# placed cells held where they are, and then is legalized with every other
# cell locked.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
}
set position [dict create]
set core [$block getCoreArea]
set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
foreach inst $added {
  dict set position [$inst getName] $core_centre
}
# A new gate that feeds the D pin of a released flop is the last stage of
# that flop's next state and starts at the flop, so that the released path
# into it keeps its length (run R20: at the mean of its pins, the select in
# front of access_rdata[6] added two nets of 5 to 6 fF and 93 ps).
set anchored [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {![dict exists $is_new [$other_inst getName]] && [[$other getMTerm] getName] eq "D"
          && [string match SDF* [[$other_inst getMaster] getName]]} {
        dict set anchored [$inst getName] 1
        dict set position [$inst getName] [inst_centre $other_inst]
        puts "eco: [$inst getName] starts at [$other_inst getName]"
      }
    }
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $is_new $other_name]} {
          lassign [dict get $position $other_name] x y
        } else {
          lassign [inst_centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  set block [ord::get_db_block]
  global is_new rules_tcl
  source $rules_tcl
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# ----------------------------------------------------------------------------
# Clock and scan of the new flops
# ----------------------------------------------------------------------------

# The clock source of a net, through buffers and clock gates, and whether a
# gate lies on the way
proc clock_root {net} {
  set gated 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "NULL"} {
      return [list none $gated]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list other $gated]
    }
  }
}

# Leaf nets of the ungated core clock, by the place of their buffer
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set flops 0
  set source NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops == 0 || $source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} {
    continue
  }
  if {[clock_root $net] ne {clk 0}} {
    continue
  }
  lappend leaves [list $net {*}[inst_centre $source] $flops]
}
puts "eco: [llength $leaves] ungated leaf nets of clk"

proc nearest {x y candidates} {
  set best {}
  set best_distance inf
  foreach candidate $candidates {
    lassign $candidate item cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# A leaf net takes new flops up to the cluster size of the tree and two more
foreach flop $new_flops {
  lassign [inst_centre $flop] x y
  set open_leaves {}
  foreach leaf $leaves {
    if {[lindex $leaf 3] < $cts_cluster_size + $peak_leaf_extra_sinks} {
      lappend open_leaves $leaf
    }
  }
  set leaf [nearest $x $y $open_leaves]
  [$flop findITerm CLK] connect [lindex $leaf 0]
  set index [lsearch -exact -index 0 $leaves [lindex $leaf 0]]
  lset leaves $index 3 [expr {[lindex $leaf 3] + 1}]
  puts [format "eco: %s on %s (%d flops, %.1f um away)" [$flop getName] [[lindex $leaf 0] getName] \
    [expr {[lindex $leaf 3] + 1}] [expr {(abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)) / $dbu}]]
}

# Scan enable from the nearest flop of the released block
set enables {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend enables [list [[$inst findITerm SE] getNet] {*}[inst_centre $inst]]
  }
}
foreach flop $new_flops {
  [$flop findITerm SE] connect [lindex [nearest {*}[inst_centre $flop] $enables] 0]
}

# The new flops join the chain with the nearest link between two flops of
# clk, in the order of a nearest-neighbour walk from the link's first flop.
set chains [dict create]
set handle [open build/flow/release_scan_chains.txt]
while {[gets $handle line] >= 0} {
  if {[llength $line] > 0} {
    dict set chains [lindex $line 0] [lrange $line 1 end]
  }
}
close $handle

set centre_x 0.0
set centre_y 0.0
foreach flop $new_flops {
  lassign [inst_centre $flop] x y
  set centre_x [expr {$centre_x + $x / [llength $new_flops]}]
  set centre_y [expr {$centre_y + $y / [llength $new_flops]}]
}
set reach [expr {$scan_link_reach * $dbu}]

set best {}
set best_cost inf
dict for {chain names} $chains {
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set from [$block findInst [db_name [lindex $names $index]]]
    set to [$block findInst [db_name [lindex $names [expr {$index + 1}]]]]
    lassign [inst_centre $from] from_x from_y
    if {abs($from_x - $centre_x) + abs($from_y - $centre_y) > $reach} {
      continue
    }
    if {[lindex [clock_root [[$from findITerm CLK] getNet]] 0] ne "clk"
        || [lindex [clock_root [[$to findITerm CLK] getNet]] 0] ne "clk"} {
      continue
    }
    lassign [inst_centre $from] from_x from_y
    lassign [inst_centre $to] to_x to_y
    set order {}
    set left $new_flops
    set x $from_x
    set y $from_y
    set cost 0.0
    while {[llength $left]} {
      set next [nearest $x $y [lmap flop $left { list $flop {*}[inst_centre $flop] }]]
      lassign $next flop next_x next_y
      set cost [expr {$cost + abs($next_x - $x) + abs($next_y - $y)}]
      set x $next_x
      set y $next_y
      lappend order $flop
      set left [lsearch -all -inline -not -exact $left $flop]
    }
    set cost [expr {$cost + abs($to_x - $x) + abs($to_y - $y) - abs($to_x - $from_x) - abs($to_y - $from_y)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $chain $index $order]
    }
  }
}
lassign $best chain index order
set names [dict get $chains $chain]
set from [$block findInst [db_name [lindex $names $index]]]
set to [$block findInst [db_name [lindex $names [expr {$index + 1}]]]]
set net [[$from findITerm QN] getNet]
foreach flop $order {
  [$flop findITerm SI] connect $net
  set net [[$flop findITerm QN] getNet]
}
set scan_input [$to findITerm SI]
$scan_input disconnect
$scan_input connect $net
dict set chains $chain [linsert $names [expr {$index + 1}] {*}[lmap flop $order { plain_name [$flop getName] }]]
puts [format "eco: new flops in chain %d after %s (%.1f um more scan wire)" $chain [$from getName] \
  [expr {$best_cost / $dbu}]]

set handle [open build/flow/scan_chains.txt w]
dict for {chain names} $chains {
  puts $handle "$chain [join $names { }]"
}
close $handle

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Timing is repaired once the block is routed, on its own extraction. Before
# routing, the released extraction gave the new nets no wire load, and the
# placement estimate of every net gave 1.9 ns of hold misses at FF on paths
# that the release had met.
proc changed_nets {} {
  global pins_before
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && ![dict exists $is_new $name]
      && [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set changed [changed_nets]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed $net
      }
    }
  }
}
set changed [lsort -unique $changed]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $dir/peak.congestion.rpt

filler_placement [concat $decap_masters $filler_masters]
global_connect
save_stage peak_placed

set handle [open $dir/peak_changed_nets.txt w]
puts $handle [join [lsort [lmap net $changed { $net getName }]] "\n"]
close $handle
set handle [open $dir/peak_new_cells.txt w]
puts $handle [join [lsort [dict keys $is_new]] "\n"]
close $handle
set handle [open $dir/peak_removed_cells.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle
set handle [open $dir/peak.summary.rpt w]
puts $handle [format "%-24s %8d" "cells added" [llength $added]]
puts $handle [format "%-24s %8d" "cells swept" [llength $removed]]
puts $handle [format "%-24s %8d" "start cells moved" [llength $moved]]
puts $handle [format "%-24s %8d" "nets changed" [llength $changed]]
close $handle
puts "eco: [llength $added] cells added, [llength $removed] swept, [llength $moved] moved,\
  [llength $changed] nets changed"
