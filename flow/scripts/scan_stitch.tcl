# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input {CLK A} {
      set found [$inst findITerm $input]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Find the net that a chain's first scan input should read
proc scan_input_net {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Hang a scan output port on a net, behind any port buffer the flow added,
# and take the port off the tie cell that held it low
# Connect a pin to a net, also one that is kept from repair, since a chain
# may pass through a register whose output is such a net
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc connect_scan_output {block port net} {
  set port_net [$port getNet]
  set target ""
  while {$port_net ne "NULL"} {
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set target [$inst findITerm A]
      set port_net [$target getNet]
      continue
    }
    if {![string match TIE* $master]} {
      utl::error FLW 11 "[$port getName] is driven by [$inst getName]"
    }
    if {$target ne ""} {
      $target disconnect
    } else {
      $port disconnect
      $port connect [odb::dbNet_create $block "[string map {[ _ ] {}} [$port getName]]_port"]
    }
    if {[llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $port_net
    }
    break
  }
  if {$target ne ""} {
    connect_kept $target $net
    return
  }

  # Drive the port through a buffer of its own beside it, because the
  # chain's last flop also feeds logic
  set buffer_cell BUFx2_ASAP7_75t_R
  if {[info exists ::env(SCAN_OUTPUT_BUFFER)]} {
    set buffer_cell $::env(SCAN_OUTPUT_BUFFER)
  }
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${name}_buffer"]
  connect_kept [$buffer findITerm A] $net
  [$buffer findITerm Y] connect [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Find the flops that a domain's reset clears. Walk from the reset port
# through buffers, inverters and flop D pins to find the reset pipeline, hold
# each pipeline flop at its value in reset, and take every other scan flop
# whose D input is then constant.
proc reset_cleared_flops {block port_name asserted} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 14 "no reset port $port_name"
  }
  set queue [list [list [$bterm getNet] $asserted]]
  set pipeline [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net value
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output $candidate
        }
      }
      if {$output eq ""} {
        continue
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [$output getNet] $value]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [$output getNet] [expr {!$value}]]
      } elseif {[regexp {^(SDFH|DFFHQN)} $master] && [[$iterm getMTerm] getName] eq "D" \
                  && ![dict exists $pipeline $inst]} {
        dict set pipeline $inst [expr {!$value}]
        lappend queue [list [$output getNet] [expr {!$value}]]
      }
    }
  }

  set held {}
  dict for {inst value} $pipeline {
    set pin [get_pins "[$inst getName]/QN"]
    set_case_analysis $value $pin
    lappend held $pin
  }
  set cleared [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $pipeline $inst]} {
      continue
    }
    if {[sta::pin_sim_logic_value [get_pins "[$inst getName]/D"]] ne "X"} {
      dict set cleared $inst 1
    }
  }
  foreach pin $held {
    unset_case_analysis $pin
  }
  puts "scan stitch: reset $port_name runs through [dict size $pipeline] pipeline flops and clears [dict size $cleared] scan flops"
  return $cleared
}

proc flop_distance {flop other} {
  return [expr {abs([lindex $flop 1] - [lindex $other 1]) + abs([lindex $flop 2] - [lindex $other 2])}]
}

# Pick the flop of a list that the reset clears nearest to a place
proc nearest_cleared {flops cleared place} {
  set best ""
  foreach flop $flops {
    if {![dict exists $cleared [lindex $flop 0]]} {
      continue
    }
    if {$best eq "" || [flop_distance $flop $place] < [flop_distance $best $place]} {
      set best $flop
    }
  }
  return $best
}

# Collect the scan flops of each clock domain with their places
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domains $port [list $inst $x $y]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first, last"]

