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
# (flow/scripts/reference_extract.tcl), reads the result at both scenes,
# reads the constraints again so that the port budgets take their reference
# register on these figures, and then makes the last corrections on them:
#
# 1. port register clocks (port_clock.tcl), which change the tree and so
#    route again;
# 2. on a fresh extraction, a delay buffer in front of a clock gate whose
#    enable misses REFERENCE_SETUP_MARGIN, where that leaves the gate's own
#    registers more slack than the enable had;
# 3. the last logic gate of a path under the margin moved beside its end,
#    where the path went there by a long detour (late_gate_moves.tcl);
# 4. hold buffers taken out of paths under the margin (late_path_fixes.tcl,
#    one round);
# 5. on a fresh extraction, threshold voltage swaps and sizing on the paths
#    under the margin, every cell on a path still under it (port buffers
#    and end registers too) to its SLVT twin where hold keeps
#    UNPAD_HOLD_MARGIN, and hold repair.
#
# The margin covers the register that sign-off's session takes as the port
# budgets' reference: in run t55 it was 4.2 ps later than the one this
# session took, and every input path read that much less there (-3.8 ps at
# g_rx[1].u_rx.u_strip_gate.u_icg/ENA, +0.5 ps here). Both scenes read the
# one set of rules that the platform has.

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
  read_sdc $::env(CLOCK_TREE_SDC)
  puts [format "reference view: %s extraction read in %d s" $tag [expr {[clock seconds] - $start}]]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

reference_extraction first

# Port register clocks on the reference figures
source $::env(PORT_CLOCK_TCL)

reference_extraction second
set margin $::env(REFERENCE_SETUP_MARGIN)

# Clock gates whose enable misses the margin. The gate's registers are
# those behind its GCLK (strip_sinks, from strip_clock.tcl); their worst
# launch is the least setup slack at their outputs.
proc gate_registers {gate} {
  return [lsort -unique [lmap iterm [strip_sinks [[$gate findITerm GCLK] getNet]] { $iterm getInst }]]
}

proc worst_launch {insts} {
  set worst ""
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc farthest_port_register {insts registers mean scene} {
  set farthest 0.0
  foreach inst $insts {
    if {[lsearch -exact $registers $inst] >= 0} {
      set time [clock_arrival [clock_pin $inst] $scene]
      if {$time ne ""} {
        set farthest [expr {max($farthest, abs($time - $mean))}]
      }
    }
  }
  return $farthest
}

# The first buffer up a clock net's driver chain that is no buffer: a clock
# gate, or "" at the port
proc clock_head {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A gate's figure of merit: the least of its enable's slack and its
# registers' worst launch
proc gate_score {enable insts} {
  set score [get_property $enable slack_max]
  set launch [worst_launch $insts]
  if {$launch ne ""} {
    set score [expr {min($score, $launch)}]
  }
  return $score
}

# Later clocks for a gate: a delay buffer in front of its clock pin, or the
# pin moved to a clock net nearby, of the same branch of the tree, whose
# driver switches GATE_CLOCK_STEP ps (3 to 14) later. In run t57 the buffer
# gave 16 ps, which cost the strip's registers 20 ps of launch.
proc gate_trials {gate clock_net reach} {
  set trials {}
  set pin [get_pins "[$gate getName]/CLK"]
  set now [clock_arrival $pin slow]
  if {$now eq ""} {
    return [list buffer]
  }
  lassign [$gate getLocation] x y
  set head [clock_head $clock_net]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $clock_net} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach || [clock_head $net] ne $head} {
      continue
    }
    set time [clock_arrival [get_pins "[[$driver getInst] getName]/Y"] slow]
    if {$time eq ""} {
      continue
    }
    set step [expr {$time - $now}]
    if {$step >= 3.0 && $step <= 14.0} {
      lappend found [list [expr {abs($step - $::env(GATE_CLOCK_STEP))}] $net $step]
    }
  }
  foreach entry [lrange [lsort -real -index 0 $found] 0 3] {
    lappend trials [lindex $entry 1]
  }
  # The buffer last, since taking it out again may leave the pin on a new net
  lappend trials buffer
  return $trials
}

