# ============================================================================
# mode_sdc.tcl -- ilkrx hand-off constraints of one mode
# ============================================================================

source flow/lib/kit.tcl
source flow/ilkrx/setup.tcl

open_stage final

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(MODE_OUT)
