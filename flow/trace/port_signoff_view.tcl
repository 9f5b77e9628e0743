# ============================================================================
# port_signoff_view.tcl    port-input setup at one corner, as in sign-off
# ============================================================================

source [file join [file dirname [info script]] port_common.tcl]

# ----------------------------------------------------------------------------
# Layout, SS alone
# ----------------------------------------------------------------------------
set libs [port_trace::libraries SS {AO INVBUF OA SEQ SIMPLE} $::env(PORT_SEQ_DIR)]
foreach lib [concat $libs $::env(PORT_EXTRA_LIBS) $::env(PORT_BANK_SLOW)] {
    read_liberty $lib
}
if {[info exists ::env(PORT_DEF)] && $::env(PORT_DEF) ne ""} {
    port_trace::read_layout $::env(PORT_DEF) $::env(PORT_BANK_LEF)
} else {
    read_db $::env(PORT_ODB)
}
read_spef $::env(PORT_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The source SDC is read on the extracted layout, so the budget reference is
# picked on these parasitics at this corner alone. Sign-off's own written
# constraints are in ns and keep the reference that sign-off picked.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE)   slow
source /opt/signoff/sdc.tcl
if {[file tail $::env(PORT_SDC)] eq "effective.sdc"} {
    set_cmd_units -time ns -capacitance fF
    read_sdc $::env(PORT_SDC)
    set_cmd_units -time ps -capacitance fF
} else {
    source $::env(PORT_SDC)
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The SDC's port loads count only once the wires are read again.
read_spef $::env(PORT_SPEF)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The timers differ in what they list as scenes: objects or names.
set scene [lindex [sta::scenes] 0]
if {[info commands $scene] ne ""} {
    set scene [$scene name]
}
port_trace::report $scene $::env(PORT_REFERENCES)
port_trace::cone st_ready
