# ============================================================================
# clock_trunk_route.tcl -- upper clock nets routed again on M6 and M7
# ============================================================================

# The detailed router joins two pins a few microns apart on M2 to M5 even
# where the guides give it only M6 and M7, since that saves the via stacks.
# This step routes the clock nets above the final level a second time, with
# every other routed net held as fixed special wiring and M2 to M5 blocked
# except in a window around each pin of those nets. The windows are kept
# small so that the windows of two pins of one net rarely meet. A pin under
# an M6 band also gets a channel on M5 to the nearer edge of the band, since
# it cannot reach M6 inside the band. Under an M7 band the way out is on M6.

# ----------------------------------------------------------------------------
# Windows of lower-layer access
# ----------------------------------------------------------------------------

# The window of a pin: its box grown by reach on every side
proc trunk_window {box reach} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
}

# The channel of a pin under a band of band_layer: the width of its window,
# from the window to the nearer edge of the band and reach beyond. Empty
# where the pin is under no band.
proc trunk_channel {box window bands band_layer reach dbu} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  foreach band $bands {
    lassign $band layer bx0 by0 bx1 by1
    if {$layer ne $band_layer} {
      continue
    }
    set by0 [expr {round($by0 * $dbu)}]
    set by1 [expr {round($by1 * $dbu)}]
    if {$y1 <= $by0 || $y0 >= $by1} {
      continue
    }
    if {$y0 - $by0 <= $by1 - $y1} {
      return [list $wx0 [expr {$by0 - $reach}] $wx1 $wy1]
    }
    return [list $wx0 $wy0 $wx1 [expr {$by1 + $reach}]]
  }
  return {}
}

# Two pins of one net whose windows meet let the router join them on the
# lower layers, which the rule report counts as trunk length wherever the
# joint lies more than its pin access from both pins (run R10: 5.7 of the
# 7.1 um left after the trunk stage). Where two pins lie at least gap apart
# along x or y, the windows are cut back on that axis to leave gap between
# them at the middle, so that the net must join them above M5. Pins closer
# than gap keep their windows.
proc trunk_separate_windows {boxes windows gap} {
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
      lassign [lindex $boxes $j] bx0 by0 bx1 by1
      lassign [lindex $windows $i] p0 q0 p1 q1
      lassign [lindex $windows $j] r0 s0 r1 s1
      if {$p0 >= $r1 + $gap || $r0 >= $p1 + $gap || $q0 >= $s1 + $gap || $s0 >= $q1 + $gap} {
        continue
      }
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {max($gap_x, $gap_y) < $gap} {
        continue
      }
      set half [expr {$gap / 2}]
      if {$gap_x >= $gap_y} {
        if {$ax1 <= $bx0} {
          set middle [expr {($ax1 + $bx0) / 2}]
          lset windows $i 2 [expr {min($p1, $middle - $half)}]
          lset windows $j 0 [expr {max($r0, $middle + $half)}]
        } else {
          set middle [expr {($bx1 + $ax0) / 2}]
          lset windows $j 2 [expr {min($r1, $middle - $half)}]
          lset windows $i 0 [expr {max($p0, $middle + $half)}]
        }
      } else {
        if {$ay1 <= $by0} {
          set middle [expr {($ay1 + $by0) / 2}]
          lset windows $i 3 [expr {min($q1, $middle - $half)}]
          lset windows $j 1 [expr {max($s0, $middle + $half)}]
        } else {
          set middle [expr {($by1 + $ay0) / 2}]
          lset windows $j 3 [expr {min($s1, $middle - $half)}]
          lset windows $i 1 [expr {max($q0, $middle + $half)}]
        }
      }
    }
  }
  return $windows
}

