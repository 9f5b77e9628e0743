# ============================================================================
# trf_b0.toml                 sign-off configuration of the top level, B0
# ============================================================================

include  = "signoff/trf.limits.toml"
design   = "designs/trf_b0.json"
patience = 3

related_clocks = [["clk", "aclk"]]

# A0's routed top, whose ECO B0 is
[vars]
a0 = "build/trf"

[files]
synth = "build/trf_b0/results/1_synth.v"
def   = "build/trf_b0/results/6_final.def"
gds   = "build/trf_b0/results/6_final.gds"

# ECO on A0
[frozen]
start  = "$a0/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "B0 changes the store priority inside the bank arbiter only, so the block keeps A0's ports, pins, pin order and outline"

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

# Reader cases beside the locked bench, on the patched model and bench files
[[extra_bench]]
top      = "trf_tb"
files    = ["build/b0/src/model/trf_model.sv", "tb_extra/trf_tb_extra.sv"]
inc      = ["build/b0/src/rtl", "build/b0/src/tb", "tb_extra"]
defines  = ["TRF_B0"]
plusargs = ["+test=readers", "+test=status_order", "+test=counter_order"]

# ECO goals. A0's top holds 93,845 placed instances, fill and decap aside,
# of which 3% may move, and the patch adds fewer than 150 cells.
[[goal]]
figure = "cells_moved"
max    = 2815

[[goal]]
figure = "cells_added"
max    = 150
