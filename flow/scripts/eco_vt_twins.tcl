# Threshold voltage twins on a late change's paths, on sign-off's extraction
#
# The round-robin change missed setup by 26.1 ps at sign-off (run e02) on
# paths whose cells and wires the frozen tree and the routed base fix: a
# switch output register (RVT) and the long wire to its slice pin, the
# arbiters' new pick ahead of the receive logic, and the activation store's
# input paths. A repair round that resizes or buffers moves wires, and
# after the shift-mode hold round one made the change worse (-37.3 ps).
# An SLVT twin has the same footprint and pins as its RVT or LVT cell, so a
# swap moves no cell and no wire.
#
# Every cell that drives a point of a path under ECO_TWIN_SETUP_MARGIN ps at
# the slow scene, and the register at its end, becomes its SLVT twin where
# the hold slack at its pins keeps ECO_TWIN_HOLD_MARGIN ps in functional
# mode; each swap is then checked in scan shift too, and undone where hold
# there falls under the margin. Clock tree cells are never swapped: the
# tree is frozen.
#
# The caller has read sign-off's extraction at both scenes and defines
# eco_reference_mode.

set twin_setup $::env(ECO_TWIN_SETUP_MARGIN)
set twin_hold $::env(ECO_TWIN_HOLD_MARGIN)

proc eco_twin_of {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^ICG} $name] || [regexp {^(clkbuf|clkload|strip_clock)} [$inst getName]]} {
    return ""
  }
  if {![regexp {^(\S+_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# The least hold slack at a cell's output pins and, for a register, at its
# data and scan inputs
proc eco_twin_hold {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isClocked]} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if {![$iterm isOutputSignal] && $mterm ni {D SI}} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/$mterm"] slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Swap until a round finds no cell left to swap, since each round's swaps
# move an end's worst path onto cells not yet tried
set twin_tried [dict create]
set twin_swapped {}
for {set round 1} {$round <= 12} {incr round} {
  set late [find_timing_paths -path_delay max -scene slow -slack_max $twin_setup \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set changed 0
  foreach path $late {
    set insts {}
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "" && $iterm ne "NULL" && [$iterm isOutputSignal]} {
        lappend insts [$iterm getInst]
      }
    }
    set end [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$end ne "" && $end ne "NULL" && [regexp {^(SDF|DFF)} [[[$end getInst] getMaster] getName]]} {
      lappend insts [$end getInst]
    }
    foreach inst $insts {
      if {[dict exists $twin_tried $inst]} {
        continue
      }
      dict set twin_tried $inst 1
      set twin [eco_twin_of $inst]
      if {$twin eq ""} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster $twin
      set hold [eco_twin_hold $inst]
      if {$hold ne "" && $hold < $twin_hold} {
        $inst swapMaster $old
        puts [format "eco twins: %s kept as %s, hold would be %.1f ps" [$inst getName] [$old getName] $hold]
        continue
      }
      lappend twin_swapped [list $inst [$old getName]]
      incr changed
    }
  }
  puts "eco twins: round $round, [llength $late] ends under $twin_setup ps of setup, $changed cells to SLVT"
  if {$changed == 0} {
    break
  }
}

# The same swaps in scan shift, where the chains' hold paths run
eco_reference_mode shift
set undone 0
foreach entry $twin_swapped {
  lassign $entry inst old
  set hold [eco_twin_hold $inst]
  if {$hold ne "" && $hold < $twin_hold} {
    $inst swapMaster [[ord::get_db] findMaster $old]
    incr undone
    puts [format "eco twins: %s back to %s, hold in scan shift %.1f ps" [$inst getName] $old $hold]
  }
}
report_worst_slack -min
eco_reference_mode func
puts "eco twins: [expr {[llength $twin_swapped] - $undone}] cells to SLVT, $undone undone for scan shift"
foreach entry $twin_swapped {
  lassign $entry inst old
  if {[[$inst getMaster] getName] ne $old} {
    puts "eco twins: [$inst getName] from $old to [[$inst getMaster] getName]"
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
