# ============================================================================
# handoff.tcl -- ilkrx timing model and parasitics of one corner
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/extract.tcl
source flow/ilkrx/setup.tcl

set corner $::env(HANDOFF_CORNER)
set lib_dir $platform_dir/lib/NLDM
file mkdir build/handoff

# ----------------------------------------------------------------------------
# Liberty of this corner only
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz
                 INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db build/flow/final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model takes the functional SDC without set_driving_cell. With it, the
# port driver's delay lands in every arc of the model, about 25 ps.
set model_sdc build/flow/handoff_$corner.sdc
set input [open $sdc_func]
set output [open $model_sdc w]
while {[gets $input line] >= 0} {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $input
close $output

set ::clock_tree_built 1
read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Parasitics and model
# ----------------------------------------------------------------------------

extract_kit_parasitics build/handoff/${design_name}_$corner.spef

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  build/handoff/${design_name}_$corner.lib

# Supply pins
# write_timing_model writes VDD and VSS as plain input pins, which no chip
# netlist connects, so they are rewritten as supply pins with a voltage map.
set lib_file build/handoff/${design_name}_$corner.lib
set input [open $lib_file]
set text [read $input]
close $input
set supplies {VDD primary_power VSS primary_ground}
foreach {supply pg_type} $supplies {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    }"
  if {[regsub -all $pattern $text $replacement text] != 1} {
    error "handoff: $lib_file holds no single plain pin $supply"
  }
}
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text line indent voltage]} {
  error "handoff: $lib_file has no nom_voltage"
}
set text [string map [list $line "$line\n${indent}voltage_map(VDD, $voltage);\n${indent}voltage_map(VSS, 0.00);"] $text]
set output [open $lib_file w]
puts -nonewline $output $text
close $output
