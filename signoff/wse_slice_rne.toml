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
reason = "a late change on the signed-off layout may add cells and move at most 1% of the level's cells; the clock tree is frozen"

# Cells moved by the change, as a share of the placed cells that sign-off's
# placement check counts (standard cells, taps and SRAMs, without fillers)
[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / placed_cells"
max = 1.0