follow_edits
set skewed 0
set gate_mean ""
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach path [find_timing_paths -path_delay max -scene slow -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set end [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$end eq "" || $end eq "NULL" || [[$end getMTerm] getName] ne "ENA" ||
      ![string match "ICG*" [[[$end getInst] getMaster] getName]]} {
    continue
  }
  set gate [$end getInst]
  set enable [get_pins "[$gate getName]/ENA"]
  set clock_iterm [$gate findITerm CLK]
  set clock_net [$clock_iterm getNet]
  set insts [gate_registers $gate]
  set before [gate_score $enable $insts]
  if {$gate_mean eq ""} {
    set gate_mean [register_mean slow]
  }
  set best ""
  foreach trial [gate_trials $gate $clock_net [expr {round($::env(GATE_CLOCK_REACH) * $dbu)}]] {
    if {$trial eq "buffer"} {
      set buffer [insert_buffer -buffer_cell $::env(GATE_CLOCK_BUFFER) \
        -load_pins [list [get_pins "[$gate getName]/CLK"]] -buffer_name gate_clock_delay -net_name gate_clock]
      if {[catch {get_full_name $buffer} buffer_name]} {
        set buffer_name $buffer
      }
      set label "a delay buffer"
    } else {
      $clock_iterm disconnect
      $clock_iterm connect $trial
      set label [$trial getName]
    }
    set score [gate_score $enable $insts]
    set farthest [farthest_port_register $insts $registers $gate_mean slow]
    puts [format "reference view: %s on %s: %.1f ps where it had %.1f, port registers within %.1f ps" \
      [$gate getName] $label $score $before $farthest]
    if {$trial eq "buffer"} {
      remove_buffers $buffer_name
      set clock_net [$clock_iterm getNet]
    } else {
      $clock_iterm disconnect
      $clock_iterm connect $clock_net
    }
    if {$score > $before && $farthest <= $tolerance && ($best eq "" || $score > [lindex $best 0])} {
      set best [list $score $trial]
    }
  }
  if {$best eq ""} {
    puts "reference view: [$gate getName] kept its clock"
    continue
  }
  set trial [lindex $best 1]
  if {$trial eq "buffer"} {
    insert_buffer -buffer_cell $::env(GATE_CLOCK_BUFFER) -load_pins [list [get_pins "[$gate getName]/CLK"]] \
      -buffer_name gate_clock_delay -net_name gate_clock
  } else {
    $clock_iterm disconnect
    $clock_iterm connect $trial
  }
  puts [format "reference view: %s clocked later, %.1f ps" [$gate getName] [gate_score $enable $insts]]
  incr skewed
}
puts "reference view: $skewed clock gates clocked later"

# The last logic gate of a path under the margin moved beside its end where
# its path went there by a detour (flow/scripts/late_gate_moves.tcl), and
# the moves routed at once, so that the next extraction reads their wires
set late_gate_slack $margin
source $::env(LATE_GATE_MOVES_TCL)
if {$late_gates_moved > 0} {
  set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES)"]
  puts "reference view: $late_gates_moved late gates moved and routed: $result"
}

# Hold buffers out of the paths under the margin
set late_path_slack $margin
set late_path_rounds 1
source $::env(LATE_PATH_FIXES_TCL)

# Threshold voltage swaps and sizing on the paths under the margin, on a
# fresh extraction of the routed changes, then SLVT twins and hold repair
reference_extraction third
follow_edits
repair_timing -setup -sequence "vt_swap,size" -skip_cell_moves \
  -setup_margin $margin -hold_margin $::env(UNPAD_HOLD_MARGIN)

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

# Hold repair of the ends that miss the margin only, keeping the setup
# margin: without -hold_missed_only it padded ends that met hold as well,
# resized 1,404 cells and took the activation store's input paths from over
# 9 ps of setup to 0.5 ps (run t57)
repair_timing -hold -hold_missed_only -hold_margin $::env(UNPAD_HOLD_MARGIN) -setup_margin $margin
puts "reference view: after the threshold voltage swaps and hold repair, on the reference extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 2
set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES)"]
puts "reference view: routed, on the layout tool's extraction: $result"

# The routed result on the reference extraction, with the constraints read
# again as in every extraction above: with the port budgets' reference
# register picked on the layout tool's figures, this step read -2.55 ps where
# a fresh session read +0.51 ps (run t55). The figures go to
# 5_2_reference.json for the route check.
reference_extraction last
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
