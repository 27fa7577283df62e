# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set slice_pitch [expr {$::env(SLICE_WIDTH) + $::env(SLICE_GAP)}]

# Spread a list of ports evenly between two x positions on one edge, on M5
proc spread_pins {names left right y} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($right - $left) / $count}]
  if {$step < 0.096} {
    utl::error FLW 40 "$count pins do not fit between $left and $right"
  }
  set index 0
  foreach name $names {
    set x [expr {$left + ($index + 0.5) * $step}]
    set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.288} -force_to_die_boundary
    incr index
  }
}

# Sort the ports by edge and group
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit 0
  regexp {\[(\d+)\]$} $name -> bit
  if {[regexp {^d2d(\d)_} $name -> stack]} {
    dict lappend groups south$stack $name
  } elseif {[regexp {^scan_(in|out)} $name] && $bit < 32} {
    dict lappend groups north[expr {$bit / 8}] $name
  } elseif {[string match s_axis_* $name]} {
    dict lappend groups act $name
  } elseif {[string match m_axis_* $name]} {
    dict lappend groups result $name
  } else {
    dict lappend groups control $name
  }
}

# Put stack p's ports on the south edge under slice p
for {set stack 0} {$stack < 4} {incr stack} {
  set left [expr {$::env(SLICE_END_GAP) + $stack * $slice_pitch + 1.0}]
  set right [expr {$left + $::env(SLICE_WIDTH) - 2.0}]
  spread_pins [lsort -dictionary [dict get $groups south$stack]] $left $right 0.0
  puts "top pins: [llength [dict get $groups south$stack]] ports of stack $stack on the south edge"
}

# Put each slice's scan ports on the north edge above it
for {set slice 0} {$slice < 4} {incr slice} {
  set left [expr {$::env(SLICE_END_GAP) + $slice * $slice_pitch + 60.0}]
  spread_pins [lsort -dictionary [dict get $groups north$slice]] $left [expr {$left + 40.0}] $die_uy
}

# Gather the AXI streams, register port, clocks, resets and the top's own
# scan ports at the north edge's centre, clk in the middle
set middle [expr {$die_ux / 2.0}]
set control [lsearch -all -inline -not -exact [lsort -dictionary [dict get $groups control]] clk]
set control [linsert $control [expr {[llength $control] / 2}] clk]
set control_width [expr {0.4 * [llength $control]}]
spread_pins $control [expr {$middle - $control_width / 2.0}] [expr {$middle + $control_width / 2.0}] $die_uy
spread_pins [lsort -dictionary [dict get $groups act]] [expr {$middle - $control_width / 2.0 - 160.0}] [expr {$middle - $control_width / 2.0 - 2.0}] $die_uy
spread_pins [lsort -dictionary [dict get $groups result]] [expr {$middle + $control_width / 2.0 + 2.0}] [expr {$middle + $control_width / 2.0 + 160.0}] $die_uy
puts "top pins: [llength $control] control, clock and scan ports at the north centre"
