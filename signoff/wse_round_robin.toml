# wse, late change 2: round-robin arbitration per slice, on the slice of
# late change 1
include = ["signoff/wse.limits.toml", "signoff/wse.common.toml"]
design = "build/eco/$eco/design.json"
patience = 2

# Folders of the change and of the changed slice's views
[vars]
eco = "top_round_robin"
slice_views = "build/eco/slice_rne/final"

[files]
synth = "build/eco/$eco/final/wse_synth.v"
def = "build/eco/$eco/final/wse.def"
gds = "build/eco/$eco/final/wse.gds"

# The change is made on the routed base: its clock tree, pins and outline
# stay as they are.
[frozen]
start = "build/wse/final/wse.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_switch.g_slice[0].u_arbiter.pointer_mask[1]$_DFFE_PP_", "u_switch.g_slice[0].u_arbiter.pointer_mask[2]$_DFFE_PP_", "u_switch.g_slice[0].u_arbiter.pointer_mask[3]$_DFFE_PP_", "u_switch.g_slice[1].u_arbiter.pointer_mask[1]$_DFFE_PP_", "u_switch.g_slice[1].u_arbiter.pointer_mask[2]$_DFFE_PP_", "u_switch.g_slice[1].u_arbiter.pointer_mask[3]$_DFFE_PP_", "u_switch.g_slice[2].u_arbiter.pointer_mask[1]$_DFFE_PP_", "u_switch.g_slice[2].u_arbiter.pointer_mask[2]$_DFFE_PP_", "u_switch.g_slice[2].u_arbiter.pointer_mask[3]$_DFFE_PP_", "u_switch.g_slice[3].u_arbiter.pointer_mask[1]$_DFFE_PP_", "u_switch.g_slice[3].u_arbiter.pointer_mask[2]$_DFFE_PP_", "u_switch.g_slice[3].u_arbiter.pointer_mask[3]$_DFFE_PP_"]
reason = "a late change on the signed-off layout may add cells and move at most 1% of the level's cells, and its clock tree is frozen; the twelve pointer flops of the round-robin arbiters are sinks added to existing leaves of the ungated clk beside each arbiter's registers, with no tree cell added, moved or resized"

# Cells moved by the change, as a share of the placed cells that sign-off's
# placement check counts (standard cells, taps, SRAMs and slices, without
# fillers)
[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / placed_cells"
max = 1.0
