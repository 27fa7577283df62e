# Port register clocks

# Sign-off holds every register on a port path within 5 % of the period
# (37 ps) of their mean clock arrival, at each corner. On the routed tree of
# run t43, 16 of 2,983 were over at the slow corner, as late as +38.8 ps
# (g_rx[3].u_rx.crd_slot[14]). Each port register more than
# PORT_CLOCK_TOLERANCE ps from the mean at the slow scene is moved: a late
# one to the leaf clock net within PORT_CLOCK_REACH um, behind the same clock
# gate, whose registers arrive nearest the mean; an early one behind a delay
# buffer (PORT_CLOCK_BUFFER), one a round.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance $::env(PORT_CLOCK_TOLERANCE)
set reach [expr {round($::env(PORT_CLOCK_REACH) * $dbu)}]
set scene slow

# A pin's clock arrival, midway between early and late, as sign-off takes it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The registers on port paths of clk
proc port_registers {} {
  set found [dict create]
  set inputs [get_ports -filter "direction == input" *]
  foreach path [find_timing_paths -from $inputs -path_delay max -scene slow -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm ne "" && $iterm ne "NULL" && [is_register [$iterm getInst]]} {
      dict set found [$iterm getInst] 1
    }
  }
  set outputs [get_ports -filter "direction == output" *]
  foreach path [find_timing_paths -to $outputs -path_delay max -scene slow -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set iterm [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$iterm ne "" && $iterm ne "NULL" && [is_register [$iterm getInst]]} {
      dict set found [$iterm getInst] 1
    }
  }
  return [dict keys $found]
}

# The cell at the head of a clock net's buffers: a clock gate, or "" at the
# port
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

proc clock_pin {inst} {
  return [get_pins "[$inst getName]/CLK"]
}

proc arrivals {registers scene} {
  set found [dict create]
  foreach inst $registers {
    set time [clock_arrival [clock_pin $inst] $scene]
    if {$time ne ""} {
      dict set found $inst $time
    }
  }
  return $found
}

proc spread {times} {
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set worst 0.0
  dict for {inst time} $times {
    set worst [expr {max($worst, abs($time - $mean))}]
  }
  return [list $mean $worst]
}

set registers [port_registers]
if {[llength $registers] == 0} {
  utl::error FLW 54 "port clock: no register on a port path"
}
set times [arrivals $registers $scene]
lassign [spread $times] mean worst
puts [format "port clock: %d port registers, mean %.1f ps, farthest %.1f ps" [dict size $times] $mean $worst]

# Leaf clock nets: driven by a buffer and loading registers, with the mean
# arrival of their registers, their middle and their clock gate
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] == 0} {
    continue
  }
  set sink_times [lmap sink [lrange $sinks 0 7] { clock_arrival [clock_pin $sink] $scene }]
  set sink_times [lsearch -all -inline -not -exact $sink_times ""]
  if {[llength $sink_times] == 0} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaves [list $net [expr {[tcl::mathop::+ {*}$sink_times] / double([llength $sink_times])}] \
    $x $y [clock_head $net] [llength $sinks]]
}
puts "port clock: [llength $leaves] leaf clock nets"

follow_edits
set moved 0
set delayed 0
dict for {inst time} $times {
  set offset [expr {$time - $mean}]
  if {abs($offset) <= $tolerance} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$offset < 0} {
    # Early: one delay buffer in front of the clock pin
    insert_buffer -buffer_cell $::env(PORT_CLOCK_BUFFER) -load_pins [list [clock_pin $inst]] \
      -buffer_name port_clock_delay -net_name port_clock
    incr delayed
    puts [format "port clock: %s at %+.1f ps, delayed" [$inst getName] $offset]
    continue
  }
  # Late: the nearest-to-mean leaf behind the same gate, within reach
  set current [$clock_iterm getNet]
  set head [clock_head $current]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_time leaf_x leaf_y leaf_head count
    if {$net eq $current || $leaf_head ne $head || $count >= $::env(PORT_CLOCK_FANOUT)} {
      continue
    }
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
      continue
    }
    set gap [expr {abs($leaf_time - $mean)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net $leaf_time]
    }
  }
  if {$best eq "" || [lindex $best 2] >= $time} {
    puts [format "port clock: %s at %+.1f ps, no earlier leaf within reach" [$inst getName] $offset]
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect [lindex $best 1]
  incr moved
  puts [format "port clock: %s at %+.1f ps, moved to %s at %.1f ps" [$inst getName] $offset \
    [[lindex $best 1] getName] [lindex $best 2]]
}
set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES)"]
set times [arrivals $registers $scene]
lassign [spread $times] mean worst
puts [format "port clock: %d moved, %d delayed; mean %.1f ps, farthest %.1f ps; %s" $moved $delayed $mean $worst $result]
