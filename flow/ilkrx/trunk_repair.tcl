# ============================================================================
# trunk_repair.tcl -- ilkrx repair route of the whole block after the clock
# trunk sessions
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/extract.tcl
source flow/ilkrx/setup.tcl

set dir build/flow/reports
file mkdir $dir

# The trunk sessions hold every other net as special wiring, against which
# the router checks no corner spacing (run R10: 16 markers on M2 and M3), so
# one more detailed route of the whole block, with every net on its own
# routing, finds and clears them. It runs in a session of its own: run in
# the session of the passes, it dropped the wires of the nets that had been
# held.
#
# In run R26 this route stopped with DRT-1231 (no access point on the scan
# enable pin of u_rx_pipe.lane_flow[30]_reg, net net6157), both with the
# pin access of the ECO's route (-no_pin_access) and with pin access
# computed again, which found an access point for every pin. The stop is
# open.
open_stage trunk_alone
set_routing_layers -signal $signal_layers
source $rules_tcl

detailed_route -output_drc $dir/trunk.drc.rpt -droute_end_iter $route_iterations -verbose 1 \
  -no_pin_access
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $dir/trunk.antenna.rpt

save_stage trunk
write_def build/flow/trunk.def
set file [open $dir/trunk.drc.count w]
puts $file "router violations $violations"
close $file
puts "trunk: $violations router violations"

# Timing
set ::clock_tree_built 1
read_sdc $sdc_func
extract_kit_parasitics build/flow/trunk.spef {slow fast}
write_corner_timing trunk