# Rectangles of the area minus the windows, in vertical strips, with
# neighbouring strips of the same cut merged
proc trunk_blocked_area {area windows} {
  lassign $area ax0 ay0 ax1 ay1
  set xs [list $ax0 $ax1]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    lappend xs [expr {max($ax0, min($ax1, $x0))}] [expr {max($ax0, min($ax1, $x1))}]
  }
  set xs [lsort -integer -unique $xs]

  set rects {}
  set open {}
  for {set index 0} {$index < [llength $xs] - 1} {incr index} {
    set xa [lindex $xs $index]
    set xb [lindex $xs [expr {$index + 1}]]
    set cuts {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$x0 <= $xa && $xb <= $x1} {
        lappend cuts [list [expr {max($ay0, $y0)}] [expr {min($ay1, $y1)}]]
      }
    }
    set free {}
    set y $ay0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut c0 c1
      if {$c0 > $y} {
        lappend free [list $y $c0]
      }
      set y [expr {max($y, $c1)}]
    }
    if {$y < $ay1} {
      lappend free [list $y $ay1]
    }
    if {[llength $open] && [lindex $open 2] eq $free} {
      lset open 1 $xb
      continue
    }
    if {[llength $open]} {
      lappend rects $open
    }
    set open [list $xa $xb $free]
  }
  lappend rects $open

  set boxes {}
  foreach rect $rects {
    lassign $rect xa xb free
    foreach span $free {
      lappend boxes [list $xa [lindex $span 0] $xb [lindex $span 1]]
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Routed nets held as special wiring
# ----------------------------------------------------------------------------

# The router destroys the wire of every net that it reads, so each held
# net's wire is detached while a special copy of its shapes stands in, and
# attached again afterwards. Patches are read from the raw wire data, since
# the Tcl decoder returns no rectangle.
proc wire_patch_boxes {wire decoder} {
  set deltas {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend deltas [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  if {![llength $deltas]} {
    return {}
  }
  set patches {}
  $decoder begin $wire
  set x 0
  set y 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [lindex $deltas [llength $patches]] x0 y0 x1 y1
      lappend patches [list [$decoder getLayer] \
        [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  if {[llength $patches] != [llength $deltas]} {
    error "[[$wire getNet] getName]: [llength $deltas] patches in the wire, [llength $patches] decoded"
  }
  return $patches
}

# The router reads the guides of special nets too and stops on them, so a
# held net's guides are removed, and kept where the net is routed later.
proc hold_net_wiring {net tools keep_guides} {
  lassign $tools path_itr path path_shape decoder
  set wire [$net getWire]
  set guides {}
  if {$keep_guides} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  foreach patch [wire_patch_boxes $wire $decoder] {
    odb::dbSBox_create $swire {*}$patch NONE
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  return [list $wire $guides]
}

proc release_net_wiring {net held} {
  lassign $held wire guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

# ----------------------------------------------------------------------------
# Lower-layer wiring outside the windows
# ----------------------------------------------------------------------------

# True where the regions together cover the wire along its length. A
# region counts only where it spans the wire's whole width.
proc wire_covered {box regions} {
  lassign $box x0 y0 x1 y1
  set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
  set spans {}
  foreach region $regions {
    lassign $region r0 s0 r1 s1
    if {$horizontal && $s0 <= $y0 && $y1 <= $s1 && $r0 < $x1 && $x0 < $r1} {
      lappend spans [list $r0 $r1]
    } elseif {!$horizontal && $r0 <= $x0 && $x1 <= $r1 && $s0 < $y1 && $y0 < $s1} {
      lappend spans [list $s0 $s1]
    }
  }
  set reached [expr {$horizontal ? $x0 : $y0}]
  set end [expr {$horizontal ? $x1 : $y1}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reached} {
      return 0
    }
    set reached [expr {max($reached, $high)}]
  }
  return [expr {$reached >= $end}]
}

# True where a wire of the net on a lower layer leaves the windows of its
# own pins. The window of another net's pin can lend it a way.
proc trunk_leaves_windows {net regions lower_layers tools} {
  lassign $tools path_itr path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [lsearch -exact $lower_layers [[$shape getTechLayer] getName]] < 0} {
        continue
      }
      if {![wire_covered [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $regions]} {
        return 1
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Step
# ----------------------------------------------------------------------------

# Windows of the pins of a clock gate, or of another cell whose master
# matches one of masters, that lie on two different nets of nets, cut apart
# as trunk_separate_windows cuts those of one net. The window of a gate's CLK
# pin lay between its GCLK pin and the root buffer of its gated tree, and
# GCLK's net joined them through it on M3 to M5 (runs R13 and R14: 4.1 of
# the 4.774 um left off M6 and M7). Returns a dict from INSTANCE/PIN to the
# cut window.
proc trunk_cell_pin_cuts {nets masters reach gap} {
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set pins [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set matched 0
      foreach pattern $masters {
        if {[string match $pattern $master]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      set box [$iterm getBBox]
      set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend pins [$inst getName] [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName] \
        $box [trunk_window $box $reach]]
    }
  }
  set cuts [dict create]
  dict for {inst entries} $pins {
    set count [llength $entries]
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $entries $i] key_a net_a box_a window_a
        lassign [lindex $entries $j] key_b net_b box_b window_b
        if {$net_a eq $net_b} {
          continue
        }
        if {[dict exists $cuts $key_a]} {
          set window_a [dict get $cuts $key_a]
        }
        if {[dict exists $cuts $key_b]} {
          set window_b [dict get $cuts $key_b]
        }
        lassign [trunk_separate_windows [list $box_a $box_b] [list $window_a $window_b] $gap] window_a window_b
        dict set cuts $key_a $window_a
        dict set cuts $key_b $window_b
      }
    }
  }
  return $cuts
}

# Windows and channels of the pins of a net. A pin named in cuts keeps no
# more of its window than its cut window.
proc trunk_regions {net bands band_layer reach gap dbu {cuts {}}} {
  set boxes {}
  set keys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keys [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend keys {}
    }
  }
  set windows [trunk_separate_windows $boxes [lmap box $boxes {trunk_window $box $reach}] $gap]
  for {set index 0} {$index < [llength $keys]} {incr index} {
    set key [lindex $keys $index]
    if {$key ne {} && [dict exists $cuts $key]} {
      lassign [lindex $windows $index] x0 y0 x1 y1
      lassign [dict get $cuts $key] c0 d0 c1 d1
      lset windows $index [list [expr {max($x0, $c0)}] [expr {max($y0, $d0)}] \
        [expr {min($x1, $c1)}] [expr {min($y1, $d1)}]]
    }
  }
  set channels {}
  foreach box $boxes window $windows {
    set channel [trunk_channel $box $window $bands $band_layer $reach $dbu]
    if {[llength $channel]} {
      lappend channels $channel
    }
  }
  return [list $windows $channels]
}

# Nets in groups whose windows stay apart by at least margin, so that no
# net in a group can borrow the window of another
proc trunk_groups {nets regions margin} {
  set groups {}
  set group_regions {}
  foreach net $nets {
    set own [dict get $regions [$net getName]]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set apart 1
      foreach region [lindex $group_regions $index] {
        lassign $region a0 b0 a1 b1
        foreach box $own {
          lassign $box c0 d0 c1 d1
          if {$c0 < $a1 + $margin && $a0 < $c1 + $margin && $d0 < $b1 + $margin && $b0 < $d1 + $margin} {
            set apart 0
            break
          }
        }
        if {!$apart} {
          break
        }
      }
      if {$apart} {
        lset groups $index [concat [lindex $groups $index] [list $net]]
        lset group_regions $index [concat [lindex $group_regions $index] $own]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $net]
      lappend group_regions $own
    }
  }
  return $groups
}

# One detailed route of the nets, with every other routed net held and the
# lower layers blocked outside the nets' windows. Returns the violations.
proc route_trunk_group {block nets windows channels lower_layers route_args tools trunk_names} {
  set tech [[$block getDataBase] getTech]
  set area [$block getDieArea]
  set area [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  set routed [dict create]
  foreach net $nets {
    dict set routed [$net getName] 1
  }

  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} {
      continue
    }
    lappend held $net [hold_net_wiring $net $tools [dict exists $trunk_names [$net getName]]]
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # The top lower layer stays open in the channels too
  set blocked [trunk_blocked_area $area $windows]
  set blocked_top [trunk_blocked_area $area [concat $windows $channels]]
  set blockages {}
  foreach layer_name $lower_layers {
    set layer [$tech findLayer $layer_name]
    set boxes [expr {$layer_name eq [lindex $lower_layers end] ? $blocked_top : $blocked}]
    foreach box $boxes {
      set blockage [odb::dbObstruction_create $block $layer {*}$box]
      $blockage setEffectiveWidth [$layer getWidth]
      lappend blockages $blockage
    }
  }
  puts [format "clock trunks: %d nets, %d windows, %d channels, %d nets held, %d blockages" \
    [llength $nets] [llength $windows] [llength $channels] [expr {[llength $held] / 2}] \
    [llength $blockages]]

  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]

  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach {net wiring} $held {
    release_net_wiring $net $wiring
  }
  return $violations
}

# The first pass routes every net above the final level at once. A net that
# then leaves the windows of its own pins has borrowed the window of another
# net's pin, so each later pass routes the nets that left in groups whose
# windows stay apart, with its own reach. Returns {trunk_nets routes
# left_nets violations}.
proc route_clock_trunks {block bands band_layer reaches_um gap_um lower_layers route_args {cell_masters {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set tools [list [odb::new_dbWirePathItr] [odb::new_dbWirePath] [odb::new_dbWirePathShape] \
    [odb::dbWireDecoder]]

  set trunks {}
  set trunk_names [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![clock_net_is_final $net]} {
      lappend trunks $net
      dict set trunk_names [$net getName] 1
    }
  }

  set pending $trunks
  set violations 0
  set routes 0
  set pass 0
  foreach reach_um $reaches_um {
    if {![llength $pending]} {
      break
    }
    incr pass
    set reach [expr {round($reach_um * $dbu)}]
    set regions [dict create]
    set split [dict create]
    set cuts [trunk_cell_pin_cuts $pending $cell_masters $reach $gap]
    puts "clock trunks, pass $pass: [dict size $cuts] cell pin windows cut apart from another net's"
    foreach net $pending {
      set net_regions [trunk_regions $net $bands $band_layer $reach $gap $dbu $cuts]
      dict set split [$net getName] $net_regions
      dict set regions [$net getName] [concat {*}$net_regions]
    }
    if {$pass == 1} {
      set groups [list $pending]
    } else {
      set groups [trunk_groups $pending $regions $reach]
    }
    puts "clock trunks, pass $pass: [llength $pending] nets in [llength $groups] groups, reach $reach_um um"

    foreach group $groups {
      set windows {}
      set channels {}
      foreach net $group {
        lassign [dict get $split [$net getName]] net_windows net_channels
        lappend windows {*}$net_windows
        lappend channels {*}$net_channels
      }
      incr violations [route_trunk_group $block $group $windows $channels $lower_layers $route_args \
        $tools $trunk_names]
      incr routes
    }

    set left {}
    foreach net $pending {
      if {[trunk_leaves_windows $net [dict get $regions [$net getName]] $lower_layers $tools]} {
        lappend left $net
      }
    }
    puts "clock trunks, pass $pass: [llength $left] nets leave their windows"
    set pending $left
  }
  return [list [llength $trunks] $routes [llength $pending] $violations]
}

# True where a wire of the net on a lower layer lies inside none of the
# regions alone, as the rule report counts pin access: wiring that joins two
# pins is trunk wiring even where their regions meet.
proc trunk_off_access {net regions lower_layers tools} {
  lassign $tools path_itr path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [lsearch -exact $lower_layers [[$shape getTechLayer] getName]] < 0} {
        continue
      }
      set inside 0
      foreach region $regions {
        lassign $region r0 s0 r1 s1
        if {$r0 <= [$shape xMin] && $s0 <= [$shape yMin] && [$shape xMax] <= $r1 && [$shape yMax] <= $s1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 1
      }
    }
  }
  return 0
}

# Pin access regions of a net: each pin's window at reach, and where the pin
# lies under a band, its channel to the band's edge and reach beyond
proc trunk_access_regions {net bands band_layer reach dbu} {
  set regions {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set window [trunk_window $box $reach]
    lappend regions $window
    set channel [trunk_channel $box $window $bands $band_layer $reach $dbu]
    if {[llength $channel]} {
      lappend regions $channel
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend regions [trunk_window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach]
    }
  }
  return $regions
}

# Nets in groups whose spans stay clear of each other's windows: the span
# of a net is the box of its pins grown by margin, within which its route
# stays, so that no net of a group can borrow the window of another
proc trunk_alone_groups {nets windows_of margin} {
  set spans [dict create]
  foreach net $nets {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach window [dict get $windows_of [$net getName]] {
      lassign $window a0 b0 a1 b1
      set x0 [expr {min($x0, $a0)}]
      set y0 [expr {min($y0, $b0)}]
      set x1 [expr {max($x1, $a1)}]
      set y1 [expr {max($y1, $b1)}]
    }
    dict set spans [$net getName] [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set groups {}
  foreach net $nets {
    set name [$net getName]
    lassign [dict get $spans $name] p0 q0 p1 q1
    set placed 0
    for {set index 0} {$index < [llength $groups] && !$placed} {incr index} {
      set clear 1
      foreach other [lindex $groups $index] {
        lassign [dict get $spans [$other getName]] r0 s0 r1 s1
        if {$p0 < $r1 && $r0 < $p1 && $q0 < $s1 && $s0 < $q1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lset groups $index [concat [lindex $groups $index] [list $net]]
        set placed 1
      }
    }
    if {!$placed} {
      lappend groups [list $net]
    }
  }
  return $groups
}

# A net routed in a group can still drop from M6 to M5 and back inside the
# window of another net of its group, or cross from its pin to the next
# through windows of other nets' pins that abut (runs R13 and R14: the
# 4.774 um left). The nets whose lower-layer wiring leaves check_reach_um of
# their own pins, the rule report's pin access, are routed once more in
# groups whose spans keep clear of each other, so that no window but a net's
# own lies in its way. One call routes the first group only: a second
# detailed route of one such group in the same session stopped with DRT-0053
# (run R15), so each group goes in a session of its own. Returns {trunk_nets
# off_nets groups violations}.
proc route_clock_trunks_alone {block bands band_layer check_reach_um reach_um gap_um margin_um lower_layers route_args} {
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set check_reach [expr {round($check_reach_um * $dbu)}]
  set reach [expr {round($reach_um * $dbu)}]
  set margin [expr {round($margin_um * $dbu)}]
  set tools [list [odb::new_dbWirePathItr] [odb::new_dbWirePath] [odb::new_dbWirePathShape] \
    [odb::dbWireDecoder]]

  set trunks {}
  set trunk_names [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![clock_net_is_final $net]} {
      lappend trunks $net
      dict set trunk_names [$net getName] 1
    }
  }

  set off {}
  set split [dict create]
  set windows_of [dict create]
  foreach net $trunks {
    if {[trunk_off_access $net [trunk_access_regions $net $bands $band_layer $check_reach $dbu] \
           $lower_layers $tools]} {
      lappend off $net
      set regions [trunk_regions $net $bands $band_layer $reach $gap $dbu]
      dict set split [$net getName] $regions
      dict set windows_of [$net getName] [concat {*}$regions]
    }
  }
  set groups [trunk_alone_groups $off $windows_of $margin]
  puts "clock trunks alone: [llength $off] of [llength $trunks] nets leave $check_reach_um um of their pins,\
    [llength $groups] groups: [lmap net $off {$net getName}]"
  if {![llength $groups]} {
    return [list [llength $trunks] 0 0 0]
  }
  set group [lindex $groups 0]
  puts "clock trunks alone: routing [llength $group] nets: [lmap net $group {$net getName}]"
  set windows {}
  set channels {}
  foreach net $group {
    lassign [dict get $split [$net getName]] net_windows net_channels
    lappend windows {*}$net_windows
    lappend channels {*}$net_channels
  }
  set violations [route_trunk_group $block $group $windows $channels $lower_layers $route_args \
    $tools $trunk_names]
  return [list [llength $trunks] [llength $off] [llength $groups] $violations]
}
