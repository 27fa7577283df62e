# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc snap_down {value pitch offset} {
  return [expr {floor(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Stand the slices in a row on the south strip. Their x is a multiple of the
# M5 pitch and their y of the M6 pitch, so that the slice pins and the free
# M6 tracks fall on the top's tracks.
set slice_pitch [expr {$::env(SLICE_WIDTH) + $::env(SLICE_GAP)}]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wse_slice"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_slice(\d)$} $name -> index]} {
    utl::error FLW 30 "slice instance $name has no index"
  }
  set x [snap_down [expr {$::env(SLICE_END_GAP) + $index * $slice_pitch}] 0.048 0.0]
  set y [snap_down $::env(SOUTH_STRIP) 0.064 0.0]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  puts [format "top floorplan: %s at %.3f %.3f" $name $x $y]
  incr slices
}
if {$slices != 4} {
  utl::error FLW 31 "found $slices slices, expected 4"
}

# Put the activation store's SRAMs upright at the band's ends, buffer 0 west
# and buffer 1 east, each with a channel on its pin side toward the logic
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set band_bottom [expr {$::env(SOUTH_STRIP) + $::env(SLICE_HEIGHT)}]
set sram_y [snap_down [expr {($band_bottom + $core_uy - $sram_height) / 2.0}] 0.048 0.0]
set step [expr {$sram_width + $::env(TOP_SRAM_CHANNEL)}]
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_sram\[(\d)\]} [string map {\\ ""} $name] -> index]} {
    utl::error FLW 32 "SRAM $name has no index"
  }
  set position [expr {$index % 4}]
  if {$index < 4} {
    set x [snap_down [expr {$core_lx + 1.0 + $position * $step}] 0.048 0.008]
    set orientation MY
  } else {
    set x [snap_down [expr {$core_ux - 1.0 - $sram_width - $position * $step}] 0.048 0.0]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts [format "top floorplan: %s at %.3f %.3f %s" $name $x $sram_y $orientation]
  incr srams
}
if {$srams != 8} {
  utl::error FLW 33 "found $srams SRAMs, expected 8"
}
