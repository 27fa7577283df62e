# Floorplan and scan targets

# Slice outline, height over width
set target(slice_aspect_min) 1.5
set target(slice_aspect_max) 1.7

# Slice starting utilization, synthesized cells with their scan twins and
# the SRAMs over the core
set target(slice_utilization_min) 0.54
set target(slice_utilization_max) 0.58

# Slice SRAMs, one column per MX block, two bank groups
set target(slice_srams) 8
set target(slice_columns) 4
set target(slice_groups) 2

# Slice SRAM orientation, pins facing west
set target(slice_sram_orients) {R0}

# Slice pin layer, on the north edge
set target(slice_pin_layer) M5

# Highest slice routing layer
set target(slice_top_layer) M6

# Slice M6 tracks, in um
set target(m6_pitch) 0.064
set target(m6_first_track) 0.016

# Slice M6 tracks left free for the top: every third, from track 2
set target(m6_free_period) 3
set target(m6_free_phase) 2

# Half-width of a free M6 track's wire, in um
set target(m6_half_width) 0.016

# Slice scan chains
set target(slice_chains) 8

# Slices in the top, in a row from west to east by index
set target(top_slices) 4
set target(top_slice_pattern) {^u_slice(\d+)$}
set target(top_slice_orients) {R0}

# Widest channel between slices, in um
set target(top_channel_max) 12.0

# Channel at the west and east ends, in um
set target(top_end_gap) 6.0

# Snap grid of the slice positions, in um
set target(top_slice_grid) 0.048

# Row height, the step of the die height, in um
set target(row_height) 0.27

# Activation SRAMs: upright, four at each end of the band
set target(top_srams) 8
set target(top_sram_orients) {R0 R180 MX MY}
set target(top_sram_pattern) {g_sram\[(\d)\]}
set target(top_srams_per_end) 4

# Share of the die width that makes each end of the band
set target(top_end_share) 0.25

# Stack ports go under their own slice, the rest on the north edge
set target(top_south_ports) {d2d*}
set target(top_north_ports) {s_axis_* m_axis_* csr_* clk rst_n reg_clk reg_rst_n scan_*}

# Highest top routing layer
set target(top_top_layer) M7

# Top scan chains, the first 32 through the slices, eight per slice
set target(top_chains) 40
set target(top_slice_chains) 32
set target(chains_per_slice) 8
