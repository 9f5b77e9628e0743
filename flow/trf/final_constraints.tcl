# ============================================================================
# final_constraints.tcl    budget reference on the final extraction
# ============================================================================

# The final SDC is a copy of the repair stage's, whose reference register
# was picked before fill. It is picked again on the final report's own
# extraction and 6_final.sdc written anew.
set ::clock_tree_built 1
read_sdc $::env(TRF_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
