# ============================================================================
# peak_paths.tcl -- timing of the BUFFER_PEAK paths on the ECO's block
# ============================================================================

source flow/lib/kit.tcl
source flow/ilkrx/setup.tcl

# One corner a session, as the views are written
set corner $::env(PEAK_PATHS_CORNER)
set process [dict get {slow SS fast FF} $corner]
read_kit_corners
read_db build/flow/final.odb
set_kit_rc
set ::clock_tree_built 1
read_sdc $sdc_func
set spef build/handoff/ilkrx_$process.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef -corner $corner $spef
sta::set_path_divider /

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set report build/flow/reports/peak_paths_$process.rpt
set read_data {}
foreach pin [get_pins access_rdata*_reg/D] {
  if {[regexp {access_rdata\\?\[[0-7]\\?\]_reg/D$} [get_full_name $pin]]} {
    lappend read_data $pin
  }
}
set groups [list \
  "occupancy to BUFFER_PEAK"  [get_pins u_regs.buffer_peak*/D] {} \
  "BUFFER_PEAK to read data"  {} [get_pins u_regs.buffer_peak*/CLK] \
  "read select to read data"  {} [get_pins u_regs.read_peak_reg/CLK] \
  "read data, bits 7 to 0"    $read_data {}]

set handle [open $report w]
puts $handle "BUFFER_PEAK paths at $process, [expr {$delay eq "max" ? "setup" : "hold"}], from build/flow/final.odb"
close $handle
foreach {title to from} $groups {
  set handle [open $report a]
  puts $handle "\n$title"
  close $handle
  if {[llength $to]} {
    report_checks -path_delay $delay -scenes $corner -to $to -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  } else {
    report_checks -path_delay $delay -scenes $corner -from $from -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
}
puts "peak paths: $report"
