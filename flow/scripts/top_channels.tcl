# Top channel rows

# Take the rows, taps and end caps out of the top of each channel between
# slices, so that no cell can go there. Repair places the buffers of the
# switch's and the FIFOs' nets outside their regions, and they packed the
# channel under the switch until its vertical tracks overflowed (run t11).
# A placement blockage can't do this, because the taps stay under it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_pitch [expr {$::env(SLICE_WIDTH) + $::env(SLICE_GAP)}]
set slice_top [expr {round(($::env(SOUTH_STRIP) + $::env(SLICE_HEIGHT)) * $dbu)}]
set bottom [expr {$slice_top - round($::env(CHANNEL_KEEPOUT) * $dbu)}]

set boxes {}
for {set channel 1} {$channel < 4} {incr channel} {
  set left [expr {round(($::env(SLICE_END_GAP) + $channel * $slice_pitch - $::env(SLICE_GAP)) * $dbu)}]
  lappend boxes [list $left [expr {$left + round($::env(SLICE_GAP) * $dbu)}]]
}

proc in_keepout {boxes bottom top x1 y1 x2 y2} {
  if {$y1 < $bottom || $y2 > $top} {
    return 0
  }
  foreach box $boxes {
    lassign $box left right
    if {$x1 >= $left && $x2 <= $right} {
      return 1
    }
  }
  return 0
}

# Remove the row pieces inside the channels' tops
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_keepout $boxes $bottom $slice_top [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbRow_destroy $row
    incr rows
  }
}

# Remove the physical cells left on them
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  if {[in_keepout $boxes $bottom $slice_top [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr cells
  }
}
puts "top channels: $rows rows and $cells taps and end caps taken out of the channels' top $::env(CHANNEL_KEEPOUT) um"
