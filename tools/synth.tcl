# Synthesis script

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set sdc_file $::env(SYNTH_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
file mkdir $out_dir
puts "synthesis: $top into $out_dir"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner in three Vt flavors, cells before macros
set cell_libs {}
foreach vt {L R SL} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram_256x128.lib]
foreach extra [split [string trim [lindex [array get ::env SYNTH_MACRO_LIBS] 1]]] {
  if {$extra ne ""} { lappend macro_libs $extra }
}

# Bar flops without a scan twin, scan cells, latches and the platform's small cells
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
}
read_liberty -dont_use $dont_use {*}$cell_libs {*}$macro_libs

# Read the layout's wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Read the RTL, with hardened partitions as black boxes
set rtl_args [list -top $top]
foreach param [split [string trim [lindex [array get ::env SYNTH_PARAMS] 1]]] {
  if {$param ne ""} { lappend rtl_args -parameter $param }
}
foreach box [split [string trim [lindex [array get ::env SYNTH_BLACKBOXES] 1]]] {
  if {$box ne ""} { lappend rtl_args -blackbox $box }
}
set sources {}
set list_file [open $::env(SYNTH_FILES) r]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_file
read_rtl {*}$rtl_args {*}$sources

# Keep registers as written, so that sign-off's rtl check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file
synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
  incr total
}
set report [open $out_dir/vt_share.txt w]
puts $report [format "%-6s %8s %7s" flavor cells share]
foreach vt {L R SL other} {
  set share [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0.0}]
  puts $report [format "%-6s %8d %6.1f%%" $vt [dict get $counts $vt] $share]
}
puts $report [format "%-6s %8d" total $total]
close $report
set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
puts [format "synthesis: %d cells, SLVT %.1f%%" $total $slvt_share]
if {$slvt_share > 35.0} {
  flow_warning [format "SLVT share %.1f%% is over 35%%" $slvt_share]
}
