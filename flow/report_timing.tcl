# ============================================================================
# report_timing.tcl        timing of a saved stage at both corners
# ============================================================================
# Setup at SS and hold at FF, with the derates and uncertainty of the SDC.
# A routed stage reads its extracted SPEF at each corner, a placed one is
# estimated. The stage comes from BANK_STAGE.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(BANK_STAGE)
load_design $stage.odb $stage.sdc

set routed [file exists $::env(RESULTS_DIR)/$stage.spef]
if {$routed} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
} else {
    estimate_parasitics -placement
}
if {[string match {[456]_*} $stage]} {
    set_propagated_clock [all_clocks]
}

# Summary
set report $::env(REPORTS_DIR)/${stage}_timing.txt
set channel [open $report w]
puts $channel "parasitics [expr {$routed ? "extracted" : "estimated"}]"
foreach {corner side} {slow max fast min slow min fast max} {
    puts $channel [format "%-5s %-4s wns %8.1f tns %9.1f" $corner $side \
        [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
}

# Clock network slew, which the SDC limits on the clock path. The figure
# is the worst over the corners loaded, which is SS.
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $channel [format "clock network slew %.1f at %s" $worst $worst_pin]
close $channel

with_output_to_variable paths {
    report_clock_skew
    report_checks -corner slow -path_delay max -group_path_count 20 -format end
    report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -corner fast -path_delay min -group_path_count 10 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set channel [open $report a]
puts $channel $paths
close $channel
