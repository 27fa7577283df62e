tb/models/fakeram_256x128.sv
tb/models/icg_asap7.sv
rtl/common/wse_sync.sv
rtl/common/wse_reset_sync.sv
rtl/common/wse_clock_gate.sv
rtl/common/wse_sram_256x128.sv
rtl/slice/wse_lane.sv
rtl/slice/wse_block_reduce.sv
rtl/slice/wse_accum.sv
rtl/slice/wse_datapath.sv
rtl/slice/wse_act_reg.sv
rtl/slice/wse_drain.sv
rtl/slice/wse_rob.sv
rtl/slice/wse_slice_wr.sv
rtl/slice/wse_slot_ctrl.sv
rtl/slice/wse_slice.sv
tests/reset/reset_check_slice.sv
