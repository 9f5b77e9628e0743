# ============================================================================
# port_flow_view.tcl       port-input setup as the final report loads it
# ============================================================================

source [file join [file dirname [info script]] port_common.tcl]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Layout, both corners
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib [concat [port_trace::libraries SS {AO INVBUF OA SEQ SIMPLE}] $::env(PORT_BANK_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat [port_trace::libraries FF {AO INVBUF OA SIMPLE SEQ}] $::env(PORT_BANK_FAST)] {
    read_liberty -corner fast $lib
}
read_db $::env(PORT_ODB)
read_sdc $::env(PORT_SDC)
source $::env(PORT_PLATFORM)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# With PORT_SDC_AGAIN the source SDC is read on these parasitics, as the
# routed repair stage does, and the budget reference is picked afresh.
set ::clock_tree_built 1
if {[info exists ::env(PORT_SDC_AGAIN)] && $::env(PORT_SDC_AGAIN) ne ""} {
    read_sdc $::env(PORT_SDC_AGAIN)
    set_propagated_clock [all_clocks]
    read_spef $::env(PORT_SPEF)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The mean and the pick of the budget reference are read again on these
# parasitics. A written SDC keeps the reference picked when it was written.
port_trace::report slow $::env(PORT_REFERENCES)
port_trace::cone st_ready
