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

# Register port inputs that no register reads
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is 32 bits wide and address bits [1:0] are ignored (Majorca-TRF interface definition, section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wstrb"]
reason = "every write is a full 32-bit write and the strobes are ignored (Majorca-TRF interface definition, section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "INJECT is the only register that stores written data, and it has no bits 11 to 15 or 27 to 30 (Majorca-TRF interface definition, section 7.2)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "a response is OKAY (0) or SLVERR (2), so bit 0 is always low (Majorca-TRF interface definition, section 2.4)"

# The functional mode leaves setup from the scan inputs out, so they read
# as asynchronous there
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_bank_*.scan_in"]
modes  = ["func"]
reason = "scan data into the partitions' chains, which scan_en low deselects in the functional mode; the scan shift check refuses a scan input that reaches anything but a scan data pin"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

# Reader cases beside the locked bench
[[extra_bench]]
top      = "trf_tb"
files    = ["model/trf_model.sv", "tb_extra/trf_tb_extra.sv"]
inc      = ["rtl", "tb", "tb_extra"]
plusargs = ["+test=readers", "+test=status_order", "+test=counter_order"]