# Cut each domain into vertical strips of equal count, one chain each. A
# chain runs down the strip's west half and back up its east half, in bands
# of 5.4 um that alternate in x, so that it starts and ends near the pins.
foreach domain $::env(SCAN_DOMAINS) {
  lassign [split $domain :] port first_chain chain_count
  if {![dict exists $domains $port]} {
    utl::error FLW 12 "no scan flops on clock $port"
  }
  set flops [lsort -real -index 1 [dict get $domains $port]]
  set total [llength $flops]
  set orders {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {down up} {
      set bands [dict create]
      foreach flop $part {
        dict lappend bands [expr {int([lindex $flop 2] / 5.4)}] $flop
      }
      set band_keys [lsort -integer [dict keys $bands]]
      if {$direction eq "down"} {
        set band_keys [lreverse $band_keys]
      }
      set ascending 1
      foreach key $band_keys {
        set band [lsort -real -index 1 [dict get $bands $key]]
        if {!$ascending} {
          set band [lreverse $band]
        }
        lappend order {*}$band
        set ascending [expr {!$ascending}]
      }
    }
    lappend orders $order
  }

  # End every chain on a flop that the domain's reset clears, so that
  # scan_out is known after reset. A chain whose strip holds none takes the
  # nearest one from a chain that holds two or more.
  set reset ""
  foreach entry [lindex [array get ::env SCAN_RESETS] 1] {
    if {[lindex [split $entry :] 0] eq $port} {
      set reset $entry
    }
  }
  if {$reset ne ""} {
    lassign [split $reset :] reset_clock reset_port asserted
    set cleared [reset_cleared_flops $block $reset_port $asserted]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set order [lindex $orders $chain]
      set end [lindex $order end]
      if {[nearest_cleared $order $cleared $end] ne ""} {
        continue
      }
      set best ""
      set donor ""
      for {set other 0} {$other < $chain_count} {incr other} {
        set other_order [lindex $orders $other]
        set count 0
        foreach flop $other_order {
          if {[dict exists $cleared [lindex $flop 0]]} {
            incr count
          }
        }
        if {$count < 2} {
          continue
        }
        set candidate [nearest_cleared $other_order $cleared $end]
        if {$best eq "" || [flop_distance $candidate $end] < [flop_distance $best $end]} {
          set best $candidate
          set donor $other
        }
      }
      if {$best eq ""} {
        utl::error FLW 15 "no flop that $reset_port clears is left for chain [expr {$first_chain + $chain}]"
      }
      set donor_order [lindex $orders $donor]
      lset orders $donor [lreplace $donor_order [lsearch -exact $donor_order $best] [lsearch -exact $donor_order $best]]
      lset orders $chain [linsert $order end $best]
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set order [lindex $orders $chain]
      set last [nearest_cleared $order $cleared [lindex $order end]]
      set index [lsearch -exact $order $last]
      lset orders $chain [linsert [lreplace $order $index $index] end $last]
      puts [format "scan stitch: chain %d ends on %s, %.1f um from the strip's end" [expr {$first_chain + $chain}] \
        [[lindex $last 0] getName] [flop_distance $last [lindex $order end]]]
    }
  }

  # Wire scan_in through every flop's SI to scan_out
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $orders $chain]
    set number [expr {$first_chain + $chain}]
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set previous [scan_input_net $scan_in]
    foreach flop $order {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      connect_kept $si $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_scan_output $block $scan_out $previous
    puts $report [format "%-6d %-8s %7d  %s, %s" $number $port [llength $order] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    puts "scan stitch: chain $number on $port holds [llength $order] flops"
  }
}
close $report

# Bring each hardened block's chains out to their own scan ports
foreach entry [lindex [array get ::env SCAN_BLOCKS] 1] {
  lassign [split $entry :] name first_chain
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 13 "no block $name for scan"
  }
  for {set chain 0} {[$inst findITerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set number [expr {$first_chain + $chain}]
    set block_in [$inst findITerm "scan_in\[$chain\]"]
    set block_out [$inst findITerm "scan_out\[$chain\]"]
    set tie_net [$block_in getNet]
    if {$tie_net ne "NULL"} {
      $block_in disconnect
      if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
      }
    }
    $block_in connect [scan_input_net [$block findBTerm "scan_in\[$number\]"]]
    set out_net [$block_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "${name}_scan_out_$chain"]
      $block_out connect $out_net
    }
    connect_scan_output $block [$block findBTerm "scan_out\[$number\]"] $out_net
  }
  puts "scan stitch: $name brings out chains $first_chain to [expr {$first_chain + $chain - 1}]"
}
