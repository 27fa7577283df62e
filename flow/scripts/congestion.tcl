# Global route congestion of a placed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source $::env(FASTROUTE_TCL)

set reports $::env(REPORTS_DIR)
global_route -congestion_report_file $reports/congestion.rpt -guide_file $reports/congestion.guide \
  -allow_congestion -verbose
puts "congestion: routed globally"

# Count the guides that cross each vertical cut line, by layer. At the top
# the lines stand at the switch's two sides, and the band and the slices
# below it are counted apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west ""
set east ""
foreach inst [$block getInsts] {
  if {![string match $::env(CONGESTION_GROUP) [$inst getName]]} {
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
  utl::error FLW 60 "no cells match $::env(CONGESTION_GROUP)"
}
set cuts [list $west $east]
puts [format "congestion: cut lines at %.1f and %.1f um" [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
set band_bottom [expr {round(($::env(SOUTH_STRIP) + $::env(SLICE_HEIGHT)) * $dbu)}]
set crossings [dict create]
set guides [open $reports/congestion.guide r]
set net ""
while {[gets $guides line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] != 5} {
    continue
  }
  lassign $words x1 y1 x2 y2 layer
  foreach cut $cuts {
    if {$x1 < $cut && $x2 > $cut} {
      set region [expr {$y1 >= $band_bottom ? "band" : "below"}]
      dict incr crossings "$cut $region $layer"
    }
  }
}
close $guides
set report [open $reports/congestion_crossing.txt w]
puts $report [format "%-9s %-6s %-5s %s" cut_um region layer guides]
foreach key [lsort -dictionary [dict keys $crossings]] {
  lassign $key cut region layer
  puts $report [format "%-9.1f %-6s %-5s %d" [expr {$cut / double($dbu)}] $region $layer [dict get $crossings $key]]
}
close $report
puts "congestion: wrote congestion_crossing.txt"
