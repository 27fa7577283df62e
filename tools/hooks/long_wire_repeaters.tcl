# Long wire repeaters

# The strip-to-FIFO wires cross the slices unbuffered, about 270 um on M6
# and M7. Sign-off's timer read their far ends' slew 1.5 times as high as
# the layout tool does on the same wires (460 against 305 ps at _059490_/A,
# run t43, where the limit is 320 ps), and the five that failed all ran at
# a slice's edge beside a channel. Each long wire whose far end reads over
# LONG_WIRE_SLEW ps here, and that runs within LONG_WIRE_CHANNEL_REACH um of
# a channel between slices, gets a repeater in the channel halfway along,
# and its second half keeps the long wires' layers. Those farther from a
# channel are counted and left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(LONG_WIRE_SLEW)
set reach [expr {round($::env(LONG_WIRE_CHANNEL_REACH) * $dbu)}]

# The channels between the slices, as spans of x
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LONG_WIRE_BLOCK)} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box xMax]]
  }
}
set slices [lsort -integer -index 0 $slices]
set channels {}
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  if {$right ne ""} {
    lappend channels [list [lindex $left 1] [lindex $right 0]]
  }
}
if {[llength $channels] == 0} {
  utl::error FLW 52 "long wire repeaters: no channel between blocks of $::env(LONG_WIRE_BLOCK)"
}

# The channel nearest a place, and how far it is
proc nearest_channel {channels x} {
  set best ""
  foreach channel $channels {
    lassign $channel left right
    set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left $right]
    }
  }
  return $best
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the wires over the limit
set chosen {}
set far 0
set checked 0
foreach net [$block getNets] {
  if {![string match "long_wire_*" [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  incr checked
  set worst 0.0
  set x 0
  set y 0
  foreach load $loads {
    set worst [expr {max($worst, [get_property [get_pins [pin_name $load]] slew_max])}]
    lassign [$load getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  if {$worst <= $limit} {
    continue
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [nearest_channel $channels $x] distance left right
  if {$distance > $reach} {
    incr far
    puts [format "long wire repeaters: %s at %.1f ps is %.1f um from a channel, left" \
      [$net getName] $worst [expr {$distance / double($dbu)}]]
    continue
  }
  lappend chosen [list $net $loads $worst [expr {($left + $right) / 2}] [expr {($driver_y + $y) / 2}]]
}

# Put a repeater in the channel halfway along each one. The wires, their
# drivers and the inverters at their far ends are kept from repair, so the
# repeater is wired into the database directly.
follow_edits
set master [[ord::get_db] findMaster $::env(LONG_WIRE_REPEATER)]
set new_nets {}
set repeaters {}
set index 0
foreach entry $chosen {
  lassign $entry net loads worst x y
  set inst [odb::dbInst_create $block $master "long_repeater_$index"]
  set half [odb::dbNet_create $block "long_wire_repeated_$index"]
  set held [lmap load $loads { list [$load getInst] [[$load getInst] isDoNotTouch] }]
  $net setDoNotTouch 0
  foreach pair $held {
    [lindex $pair 0] setDoNotTouch 0
  }
  foreach load $loads {
    $load disconnect
    $load connect $half
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $half
  $net setDoNotTouch 1
  foreach pair $held {
    [lindex $pair 0] setDoNotTouch [lindex $pair 1]
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend repeaters $inst
  lappend new_nets [$half getName]
  puts [format "long wire repeaters: %s at %.1f ps, repeater long_repeater_%d at (%.1f, %.1f)" [$net getName] \
    $worst $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr index
}
if {[llength $new_nets] > 0} {
  set_net_routing -layers $::env(LONG_NET_ROUTE_LAYERS) [get_nets $new_nets]
}
set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES)"]
foreach inst $repeaters {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
puts "long wire repeaters: [llength $chosen] of $checked long wires repeated, $far over [format %.0f $limit] ps far from a channel; $result"
