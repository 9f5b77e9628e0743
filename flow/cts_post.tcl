# ============================================================================
# cts_post.tcl             constraints against the tree, then repair
# ============================================================================
# The SRAMs stay on the register tree, where the tree builder balances
# them with the flops (run bank 04 of the run table).

# Scan chains by clock leaf
set scan_reorder_ports {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    lappend scan_reorder_ports $k
}
source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the source SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Reordered chains can leave a scan wire over its slew limit.
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
