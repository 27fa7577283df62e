# wse_slice: checks and settings shared by every revision

# Reorder buffer SRAMs, simulated with the project's model: the kit's drives
# X on the read port in cycles without an access.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wse_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wse_slice.sdc"]

# Boundary: the slice keeps 40% of the period and the top 60%, every input
# registered at its pin and every output from a register.
[[timing.port]]
name = ["in_*", "act_*", "res_*", "rel_*", "job_*", "err_*", "head", "idle", "abort_done", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# scan_en reaches every flop and is held in both modes: a fifth of the period.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_pct = [0.0, 20.0]

# Tester budget in scan shift: a fifth of the 5 ns period on each side.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads of every port, as at the top.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan flops and chains are put in after placement; the ports stand in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["job_cblocks[6]"]
reason = "C is 1 to 64 and the slice keeps C - 1 in six bits, so bit 6 only tells C = 64 from C = 0, which the top's start check refuses"
