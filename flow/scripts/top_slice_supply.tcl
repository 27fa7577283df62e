# Top supply cuts into the slices

# Join every M7 strap over a slice to each slice M6 supply pin it crosses.
# The grid generator makes no via into a 0.032 um wire, so the cuts are
# drawn here, 0.078 um apart as the deck asks at V6.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via [$tech findVia VIA67]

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
          for {set x [expr {$x1 + 27}]} {$x <= $x2 - 27} {incr x 78} {
            odb::dbSBox_create $swire $via $x $center STRIPE
            incr cuts
          }
        }
      }
    }
  }
  puts "top grid: $cuts cuts from M7 to the slices' $name pins"
}
