# ============================================================================
# write_corner.tcl         timing view and parasitics of one corner
# ============================================================================
# One corner a session: with several loaded, every view would get the slow
# corner's clock to output.

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)
set last   [clock seconds]

proc lap {label} {
    global corner last
    set now [clock seconds]
    puts [format "handoff: %s %-10s %6d s" $corner $label [expr {$now - $last}]]
    set last $now
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
switch $corner {
    SS { set cell_libs $::env(WC_NLDM_LIB_FILES) }
    TT { set cell_libs $::env(TC_NLDM_LIB_FILES) }
    FF { set cell_libs $::env(BC_NLDM_LIB_FILES) }
    default { error "write_corner: unknown corner $corner" }
}
foreach lib [concat $cell_libs $::env(HANDOFF_BANK_VIEWS)/trf_bank_$corner.lib] {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
lap load

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The views hold both modes' arcs, so the flow mode is read.
unset -nocomplain ::env(SIGNOFF_MODE)
source $::env(HANDOFF_VIEWS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The timer sees the extracted wires only once they are written and read
# back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/trf_$corner.spef
read_spef $out/trf_$corner.spef
lap extraction

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the top's own registers.
set ::clock_tree_built 1
foreach clock {clk aclk} {
    puts [format "handoff: %s mean arrival %s %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
lap arrival

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name trf_$corner $out/trf_$corner.lib
lap model
puts "handoff: $corner done"
