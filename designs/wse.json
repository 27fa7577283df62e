{
  "top": "wse",
  "files": [
    "rtl/common/wse_sync.sv",
    "rtl/common/wse_reset_sync.sv",
    "rtl/common/wse_clock_gate.sv",
    "rtl/common/wse_sram_256x128.sv",
    "rtl/slice/wse_lane.sv",
    "rtl/slice/wse_block_reduce.sv",
    "rtl/slice/wse_accum.sv",
    "rtl/slice/wse_datapath.sv",
    "rtl/slice/wse_act_reg.sv",
    "rtl/slice/wse_drain.sv",
    "rtl/slice/wse_rob.sv",
    "rtl/slice/wse_slice_wr.sv",
    "rtl/slice/wse_slot_ctrl.sv",
    "rtl/slice/wse_slice.sv",
    "rtl/top/wse_slice_arbiter.sv",
    "rtl/top/wse_switch.sv",
    "rtl/top/wse_rx.sv",
    "rtl/top/wse_credit.sv",
    "rtl/top/wse_act_stream.sv",
    "rtl/top/wse_act_store.sv",
    "rtl/top/wse_result.sv",
    "rtl/top/wse_regs.sv",
    "rtl/top/wse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wse_tb",
    "files": [
      "model/wse_model_pkg.sv",
      "tb/wse_tb_pkg.sv",
      "tb/wse_tb_scoreboard_pkg.sv",
      "tb/wse_tb_stack.sv",
      "tb/wse_tb_act_source.sv",
      "tb/wse_tb_result_sink.sv",
      "tb/wse_tb_csr.sv",
      "tb/wse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/fp32_add_rtz.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=1",
      "+test=ooo +seed=1",
      "+test=cblocks +seed=1",
      "+test=ahead +seed=1",
      "+test=jobs +seed=1",
      "+test=errors +seed=1",
      "+test=backpressure +seed=1",
      "+test=resets +seed=1",
      "+test=csr_reset +seed=1",
      "+test=numerics +seed=1",
      "+test=protocol +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wse_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "wse_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wse/config.mk",
    "sdc": [
      "constraints/wse.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
