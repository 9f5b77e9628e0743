# ============================================================================
# bank_sdc_unconstrained.sdc  partition clock without port delays
# ============================================================================

create_clock -name clk -period 1000.0 [get_ports clk]
