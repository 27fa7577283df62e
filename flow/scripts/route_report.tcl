# Global route report

# Report the wire by layer and the timing on global-route parasitics at
# each corner, to judge the route before detailed routing
report_wire_length -summary -global_route
foreach corner $::env(CORNERS) {
  puts "global route: setup at the $corner corner"
  report_check_types -max_delay -scenes $corner
  puts "global route: hold at the $corner corner"
  report_check_types -min_delay -scenes $corner
}
report_tns
report_tns -min
