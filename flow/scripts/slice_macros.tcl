# Slice SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set column_width [expr {($core_ux - $core_lx) / 4.0}]

# Snap down to a grid that puts the SRAM's M4 pins on the M4 and M5 tracks
proc snap_down {value pitch offset} {
  return [expr {floor(($value - $offset) / $pitch) * $pitch + $offset}]
}

set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Stack bank group 0 over bank group 1 below the strip of port registers
set group0_y [snap_down [expr {$core_uy - $::env(SLICE_TOP_STRIP) - $sram_height}] 2.16 0.0]
set group1_y [snap_down [expr {$group0_y - $::env(SLICE_SRAM_GAP) - $sram_height}] 2.16 0.0]

# Find the SRAMs by master and instance path
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp $::env(SLICE_SRAM_PATTERN) [string map {\\ ""} $name] -> group bank]} {
    utl::error FLW 1 "SRAM $name does not match SLICE_SRAM_PATTERN"
  }

  # Put SRAM j at the east side of column j, pins facing the channel
  set column_east [expr {$core_lx + ($bank + 1) * $column_width}]
  set x [snap_down [expr {$column_east - $sram_width}] 0.048 0.0]
  set y [expr {$group == 0 ? $group0_y : $group1_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  puts [format "slice floorplan: %s group %d block %d at %.3f %.3f" $name $group $bank $x $y]
  incr placed
}
if {$placed != 8} {
  utl::error FLW 2 "found $placed SRAMs, expected 8"
}
