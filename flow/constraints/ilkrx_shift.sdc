# ============================================================================
# ilkrx_shift.sdc -- scan shift mode constraints
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================

# Both clock pins carry the tester's scan clock in this mode, so the two
# clocks share their edges and a chain may pass from one domain to the other
# through a lockup latch.
create_clock -name clk  -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The buffer macro has a typical view only. Its delays and setup times carry
# the usual 10% margin on top of the kit's corner spread, which is taken
# from its own cells: SS is up to 1.53 times TT and FF down to 0.70 times TT
# (RVT inverters, buffers, gates and flops at mid-table). One SDC serves
# every corner, so the late factor is the SS one (1.53 x 1.10 = 1.683) and
# the early factor the FF one (0.70 x 0.90 = 0.63). Hold times keep 1.10,
# since a faster macro does not need more hold.
set buffer_macro [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.63 $buffer_macro
set_timing_derate -late  -cell_delay 1.683 $buffer_macro
set_timing_derate -early -cell_check 1.10 $buffer_macro
set_timing_derate -late  -cell_check 1.683 $buffer_macro

# ============================================================================
# Drivers, loads and mode
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan shift is on, which puts every scan flop on its SI input and opens
# every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# ============================================================================
# clk interfaces
# ============================================================================

set core_clock [at_mean_arrival clk]

# Chain 0 starts with the APB flops, so its scan input is timed with the
# pclk interface below.
set apb_scan_input [get_ports {scan_in[0]}]

set core_inputs  [get_ports -filter "direction == input"  {pcs_* seg_* scan_in*}]
set core_inputs  [lsearch -all -inline -not -exact $core_inputs $apb_scan_input]
set core_outputs [get_ports -filter "direction == output" {seg_* fc_* scan_out*}]
set_input_delay  {*}$core_clock -max 3000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ============================================================================
# pclk interface
# ============================================================================

set apb_clock [at_mean_arrival pclk]

set apb_inputs  [concat [get_ports -filter "direction == input" apb_*] $apb_scan_input]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_clock -max 3000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 3000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# With scan_en high every flop takes SI, so the functional paths between the
# domains carry nothing in this mode. Their D inputs have no hold check,
# because the two clock trees are not balanced against each other. Chain
# paths between the domains keep theirs.
set core_data [get_pins -of_objects [all_registers -clock clk]  -filter "lib_pin_name == D"]
set apb_data  [get_pins -of_objects [all_registers -clock pclk] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks pclk] -to $core_data
set_false_path -hold -from [get_clocks clk]  -to $apb_data

# Both reset pins enter their own two-flop synchronizer, so they are bounded
# like a crossing and have no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
