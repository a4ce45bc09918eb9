# ============================================================================
# settings.tcl -- BUFFER_PEAK ECO settings
# ============================================================================

# Links of the released chains that start this far from the new flops'
# centre are left out of the search for the nearest link (um)
set scan_link_reach    40.0

# New flops that a leaf net of the released tree may take beyond the tree's
# cluster size
set peak_leaf_extra_sinks 2

# Repair on the routed block's extraction. Cells of the release stay as
# they are, so these margins reach the release's own paths only through
# buffers on their nets.
set peak_setup_margin  5
set peak_hold_margin   5

# Iterations of the first routing round, which ends once the violations
# left are those on the kept wiring around the new cells, and of each later
# round
set peak_first_round_iterations 6
set peak_later_round_iterations 20

# From the third routing round, nets with a pin on a cell this close to a
# violation are unrouted as well (um)
set peak_violation_reach 1.0
