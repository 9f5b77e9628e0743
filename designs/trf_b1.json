{
  "top": "trf",
  "files": [
    "build/b1/src/rtl/trf_arbiter.v",
    "build/b1/src/rtl/trf_axi_slave.v",
    "build/b1/src/rtl/trf_bank_steer.v",
    "build/b1/src/rtl/trf_control.v",
    "build/b1/src/rtl/trf_interlock.v",
    "build/b1/src/rtl/trf_op_queue.v",
    "build/b1/src/rtl/trf_read_return.v",
    "build/b1/src/rtl/trf_regs.v",
    "build/b1/src/rtl/trf_revision.v",
    "build/b1/src/rtl/trf_reset.v",
    "build/b1/src/rtl/trf_row_gen.v",
    "build/b1/src/rtl/trf_status.v",
    "build/b1/src/rtl/trf_tile_input.v",
    "build/b1/src/rtl/trf_tile_table.v",
    "build/b1/src/rtl/trf_write_port.v",
    "build/b1/src/rtl/trf.v",
    "build/b1/src/rtl/trf_bank.v",
    "build/b1/src/rtl/trf_bank_ecc_check.v",
    "build/b1/src/rtl/trf_bank_ecc_correct.v",
    "build/b1/src/rtl/trf_bank_ecc_encode.v",
    "build/b1/src/rtl/trf_bank_queue.v",
    "build/b1/src/rtl/trf_sram_64x256.v",
    "build/b1/src/rtl/trf_sram_64x21.v",
    "build/b1/src/rtl/trf_clock_gate.v"
  ],
  "inc": [
    "build/b1/src/rtl"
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
      "build/b1/src/model/trf_model.sv",
      "build/b1/src/tb/trf_tb.sv"
    ],
    "inc": [
      "build/b1/src/rtl",
      "build/b1/src/tb"
    ],
    "defines": [
      "TRF_B1"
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
      "+test=random +seed=7",
      "+test=b1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/b1/src/model/trf_model.sv",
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
