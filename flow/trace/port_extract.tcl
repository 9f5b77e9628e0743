# ============================================================================
# port_extract.tcl         SS extraction of a final DEF, as in sign-off
# ============================================================================

source [file join [file dirname [info script]] port_common.tcl]
port_trace::read_layout $::env(PORT_DEF) $::env(PORT_BANK_LEF)

# Via resistance per cut, ohm, from the platform's RC settings
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PORT_PLATFORM)/rcx_patterns.rules
write_spef $::env(PORT_SPEF_OUT)
