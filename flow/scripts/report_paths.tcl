# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# Time the functional mode as sign-off does, with scan_en held low
if {[info exists ::env(REPORT_FUNC)]} {
  set_case_analysis 0 [get_ports scan_en]
}

set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_paths[expr {[info exists ::env(REPORT_FUNC)] ? "_func" : ""}].txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
puts "paths: wrote $report"
