# Last corrections on the reference extraction
#
# The layout tool's own extraction and the open place-and-route tool's
# extractor, which sign-off runs, differ on the same routed layout (run t50,
# slow corner): clock arrivals by -1.3 ps on average and up to -14.5 ps on
# the south strip's long clock routes, and setup slack by several ps on long
# wires, where the open extractor lumps the wire into fewer, longer
# resistors. On the layout tool's figures the routed repair stopped at
# -30.5 ps and the port clock step moved no register; on the open
# extractor's, the same layout missed setup by -31.0 ps at 54 ends, and
# threshold voltage swaps of 61 cells alone left -5.9 ps at 4 ends.
#
# This step writes the layout as DEF, has the open tool extract it
# (flow/scripts/reference_extract.tcl), reads the result at both scenes and
# then makes the last corrections on it: port register clocks (which move
# clock pins and so route again), then, on a fresh extraction, threshold
# voltage swaps on late paths, which keep each cell's footprint and so its
# wires. Both scenes read the one set of rules that the platform has.

proc reference_extraction {tag} {
  set def $::env(RESULTS_DIR)/5_2_reference.def
  set spef $::env(RESULTS_DIR)/5_2_reference.spef
  set log $::env(LOG_DIR)/5_2_reference_$tag.log
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set start [clock seconds]
  if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
      EXTRACT_VIA_OHMS=$::env(EXTRACT_VIA_OHMS) RCX_RULES=$::env(RCX_RULES) \
      $::env(REFERENCE_EXTRACTOR) -threads $::env(NUM_CORES) -exit $::env(REFERENCE_EXTRACT_TCL) \
      > $log 2>@1} failure]} {
    utl::error FLW 60 "reference view: the extraction failed ($failure), see $log"
  }
  if {![file exists $spef]} {
    utl::error FLW 61 "reference view: the extraction wrote no $spef, see $log"
  }
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  file delete $def
  puts [format "reference view: %s extraction read in %d s" $tag [expr {[clock seconds] - $start}]]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

reference_extraction first

# Port register clocks on the reference figures
source $::env(PORT_CLOCK_TCL)

# Threshold voltage swaps on the late paths, on a fresh extraction of the
# routed changes, then hold repair: a port register moved to an earlier leaf
# lost its input's hold (d2d3_rx_valid to g_rx[3].u_rx.strip_valid, -6.0 ps
# at the fast corner, run t52)
reference_extraction second
follow_edits
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves \
  -setup_margin $::env(REFERENCE_SETUP_MARGIN) -hold_margin $::env(UNPAD_HOLD_MARGIN)

# The repair passes by dont_touch cells and registers, and left a port
# buffer of RVT on the worst input path (m_axis_res_tready, port_buffer52631:
# 43.5 ps) and RVT registers at late ends (u_result.pending[3], 36.2 ps of
# setup; run t50). Each cell on the worst path to an end that still misses
# REFERENCE_SETUP_MARGIN, and the end's register, becomes its SLVT twin
# where the hold slack through its pin then keeps UNPAD_HOLD_MARGIN.
proc slvt_twin {inst} {
  if {![regexp {^(\S+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc try_twin {inst pin margin} {
  set twin [slvt_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  set old [$inst getMaster]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  set hold [get_property [get_pins $pin] slack_min]
  if {$hold < $margin} {
    $inst swapMaster $old
  }
  $inst setDoNotTouch $kept
  if {$hold < $margin} {
    return 0
  }
  puts [format "reference view: %s from %s to %s, hold %.1f ps through %s" [$inst getName] \
    [$old getName] [$twin getName] $hold $pin]
  return 1
}

set tried [dict create]
set twins 0
for {set round 1} {$round <= 3} {incr round} {
  set late [find_timing_paths -path_delay max -scene slow -slack_max $::env(REFERENCE_SETUP_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set changed 0
  foreach path $late {
    set pins {}
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "" && $iterm ne "NULL" && [$iterm isOutputSignal]} {
        lappend pins $iterm
      }
    }
    set end [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$end ne "" && $end ne "NULL" && [regexp {^(SDF|DFF)} [[[$end getInst] getMaster] getName]]} {
      lappend pins $end
    }
    foreach iterm $pins {
      set inst [$iterm getInst]
      if {[dict exists $tried $inst]} {
        continue
      }
      dict set tried $inst 1
      incr changed [try_twin $inst "[$inst getName]/[[$iterm getMTerm] getName]" $::env(UNPAD_HOLD_MARGIN)]
    }
  }
  puts "reference view: round $round, [llength $late] ends under the margin, $changed cells to SLVT"
  incr twins $changed
  if {$changed == 0} {
    break
  }
}

repair_timing -hold -hold_margin $::env(UNPAD_HOLD_MARGIN)
puts "reference view: after the threshold voltage swaps and hold repair, on the reference extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 2
set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES)"]
puts "reference view: routed, on the layout tool's extraction: $result"

# The routed result on the reference extraction. The constraints are read
# again first, so that the port budgets take their reference register on
# these figures, as sign-off's session does: with the register picked on the
# layout tool's figures, this step read -2.55 ps where a fresh session read
# +0.51 ps (run t55). The figures go to 5_2_reference.json for the route
# check.
reference_extraction last
read_sdc $::env(CLOCK_TREE_SDC)
set times [arrivals $registers slow]
lassign [spread $times slow] mean worst
proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    utl::error FLW 62 "reference view: can't read the worst $side slack from: $text"
  }
  return $slack
}
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "reference view: last, setup %.2f ps, hold %.2f ps, port registers' clocks at the slow scene %.1f ps from the register mean %.1f ps" \
  $setup $hold $worst $mean]
set sink [open $::env(LOG_DIR)/5_2_reference.json w]
puts $sink [format "{\n  \"reference__timing__setup__ws\": %.4f,\n  \"reference__timing__hold__ws\": %.4f,\n  \"reference__clock__port_skew__slow\": %.4f\n}" \
  $setup $hold $worst]
close $sink
