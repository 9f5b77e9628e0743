# ============================================================================
# write_netlist.tcl        scan netlist of a saved layout stage
# ============================================================================
# SCAN_EDIT names a script that changes the layout first, as a bad case of
# tests/cases does.

read_db $::env(SCAN_ODB)

if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
