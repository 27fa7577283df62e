# Slice M6 supply wires

# Draw the M6 supply as single-track wires on the slice's own tracks: VDD on
# the first track and VSS on the second of every eighth group of three. The
# grid generator makes no via into a 0.032 um wire, and a wider strap needs
# 0.072 um of spacing, which would take the free track beside it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set die [$block getDieArea]
set pitch 1.536
set half_width 0.016

# Collect each net's M5 straps
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        dict lappend straps $name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Make the supply pins on M6, for the top to reach from M7
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  dict set wires $name [odb::dbSWire_create $net ROUTED]
  dict set pins $name [odb::dbBPin_create $bterm]
  dict set via_count $name 0
  dict set wire_count $name 0
}

# Draw each wire over the die's width, with two cuts at every M5 crossing
set first [expr {int(ceil(([$die yMin] / double($dbu) + 1.0 - 0.016) / 0.192))}]
set last_y [expr {[$die yMax] / double($dbu) - 1.0}]
for {set y [expr {0.016 + 0.192 * $first}]} {$y + 0.064 < $last_y} {set y [expr {$y + $pitch}]} {
  foreach name {VDD VSS} offset {0.0 0.064} {
    set center [expr {round(($y + $offset) * $dbu)}]
    set y1 [expr {$center - round($half_width * $dbu)}]
    set y2 [expr {$center + round($half_width * $dbu)}]
    odb::dbSBox_create [dict get $wires $name] $m6 [$die xMin] $y1 [$die xMax] $y2 STRIPE
    set box [odb::dbBox_create [dict get $pins $name] $m6 [$die xMin] $y1 [$die xMax] $y2]
    dict incr wire_count $name
    foreach strap [dict get $straps $name] {
      lassign $strap x1 x2 strap_y1 strap_y2
      if {$center < $strap_y1 + 50 || $center > $strap_y2 - 50} {
        continue
      }
      set middle [expr {($x1 + $x2) / 2}]
      foreach shift {-29 29} {
        odb::dbSBox_create [dict get $wires $name] $via [expr {$middle + $shift}] $center STRIPE
        dict incr via_count $name
      }
    }
  }
}
foreach name {VDD VSS} {
  [dict get $pins $name] setPlacementStatus FIRM
  puts "slice grid: $name has [dict get $wire_count $name] M6 wires and [dict get $via_count $name] cuts to M5"
}

# Check that no supply metal lies on the free tracks
set free_hits 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      set track [expr {round(([$box yMin] + [$box yMax]) / 2.0 - 16) / 64.0}]
      if {[expr {int(round($track)) % 3}] == 2 || [$box yMax] - [$box yMin] > 32} {
        incr free_hits
      }
    }
  }
}
if {$free_hits > 0} {
  utl::error FLW 20 "$free_hits supply shapes on M6 lie on the top's free tracks or are wider than a track"
}
puts "slice grid: no M6 supply metal on the free tracks"
