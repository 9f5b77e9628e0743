# ============================================================================
# cts_post.tcl             tap delays, constraints against the tree, repair
# ============================================================================

set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]

# Scan chains by clock leaf
set scan_reorder_ports {}
for {set k 0} {$k < $::env(TRF_SCAN_CLK_CHAINS)} {incr k} {
    lappend scan_reorder_ports [expr {$::env(TRF_SCAN_CLK_FIRST) + $k}]
}
lappend scan_reorder_ports $::env(TRF_SCAN_ACLK_PORT)
source [file join [file dirname [info script]] .. scan_reorder.tcl]

# Port budgets count from the mean arrival at the top's registers, which
# exists only once the tree and its delays stand and the wires are
# estimated, so the source SDC is read again here.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TRF_SDC_FILE)
set_propagated_clock [all_clocks]

# The gate copies share their enables, which now reach across the spine.
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
