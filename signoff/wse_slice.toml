# wse_slice: implementation of the partition
include = ["signoff/wse_slice.limits.toml", "signoff/wse_slice.common.toml"]
design = "designs/wse_slice.json"
patience = 2

[files]
synth = "build/wse_slice/synth/wse_slice.v"
def = "build/wse_slice/final/wse_slice.def"
gds = "build/wse_slice/final/wse_slice.gds"
