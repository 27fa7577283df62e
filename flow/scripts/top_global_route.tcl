# Top global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Take the platform's layer reserve, then the top's own setup
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Route and save the stage
set reports $::env(REPORTS_DIR)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $reports/3_grt_congestion.rpt \
  -guide_file $reports/3_grt.guide
write_db $::env(RESULTS_DIR)/3_grt.odb
write_sdc $::env(RESULTS_DIR)/3_grt.sdc
puts "global route: wrote 3_grt.odb"

# Find the switch's west and east sides from its cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west ""
set east ""
foreach inst [$block getInsts] {
  if {![string match {u_switch.*} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$west eq "" || [$box xMin] < $west} {
    set west [$box xMin]
  }
  if {$east eq "" || [$box xMax] > $east} {
    set east [$box xMax]
  }
}
if {$west eq ""} {
  utl::error FLW 61 "no switch cells found"
}

# Count the guides across each side, in the band and below it, by layer
set band_bottom [expr {round(($::env(SOUTH_STRIP) + $::env(SLICE_HEIGHT)) * $dbu)}]
set crossings [dict create]
set guides [open $reports/3_grt.guide r]
while {[gets $guides line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] != 5} {
    continue
  }
  lassign $words x1 y1 x2 y2 layer
  foreach cut [list $west $east] {
    if {$x1 < $cut && $x2 > $cut} {
      dict incr crossings "$cut [expr {$y1 >= $band_bottom ? "band" : "below"}] $layer"
    }
  }
}
close $guides
set report [open $reports/3_grt_crossing.txt w]
puts $report [format "%-9s %-6s %-5s %s" cut_um region layer guides]
foreach key [lsort -dictionary [dict keys $crossings]] {
  lassign $key cut region layer
  puts $report [format "%-9.1f %-6s %-5s %d" [expr {$cut / double($dbu)}] $region $layer [dict get $crossings $key]]
}
close $report
puts [format "global route: guides counted across %.1f and %.1f um" [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]

# Time the functional mode on the routed wires
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set report $reports/3_grt_paths_func.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
puts "global route: wrote $report"
report_worst_slack -max -digits 1
report_tns -digits 1
