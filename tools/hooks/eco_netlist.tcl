# Late change steps on the layout tool's own commands

# Nothing to open before the netlist is taken
proc eco_open_session {} {
}

# Have the routed design take on the new netlist: cells and wires that
# still serve stay, new cells are placed beside their logic, repaired on
# the paths that the change slowed, and globally routed. The incremental
# session is opened after it, so that the clock edits of new flops that
# follow are routed with the rest.
proc eco_take_netlist {netlist} {
  estimate_parasitics -placement
  update_layout -setup_margin $::env(ECO_SETUP_MARGIN) $netlist
  follow_edits
}

# Route what changed in detail and close the session
proc eco_place_and_route {} {
  set result [follow_edits -detailed]
  puts "eco stage: placed and routed, $result"
  global_route -end_incremental
}
