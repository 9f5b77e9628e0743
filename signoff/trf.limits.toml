# ============================================================================
# trf.limits.toml             top-level limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 34000                  # twice the specification's 17,000 estimate

[limits]
ir_drop_pct = 1.0              # the top's share of the 2% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["aclk"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, functional mode
[[timing.port]]
name      = ["ld_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["st_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["opnd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = ["tile_*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["sts_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Resets and scan ports in functional mode, drivers and loads
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Dot-product workload throughput, rows per cycle over the four streams
[[goal]]
figure = "bench_row_moves_per_cycle"
min    = 3.4

# Outline at RTL freeze: 488.48 x 351.54 um die, about 1.4:1
[[goal]]
figure = "die_area_um2"
max    = 172000
