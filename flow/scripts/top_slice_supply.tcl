# Top supply cuts into the slices

# Join every M7 strap over a slice to each slice M6 supply pin it crosses.
# The grid generator makes no via into a 0.032 um wire, so the cuts are
# drawn here, 0.078 um apart as the deck asks at V6.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via [$tech findVia VIA67]

# Take the top's M6 straps off the slices. Near a slice's foot the routed
# slice's abstract leaves M6 open, and the grid generator then runs a strap
# straight across the slice and onto its M6 supply wires. Each such strap is
# cut back to the channels, and its cuts over the slices go with it.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wse_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]

proc over_slice {slice_boxes x1 y1 x2 y2} {
  foreach slice $slice_boxes {
    lassign $slice left bottom right top
    if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top} {
      return 1
    }
  }
  return 0
}

proc via_layers {box} {
  set block_via [$box getBlockVia]
  if {$block_via ne "NULL"} {
    return [list [[$block_via getBottomLayer] getName] [[$block_via getTopLayer] getName]]
  }
  set tech_via [$box getTechVia]
  if {$tech_via ne "NULL"} {
    return [list [[$tech_via getBottomLayer] getName] [[$tech_via getTopLayer] getName]]
  }
  return {}
}

set straps 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {![over_slice $slice_boxes $x1 $y1 $x2 $y2]} {
        continue
      }
      if {[$box isVia]} {
        if {"M6" in [via_layers $box]} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] ne $m6} {
        continue
      }
      odb::dbSBox_destroy $box
      set left $x1
      foreach slice $slice_boxes {
        lassign $slice slice_left bottom slice_right top
        if {$slice_left > $left && $slice_left < $x2} {
          odb::dbSBox_create $swire $m6 $left $y1 $slice_left $y2 STRIPE
        }
        set left [expr {max($left, $slice_right)}]
      }
      if {$left < $x2} {
        odb::dbSBox_create $swire $m6 $left $y1 $x2 $y2 STRIPE
      }
      incr straps
    }
  }
}
puts "top grid: $straps M6 straps cut back off the slices"

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set cuts 0
  set drawn [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wse_slice"} {
      continue
    }
    set transform [odb::dbTransform [$inst getOrient] [$inst getOrigin]]
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m6} {
          continue
        }
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
        foreach strap $straps {
          lassign $strap x1 x2 y1 y2
          if {$center < $y1 || $center > $y2 || $x2 < [$rect xMin] || $x1 > [$rect xMax]} {
            continue
          }
          # A pin drawn as several boxes may meet one strap twice
          for {set x [expr {$x1 + 27}]} {$x <= $x2 - 27} {incr x 78} {
            if {[dict exists $drawn "$x $center"]} {
              continue
            }
            dict set drawn "$x $center" 1
            odb::dbSBox_create $swire $via $x $center STRIPE
            incr cuts
          }
        }
      }
    }
  }
  puts "top grid: $cuts cuts from M7 to the slices' $name pins"
}
