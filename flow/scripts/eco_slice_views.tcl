# Slice abstract of a late change

# The routed base carries the abstract of the slice that it was laid out
# on. A changed slice has its own routed metal, so the top takes the
# changed slice's LEF before any edit: its slices change master to the one
# that the LEF describes, and the top's nets whose wires now touch the new
# obstructions are routed again with the change.
set slice_lef $::env(ECO_SLICE_LEF)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the LEF under a library name of its own, beside the base's. Its copy
# stays out of the results folder, since the GDS merge reads every LEF there.
file mkdir $::env(OBJECTS_DIR)/slice_views
set changed_lef $::env(OBJECTS_DIR)/slice_views/wse_slice_changed.lef
file copy -force $slice_lef $changed_lef
read_lef $changed_lef
set changed_lib [$db findLib wse_slice_changed]
if {$changed_lib eq "NULL"} {
  utl::error FLW 60 "eco slice views: $changed_lef gave no library"
}
set changed [$changed_lib findMaster wse_slice]
if {$changed eq "NULL"} {
  utl::error FLW 61 "eco slice views: $slice_lef holds no wse_slice"
}

# Check that pins and outline are the base's
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wse_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0} {
  utl::error FLW 62 "eco slice views: no slice in the design"
}
set base [[lindex $slices 0] getMaster]
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
if {[$base getWidth] != [$changed getWidth] || [$base getHeight] != [$changed getHeight]} {
  utl::error FLW 63 "eco slice views: the changed slice's outline differs from the base's"
}
if {[pin_shapes $base] ne [pin_shapes $changed]} {
  utl::error FLW 64 "eco slice views: the changed slice's pins differ from the base's"
}

# Obstructions of a master, by layer
proc obstructions {master} {
  set boxes [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      dict lappend boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set base_obstructions [obstructions $base]
set changed_obstructions [obstructions $changed]
set old_count 0
set new_count 0
dict for {layer boxes} $base_obstructions {
  incr old_count [llength $boxes]
}
dict for {layer boxes} $changed_obstructions {
  incr new_count [llength $boxes]
}
puts "eco slice views: $old_count obstructions in the base's abstract, $new_count in the changed one's"

# Place a master's box in the die, by the instance's orientation
proc place_box {inst box} {
  lassign $box x1 y1 x2 y2
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
    MX { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
    MY { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
    R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
    default { utl::error FLW 65 "eco slice views: [$inst getName] has orientation [$inst getOrient]" }
  }
}

# Gather the new obstructions in the die, by layer, with each layer's spacing
set placed [dict create]
foreach inst $slices {
  dict for {layer boxes} $changed_obstructions {
    foreach box $boxes {
      dict lappend placed $layer [place_box $inst $box]
    }
  }
}
set spacing [dict create]
dict for {layer boxes} $placed {
  dict set spacing $layer [[$tech findLayer $layer] getSpacing]
}

set ::eco_slices $slices
set ::eco_slice_placed $placed
set ::eco_slice_spacing $spacing

# Swap the slices to the changed master
foreach inst $slices {
  $inst swapMaster $changed
}
puts "eco slice views: [llength $slices] slices take the changed slice's abstract"

# Find the top's wires within spacing of the new obstructions
proc shape_boxes {shape} {
  set boxes {}
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    if {$via eq "NULL"} {
      return {}
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  } else {
    lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $boxes
}
proc slice_view_conflicts {} {
  set slices $::eco_slices
  set placed $::eco_slice_placed
  set spacing $::eco_slice_spacing
  set block [ord::get_db_block]
  set areas {}
  foreach inst $slices {
    set bbox [$inst getBBox]
    lappend areas [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  set conflicts {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hit 0
    $shapes begin $wire
    while {!$hit && [$shapes next $shape]} {
      foreach box [shape_boxes $shape] {
        lassign $box layer x1 y1 x2 y2
        if {![dict exists $placed $layer]} {
          continue
        }
        set inside 0
        foreach area $areas {
          lassign $area ax1 ay1 ax2 ay2
          if {$x2 > $ax1 && $x1 < $ax2 && $y2 > $ay1 && $y1 < $ay2} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          continue
        }
        set space [dict get $spacing $layer]
        foreach obstruction [dict get $placed $layer] {
          lassign $obstruction ox1 oy1 ox2 oy2
          if {$x2 + $space > $ox1 && $x1 - $space < $ox2 && $y2 + $space > $oy1 && $y1 - $space < $oy2} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend conflicts $net
    }
  }
  return $conflicts
}

# Take up the wires of those nets, so that the change routes them again
set ::eco_slice_view_nets {}
foreach net [slice_view_conflicts] {
  lappend ::eco_slice_view_nets [$net getName]
  puts "eco slice views: route again [$net getName]"
}
puts "eco slice views: [llength $::eco_slice_view_nets] top nets have wires within spacing of the changed slice's obstructions"
