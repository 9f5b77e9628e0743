# ============================================================================
# trf_cts_tune.tcl         laypnr tree tuning after the SDC re-read
# ============================================================================

# Port budgets count from the mean register arrival, so a clock gate with
# its enable from a port (st_ready, ld_ready) sees 250 ps less than before
# the tree. Useful skew of up to 250 ps on the gated branches wins back
# part of it. Rounds are judged by total failing slack, since the worst
# path alone undid the second round.
repair_clock_tree -useful_skew 250 -rounds 4 -judge_by total_slack
estimate_parasitics -placement
