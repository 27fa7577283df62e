# Strip clock balance

# Clock the south strip's registers with the rest. The tree is built on
# estimated wires, and on the routed tree the strip's port registers came
# 53 ps ahead of the band's at the slow corner (562 against 615 ps on
# average, run t32), where sign-off allows the registers on port paths 37 ps
# from their mean. Each clock net that enters the strip from outside gets
# buffers in front of its strip loads, one a round, until the mean arrival
# of the strip's registers behind it is within STRIP_CLOCK_TOLERANCE ps of
# the mean of the other registers, at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [expr {round($::env(SOUTH_STRIP) * $dbu)}]
set scene [lindex [lmap one [sta::scenes] { $one name }] 0]
puts "strip clock: arrivals at scene $scene"

proc strip_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc in_strip {inst strip_top} {
  return [expr {[lindex [$inst getLocation] 1] < $strip_top}]
}

# The registers behind a clock pin, through the tree's buffers and gates
proc strip_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG|INV)} $master] && ![$iterm isOutputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock nets driven from outside the strip with loads inside it
set entries {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[in_strip [$iterm getInst] $strip_top]} {
      lappend loads $iterm
    }
  }
  if {$driver ne "" && ![in_strip $driver $strip_top] && [llength $loads] > 0} {
    lappend entries [list $net $loads]
  }
}

# The mean arrival of the registers outside the strip
set others {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[in_strip $inst $strip_top] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set time [strip_arrival $pin $scene]
  if {$time ne ""} {
    lappend others $time
  }
}
if {[llength $others] == 0} {
  utl::error FLW 50 "strip clock: no register outside the strip has an arrival"
}
set target [expr {[tcl::mathop::+ {*}$others] / double([llength $others])}]
puts [format "strip clock: %d registers outside the strip, mean arrival %.1f ps" [llength $others] $target]

follow_edits
set added 0
set tolerance $::env(STRIP_CLOCK_TOLERANCE)
foreach entry $entries {
  lassign $entry net loads
  set sinks {}
  foreach load $loads {
    if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
      lappend sinks $load
    } else {
      foreach out [[$load getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[strip_sinks [$out getNet]]
        }
      }
    }
  }
  set pins [lmap sink $sinks { get_pins [pin_name $sink] }]
  unset -nocomplain last_mean
  set front [lmap load $loads { get_pins [pin_name $load] }]
  for {set round 0} {$round < 8} {incr round} {
    set times {}
    foreach pin $pins {
      set time [strip_arrival $pin $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      break
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts [format "strip clock: %s, %d registers at %.1f ps" [$net getName] [llength $times] $mean]
    # Stop within the tolerance, or where one more buffer would land
    # further from the target than the registers stand now
    if {$mean > $target - $tolerance} {
      break
    }
    if {[info exists last_mean]} {
      set step [expr {$mean - $last_mean}]
      if {abs($mean + $step - $target) >= abs($mean - $target)} {
        break
      }
    }
    set last_mean $mean
    set buffer [insert_buffer -buffer_cell $::env(STRIP_CLOCK_BUFFER) -load_pins $front \
      -buffer_name strip_clock_delay -net_name strip_clock]
    if {[catch {get_full_name $buffer} buffer_name]} {
      set buffer_name $buffer
    }
    set front [list [get_pins "$buffer_name/A"]]
    incr added
  }
}
puts "strip clock: $added buffers added"
set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES)"]
puts "strip clock: $result"
