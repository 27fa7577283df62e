# Tarim-WSE top constraints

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
  error "wse.sdc: unknown mode $wse_mode"
}

# Choose the periods
# Scan shift runs every clock at 200 MHz.
if {$wse_mode eq "shift"} {
  set core_period 5000
  set reg_period 5000
  set reg_setup_uncertainty 22
} else {
  set core_period 740
  set reg_period 4000
  set reg_setup_uncertainty 120
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup $reg_setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set reg_edge [at_mean_arrival reg_clk]

# Give a port budget in ps
# In scan shift every port takes a fifth of its clock's period.
proc port_budget {func_ps period} {
  if {$::wse_mode eq "shift"} {
    return [expr {0.2 * $period}]
  }
  return $func_ps
}

# Flit receive and credit return
set d2d_inputs [get_ports {d2d*_rx_valid d2d*_rx_first d2d*_rx_data*}]
set d2d_outputs [get_ports {d2d*_rx_ready d2d*_crd_valid* d2d*_crd_slot* d2d*_crd_init}]
set d2d_budget [port_budget 300 $core_period]
set_input_delay {*}$core_edge -max $d2d_budget $d2d_inputs
set_input_delay {*}$core_edge -min 0 $d2d_inputs
set_output_delay {*}$core_edge -max $d2d_budget $d2d_outputs
set_output_delay {*}$core_edge -min 0 $d2d_outputs

# Activations and results
set axis_inputs [get_ports {s_axis_act_tvalid s_axis_act_tdata* s_axis_act_tlast m_axis_res_tready}]
set axis_outputs [get_ports {s_axis_act_tready m_axis_res_tvalid m_axis_res_tdata* m_axis_res_tlast m_axis_res_tid* m_axis_res_tuser*}]
set axis_budget [port_budget 370 $core_period]
set_input_delay {*}$core_edge -max $axis_budget $axis_inputs
set_input_delay {*}$core_edge -min 0 $axis_inputs
set_output_delay {*}$core_edge -max $axis_budget $axis_outputs
set_output_delay {*}$core_edge -min 0 $axis_outputs

# Register port
set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set csr_budget [port_budget 1800 $reg_period]
set_input_delay {*}$reg_edge -max $csr_budget $csr_inputs
set_input_delay {*}$reg_edge -min 0 $csr_inputs
set_output_delay {*}$reg_edge -max $csr_budget $csr_outputs
set_output_delay {*}$reg_edge -min 0 $csr_outputs

# Scan ports
# Chains 0 to 38 shift on clk and chain 39 on reg_clk. The ports take a fifth
# of the period in every mode, because no functional traffic uses them.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.2 * $core_period}]
set reg_scan_budget [expr {0.2 * $reg_period}]
set_input_delay {*}$core_edge -max $core_scan_budget [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_edge -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_edge -max $reg_scan_budget [get_ports {scan_in[39]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$reg_edge -max $reg_scan_budget [get_ports {scan_out[39]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[39]}]

# Resets
# Start each reset pin on its own clock with no delay, so the timer reports
# its path as constrained, and bound it below.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Bound rst_n and reg_rst_n to one core period and drop their hold checks.
# Each is asynchronous and enters only the first stage of a two-flop reset
# synchronizer, which may sample it in any cycle.
set_max_delay 740 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossings
# Bound every path between clk and reg_clk to one core period and drop its
# hold check. Request and acknowledge cross as levels through two-flop
# synchronizers, and address, data, direction and read data are held stable
# while they cross, so only their wire and cell delay needs a bound.
set_max_delay 740 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
