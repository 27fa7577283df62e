# Late change steps on the layout tool's own commands

# Open the incremental session before any edit
proc eco_open_session {} {
  follow_edits
}

# Have the routed design take on the new netlist: cells and wires that
# still serve stay, and new cells get a place beside their logic
proc eco_take_netlist {netlist} {
  set changed [update_netlist $netlist]
  puts "eco stage: $changed nets changed by the new netlist"
}

# Place the new cells, route the changed nets and close the session
proc eco_place_and_route {} {
  set result [follow_edits -detailed]
  puts "eco stage: placed and routed, $result"
  global_route -end_incremental
}
