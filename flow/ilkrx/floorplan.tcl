# ============================================================================
# floorplan.tcl -- ilkrx outline, macro row, pins, taps and grid
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/spans.tcl
source flow/lib/pins.tcl
source flow/lib/grid.tcl
source flow/lib/report.tcl
source flow/ilkrx/setup.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_kit_lefs
read_kit_corners
read_verilog $netlist
link_design $design_name
set_kit_rc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/ilkrx/scan_swap.tcl

foreach tie_cell {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie_cell /] cell_name port_name
  set library [get_name [get_property [lindex [get_lib_cells $cell_name] 0] library]]
  repair_tie_fanout $library/$cell_name/$port_name
}

# Areas are taken after the scan swap, so that the core is sized for the
# cells that are placed, and kept in the database for the floorplan check.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block macro_area_um2 $macro_area

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach library [$db getLibs] {
  if {[set site [$library findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# An even row count puts VSS on both core edges.
if {$core_rows % 2 != 0} {
  error "floorplan: $core_rows rows, an even count is needed"
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]

set core_box [lmap value [list $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] {format %.3f $value}]
set die_box [lmap value [list 0 0 \
  [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] {format %.3f $value}]
lassign $core_box core_lx core_ly core_ux core_uy
lassign $die_box die_lx die_ly die_ux die_uy

initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Routing layers and reserved bands
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

file mkdir [file dirname $rules_tcl]
exec python3 $rules_script --core $core_box --die $die_box --out $rules_tcl >@ stdout
source $rules_tcl
add_rule_blockages

set bands_m6 {}
set bands_m7 {}
foreach band $rule_bands {
  lassign $band layer x0 y0 x1 y1
  if {$layer eq "M6"} {
    lappend bands_m6 [list $y0 $y1]
  } elseif {$layer eq "M7"} {
    lappend bands_m7 [list $x0 $x1]
  }
}

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

set lane_macros {}
set flags_macro {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $macro_master} {
    error "floorplan: [$inst getName] is not a $macro_master"
  }
  if {[string match *flags* $name]} {
    lappend flags_macro $inst
  } elseif {[regexp {lane\D*(\d+)} $name -> lane]} {
    lappend lane_macros [list $lane $inst]
  } else {
    error "floorplan: $name is neither a lane nor the flags macro"
  }
}
set lane_macros [lmap entry [lsort -integer -index 0 $lane_macros] {lindex $entry 1}]
if {[llength $lane_macros] != 8 || [llength $flags_macro] != 1} {
  error "floorplan: found [llength $lane_macros] lane macros and [llength $flags_macro] flags macros"
}
set row_order [concat [lrange $lane_macros 0 3] $flags_macro [lrange $lane_macros 4 7]]

# Lower region from the horizontal tracks left outside the M6 bands
set tracks_per_um 0.0
foreach layer_name $lower_layers {
  set grid [$block findTrackGrid [[$db getTech] findLayer $layer_name]]
  set free_tracks 0
  foreach y [$grid getGridY] {
    set y_um [expr {double($y) / $dbu}]
    if {$y_um < $core_ly || $y_um > $core_uy} {
      continue
    }
    set in_band 0
    if {$layer_name eq "M6"} {
      foreach span $bands_m6 {
        if {$y_um >= [lindex $span 0] && $y_um <= [lindex $span 1]} {
          set in_band 1
        }
      }
    }
    if {!$in_band} {
      incr free_tracks
    }
  }
  set tracks_per_um [expr {$tracks_per_um + $free_tracks / $core_height}]
}
set lower_height [expr {max($lower_min_height, $lower_wires / ($lower_track_use * $tracks_per_um))}]

set macro_y [expr {$macro_y_grid * ceil(($core_ly + $lower_height + $macro_halo_y) / $macro_y_grid)}]

set slot_width [expr {$core_width / 9.0}]
set macro_width [expr {double([[$flags_macro getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$flags_macro getMaster] getHeight]) / $dbu}]
set slot 0
foreach inst $row_order {
  set centre [expr {$core_lx + ($slot + 0.5) * $slot_width}]
  set macro_x [expr {$site_width * round(($centre - $macro_width / 2.0) / $site_width)}]
  place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] \
    -orientation $macro_orientation
  incr slot
}
if {$macro_y + $macro_height + $macro_halo_y > $core_uy} {
  error "floorplan: the macro row leaves no room above it"
}

# ----------------------------------------------------------------------------
# Taps and macro halo
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each lane's pins span the ninth of the core that holds its macro, so that
# its words run straight down the lane. The flags macro's ninth in the middle
# takes pcs_valid on the north edge and the sideband and clock on the south.
set lane_slots {0 1 2 3 5 6 7 8}
set centre_x [expr {($core_lx + $core_ux) / 2.0}]

set pin_bands_m6 [widen_spans $bands_m6 $band_clearance]
set pin_bands_m7 [widen_spans $bands_m7 $band_clearance]
set beat_data [ports_matching pcs_data*]
set beat_flags [ports_matching pcs_ctrl*]
set segment_data [ports_matching seg_data*]
if {[llength $beat_data] != 512 || [llength $beat_flags] != 8 || [llength $segment_data] != 512} {
  error "floorplan: pcs_data, pcs_ctrl or seg_data is not 512, 8 and 512 bits"
}

# Beat input, north
for {set lane 0} {$lane < 8} {incr lane} {
  set slot [lindex $lane_slots $lane]
  set low [expr {$core_lx + $slot * $slot_width + $pin_slot_margin}]
  set high [expr {$core_lx + ($slot + 1) * $slot_width - $pin_slot_margin}]
  set ports [concat [lindex $beat_flags $lane] [lrange $beat_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]]
  place_edge_pins $ports north $pin_layer_north $low $high $pin_bands_m7
}
place_edge_pins [ports_matching pcs_valid] north $pin_layer_north \
  [expr {$centre_x - $clock_pin_keepout}] [expr {$centre_x + $clock_pin_keepout}] $pin_bands_m7

# Segment data, south
for {set lane 0} {$lane < 8} {incr lane} {
  set slot [lindex $lane_slots $lane]
  set low [expr {$core_lx + $slot * $slot_width + $pin_slot_margin}]
  set high [expr {$core_lx + ($slot + 1) * $slot_width - $pin_slot_margin}]
  set ports [lrange $segment_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  place_edge_pins $ports south $pin_layer_south $low $high $pin_bands_m7
}

# Segment sideband on both sides of the clock pin, mid-south
set sideband {}
foreach pattern {seg_valid seg_ready seg_enable* seg_sop* seg_eop* seg_error*
                 seg_empty* seg_last* seg_channel*} {
  lappend sideband {*}[ports_matching $pattern]
}
set half [expr {[llength $sideband] / 2}]
set slot_low [expr {$core_lx + 4 * $slot_width + $pin_slot_margin}]
set slot_high [expr {$core_lx + 5 * $slot_width - $pin_slot_margin}]
place_edge_pins [lrange $sideband 0 [expr {$half - 1}]] south $pin_layer_south \
  $slot_low [expr {$centre_x - $clock_pin_keepout}] $pin_bands_m7
place_edge_pins clk south $pin_layer_south \
  [expr {$centre_x - 0.1}] [expr {$centre_x + 0.1}] {}
place_edge_pins [lrange $sideband $half end] south $pin_layer_south \
  [expr {$centre_x + $clock_pin_keepout}] $slot_high $pin_bands_m7

# APB, resets and flow status, west
set west_ports [concat \
  [ports_matching pclk] [ports_matching presetn] \
  [ports_matching apb_p*] \
  [ports_matching rst_n] \
  [ports_matching fc_link_xoff] [ports_matching fc_chan_xoff*]]
place_edge_pins $west_ports west $pin_layer_west \
  [expr {$core_ly + $pin_corner_keepout}] [expr {$core_uy - $pin_corner_keepout}] $pin_bands_m6

# Scan, east
set east_ports [concat [ports_matching scan_en] [ports_matching scan_in*] [ports_matching scan_out*]]
place_edge_pins $east_ports east $pin_layer_east \
  [expr {$core_ly + $pin_corner_keepout}] [expr {$core_uy - $pin_corner_keepout}] $pin_bands_m6

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/ilkrx/pdn.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file mkdir build/flow/reports
set report [open build/flow/reports/floorplan.rpt w]
puts $report [format "%-28s %10.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
puts $report [format "%-28s %10.1f %%" "utilization" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %10.2f /um" "free tracks under the row" $tracks_per_um]
puts $report [format "%-28s %10.2f um" "lower region" [expr {$macro_y - $macro_halo_y - $core_ly}]]
puts $report [format "%-28s %10.2f um" "upper region" [expr {$core_uy - $macro_y - $macro_height - $macro_halo_y}]]
foreach inst $row_order {
  set box [$inst getBBox]
  puts $report [format "%-28s %10.3f %10.3f %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
close $report

save_stage floorplan
write_layout_image floorplan
