# wse: the specification's limits for the top level, which holds four wse_slice partitions.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 28,000 cells; this is a ceiling at twice that.
cells = 56000

# Register port clock: 250 MHz, asynchronous to the core, 120 ps setup uncertainty.
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Core clock: 1.35 GHz at SS 0.63 V 100 C, 22 ps setup and 8 ps hold uncertainty.
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# Scan shift at 200 MHz, every clock.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# Adapter streams and credit returns: the adapter abuts the south edge.
[[timing.port]]
name = ["d2d*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# AXI4-Stream ports: the vector unit sits across the die.
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# Register port, on reg_clk.
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Tester budget in scan shift: a fifth of the 5 ns period on each side.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads of every port in every mode.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The top routes signals up to M7; M8 and M9 carry supply.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop: 2.5% per rail for both levels together, 1.5% of it in the top.
[limits]
ir_drop_pct = 1.5

# Analysis power of each SRAM.
[power]
macro_mw = { fakeram_256x128 = 5.0 }

# Four stacks at a tile every 36 cycles each: four tiles per 36 cycles.
[[goal]]
figure = "bench_cycles_per_tile"
max = 9.0
