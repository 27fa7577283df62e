# wse_slice: the specification's limits for the partition, placed four times in wse.
kind = "block"
kit = "asap7"

# Planned size is about 72,000 cells; this is a ceiling at twice that.
cells = 144000

# Core clock: 1.35 GHz at SS 0.63 V 100 C, 22 ps setup and 8 ps hold uncertainty.
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# Scan shift at 200 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# Slices route and carry supply on M1 to M6; M7 and above belong to the top.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Static IR drop: 2.5% per rail for both levels together, 1.0% of it inside the slice.
[limits]
ir_drop_pct = 1.0

# Analysis power of each SRAM.
[power]
macro_mw = { fakeram_256x128 = 5.0 }

# A slice computes a tile in 32 cycles.
[[goal]]
figure = "bench_slice_tile_cycles"
max = 32

# Slice outline, fixed at RTL freeze: 168.912 um x 267.84 um (about 1:1.6, 56% starting utilization).
[[goal]]
figure = "die_area_um2"
min = 45241
max = 45242
