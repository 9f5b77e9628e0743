# ============================================================================
# flat_scan_en_held.sdc    scan_en held high in the shift session
# ============================================================================

set_case_analysis 1 [get_ports scan_en]
