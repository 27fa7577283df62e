# Picture of a late change: its added cells and the cells that took
# another master, highlighted on the changed layout

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set listing [open $::env(ECO_CELLS) r]
set count [dict create added 0 changed 0]
set box ""
foreach line [split [read $listing] "\n"] {
  if {$line eq ""} {
    continue
  }
  # Split on spaces: the names keep the DEF's backslashes, which a list
  # reading would take away
  set fields [split $line " "]
  set kind [lindex $fields 0]
  set name [lindex $fields 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco picture: no cell $name in the layout"
  }
  gui::highlight_inst $name [expr {$kind eq "added" ? 0 : 1}]
  dict incr count $kind
  set cell [$inst getBBox]
  set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  if {$box eq ""} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
close $listing
if {$box eq ""} {
  error "eco picture: no cell listed in $::env(ECO_CELLS)"
}

# Show the logic cells, not wires, fill or taps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

set die [$block getDieArea]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
set margin [expr {10 * $dbu}]
set area [list [expr {max([$die xMin], [lindex $box 0] - $margin) / double($dbu)}] \
  [expr {max([$die yMin], [lindex $box 1] - $margin) / double($dbu)}] \
  [expr {min([$die xMax], [lindex $box 2] + $margin) / double($dbu)}] \
  [expr {min([$die yMax], [lindex $box 3] + $margin) / double($dbu)}]]
save_image -area $area -resolution $::env(PICTURE_ZOOM_RESOLUTION) $::env(PICTURE_ZOOM_PNG)
foreach png [list $::env(PICTURE_PNG) $::env(PICTURE_ZOOM_PNG)] {
  if {![file exists $png]} {
    error "eco picture: no image $png written"
  }
}
puts [format "eco picture: %d cells added, %d with another master, within %.1f %.1f %.1f %.1f um" \
  [dict get $count added] [dict get $count changed] {*}$area]
