# ============================================================================
# final.tcl -- ilkrx fill, final views, GDS and block abstract
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/spans.tcl
source flow/lib/report.tcl
source flow/ilkrx/setup.tcl

open_stage $::env(FLOW_INPUT)
set_routing_layers -signal $signal_layers
source $rules_tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The decaps went in ahead of detailed routing. The plain fillers that close
# the rows here carry no metal besides their rails.
filler_placement $filler_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

save_stage final
write_def build/flow/final.def
write_verilog -remove_cells [get_lib_cells $physical_masters] build/flow/final.v

exec klayout -zz \
  -rd def_file=build/flow/final.def \
  -rd gds_file=build/flow/final.gds \
  -rd top_cell=$design_name \
  -rd black_boxes=$macro_master \
  -r flow/lib/stream.py >@ stdout 2>@ stdout

# ----------------------------------------------------------------------------
# Block abstract
# ----------------------------------------------------------------------------

# Every layer that holds a shape is blocked over the whole die, except the
# reserved bands on M6 and M7, which stay open for chip wiring.
file mkdir build/handoff
write_abstract_lef -bloat_occupied_layers build/handoff/$design_name.lef.full

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $dbu}
}] die_lx die_ly die_ux die_uy
set band_axis [dict create]
set band_spans [dict create]
foreach band $rule_bands {
  lassign $band layer x0 y0 x1 y1
  if {$x1 - $x0 > $y1 - $y0} {
    dict set band_axis $layer y
    dict lappend band_spans $layer [list $y0 $y1]
  } else {
    dict set band_axis $layer x
    dict lappend band_spans $layer [list $x0 $x1]
  }
}

set input [open build/handoff/$design_name.lef.full]
set output [open build/handoff/$design_name.lef w]
set section ""
set layer ""
while {[gets $input line] >= 0} {
  regexp {^\s*(OBS|PIN \S+|END \S+)\s*$} $line -> section
  regexp {^\s*LAYER (\S+) ;} $line -> layer
  if {$section ne "OBS" || ![dict exists $band_axis $layer] || ![regexp {^\s*RECT } $line]} {
    puts $output $line
    continue
  }
  if {[dict get $band_axis $layer] eq "y"} {
    foreach span [free_spans $die_ly $die_uy [dict get $band_spans $layer]] {
      puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" $die_lx [lindex $span 0] $die_ux [lindex $span 1]]
    }
  } else {
    foreach span [free_spans $die_lx $die_ux [dict get $band_spans $layer]] {
      puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" [lindex $span 0] $die_ly [lindex $span 1] $die_uy]
    }
  }
}
close $input
close $output
file delete build/handoff/$design_name.lef.full

# ----------------------------------------------------------------------------
# Constraints and reports
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_func
write_sdc -no_timestamp build/handoff/${design_name}_func.sdc

# The shift mode is read in a session of its own. A second read_sdc here
# would add to the functional constraints, and OpenSTA cannot replace an
# input delay that was set against a clock pin.
set ::env(MODE_SDC) $sdc_shift
set ::env(MODE_OUT) build/handoff/${design_name}_shift.sdc
exec openroad -no_init -no_splash -exit flow/ilkrx/mode_sdc.tcl >@ stdout 2>@ stdout

tee -file build/flow/reports/final.area.rpt -quiet {report_design_area}
write_layout_image final
