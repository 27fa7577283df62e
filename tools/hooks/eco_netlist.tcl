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

# Repair setup and then hold on the parasitics in memory, and route the
# repairs in detail
proc eco_repair_round {} {
  follow_edits
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set result [follow_edits -detailed]
  puts "eco stage: repaired and routed, $result"
  global_route -end_incremental
}

# Repair hold alone and route the repairs in detail
proc eco_hold_round {} {
  follow_edits
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set result [follow_edits -detailed]
  puts "eco stage: hold repaired and routed, $result"
  global_route -end_incremental
}

# Repair setup alone, to a margin, and route the repairs in detail
proc eco_setup_round {margin} {
  follow_edits
  repair_timing -setup -setup_margin $margin
  set result [follow_edits -detailed]
  puts "eco stage: setup repaired and routed, $result"
  global_route -end_incremental
}
