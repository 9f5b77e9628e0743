# ============================================================================
# clock_balance.tcl        delay at each tap to the partitions' arrival
# ============================================================================
# Each band tap, and each partition tap with the partition's clock
# insertion from its view added, gets delay cells ahead of it until the
# mean arrival of its registers at SS lies within half a delay cell of the
# latest tap's as built. The first round rounds down, since a delay cell
# whose step is guessed high would push a tap past the target. The routed
# layout is balanced once more on its extraction (eco.tcl).

source [file join [file dirname [info script]] clock_arrivals.tcl]

estimate_parasitics -placement
trf_clock::balance $::env(TRF_BANK_SLOW) $::env(TRF_DELAY_CELL) $::env(TRF_DELAY_STEP) \
    {estimate_parasitics -placement} 1
trf_clock::report $::env(REPORTS_DIR)/clock_balance.txt $::env(TRF_BANK_SLOW) $::env(TRF_BANK_FAST)
