# wse: implementation of the top level
include = ["signoff/wse.limits.toml", "signoff/wse.common.toml"]
design = "designs/wse.json"
patience = 2

# Folder of the slice's final views; an early run may point it at trial views.
[vars]
slice_views = "build/wse_slice/final"

[files]
synth = "build/wse/synth/wse.v"
def = "build/wse/final/wse.def"
gds = "build/wse/final/wse.gds"
