# Routing layers of the long nets

# Let the strip-to-FIFO wires turn on M6. Held to M7 alone, they could move
# sideways only on M7 against its direction, which the M7 tracks that are
# obstructed over the slices bar; detailed routing then left over 100,000
# violations, nearly all on these wires (runs t35 and t36).
set long_wires {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match "long_wire_*" [$net getName]]} {
    lappend long_wires [$net getName]
  }
}
set_net_routing -layers $::env(LONG_NET_ROUTE_LAYERS) [get_nets $long_wires]
puts "long net routes: [llength $long_wires] wires on $::env(LONG_NET_ROUTE_LAYERS)"
