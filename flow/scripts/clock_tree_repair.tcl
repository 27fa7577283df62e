# Clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin_name $::env(SRAM_CLOCK_PIN)

# Find the flop that drives a net, through inverters and buffers
proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(INV|BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Collect the buffered nets of the ungated clock tree, from the port
# through buffers
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[llength [$net getBTerms]] == 0} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Gather each SRAM's input flops
set srams {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm $clock_pin_name]
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER) || $clock_pin eq "NULL"} {
    continue
  }
  set flops [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $clock_pin && [$iterm getNet] ne "NULL"} {
      set flop [driving_flop [$iterm getNet]]
      if {$flop ne ""} {
        dict set flops $flop 1
      }
    }
  }
  lappend srams [list $inst [dict keys $flops]]
}

# Report how far each SRAM's clock leads the mean clock of its input flops,
# late at the slow corner and early at the fast one
proc report_sram_leads {srams clock_pin_name} {
  foreach entry $srams {
    lassign $entry inst flops
    set sram_pin [pin_of [$inst findITerm $clock_pin_name]]
    set slow [mean [lmap flop $flops {get_property [pin_of [$flop findITerm CLK]] arrival_max_rise}]]
    set fast [mean [lmap flop $flops {get_property [pin_of [$flop findITerm CLK]] arrival_min_rise}]]
    set slow_lead [expr {$slow - [get_property $sram_pin arrival_max_rise]}]
    set fast_lead [expr {$fast - [get_property $sram_pin arrival_min_rise]}]
    puts [format "clock tree: %s leads its %d input flops by %.1f ps slow, %.1f ps fast, pin slew %.1f ps slow" \
      [$inst getName] [llength $flops] $slow_lead $fast_lead [get_property $sram_pin slew_max]]
  }
}

# Rank the inner nets of the tree that pass within reach of a place by the
# early arrival at their pin nearest it, with the buffers' delay, against
# the target. A net within the feed reach is also tried through the feed
# buffer, for its delay.
proc rank_taps {candidates used x y target reach feed_reach} {
  set ranked {}
  foreach net $candidates {
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[dict exists $used $net] || [lsearch -regexp $masters {^(SDFH|DFF)}] >= 0} {
      continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $iterm $pin_x $pin_y]
      }
    }
    lassign $nearest distance iterm pin_x pin_y
    if {$distance > $reach} {
      continue
    }
    set arrival [get_property [pin_of $iterm] arrival_min_rise]
    lappend ranked [list [expr {abs($arrival + 16.0 - $target)}] $net $pin_x $pin_y 1]
    if {$distance <= $feed_reach} {
      lappend ranked [list [expr {abs($arrival + 8.0 - $target)}] $net $pin_x $pin_y 0]
    }
  }
  return [lrange [lsort -real -index 0 $ranked] 0 19]
}

# Join an SRAM's clock buffer to a tree net, directly or through the feed
# buffer at the net's pin
proc join_tap {buffer feed feed_net net x y fed} {
  foreach iterm [list [$buffer findITerm A] [$feed findITerm A]] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  if {$fed} {
    [$feed findITerm A] connect $net
    $feed setLocation $x $y
    [$buffer findITerm A] connect $feed_net
  } else {
    [$buffer findITerm A] connect $net
  }
}

