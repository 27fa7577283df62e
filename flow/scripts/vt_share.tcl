# Threshold voltage share of a saved stage

read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set report [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_vt_share.txt w]
foreach vt {L R SL} {
  set line [format "%-3s %7d %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
  puts $report $line
  puts "vt share: $line"
}
puts $report [format "all %7d" $total]
close $report
if {[dict get $counts SL] > 0.35 * $total} {
  utl::error FLW 50 "SLVT cells are over 35% of the cells"
}
