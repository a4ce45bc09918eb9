# ============================================================================
# settings.tcl -- BUFFER_PEAK ECO settings
# ============================================================================

# Links of the released chains that start this far from the new flops'
# centre are left out of the search for the nearest link (um)
set scan_link_reach    40.0

# New flops that a leaf net of the released tree may take beyond the tree's
# cluster size
set peak_leaf_extra_sinks 2

# Repair of the new paths, with the margins of the released ECO stage
set peak_setup_margin  10
set peak_hold_margin   0

# The first routing round stops after this many iterations, once the
# violations left are those on the kept wiring around the new cells
set peak_first_round_iterations 6
