# ============================================================================
# write_sdc.tcl            constraints of one mode, port budgets resolved
# ============================================================================
# The port budgets count from a reference register picked from the clock
# arrivals, so the slow corner's extracted wires are read first and the
# written constraints name that register.

set mode $::env(SIGNOFF_MODE)
set out  $::env(HANDOFF_DIR)

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(HANDOFF_BANK_VIEWS)/trf_bank_SS.lib] {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $out/trf_SS.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $out/trf_$mode.sdc
puts "handoff: $mode done"
