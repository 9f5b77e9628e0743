# ============================================================================
# bank_sdc_unmatched.sdc   partition constraints with a misspelt port
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints trf_bank.sdc]
set_input_delay -clock clk -max 400.0 [get_ports {req_wr_dat[*]}]
