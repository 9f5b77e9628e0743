# ============================================================================
# report_place.tcl         placed timing of the top at the slow corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(TRF_TIMING_REPORT)
set channel [open $report w]
puts $channel [format "wns  %.1f ps" [worst_slack -max -corner slow]]
puts $channel [format "tns  %.1f ps" [total_negative_slack -max -corner slow]]
puts $channel [format "hold %.1f ps" [worst_slack -min -corner fast]]
close $channel

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 4 -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $report
