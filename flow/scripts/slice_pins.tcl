# Slice pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set column_width [expr {($die_ux - $die_lx) / 4.0}]

# Sort the ports into the four columns by the unit that reads or drives them
set columns [dict create 0 {} 1 {} 2 {} 3 {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit 0
  regexp {\[(\d+)\]$} $name -> bit
  switch -glob -- $name {
    in_data*  { set column [expr {$bit / 128}] }
    act_*     { set column 3 }
    in_*      -
    job_*     -
    rst_n     -
    clk       { set column 1 }
    scan_en   -
    rel_*     -
    head*     -
    err_*     -
    idle      -
    abort_*   { set column 2 }
    res_*     { set column 0 }
    scan_in*  -
    scan_out* { set column [expr {$bit / 2}] }
    default   { set column 2 }
  }
  dict lappend columns $column $name
}

# Spread each column's pins evenly over it on M5 tracks
set placed 0
foreach column {0 1 2 3} {
  set names [lsort -dictionary [dict get $columns $column]]
  set count [llength $names]
  if {$count == 0} {
    continue
  }
  set left [expr {$die_lx + $column * $column_width + 1.0}]
  set step [expr {($column_width - 2.0) / $count}]
  if {$step < 0.096} {
    utl::error FLW 3 "column $column holds $count pins, more than its tracks"
  }
  set index 0
  foreach name $names {
    set x [expr {$left + ($index + 0.5) * $step}]
    set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_uy] -pin_size {0.024 0.288} -force_to_die_boundary
    incr index
    incr placed
  }
  puts "slice pins: column $column holds $count pins"
}
puts "slice pins: $placed placed on the north edge"
