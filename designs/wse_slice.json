{
  "top": "wse_slice",
  "files": [
    "rtl/common/wse_sync.sv",
    "rtl/common/wse_reset_sync.sv",
    "rtl/common/wse_clock_gate.sv",
    "rtl/common/wse_sram_256x128.sv",
    "rtl/slice/wse_slice_wr.sv",
    "rtl/slice/wse_slot_ctrl.sv",
    "rtl/slice/wse_rob.sv",
    "rtl/slice/wse_act_reg.sv",
    "rtl/slice/wse_lane.sv",
    "rtl/slice/wse_block_reduce.sv",
    "rtl/slice/wse_accum.sv",
    "rtl/slice/wse_drain.sv",
    "rtl/slice/wse_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.74, "target_ns": 0.74}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "wse_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/top/wse_rx.sv",
      "rtl/top/wse_switch.sv",
      "rtl/top/wse_credit.sv",
      "rtl/top/wse_act_store.sv",
      "rtl/top/wse_result.sv",
      "rtl/top/wse_regs.sv",
      "rtl/top/wse.sv",
      "tb/wse_tb_pkg.sv",
      "tb/wse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=burst"]
  },
  "spec": "doc/specification.rst",
  "model": "model/wse_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/wse_slice/config.mk", "sdc": ["constraints/wse_slice.sdc"]},
  "goal": {"figure": "bench_slice_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
