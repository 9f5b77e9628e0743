# ============================================================================
# grt_constraints.tcl      budget reference on global route wires
# ============================================================================

# The written SDC of the tree stage keeps the reference register picked on
# placement estimates, before the tree's repair, so it is picked again on
# the router's wires ahead of the repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc $::env(TRF_SDC_FILE)

source [file join [file dirname [info script]] grt_post.tcl]
