# wse_slice, late change 1: FP32 accumulation rounds to nearest even
include = ["signoff/wse_slice.limits.toml", "signoff/wse_slice.common.toml"]
design = "build/eco/$eco/design.json"
patience = 2

# Folder of the change; a trial may point it elsewhere.
[vars]
eco = "slice_rne"

[files]
synth = "build/eco/$eco/final/wse_slice_synth.v"
def = "build/eco/$eco/final/wse_slice.def"
gds = "build/eco/$eco/final/wse_slice.gds"

# The change is made on the routed base: its clock tree, pins and outline
# stay as they are.
[frozen]
start = "build/wse_slice/final/wse_slice.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_datapath.u_accum.add_sticky$_DFF_P_", "u_datapath.u_accum.aligned_round$_DFF_P_", "u_datapath.u_accum.round_increment$_DFF_P_"]
reason = "a late change on the signed-off layout may add cells and move at most 1% of the level's cells, and its clock tree is frozen; the three new flops of the rounding (round bit, sticky bit, increment) are sinks added to existing leaves of u_datapath.u_accum_clock_gate, the gate of the accumulator registers beside them, with no tree cell added, moved or resized"

# Cells moved by the change, as a share of the placed cells that sign-off's
# placement check counts (standard cells, taps and SRAMs, without fillers)
[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / placed_cells"
max = 1.0
