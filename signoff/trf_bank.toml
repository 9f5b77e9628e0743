# ============================================================================
# trf_bank.toml               sign-off configuration of the bank partition
# ============================================================================

include = "signoff/trf_bank.limits.toml"
design  = "designs/trf_bank.json"

[files]
synth = "build/trf_bank/results/1_synth.v"
def   = "build/trf_bank/results/6_final.def"
gds   = "build/trf_bank/results/6_final.gds"

# Port budgets, derived from the top's pipeline in the flow document
[[timing.port]]
name      = ["req_wr_*"]
modes     = ["func"]
input_ns  = [0.015, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["req_rd_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["rd_*"]
modes     = ["func"]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name      = ["req_wr_*"]
modes     = ["shift"]
input_ns  = [0.015, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/trf_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trf_bank.sdc"]

# Macros
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

# Reader cases beside the locked bench, with the top around the partition
[[extra_bench]]
top      = "trf_tb"
files    = ["rtl/trf_arbiter.v", "rtl/trf_axi_slave.v", "rtl/trf_bank_steer.v", "rtl/trf_control.v",
            "rtl/trf_interlock.v", "rtl/trf_op_queue.v", "rtl/trf_read_return.v", "rtl/trf_regs.v",
            "rtl/trf_revision.v", "rtl/trf_reset.v", "rtl/trf_row_gen.v", "rtl/trf_status.v", "rtl/trf_tile_input.v",
            "rtl/trf_tile_table.v", "rtl/trf_write_port.v", "rtl/trf.v",
            "model/trf_model.sv", "tb_extra/trf_tb_extra.sv"]
inc      = ["rtl", "tb", "tb_extra"]
plusargs = ["+test=readers"]
