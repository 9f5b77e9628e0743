# ============================================================================
# grt_post.tcl             setup and hold repair on global route wires
# ============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "grt_post: before repair, wns %.1f ps, tns %.1f ps, hold %.1f ps" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast]]

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] report_tree.tcl]
