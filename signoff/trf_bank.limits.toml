# ============================================================================
# trf_bank.limits.toml        bank partition limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 38000                  # twice the specification's 19,000 estimate

[limits]
ir_drop_pct = 1.0              # the partition's share of the 2% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
corner   = "SS"
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_64x21 = 0.6 }

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 151.74 x 76.95 um die, 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 11700
