# Late path fixes on the routed design

# Two kinds of late path were left by the routed repair (run t45, -41.1 ps):
#
# - Input ports into the activation store's write registers, through six to
#   ten hold buffers. The buffers went in while the tree was built, and on
#   the routed tree those paths kept 33 ps of hold at the fast corner, where
#   10 are asked for, while they missed setup by 34 ps at the slow corner.
#   The repair does not take hold buffers out again.
# - Clock gate enables at the end of a long wire, such as s_axis_act_tvalid
#   to u_act_store.g_write[0].u_write_gate.u_icg/ENA: 91 um from its driver,
#   136 ps of slew and 83 ps of setup at the gate.
#
# For each end that misses setup at the slow scene, the hold buffers in the
# chain that feeds it alone are taken out, the slowest first, while its hold
# slack at the fast scene stays over UNPAD_HOLD_MARGIN ps; in each of the
# LATE_PATH_ROUNDS - 1 rounds that follow, on the timing that the last
# left, one more further up its path where every hold path through it keeps
# that margin. A hold repair mends what these estimates leave short. A
# clock gate's enable with over ENABLE_SLEW ps of slew gets a buffer
# (ENABLE_BUFFER) beside its driver, and the gate becomes its SLVT twin,
# whose setup is shorter (the RVT gate asked 55 ps of a 38 ps enable
# slope, run t48). The pin's slew is read as the timer's
# slew_max property gives it, which is the fast scene's here (68 ps where
# the slow scene's report gave 136 ps, run t45).
set block [ord::get_db_block]
set margin $::env(UNPAD_HOLD_MARGIN)
set scenes [lmap one [sta::scenes] { $one name }]
foreach name {slow fast} {
  if {$name ni $scenes} {
    utl::error FLW 53 "late path fixes: no scene $name among $scenes"
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The cell that drives a pin's net, or ""
proc net_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The hold buffers that feed an input pin in a chain, each driving only the
# next, nearest the pin first
proc hold_chain {iterm} {
  set chain {}
  while {1} {
    set driver [net_driver $iterm]
    if {$driver eq "" || ![string match "hold*" [$driver getName]] ||
        ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || [$driver isDoNotTouch]} {
      break
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# A buffer's early delay, the larger of rise and fall
proc early_delay {inst} {
  set name [$inst getName]
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

proc worst_hold {pin} {
  set worst ""
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scene $scene -to $pin] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The worst hold slack through a pin, and the ends of the hold paths
# through it whose slack is under a bound
proc hold_through {pin bound} {
  set worst ""
  set ends {}
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scene $scene -through $pin -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $bound] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst [lsort -unique $ends]]
}

# The hold buffers along a path that drive one load, outside a given chain
proc path_hold_buffers {path chain} {
  set found {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match "hold*" [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] ||
        [$inst isDoNotTouch] || [lsearch -exact $chain $inst] >= 0} {
      continue
    }
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 1} {
      lappend found $inst
    }
  }
  return $found
}

# A clock gate's slow enable gets a buffer beside its driver
proc buffer_enable {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [net_driver $iterm]
  if {$driver eq ""} {
    return 0
  }
  set box [$driver getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  puts [format "late path fixes: %s at %.1f ps of slew, buffered beside %s" [get_full_name $pin] \
    [get_property $pin slew_max] [$driver getName]]
  insert_buffer -buffer_cell $::env(ENABLE_BUFFER) -load_pins [list $pin] -location $location \
    -buffer_name enable_buffer -net_name enable_net
  return 1
}

# A clock gate of a slower threshold voltage swapped for its SLVT twin
proc fast_gate {cell} {
  set name [[$cell getMaster] getName]
  if {![regexp {^(ICG\S+_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    return 0
  }
  $cell swapMaster $twin
  puts "late path fixes: [$cell getName] from $name to [$twin getName]"
  return 1
}

# The first round's hold buffers: those of the chain that feeds an end
# alone, the slowest first, while the end keeps the margin
proc chain_buffers {iterm pin margin} {
  set chain [hold_chain $iterm]
  if {[llength $chain] == 0} {
    return {}
  }
  set hold [worst_hold $pin]
  if {$hold eq ""} {
    return {}
  }
  set spare [expr {$hold - $margin}]
  set taken {}
  foreach entry [lsort -real -decreasing -index 1 [lmap inst $chain { list $inst [early_delay $inst] }]] {
    lassign $entry inst delay
    if {$delay <= $spare} {
      set spare [expr {$spare - $delay}]
      lappend taken [$inst getName]
    }
  }
  return $taken
}

# The caller sets late_path_slack (ps: the ends under it count as late) and
# late_path_rounds
for {set round 1} {$round <= $late_path_rounds} {incr round} {
  set late [find_timing_paths -path_delay max -scene slow -slack_max $late_path_slack -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  puts "late path fixes: round $round, [llength $late] ends under $late_path_slack ps of setup"

  follow_edits
  set removed {}
  set enables 0
  set gates 0
  set blocked [dict create]
  set spent [dict create]
  foreach path $late {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set cell [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "ENA" && [string match "ICG*" [[$cell getMaster] getName]]} {
      # Once only: a second buffer on an enable lost 7 ps (run t47)
      if {$round == 1 && [get_property $pin slew_max] > $::env(ENABLE_SLEW)} {
        incr enables [buffer_enable $pin]
      }
      # The gate itself at the lowest threshold voltage, which asks less
      # setup of its enable: same footprint, so no wire changes
      incr gates [fast_gate $cell]
      continue
    }
    if {$round == 1} {
      set taken [chain_buffers $iterm $pin $margin]
    } else {
      # One hold buffer further up the path, which other ends may share:
      # the slowest whose every hold path keeps the margin without it.
      # Within a round, no two come from one late path or reach the same
      # end by a hold path near the margin.
      set taken {}
      set shared [path_hold_buffers $path [hold_chain $iterm]]
      set best ""
      foreach inst $shared {
        set name [$inst getName]
        if {[dict exists $blocked $name]} {
          set best ""
          break
        }
        set delay [early_delay $inst]
        set bound [expr {$margin + $delay + 20.0}]
        lassign [hold_through [get_pins $name/Y] $bound] hold ends
        if {$hold eq ""} {
          set hold $bound
        }
        set clash 0
        foreach end $ends {
          if {[dict exists $spent $end]} {
            set clash 1
          }
        }
        if {!$clash && $hold - $delay >= $margin && ($best eq "" || $delay > [lindex $best 1])} {
          set best [list $name $delay $ends]
        }
      }
      foreach inst $shared {
        dict set blocked [$inst getName] 1
      }
      if {$best ne ""} {
        lappend taken [lindex $best 0]
        foreach end [lindex $best 2] {
          dict set spent $end 1
        }
      }
    }
    if {[llength $taken] > 0} {
      lappend removed {*}$taken
      puts [format "late path fixes: %s, setup %.1f ps: %d hold buffers out" [get_full_name $pin] \
        [get_property $path slack] [llength $taken]]
    }
  }

  # Take the buffers out by name, never with an empty list, which would
  # take out every buffer
  set removed [lsort -unique $removed]
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES)"]
  puts "late path fixes: round $round, [llength $removed] hold buffers out, $enables enables buffered, $gates clock gates swapped; $result"
}

# Mend any hold path that the estimates above left short
if {[dict get $result hold] < $margin} {
  puts [format "late path fixes: hold %.1f ps, under %.1f ps: hold repair" [dict get $result hold] $margin]
  follow_edits
  repair_timing -hold -hold_margin $margin
  set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES)"]
  puts "late path fixes: after the hold repair, $result"
}
