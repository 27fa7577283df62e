# Tarim-WSE slice constraints

# Pick the mode
# Sign-off names its mode (func or shift) and holds scan_en to match. Read
# without a mode, this file gives the functional budgets with scan_en left
# free, so the flow times and repairs the shift paths as well.
set wse_mode func
set wse_hold_scan 0
if {[info exists ::SIGNOFF_MODE]} {
  set wse_mode $::SIGNOFF_MODE
  set wse_hold_scan 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set wse_mode $::env(SIGNOFF_MODE)
  set wse_hold_scan 1
}
if {$wse_mode ni {func shift}} {
  error "wse_slice.sdc: unknown mode $wse_mode"
}

# Choose the period
# Scan shift runs at 200 MHz.
if {$wse_mode eq "shift"} {
  set period 5000
} else {
  set period 740
}

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Apply on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs 10% because their only timing view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Lengthen their setup and hold checks by the same 10%
# The timer scales setup by the late check derate and hold by the early one,
# so both are above 1.
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Hold scan_en low in functional mode so that only functional paths are timed
if {$wse_hold_scan && $wse_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Hold scan_en high in scan shift so that only the chains are timed
if {$wse_hold_scan && $wse_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load every port
# Writing a timing view: leave the ports undriven, because the view would
# count the clock port's driver into every arc.
if {![info exists ::wse_undriven_ports] || !$::wse_undriven_ports} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Split the boundary
# Every slice input is registered at its pin and every output comes from a
# register. The top keeps 60% of the period for its side of each path, and
# in scan shift every port takes a fifth of the period.
if {$wse_mode eq "shift"} {
  set boundary_budget [expr {0.2 * $period}]
} else {
  set boundary_budget [expr {0.6 * $period}]
}

# Tile input
set tile_inputs [get_ports {in_valid in_first in_cut in_data*}]
set_input_delay {*}$core_edge -max $boundary_budget $tile_inputs
set_input_delay {*}$core_edge -min 0 $tile_inputs

# Activation stream
set_input_delay {*}$core_edge -max $boundary_budget [get_ports {act_valid act_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {act_valid act_data*}]
set_output_delay {*}$core_edge -max $boundary_budget [get_ports act_credit]
set_output_delay {*}$core_edge -min 0 [get_ports act_credit]

# Result stream
set result_outputs [get_ports {res_valid res_data* res_last res_row_block*}]
set_output_delay {*}$core_edge -max $boundary_budget $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs
set_input_delay {*}$core_edge -max $boundary_budget [get_ports res_credit]
set_input_delay {*}$core_edge -min 0 [get_ports res_credit]

# Slot release
set_output_delay {*}$core_edge -max $boundary_budget [get_ports {rel_valid rel_slot*}]
set_output_delay {*}$core_edge -min 0 [get_ports {rel_valid rel_slot*}]

# Job control and status
set control_inputs [get_ports {rst_n job_start job_abort job_cblocks*}]
set status_outputs [get_ports {abort_done idle head* err_slot_held err_seq_below err_seq_dup err_row_block err_stack*}]
set_input_delay {*}$core_edge -max $boundary_budget $control_inputs
set_input_delay {*}$core_edge -min 0 $control_inputs
set_output_delay {*}$core_edge -max $boundary_budget $status_outputs
set_output_delay {*}$core_edge -min 0 $status_outputs

# Scan chains
# The top wires chains 0 to 31 straight from its scan ports to the slices, so
# the chain ends take the boundary split like every other port.
set_input_delay {*}$core_edge -max $boundary_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $boundary_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Scan enable
# Give scan_en a fifth of the period in every mode. It reaches every flop and
# clock gate. Sign-off holds it at a constant in both modes and times no path
# from it; the flow times its setup only until the clock tree is built (the
# clock tree repair sets a setup false path from it) and its hold to the end.
set_input_delay {*}$core_edge -max [expr {0.2 * $period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
