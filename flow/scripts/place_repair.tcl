# Placed setup repair

# Repair setup only: hold is left to the clock tree, where each SRAM's clock
# is to arrive early and the registers' real skew is known. Hold scan_en low
# meanwhile, as sign-off's functional mode does, since at the functional
# period its tree to every flop is no real path; shift runs at 5 ns. This
# stage sets no barred cells of its own, so name them here.
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
unset_case_analysis [get_ports scan_en]
