# ============================================================================
# rule_report.tcl -- layout facts for the manufacturability rule report
# ============================================================================

source [file join [file dirname [info script]] clock_nets.tcl]

foreach name {RULE_DB RULE_OUT RULE_CLOCKS RULE_LAYERS} {
  if {![info exists ::env($name)]} {
    error "rule_report.tcl: $name is not set"
  }
}
read_db $::env(RULE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "rule_report.tcl: $::env(RULE_DB) holds no block"
}
set tech [[ord::get_db] getTech]
set band_layers $::env(RULE_LAYERS)
file mkdir $::env(RULE_OUT)

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set decoder [odb::dbWireDecoder]
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

# ============================================================================
# Wire geometry
# ============================================================================

# Patches are read from the raw wire data, because the Tcl decoder cannot
# return a rectangle. Each is placed at the decoder's last point.
proc wire_patches {wire} {
  global decoder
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
      lappend patches [list [[$decoder getLayer] getName] \
        [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  if {[llength $patches] != [llength $deltas]} {
    error "[[$wire getNet] getName]: [llength $deltas] patches in the data, [llength $patches] decoded"
  }
  return $patches
}

# One entry per shape: kind, layer, box and centre-line length
proc wire_shapes {wire} {
  global paths path path_shape
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend shapes [list wire [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getLength]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [odb::dbWirePathShape_point_get $path_shape]
      set x [$point getX]
      set y [$point getY]
      foreach box [$via getBoxes] {
        lappend shapes [list via [[$box getTechLayer] getName] \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 0]
      }
    }
  }
  foreach patch [wire_patches $wire] {
    lappend shapes [list patch {*}$patch 0]
  }
  return $shapes
}

# ============================================================================
# Outline and rows
# ============================================================================

set file [open $::env(RULE_OUT)/layout.txt w]
puts $file "dbu [$block getDbUnitsPerMicron]"
puts $file "die [box_text [$block getDieArea]]"
puts $file "core [box_text [$block getCoreArea]]"
set rows [$block getRows]
if {![llength $rows]} {
  error "rule_report.tcl: the block has no rows"
}
set site [[lindex $rows 0] getSite]
puts $file "site [$site getWidth] [$site getHeight]"
close $file

# ============================================================================
# Placed cells
# ============================================================================

set file [open $::env(RULE_OUT)/cells.txt w]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  puts $file "[$inst getName] [$master getName] [$master getType] [box_text [$inst getBBox]]"
}
close $file
if {$unplaced} {
  error "rule_report.tcl: $unplaced instances are not placed"
}

# ============================================================================
# Clock nets
# ============================================================================

set file [open $::env(RULE_OUT)/clock.txt w]
foreach port $::env(RULE_CLOCKS) {
  set tree [trace_clock $block $port]
  dict for {name entry} $tree {
    set net [dict get $entry net]
    set level [expr {[dict get $entry final] ? "final" : "trunk"}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $file "net $port $level $name unrouted"
      continue
    }
    puts $file "net $port $level $name routed"
    foreach shape [wire_shapes $wire] {
      lassign $shape kind layer x0 y0 x1 y1 length
      if {$kind eq "wire"} {
        puts $file "segment $name $layer $x0 $y0 $x1 $y1 $length"
      }
    }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      puts $file "pin $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [box_text $pin]"
    }
    foreach bterm [$net getBTerms] {
      puts $file "pin $name [$bterm getName] [box_text [$bterm getBBox]]"
    }
  }
}
close $file

# ============================================================================
# Shapes on the band layers
# ============================================================================

set file [open $::env(RULE_OUT)/shapes.txt w]

# Signal wires
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer x0 y0 x1 y1
    if {$layer in $band_layers} {
      puts $file "$kind [$net getName] $layer $x0 $y0 $x1 $y1"
    }
  }
}

# Supply straps and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $band_layers} {
          puts $file "strap [$net getName] $layer [box_text $sbox]"
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set dx [expr {[$sbox xMin] - [[$via getBBox] xMin]}]
      set dy [expr {[$sbox yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $band_layers} {
          puts $file "strap_via [$net getName] $layer [expr {$dx + [$box xMin]}] [expr {$dy + [$box yMin]}]\
            [expr {$dx + [$box xMax]}] [expr {$dy + [$box yMax]}]"
        }
      }
    }
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $band_layers} {
        puts $file "pin [$bterm getName] $layer [box_text $box]"
      }
    }
  }
}

# Metal fill
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $band_layers} {
    set rect [$fill getRect]
    puts $file "fill - $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  }
}

# Cell and macro geometry on a band layer counts with the whole outline.
set high_masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $band_layers} {
        dict lappend high_masters [$master getName] [$layer getName]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $high_masters $name]} {
    foreach layer [lsort -unique [dict get $high_masters $name]] {
      puts $file "instance [$inst getName] $layer [box_text [$inst getBBox]]"
    }
  }
}
close $file

puts "rule_report.tcl: done"
