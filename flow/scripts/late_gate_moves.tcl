# Late gates moved beside their ends
#
# In run t58 the one end that missed setup at sign-off (-3.9 ps,
# g_rx[1].u_rx.u_strip_gate.u_icg/ENA) took its enable from d2d1_rx_valid,
# whose port stands at x = 354.7 um on the south edge: the input buffer
# beside it drove a wire 172 um west to stack 1's receive logic, where an
# AO21 (remap65529) joined it with two slow inputs, and two buffers carried
# its output 87 um back east to the clock gate. The AO21 drove the gate
# alone, and the two wires crossed the same ground twice: 105 ps of the
# path's 195 ps after the port.
#
# For each end under late_gate_slack ps of setup at the slow scene, the
# path's last logic gate (the cell before the end, past buffers that each
# drive one load) is moved when:
# - it drives that chain or the end alone, and is no register, clock gate,
#   block or dont_touch cell;
# - its input on the path comes through buffers from a driver D that stands
#   nearer the end than the gate does; and
# - the path from D through the gate to the end (Manhattan) is at least
#   twice as long as from D to the end, and LATE_GATE_DETOUR um or more
#   longer. Without the first rule a first version of this step moved an
#   inverter whose path ran 509 um where 456 were needed, took the three
#   repeaters out from behind it, and left -365 ps (a probe on run t58).
# The gate's input then takes D's net, the buffers after it are taken out,
# and the gate stands in the box between D and the end at the point nearest
# its other inputs' drivers, which have slack to spare (181 and 291 ps in
# run t58). The caller places and routes the changes.
#
# Reads late_gate_slack (ps) from the caller and LATE_GATE_DETOUR (um).
# Sets late_gates_moved to the number of gates moved.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detour_limit [expr {round($::env(LATE_GATE_DETOUR) * $dbu)}]

proc late_gate_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc late_gate_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc late_gate_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The number of input pins on a net
proc late_gate_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A path's points as database pins, "" for a port
proc late_gate_points {path} {
  set found {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL"} {
      set iterm ""
    }
    lappend found $iterm
  }
  return $found
}

# One end's move, as a dict, or "" where the rules above refuse it
proc late_gate_plan {path detour_limit} {
  set points [late_gate_points $path]
  set count [llength $points]
  set end [lindex $points end]
  if {$end eq "" || $count < 4} {
    return ""
  }
  # The buffers behind the end, each driving one load
  set trailing {}
  set at [expr {$count - 2}]
  while {$at >= 1} {
    set out [lindex $points $at]
    if {$out eq "" || ![$out isOutputSignal] || [late_gate_loads [$out getNet]] != 1} {
      return ""
    }
    set inst [$out getInst]
    if {![late_gate_is_buffer $inst]} {
      break
    }
    if {[$inst isDoNotTouch]} {
      return ""
    }
    lappend trailing $inst
    set at [expr {$at - 2}]
  }
  if {$at < 1} {
    return ""
  }
  set gate [[lindex $points $at] getInst]
  set master [$gate getMaster]
  if {[$gate isDoNotTouch] || [$master isBlock] || [$master isSequential] ||
      [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC|TIE)} [$master getName]]} {
    return ""
  }
  set input [lindex $points [expr {$at - 1}]]
  if {$input eq "" || [$input getInst] ne $gate || ![$input isInputSignal]} {
    return ""
  }
  # The drivers up the input's buffers; the nearest to the end is D
  set target [late_gate_center [$end getInst]]
  set gate_xy [late_gate_center $gate]
  set best ""
  set at [expr {$at - 2}]
  while {$at >= 0} {
    set out [lindex $points $at]
    if {$out eq "" || ![$out isOutputSignal]} {
      break
    }
    set driver [$out getInst]
    set xy [late_gate_center $driver]
    set distance [late_gate_distance $xy $target]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $out $distance $xy]
    }
    if {![late_gate_is_buffer $driver]} {
      break
    }
    set at [expr {$at - 2}]
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best source direct source_xy
  set through [expr {[late_gate_distance $source_xy $gate_xy] + [late_gate_distance $gate_xy $target]}]
  if {$direct >= [late_gate_distance $gate_xy $target] || $through < 2 * $direct ||
      $through - $direct < $detour_limit} {
    return ""
  }
  # The point of the box between D and the end that is nearest the mean of
  # the gate's other inputs' drivers
  set xs {}
  set ys {}
  foreach iterm [$gate getITerms] {
    if {$iterm eq $input || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lassign [late_gate_center [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  lassign $source_xy sx sy
  lassign $target tx ty
  if {[llength $xs] > 0} {
    set mx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set my [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  } else {
    lassign $target mx my
  }
  set nx [expr {min(max($mx, min($sx, $tx)), max($sx, $tx))}]
  set ny [expr {min(max($my, min($sy, $ty)), max($sy, $ty))}]
  return [dict create gate $gate input $input source $source trailing $trailing end $end \
    location [list $nx $ny] through $through direct $direct]
}

set late_gates_moved 0
set late_gate_taken [dict create]
foreach path [find_timing_paths -path_delay max -scene slow -slack_max $late_gate_slack \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set plan [late_gate_plan $path $detour_limit]
  if {$plan eq ""} {
    continue
  }
  set gate [dict get $plan gate]
  if {[dict exists $late_gate_taken $gate]} {
    continue
  }
  dict set late_gate_taken $gate 1
  set input [dict get $plan input]
  set source [dict get $plan source]
  set end [dict get $plan end]
  set end_name "[[$end getInst] getName]/[[$end getMTerm] getName]"
  set trailing [lmap inst [dict get $plan trailing] { $inst getName }]
  lassign [dict get $plan location] nx ny
  set master [$gate getMaster]
  # The cell's origin, so that its centre stands on the point
  set ox [expr {$nx - [$master getWidth] / 2}]
  set oy [expr {$ny - [$master getHeight] / 2}]
  puts [format "late gate moves: %s (%s) at %.1f ps of %s: %.1f um from %s through the gate, %.1f um direct; to (%.1f, %.1f), %d buffers out" \
    [$gate getName] [$master getName] $slack $end_name [expr {[dict get $plan through] / double($dbu)}] \
    [[$source getInst] getName] [expr {[dict get $plan direct] / double($dbu)}] \
    [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}] [llength $trailing]]
  if {[llength $trailing] > 0} {
    remove_buffers {*}$trailing
  }
  $input disconnect
  $input connect [$source getNet]
  $gate setLocation $ox $oy
  $gate setPlacementStatus PLACED
  incr late_gates_moved
}
puts "late gate moves: $late_gates_moved gates moved"
