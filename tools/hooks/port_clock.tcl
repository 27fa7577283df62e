# Port register clocks

# Sign-off holds every register on a port path within 5 % of the period
# (37 ps) of the mean clock arrival at all the clock's registers, at each
# corner ('signoff help timing': port budgets count from the mean clock
# arrival at the registers). On the routed tree of run t50, 16 of 2,983 were
# over at the slow corner, as late as +40.4 ps (g_rx[3].u_rx.crd_slot[14]).
# This step had taken the mean of the port registers alone, which stood
# 7.9 ps later than that of all registers (603.8 against 595.9 ps), and read
# the flow's own extraction, which put the strip's registers up to 14.5 ps
# earlier than sign-off's; it read that register at +20.8 ps and moved none.
# It now runs on the reference extraction and takes the mean of all the
# clock's edge-triggered registers outside the blocks.
#
# Each port register more than PORT_CLOCK_TOLERANCE ps from that mean at the
# slow scene is corrected. An early one gets a delay buffer
# (PORT_CLOCK_BUFFER) in front of its clock pin. A late one's leaf is made
# faster: its buffer takes the next size of PORT_CLOCK_SIZES, one at a time,
# and if that is not enough, its input moves one level up the tree, past
# the buffer that drove it. Moving late registers onto an earlier leaf
# nearby did not serve: in run t54, 16 moved onto one leaf of 8, which then
# clocked them all 12 ps later, and 19 registers were over where 16 had been.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance $::env(PORT_CLOCK_TOLERANCE)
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

# The mean clock arrival at all the clock's registers
proc register_mean {scene} {
  set values {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend values $time
    }
  }
  if {[llength $values] == 0} {
    utl::error FLW 55 "port clock: no register of clk has an arrival"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {times scene} {
  set mean [register_mean $scene]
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
lassign [spread $times $scene] mean worst
puts [format "port clock: %d port registers, register mean %.1f ps, farthest %.1f ps" [dict size $times] $mean $worst]

# The buffer that drives a net, or ""
proc net_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

# The latest arrival among a leaf's port registers
proc leaf_latest {insts scene} {
  set latest ""
  foreach inst $insts {
    set time [clock_arrival [clock_pin $inst] $scene]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

follow_edits
set delayed 0
set late_leaves [dict create]
dict for {inst time} $times {
  set offset [expr {$time - $mean}]
  if {abs($offset) <= $tolerance} {
    continue
  }
  if {$offset < 0} {
    # Early: one delay buffer in front of the clock pin
    insert_buffer -buffer_cell $::env(PORT_CLOCK_BUFFER) -load_pins [list [clock_pin $inst]] \
      -buffer_name port_clock_delay -net_name port_clock
    incr delayed
    puts [format "port clock: %s at %+.1f ps, delayed" [$inst getName] $offset]
    continue
  }
  dict lappend late_leaves [[$inst findITerm CLK] getNet] $inst
}

# Late: a faster leaf buffer, then a leaf one level further up
set resized 0
set raised 0
dict for {net insts} $late_leaves {
  set leaf [net_buffer $net]
  if {$leaf eq ""} {
    puts "port clock: [$net getName] is not driven by a buffer"
    continue
  }
  set latest [leaf_latest $insts $scene]
  set start $latest
  set size [lsearch -exact $::env(PORT_CLOCK_SIZES) [[$leaf getMaster] getName]]
  set larger [lrange $::env(PORT_CLOCK_SIZES) [expr {$size + 1}] end]
  if {$size < 0 || [$leaf isDoNotTouch]} {
    set larger {}
  }
  foreach master_name $larger {
    if {$latest - $mean <= $tolerance} {
      break
    }
    set old [$leaf getMaster]
    $leaf swapMaster [[ord::get_db] findMaster $master_name]
    set time [leaf_latest $insts $scene]
    if {$time >= $latest} {
      $leaf swapMaster $old
      break
    }
    set latest $time
    incr resized
  }
  if {$latest - $mean > $tolerance} {
    set input [$leaf findITerm A]
    set upper_net [$input getNet]
    set upper [net_buffer $upper_net]
    if {$upper ne ""} {
      set higher_net [[$upper findITerm A] getNet]
      $input disconnect
      $input connect $higher_net
      set time [leaf_latest $insts $scene]
      if {$time >= $latest} {
        $input disconnect
        $input connect $upper_net
      } else {
        set latest $time
        incr raised
      }
    }
  }
  puts [format "port clock: %s, %d late port registers, latest %+.1f ps, now %+.1f ps with %s on %s" \
    [$net getName] [llength $insts] [expr {$start - $mean}] [expr {$latest - $mean}] \
    [[$leaf getMaster] getName] [[[$leaf findITerm A] getNet] getName]]
}
set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES)"]
set times [arrivals $registers $scene]
lassign [spread $times $scene] mean worst
puts [format "port clock: %d leaf buffers resized, %d leaves raised, %d registers delayed; register mean %.1f ps, farthest %.1f ps; %s" $resized $raised $delayed $mean $worst $result]
