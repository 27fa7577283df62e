# Routed timing repair

# Count the port budgets from the routed tree. The constraints picked their
# reference register when the tree was built, on estimated wires; on the
# routed tree that register is about 40 ps earlier than the mean, and the
# flow then read +2.0 ps where sign-off read -43.3 ps on the ports' paths
# (run t32). Read again on extracted wires, the flow reads -42.4 ps.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)

# Clock the south strip with the rest of the registers
source $::env(STRIP_CLOCK_TCL)

# Pick the port budgets' reference register again on the balanced tree,
# which moved 2,144 strip registers by 41 ps at the slow corner (run t43)
read_sdc $::env(CLOCK_TREE_SDC)

# Repeat the long wires whose far ends are near the slew limit
source $::env(LONG_WIRE_REPEATERS_TCL)

# Price period higher than area in the routed repair. At the default price
# the repair stopped at -37.7 ps with room left in the rows, taking 1 % of
# period to be worth 1.9 % of area, with 88,518 um2 free in the rows
# (run t43).
set_opt_config -area_per_period $::env(ROUTED_AREA_PER_PERIOD)

# Repair setup and hold on the extracted wires of the routed design and
# route the changes, in rounds that are undone where they lose. Global
# route's estimates left the top at -72.6 ps of setup and -7.1 ps of hold
# once routed (run t29).
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -hold_margin $::env(ROUTED_HOLD_MARGIN)

# Take out hold buffers that late input paths no longer need, and buffer
# slow clock gate enables
set late_path_slack 0
set late_path_rounds $::env(LATE_PATH_ROUNDS)
source $::env(LATE_PATH_FIXES_TCL)

# Bring the port registers' clocks within sign-off's port skew, and swap
# threshold voltages on late paths, on the reference extraction
source $::env(REFERENCE_VIEW_TCL)
report_worst_slack -max
report_worst_slack -min
report_tns
