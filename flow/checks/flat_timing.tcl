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

# Time the mode as sign-off does, on the propagated tree
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read each level's extracted wires, the slice's once for every copy
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $::env(FLAT_SLICES) {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Report the worst paths and the totals
set report $report_dir/flat_${corner}_${mode}.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "flat timing: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $stem $setup $setup_tns $hold $hold_tns]
puts "flat timing: wrote $report"

# Fail on any violation, setup or hold, at either corner
if {$setup < 0.0 || $hold < 0.0} {
  puts "flat timing: $stem FAIL"
  exit 1
}
puts "flat timing: $stem PASS"
