# ============================================================================
# write_views.tcl          LEF abstract and Liberty view of one corner
# ============================================================================
# One corner a session: with several loaded, every view gets the slow
# corner's clock to output, which hides hold misses at the top. The views
# SDC leaves out the port drivers, which the model would count into every
# arc. Scan is free, so the model holds the chain arcs for shift too.

set corner $::env(BANK_VIEW_CORNER)
set stage  $::env(BANK_VIEW_STAGE)
set out    $::env(BANK_VIEW_DIR)

switch $corner {
    SS { set cell_libs $::env(WC_NLDM_LIB_FILES) }
    TT { set cell_libs $::env(TC_NLDM_LIB_FILES) }
    FF { set cell_libs $::env(BC_NLDM_LIB_FILES) }
    default { error "write_views: unknown corner $corner" }
}
foreach lib [concat $cell_libs $::env(BANK_SRAM_LIBS)] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

set ::clock_tree_built 1
set trf_views 1
read_sdc $::env(BANK_VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed stage is extracted, a placed one estimated. The timer sees the
# extracted wires only once they are written and read back, and views
# written without them had the clock insertion 59 ps short at SS.
if {[string match {[56]_*} $stage]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/views_$corner.spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The model would hold the port's source latency otherwise.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name trf_bank_$corner $out/trf_bank_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/trf_bank.lef
}