# Hang each SRAM's clock on the tree net that gives the lead nearest
# SRAM_CLOCK_LEAD at the fast corner, where the SRAM's hold is at
# risk. A strong buffer beside the SRAM drives its 25 fF clock pin. Only
# inner nets of the tree that pass within SRAM_CLOCK_REACH of the pin
# are tried, one SRAM each, so that no flop's leaf is loaded. A net farther
# than SRAM_CLOCK_FEED feeds the buffer through a small one at its
# pin, so that the long wire loads neither the tree nor the SRAM's buffer.
set lead $::env(SRAM_CLOCK_LEAD)
set reach [expr {$::env(SRAM_CLOCK_REACH) * $dbu}]
set feed_reach [expr {$::env(SRAM_CLOCK_FEED) * $dbu}]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set feed_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_FEED_BUFFER)]
set candidates [tree_nets [[$block findBTerm $::env(CLOCK_TREE_PORT)] getNet]]
set used [dict create]
set index 0
foreach entry $srams {
  lassign $entry inst flops
  set clock_pin [$inst findITerm $clock_pin_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set flop_pins [lmap flop $flops {pin_of [$flop findITerm CLK]}]
  set target [expr {[mean [lmap pin $flop_pins {get_property $pin arrival_min_rise}]] - $lead}]

  # Place the buffer in the channel west of the SRAM's pins
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] - round(1.0 * $dbu)}] \
    [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  set feed [odb::dbInst_create $block $feed_master "sram_clock_feed_$index"]
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block "sram_clock_feed_net_$index"]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net

  # Time the best few nets, and reach twice and four times as far while none
  # comes within 8 ps
  set best ""
  foreach scale {1 2 4} {
    foreach trial [rank_taps $candidates $used $pin_x $pin_y $target [expr {$scale * $reach}] $feed_reach] {
      lassign $trial score net x y fed
      join_tap $buffer $feed $feed_net $net $x $y $fed
      estimate_parasitics -placement
      set sram_arrival [get_property [pin_of $clock_pin] arrival_min_rise]
      set trial_lead [expr {[mean [lmap pin $flop_pins {get_property $pin arrival_min_rise}]] - $sram_arrival}]
      if {$best eq "" || abs($trial_lead - $lead) < abs([lindex $best 0] - $lead)} {
        set best [list $trial_lead $net $x $y $fed]
      }
    }
    if {$best ne "" && abs([lindex $best 0] - $lead) <= 8.0} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 30 "no clock net passes within [expr {4 * $::env(SRAM_CLOCK_REACH)}] um of [$inst getName]"
  }
  lassign $best trial_lead net x y fed
  join_tap $buffer $feed $feed_net $net $x $y $fed
  dict set used $net 1
  set kept [list $buffer $sram_net]
  if {$fed} {
    lappend kept $feed $feed_net
  } else {
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts [format "clock tree: %s hangs on %s%s, %.1f ps ahead at the fast corner" \
    [$inst getName] [$net getName] [expr {$fed ? " through a feed buffer" : ""}] $trial_lead]
  incr index
}
estimate_parasitics -placement
report_sram_leads $srams $clock_pin_name

# Put each clock buffer whose loads all lie in one placement region into that
# region, from the leaves up. The placer keeps other cells out of a region,
# so the leaf buffers of the top's receive FIFOs stood outside theirs and
# drove long wires, with clock pin slews up to 150 ps at the slow corner
# (run t24). Detailed placement then moves them inside.
set joined 0
for {set level 0} {$level < 4} {incr level} {
  set count 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[$inst getRegion] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]] \
      || $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set regions {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend regions [[$load getInst] getRegion]
      }
    }
    set regions [lsort -unique $regions]
    if {[llength $regions] == 1 && [lindex $regions 0] ne "NULL"} {
      [lindex $regions 0] addInst $inst
      incr count
    }
  }
  incr joined $count
  if {$count == 0} {
    break
  }
}
puts "clock tree: $joined clock buffers join the region of their loads"

# Read the constraints again on the built tree, so that every port delay
# counts from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Drop the setup check from scan_en for the rest of the flow. Sign-off's
# functional mode holds scan_en low, and scan shift runs at 5 ns, so its
# tree to every flop need not meet 740 ps. Its hold check and the shift
# paths' hold stay, because they hold at any period.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Repair slews and loads, then setup and hold at both corners
repair_design_helper
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Report the tree and the timing
report_sram_leads $srams $clock_pin_name
report_clock_skew
report_clock_skew -hold
report_clock_latency
set slowest 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest} {
    set slowest $slew
  }
}
puts [format "clock tree: slowest register clock pin slew %.1f ps" $slowest]

# Report the spread of the flops' clock arrivals, late at the slow corner
# and early at the fast one, without the clock gates and SRAMs
foreach side {max min} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match SDFH* [get_property [get_property $pin instance] ref_name]]} {
      lappend arrivals [get_property $pin arrival_${side}_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock tree: %d flops clocked from %.1f to %.1f ps (%s)" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {$side eq "max" ? "late, slow" : "early, fast"}]]
}
# Report the clock pins of hardened blocks, whose own insertion delay the
# tree has balanced against the flops
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(SRAM_MASTER)} {
    continue
  }
  set pin [pin_of [$inst findITerm $::env(CLOCK_TREE_PORT)]]
  puts [format "clock tree: block %s clock pin at %.1f ps (late, slow), %.1f ps (early, fast)" \
    [$inst getName] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
foreach corner $::env(CORNERS) {
  puts "clock tree: setup at the $corner corner"
  report_check_types -max_delay -scenes $corner
  puts "clock tree: hold at the $corner corner"
  report_check_types -min_delay -scenes $corner
}
report_tns
report_tns -min
