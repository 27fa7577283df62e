rtl/common/wse_sram_256x128.sv
rtl/common/wse_clock_gate.sv
rtl/common/wse_sync.sv
rtl/common/wse_reset_sync.sv
tb/models/fakeram_256x128.sv
tb/models/icg_asap7.sv
rtl/top/wse_slice_arbiter.sv
rtl/top/wse_switch.sv
rtl/top/wse_rx.sv
rtl/top/wse_credit.sv
rtl/top/wse_act_stream.sv
rtl/top/wse_act_store.sv
rtl/top/wse_result.sv
rtl/top/wse_regs.sv
rtl/top/wse.sv
tests/unit/top/wse_top_tb_pkg.sv
tests/unit/top/wse_slice_stub.sv
tests/unit/top/wse_stack_model.sv
tests/unit/top/wse_top_tb.sv
