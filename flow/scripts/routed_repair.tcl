# Routed timing repair

# Repair setup and hold on the extracted wires of the routed design and
# route the changes, in rounds that are undone where they lose. Global
# route's estimates left the top at -72.6 ps of setup and -7.1 ps of hold
# once routed (run t29).
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -hold_margin $::env(ROUTED_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_tns
