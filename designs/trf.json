{
  "top": "trf",
  "files": [
    "rtl/trf_arbiter.v",
    "rtl/trf_axi_slave.v",
    "rtl/trf_bank_steer.v",
    "rtl/trf_control.v",
    "rtl/trf_interlock.v",
    "rtl/trf_op_queue.v",
    "rtl/trf_read_return.v",
    "rtl/trf_regs.v",
    "rtl/trf_revision.v",
    "rtl/trf_reset.v",
    "rtl/trf_row_gen.v",
    "rtl/trf_status.v",
    "rtl/trf_tile_input.v",
    "rtl/trf_tile_table.v",
    "rtl/trf_write_port.v",
    "rtl/trf.v",
    "rtl/trf_bank.v",
    "rtl/trf_bank_ecc_check.v",
    "rtl/trf_bank_ecc_correct.v",
    "rtl/trf_bank_ecc_encode.v",
    "rtl/trf_bank_queue.v",
    "rtl/trf_sram_64x256.v",
    "rtl/trf_sram_64x21.v",
    "rtl/trf_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "trf_tb",
    "files": [
      "model/trf_model.sv",
      "tb/trf_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=streams",
      "+test=tiles",
      "+test=order",
      "+test=ecc",
      "+test=resets",
      "+test=registers",
      "+test=review",
      "+test=handshake",
      "+test=random +seed=1",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trf_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21",
    "trf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trf/config.mk",
    "sdc": [
      "constraints/trf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_moves_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
