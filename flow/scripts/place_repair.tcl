# Placed setup repair

# Repair setup only: hold is left to the clock tree, where each SRAM's clock
# is to arrive early and the registers' real skew is known
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
