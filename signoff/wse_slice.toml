# wse_slice: implementation of the partition
include = ["signoff/wse_slice.limits.toml", "signoff/wse_slice.common.toml"]
design = "designs/wse_slice.json"
patience = 2

[files]
synth = "build/wse_slice/synth/wse_slice.v"
def = "build/wse_slice/final/wse_slice.def"
gds = "build/wse_slice/final/wse_slice.gds"

# The slice's own bench drives its pins with tiles cut short by the next
# beat 0 in every slot, which the top never sends
[[extra_bench]]
top = "wse_slice_tb"
files = ["model/wse_model_pkg.sv", "tb/wse_tb_pkg.sv", "tb/wse_slice_tb.sv"]
inc = ["tb"]
plusargs = ["+seed=1"]
