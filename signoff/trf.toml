# ============================================================================
# trf.toml                    sign-off configuration of the top level
# ============================================================================

include = "signoff/trf.limits.toml"
design  = "designs/trf.json"
patience = 3

related_clocks = [["clk", "aclk"]]

[files]
synth = "build/trf/results/1_synth.v"
def   = "build/trf/results/6_final.def"
gds   = "build/trf/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/trf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trf.sdc"]

# Macros
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.v"]

[[macro]]
name = "trf_bank"
lef  = "build/trf_bank/views/trf_bank.lef"
gds  = "build/trf_bank/results/6_final.gds"
lib  = { slow = "build/trf_bank/views/trf_bank_SS.lib", typical = "build/trf_bank/views/trf_bank_TT.lib", fast = "build/trf_bank/views/trf_bank_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"
