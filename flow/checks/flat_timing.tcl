# Flat timing across the levels

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORTS)
set stem "$corner $mode"
puts "flat timing: $stem, top [file tail $::env(FLAT_TOP_NETLIST)] with [llength $::env(FLAT_SLICES)] slices"

# Read one corner's cells and the SRAM, and both levels' routed netlists, so
# that the slices are timed through their own cells and not their views
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design wse

# Read each level's extracted wires, the slice's once for every copy
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $::env(FLAT_SLICES) {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Time the mode as sign-off does, on the built tree, so that the port
# budgets count from the registers' mean clock arrival
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report the worst paths between registers, which is what the levels' own
# runs cannot see, and those at the ports. The ports' budgets count from
# the mean clock arrival of every register here, the slices' included,
# while the top's sign-off counts them from the top's own registers, so the
# port paths are reported and left to sign-off.
set report $report_dir/flat_${corner}_${mode}.txt
set registers [all_registers]
report_checks -path_delay max -from $registers -to $registers -group_path_count 20 -format end -digits 1 > $report
report_checks -path_delay min -from $registers -to $registers -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -from $registers -to $registers -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -from $registers -to $registers -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report

# Take the worst slack of the register paths, failing if none is timed
proc worst_register_slack {registers side} {
  set worst ""
  foreach path [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    puts "flat timing: no $side path between registers was timed"
    exit 1
  }
  return $worst
}
set setup [worst_register_slack $registers max]
set hold [worst_register_slack $registers min]
set port_setup [worst_slack -max]
set port_hold [worst_slack -min]
puts [format "flat timing: %s registers: setup WNS %.1f ps, hold WNS %.1f ps" $stem $setup $hold]
puts [format "flat timing: %s all paths, ports included: setup WNS %.1f ps, hold WNS %.1f ps" $stem $port_setup $port_hold]
puts "flat timing: wrote $report"

# Fail on any violation between registers, setup or hold, at either corner
if {$setup < 0.0 || $hold < 0.0} {
  puts "flat timing: $stem FAIL"
  exit 1
}
puts "flat timing: $stem PASS"
