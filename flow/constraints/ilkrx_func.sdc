# ============================================================================
# ilkrx_func.sdc -- functional mode constraints
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 952   -waveform {0 476}  [get_ports clk]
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

# Scan shift is off in this mode, which holds the scan flops on their D
# inputs and the clock gates on their functional enables.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# ============================================================================
# clk interfaces
# ============================================================================

set core_clock [at_mean_arrival clk]

# Beat input
set_input_delay  {*}$core_clock -max 400 [get_ports pcs_*]
set_input_delay  {*}$core_clock -min 0   [get_ports pcs_*]

# Segment bus
set seg_inputs  [get_ports -filter "direction == input"  seg_*]
set seg_outputs [get_ports -filter "direction == output" seg_*]
set_input_delay  {*}$core_clock -max 430 $seg_inputs
set_input_delay  {*}$core_clock -min 0   $seg_inputs
set_output_delay {*}$core_clock -max 430 $seg_outputs
set_output_delay {*}$core_clock -min 0   $seg_outputs

# Flow status
set_output_delay {*}$core_clock -max 520 [get_ports fc_*]
set_output_delay {*}$core_clock -min 0   [get_ports fc_*]

# Scan chain ends
# The chains are idle while scan_en is low. The ports take the beat input's
# and the segment bus's budgets here, and the shift mode holds them to 3 ns.
set_input_delay  {*}$core_clock -max 400 [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$core_clock -max 430 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# ============================================================================
# pclk interface
# ============================================================================

set apb_clock [at_mean_arrival pclk]

set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_clock -max 4000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# clk and pclk are asynchronous. Every path between them ends in a
# two-flop synchronizer or in a register loaded only once the handshake has
# passed one, so each is bounded to one core period and has no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]

# Both reset pins enter their own two-flop synchronizer, so they are bounded
# like a crossing and have no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
