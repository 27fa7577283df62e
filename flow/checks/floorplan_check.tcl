# Floorplan and scan check

source [file join [file dirname [info script]] targets.tcl]

set passed 0
set failed 0

# Print one result line and count it
proc report {ok name figure} {
  global passed failed
  if {$ok} {
    incr passed
    set word PASS
  } else {
    incr failed
    set word FAIL
  }
  puts [format "%s  %-22s %s" $word $name [string map {\\ ""} $figure]]
}

# Stop on an input that can't be read, which fails the check
proc give_up {design reason} {
  global passed failed
  report 0 "input" $reason
  puts "floorplan check $design: $passed passed, $failed failed, stopped"
  exit 1
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "?" "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {slice top}} {
  give_up "?" "CHECK_LEVEL is $level, not slice or top"
}

# Read the flow's settings, taking the environment's value where a setting
# is only a default (?=), as make does
set settings [dict create]
foreach path $::env(CHECK_SETTINGS) {
  if {![file readable $path]} {
    give_up $level "no settings file $path"
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*$} $line -> name operator value]} {
      if {$operator eq "?=" && [info exists ::env($name)]} {
        set value $::env($name)
      }
      dict set settings $name $value
    }
  }
  close $file
  puts "floorplan check: read settings $path"
}

proc setting {name} {
  global settings level
  if {![dict exists $settings $name]} {
    give_up $level "no setting $name"
  }
  return [dict get $settings $name]
}

proc number_setting {name} {
  global level
  set value [setting $name]
  if {![string is double -strict $value]} {
    give_up $level "setting $name is '$value', not a number"
  }
  return $value
}

# Read the views and the placed design
foreach lef $::env(CHECK_LEFS) {
  if {![file readable $lef]} {
    give_up $level "no LEF $lef"
  }
  read_lef $lef
}
if {![file readable $::env(CHECK_DEF)]} {
  give_up $level "no DEF $::env(CHECK_DEF)"
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  give_up $level "DEF $::env(CHECK_DEF) not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up $level "DEF $::env(CHECK_DEF) holds no design"
}
set design [$block getName]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "floorplan check: checking $design as the $level level"

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc box {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc layer_level {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# Check that every layer the settings name for routing is at or below a
# limit, and, where asked, that the highest signal layer is the limit
proc check_layers {limit exact} {
  global settings
  set highest [setting MAX_ROUTING_LAYER]
  set ok [expr {[layer_level $highest] > 0 && [layer_level $limit] > 0}]
  if {$exact && [layer_level $highest] != [layer_level $limit]} {
    set ok 0
  }
  set above {}
  dict for {name value} $settings {
    if {![regexp {(ROUTING_LAYER|_LAYERS)$} $name]} {
      continue
    }
    # A value may name a range of layers, as M6-M7
    foreach layer [split [join $value " "] " -"] {
      if {$layer eq ""} {
        continue
      }
      if {[layer_level $layer] < 0 || [layer_level $layer] > [layer_level $limit]} {
        lappend above "$name=$layer"
        set ok 0
      }
    }
  }
  if {[llength $above] == 0} {
    set above none
  }
  report $ok "routing layers" "MAX_ROUTING_LAYER $highest (target $limit), settings above $limit: $above"
}

# Tell buffers and inverters, which the chains may pass through, from
# other cells
proc is_repeater {master} {
  global repeaters
  set name [$master getName]
  if {![info exists repeaters($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    set repeaters($name) [expr {[$master getType] eq "CORE" && $inputs == 1 && $outputs == 1}]
  }
  return $repeaters($name)
}

# Find the pins that a net drives, through any buffers and inverters
proc net_loads {net} {
  set loads {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Walk a chain from scan_in to scan_out, flop by flop, and through a
# hardened block from its scan_in pin to the scan_out pin of the same bit.
# Returns the flop count and the blocks crossed, or an error.
proc trace_chain {number} {
  global block chained
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    return [list error "no port scan_in\[$number\] or scan_out\[$number\]"]
  }
  set net [$scan_in getNet]
  set flops 0
  set crossed {}
  set from "scan_in\[$number\]"
  while {1} {
    if {$net eq "NULL"} {
      return [list error "$from drives no net"]
    }
    set next {}
    set at_port 0
    foreach load [net_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {$load eq $scan_out} {
          set at_port 1
        }
        continue
      }
      set pin [[$load getMTerm] getName]
      set inst [$load getInst]
      if {$pin eq "SI" || ([[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $pin])} {
        lappend next $load
      }
    }
    if {$at_port && [llength $next] == 0} {
      return [list flops $flops crossed $crossed]
    }
    if {[llength $next] == 0} {
      return [list error "$from reaches no scan input and not scan_out\[$number\]"]
    }
    if {[llength $next] > 1 || $at_port} {
      return [list error "$from forks to [llength $next] scan inputs"]
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists chained($name)] && [[$inst getMaster] getType] ne "BLOCK"} {
      return [list error "$name is on chain $chained($name) as well"]
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set chained($name) $number
      incr flops
      set net "NULL"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
        }
      }
      set from $name
    } else {
      set pin [[$iterm getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> bit
      lappend crossed "$name:$bit"
      set block_out [$inst findITerm "scan_out\[$bit\]"]
      if {$block_out eq "NULL"} {
        return [list error "$name has no scan_out\[$bit\]"]
      }
      set net [$block_out getNet]
      set from "$name scan_out\[$bit\]"
    }
  }
}

# Count the scan flops, which have a scan data pin
proc scan_flops {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" && [$master findMTerm SI] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# List the M6 spans in y of a supply shape, a wire or a via's enclosure
proc m6_spans {sbox m6} {
  set spans {}
  if {[$sbox isVia]} {
    set via [$sbox getTechVia]
    if {$via ne "NULL"} {
      lassign [$sbox getViaXY] via_x via_y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $m6} {
          lappend spans [list [expr {$via_y + [$shape yMin]}] [expr {$via_y + [$shape yMax]}]]
        }
      }
    }
  } elseif {[$sbox getTechLayer] eq $m6} {
    lappend spans [list [$sbox yMin] [$sbox yMax]]
  }
  return $spans
}

# Return the free M6 track that a span in y covers, counting the slice's
# tracks from base, or -1
proc free_track_under {y1 y2 base} {
  global target
  set pitch [dbu $target(m6_pitch)]
  set half [dbu $target(m6_half_width)]
  set first [expr {$base + [dbu $target(m6_first_track)]}]
  set low [expr {int(floor(($y1 - $first - $half) / double($pitch)))}]
  set high [expr {int(ceil(($y2 - $first + $half) / double($pitch)))}]
  for {set index $low} {$index <= $high} {incr index} {
    set y [expr {$first + $index * $pitch}]
    if {$index % $target(m6_free_period) == $target(m6_free_phase) && $y1 < $y + $half && $y2 > $y - $half} {
      return $y
    }
  }
  return -1
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Sort the macros out of the cells
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

if {$level eq "slice"} {

  # Check the outline against the outline settings
  set aspect [expr {$die_height / $die_width}]
  report [expr {$aspect >= $target(slice_aspect_min) && $aspect <= $target(slice_aspect_max)}] "outline aspect" \
    [format "%.3f height over width (%.1f to %.1f)" $aspect $target(slice_aspect_min) $target(slice_aspect_max)]
  set width [number_setting SLICE_WIDTH]
  set height [number_setting SLICE_HEIGHT]
  report [expr {$die_box eq [list 0 0 [dbu $width] [dbu $height]]}] "die" \
    [format "%.3f x %.3f um (settings %.3f x %.3f um)" $die_width $die_height $width $height]

  # Count the placed cells but taps, fill and decaps
  set srams $macros
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }

  # Take the macros and their row halos off the core
  set halo_x [dbu [number_setting MACRO_ROWS_HALO_X]]
  set halo_y [dbu [number_setting MACRO_ROWS_HALO_Y]]
  lassign $core_box core_x1 core_y1 core_x2 core_y2
  set free_area [expr {[microns [expr {$core_x2 - $core_x1}]] * [microns [expr {$core_y2 - $core_y1}]]}]
  foreach inst $srams {
    lassign [box $inst] x1 y1 x2 y2
    set x1 [expr {max($x1 - $halo_x, $core_x1)}]
    set y1 [expr {max($y1 - $halo_y, $core_y1)}]
    set x2 [expr {min($x2 + $halo_x, $core_x2)}]
    set y2 [expr {min($y2 + $halo_y, $core_y2)}]
    set free_area [expr {$free_area - [microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
  }
  puts [format "INFO  %-22s %.1f%%, %d cells of %.0f um2 on %.0f um2 of core outside the SRAM halos" \
    "placed utilization" [expr {100.0 * $cell_area / $free_area}] $cells $cell_area $free_area]

  # Count the synthesized cells as the floorplan does, each plain flop as
  # its scan twin, with the SRAMs, over the whole core
  if {![info exists ::env(CHECK_SYNTH_CELLS)] || ![file readable $::env(CHECK_SYNTH_CELLS)]} {
    report 0 "starting utilization" "no synthesized cell list (CHECK_SYNTH_CELLS)"
  } else {
    set file [open $::env(CHECK_SYNTH_CELLS)]
    set synth_area 0.0
    set synth_cells 0
    set unknown {}
    foreach line [split [read $file] \n] {
      if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)\s*$} $line -> count name] || $name eq "cells"} {
        continue
      }
      regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} name
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        lappend unknown $name
        continue
      }
      set synth_area [expr {$synth_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr synth_cells $count
    }
    close $file
    set core_area [expr {[microns [expr {$core_x2 - $core_x1}]] * [microns [expr {$core_y2 - $core_y1}]]}]
    if {$synth_cells == 0 || [llength $unknown] > 0} {
      report 0 "starting utilization" "unread cells in $::env(CHECK_SYNTH_CELLS): [lrange $unknown 0 4]"
    } else {
      set utilization [expr {$synth_area / $core_area}]
      report [expr {$utilization >= $target(slice_utilization_min) && $utilization <= $target(slice_utilization_max)}] \
        "starting utilization" [format "%.1f%%, %d cells of %.0f um2 on %.0f um2 of core (%.0f%% to %.0f%%)" \
        [expr {100.0 * $utilization}] $synth_cells $synth_area $core_area \
        [expr {100.0 * $target(slice_utilization_min)}] [expr {100.0 * $target(slice_utilization_max)}]]
    }
  }

  # Check the SRAM count and orientation
  report [expr {[llength $srams] == $target(slice_srams)}] "SRAM count" "[llength $srams] (target $target(slice_srams))"
  set turned {}
  foreach inst $srams {
    if {[$inst getOrient] ni $target(slice_sram_orients)} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  report [expr {[llength $turned] == 0}] "SRAM orientation" \
    [expr {[llength $turned] == 0 ? "all $target(slice_sram_orients)" : "turned: [join $turned {, }]"}]

  # Check that SRAM j of each bank group stands in column j, group 0 on top
  set pattern [setting SLICE_SRAM_PATTERN]
  set column_width [expr {($core_x2 - $core_x1) / double($target(slice_columns))}]
  set misplaced {}
  array unset column_of
  foreach inst $srams {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $pattern $name -> group column]} {
      lappend misplaced "$name not named by SLICE_SRAM_PATTERN"
      continue
    }
    lassign [box $inst] x1 y1 x2 y2
    if {$x1 < $core_x1 + $column * $column_width || $x2 > $core_x1 + ($column + 1) * $column_width} {
      lappend misplaced "$name outside column $column"
    }
    set column_of($column,$group) [list $y1 $y2]
  }
  for {set column 0} {$column < $target(slice_columns)} {incr column} {
    for {set group 1} {$group < $target(slice_groups)} {incr group} {
      set upper $column,[expr {$group - 1}]
      if {![info exists column_of($upper)] || ![info exists column_of($column,$group)]} {
        lappend misplaced "column $column lacks a bank group"
      } elseif {[lindex $column_of($upper) 0] < [lindex $column_of($column,$group) 1]} {
        lappend misplaced "column $column has group $group not below group [expr {$group - 1}]"
      }
    }
  }
  report [expr {[llength $misplaced] == 0}] "SRAM columns" \
    [expr {[llength $misplaced] == 0 ? "$target(slice_columns) columns of [format %.2f [microns $column_width]] um, group 0 over group 1" : [join $misplaced {, }]}]

  # Check that no SRAM overlaps another or crosses the core edge
  set clashes {}
  foreach inst $srams {
    lassign [box $inst] x1 y1 x2 y2
    if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
      lappend clashes "[$inst getName] crosses the core edge"
    }
    foreach other $srams {
      if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0 && [overlaps [box $inst] [box $other]]} {
        lappend clashes "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  report [expr {[llength $clashes] == 0}] "SRAM overlap" \
    [expr {[llength $clashes] == 0 ? "none, all inside the core" : [join $clashes {, }]}]

  # Check that the row halos around the SRAMs hold no cells
  set halos {}
  foreach inst $srams {
    lassign [box $inst] x1 y1 x2 y2
    lappend halos [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set cell [box $inst]
    foreach halo $halos {
      if {[overlaps $cell $halo]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  report [expr {[llength $intruders] == 0}] "SRAM keep-outs" \
    [format "%d cells within %.2f um beside or %.2f um above and below an SRAM%s" [llength $intruders] \
    [microns $halo_x] [microns $halo_y] [expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]]

  # Check that every signal pin is on the north edge on M5
  set pins 0
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    incr pins
    set ok [expr {[llength [$bterm getBPins]] > 0}]
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $target(slice_pin_layer) || [$shape yMax] != [$die yMax]} {
          set ok 0
        }
      }
    }
    if {!$ok} {
      lappend astray [$bterm getName]
    }
  }
  report [expr {[llength $astray] == 0 && $pins > 0}] "pin sides" \
    [format "%d of %d signal pins on the north edge on %s%s" [expr {$pins - [llength $astray]}] $pins \
    $target(slice_pin_layer) [expr {[llength $astray] ? ", not [lrange $astray 0 4]" : ""}]]

  check_layers $target(slice_top_layer) 0

  # Check that the M6 tracks leave every third one free
  set m6 [$tech findLayer M6]
  set grid [$block findTrackGrid $m6]
  set pitch [dbu $target(m6_pitch)]
  set first [dbu $target(m6_first_track)]
  set made [dict create]
  set steps {}
  if {$grid ne "NULL"} {
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lassign [$grid getGridPatternY $index] origin count step
      lappend steps [microns $step]
      for {set line 0} {$line < $count} {incr line} {
        dict set made [expr {$origin + $line * $step}] 1
      }
    }
  }
  set tracks 0
  set free_places 0
  set taken 0
  set missing 0
  set off_grid 0
  dict for {y flag} $made {
    if {($y - $first) % $pitch != 0} {
      incr off_grid
    }
  }
  for {set y $first} {$y < [$die yMax]} {incr y $pitch} {
    incr tracks
    if {(($y - $first) / $pitch) % $target(m6_free_period) == $target(m6_free_phase)} {
      incr free_places
      if {[dict exists $made $y]} {
        incr taken
      }
    } elseif {![dict exists $made $y]} {
      incr missing
    }
  }
  report [expr {$taken == 0 && $missing == 0 && $off_grid == 0 && [dict size $made] > 0}] "M6 free tracks" \
    [format "%d of %d tracks left free (target %d), %d patterns at %s um, %d tracks missing, %d off the pitch" \
    [expr {$free_places - $taken}] $tracks $free_places [llength $steps] [join [lsort -unique $steps] /] $missing $off_grid]

  # Check that no M6 supply shape lies on a free track
  set shapes 0
  set on_free {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach span [m6_spans $sbox $m6] {
          incr shapes
          set y [free_track_under {*}$span [$die yMin]]
          if {$y >= 0} {
            lappend on_free [format "%s at y %.3f" [$net getName] [microns $y]]
          }
        }
      }
    }
  }
  report [expr {[llength $on_free] == 0 && $shapes > 0}] "M6 supply" \
    [format "%d M6 supply shapes, %d on a free track%s" $shapes [llength $on_free] \
    [expr {[llength $on_free] ? ", such as [lindex $on_free 0]" : ""}]]

  # Walk every scan chain
  set counts {}
  set broken {}
  for {set chain 0} {$chain < $target(slice_chains)} {incr chain} {
    set result [trace_chain $chain]
    if {[dict exists $result error]} {
      lappend broken "chain $chain: [dict get $result error]"
    } else {
      lappend counts [dict get $result flops]
    }
  }
  set total [scan_flops]
  set on_chains [expr [join [concat 0 $counts] +]]
  if {[llength $broken] > 0} {
    report 0 "scan chains" "[llength $broken] of $target(slice_chains) not stitched, [lindex $broken 0]"
  } else {
    set counts [lsort -integer $counts]
    report [expr {$on_chains == $total}] "scan chains" \
      [format "%d chains of %d to %d flops, %d of %d scan flops on them" [llength $counts] \
      [lindex $counts 0] [lindex $counts end] $on_chains $total]
  }

} else {

  # Derive the die from the slice outline, the channels, the strip and the band
  set slice_width [number_setting SLICE_WIDTH]
  set slice_height [number_setting SLICE_HEIGHT]
  set slice_gap [number_setting SLICE_GAP]
  set end_gap [number_setting SLICE_END_GAP]
  set strip [number_setting SOUTH_STRIP]
  set band [number_setting BAND_HEIGHT]
  set slices_wanted $target(top_slices)
  set width [expr {$slices_wanted * $slice_width + ($slices_wanted - 1) * $slice_gap + 2 * $end_gap}]
  set rows [expr {int(($strip + $slice_height + $band) / $target(row_height)) + 1}]
  set height [expr {$rows * $target(row_height)}]
  report [expr {$die_box eq [list 0 0 [dbu $width] [dbu $height]]}] "die" \
    [format "%.3f x %.3f um (derived %.3f x %.3f um)" $die_width $die_height $width $height]

  # Find the slices and the SRAMs
  set slices {}
  set srams {}
  foreach inst $macros {
    if {[regexp $target(top_slice_pattern) [$inst getName] -> index]} {
      lappend slices [list $index $inst]
    } else {
      lappend srams $inst
    }
  }
  set slices [lsort -integer -index 0 $slices]

  # Check the row of slices along the south
  set problems {}
  set grid [dbu $target(top_slice_grid)]
  set previous_x2 [$die xMin]
  set channels {}
  set position 0
  foreach entry $slices {
    lassign $entry index inst
    lassign [box $inst] x1 y1 x2 y2
    if {$index != $position} {
      lappend problems "u_slice$index is slice $position from the west"
    }
    if {[$inst getOrient] ni $target(top_slice_orients)} {
      lappend problems "u_slice$index is [$inst getOrient]"
    }
    if {$y1 != [lindex [box [lindex $slices 0 1]] 1]} {
      lappend problems "u_slice$index is out of the row"
    }
    set channel [expr {$x1 - $previous_x2}]
    lappend channels [format %.3f [microns $channel]]
    if {$position == 0} {
      if {abs($channel - [dbu $target(top_end_gap)]) >= $grid} {
        lappend problems "west end channel [microns $channel] um"
      }
    } elseif {$channel > [dbu $target(top_channel_max)] || abs($channel - [dbu $slice_gap]) >= $grid} {
      lappend problems "channel before u_slice$index [microns $channel] um"
    }
    set previous_x2 $x2
    incr position
  }
  set channel [expr {[$die xMax] - $previous_x2}]
  lappend channels [format %.3f [microns $channel]]
  if {abs($channel - [dbu $target(top_end_gap)]) >= $grid} {
    lappend problems "east end channel [microns $channel] um"
  }
  if {[llength $slices] != $slices_wanted} {
    lappend problems "[llength $slices] slices"
  }
  report [expr {[llength $problems] == 0}] "slice row" \
    [format "%d slices, channels %s um (ends %.1f, at most %.1f between)%s" [llength $slices] [join $channels /] \
    $target(top_end_gap) $target(top_channel_max) [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]

  # Check the south strip and the band above the slices
  if {[llength $slices] == 0} {
    report 0 "strip and band" "no slices"
  } else {
    lassign [box [lindex $slices 0 1]] x1 slice_y1 x2 slice_y2
    set strip_height [microns [expr {$slice_y1 - [$die yMin]}]]
    set band_height [microns [expr {[$die yMax] - $slice_y2}]]
    set ok [expr {abs($strip_height - $strip) < $target(m6_pitch) && $band_height >= $band - 0.0005 \
      && $band_height < $band + $target(row_height)}]
    report $ok "strip and band" [format "strip %.3f um (setting %.3f), band %.3f um (setting %.3f, up to a row more)" \
      $strip_height $strip $band_height $band]
  }

  # Check that the slices' free M6 tracks fall on the top's M6 tracks and
  # that no supply metal of the top's own lies on M6 over a slice
  set m6 [$tech findLayer M6]
  set grid [$block findTrackGrid $m6]
  set pitch [dbu $target(m6_pitch)]
  set off_track {}
  if {$grid eq "NULL" || [$grid getNumGridPatternsY] == 0} {
    set off_track "no M6 tracks"
    set origin 0
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    if {$step != $pitch} {
      lappend off_track "top M6 pitch [microns $step] um"
    }
  }
  foreach entry $slices {
    set inst [lindex $entry 1]
    set y [expr {[lindex [box $inst] 1] + [dbu $target(m6_first_track)] - $origin}]
    if {$y % $pitch != 0} {
      lappend off_track "[$inst getName] off the top's M6 tracks"
    }
  }
  set blocked 0
  if {[llength $slices] > 0} {
    foreach shape [[[lindex $slices 0 1] getMaster] getObstructions] {
      if {[$shape getTechLayer] eq $m6 && [free_track_under [$shape yMin] [$shape yMax] 0] >= 0} {
        incr blocked
      }
    }
  }
  set over 0
  set cuts 0
  set on_free {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set spans [m6_spans $sbox $m6]
        if {[llength $spans] == 0} {
          continue
        }
        set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        foreach entry $slices {
          set slice_box [box [lindex $entry 1]]
          if {![overlaps $shape $slice_box]} {
            continue
          }
          if {![$sbox isVia]} {
            incr over
            break
          }
          incr cuts
          foreach span $spans {
            set y [free_track_under {*}$span [lindex $slice_box 1]]
            if {$y >= 0} {
              lappend on_free [format "%s cut at %.3f %.3f" [$net getName] [microns [lindex $shape 0]] [microns $y]]
            }
          }
          break
        }
      }
    }
  }
  report [expr {[llength $off_track] == 0 && $blocked == 0 && $over == 0 && [llength $on_free] == 0}] "M6 over slices" \
    [format "free tracks %s, %d slice M6 blockages on them, %d top M6 supply wires over a slice, %d of %d cuts over the slices on a free track%s" \
    [expr {[llength $off_track] ? [join $off_track {, }] : "on the top's tracks"}] $blocked $over [llength $on_free] $cuts \
    [expr {[llength $on_free] ? ", such as [lindex $on_free 0]" : ""}]]

  # Check the activation SRAMs: count, upright, at the band's ends, off the
  # crossing at the centre
  report [expr {[llength $srams] == $target(top_srams)}] "SRAM count" "[llength $srams] (target $target(top_srams))"
  set turned {}
  foreach inst $srams {
    if {[$inst getOrient] ni $target(top_sram_orients)} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  report [expr {[llength $turned] == 0 && [llength $srams] > 0}] "SRAM orientation" \
    [expr {[llength $turned] == 0 ? "all upright ([join [lsort -unique [lmap inst $srams {$inst getOrient}]] /])" : "turned: [join $turned {, }]"}]

  set west_limit [expr {[$die xMin] + $target(top_end_share) * ([$die xMax] - [$die xMin])}]
  set east_limit [expr {[$die xMax] - $target(top_end_share) * ([$die xMax] - [$die xMin])}]
  set band_bottom [expr {[llength $slices] ? [lindex [box [lindex $slices 0 1]] 3] : [$die yMin]}]
  set west 0
  set east 0
  set astray {}
  foreach inst $srams {
    lassign [box $inst] x1 y1 x2 y2
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $target(top_sram_pattern) $name -> index]} {
      lappend astray "$name has no buffer index"
      continue
    }
    if {$y1 < $band_bottom || $y2 > [$die yMax]} {
      lappend astray "$name outside the band"
    }
    if {$x2 <= $west_limit && $index < $target(top_srams_per_end)} {
      incr west
    } elseif {$x1 >= $east_limit && $index >= $target(top_srams_per_end)} {
      incr east
    } else {
      lappend astray "$name not at its end"
    }
  }
  report [expr {[llength $astray] == 0 && $west == $target(top_srams_per_end) && $east == $target(top_srams_per_end)}] \
    "SRAM ends" [format "%d west and %d east in the outer %d%% of the band%s" $west $east \
    [expr {round(100 * $target(top_end_share))}] [expr {[llength $astray] ? ", [join $astray {, }]" : ""}]]

  # Keep the SRAMs clear of the switch region at the centre
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set switch_half [dbu [expr {[lindex [setting SWITCH_REGION] 0] / 2.0}]]
  set nearest [$die xMax]
  foreach inst $srams {
    lassign [box $inst] x1 y1 x2 y2
    set distance [expr {$x2 < $middle ? $middle - $x2 : $x1 - $middle}]
    set nearest [expr {min($nearest, $distance)}]
  }
  report [expr {$nearest >= $switch_half && [llength $srams] > 0}] "SRAMs off the centre" \
    [format "nearest SRAM %.1f um from the centre line, switch region %.1f um each side" \
    [microns $nearest] [microns $switch_half]]

  # Check the pin sides: each stack under its own slice, the rest north
  array unset slice_span
  foreach entry $slices {
    lassign $entry index inst
    lassign [box $inst] x1 y1 x2 y2
    set slice_span($index) [list $x1 $x2]
  }
  set south 0
  set north 0
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    set side ""
    foreach pattern $target(top_south_ports) {
      if {[string match $pattern $name]} {
        set side south
      }
    }
    foreach pattern $target(top_north_ports) {
      if {[string match $pattern $name]} {
        set side north
      }
    }
    set ok [expr {[llength $shapes] > 0 && $side ne ""}]
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$side eq "north" && $y2 != [$die yMax]} {
        set ok 0
      }
      if {$side eq "south"} {
        if {$y1 != [$die yMin] || ![regexp {^d2d(\d+)_} $name -> stack] || ![info exists slice_span($stack)]} {
          set ok 0
        } elseif {$x1 < [lindex $slice_span($stack) 0] || $x2 > [lindex $slice_span($stack) 1]} {
          set ok 0
        }
      }
    }
    if {!$ok} {
      lappend astray $name
    } elseif {$side eq "south"} {
      incr south
    } else {
      incr north
    }
  }
  report [expr {[llength $astray] == 0 && $south > 0 && $north > 0}] "pin sides" \
    [format "%d stack pins under their slice on the south edge, %d on the north edge%s" $south $north \
    [expr {[llength $astray] ? ", [llength $astray] astray such as [lrange $astray 0 4]" : ""}]]

  check_layers $target(top_top_layer) 1

  # Walk every chain, through the slices for the first ones
  set counts {}
  set broken {}
  for {set chain 0} {$chain < $target(top_chains)} {incr chain} {
    set result [trace_chain $chain]
    if {[dict exists $result error]} {
      lappend broken "chain $chain: [dict get $result error]"
      continue
    }
    set crossed [dict get $result crossed]
    if {$chain < $target(top_slice_chains)} {
      set expected [format "u_slice%d:%d" [expr {$chain / $target(chains_per_slice)}] [expr {$chain % $target(chains_per_slice)}]]
      if {$crossed ne [list $expected] || [dict get $result flops] != 0} {
        lappend broken "chain $chain: crosses [join $crossed] and [dict get $result flops] top flops, not $expected alone"
      }
    } elseif {[llength $crossed] > 0 || [dict get $result flops] == 0} {
      lappend broken "chain $chain: crosses [join $crossed] with [dict get $result flops] flops"
    } else {
      lappend counts [dict get $result flops]
    }
  }
  set total [scan_flops]
  set on_chains [expr [join [concat 0 $counts] +]]
  if {[llength $broken] > 0} {
    report 0 "scan chains" "[llength $broken] of $target(top_chains) wrong, [lindex $broken 0]"
  } else {
    set counts [lsort -integer $counts]
    report [expr {$on_chains == $total}] "scan chains" \
      [format "%d through the slices, %d of the top's own with %d to %d flops, %d of %d top scan flops on them" \
      $target(top_slice_chains) [llength $counts] [lindex $counts 0] [lindex $counts end] $on_chains $total]
  }
}

# Check that every supply pin of every cell and macro is on a supply net
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
      lappend unconnected "[$inst getName]/[$mterm getName]"
    }
  }
}
report [expr {[llength $unconnected] == 0 && $supply_pins > 0}] "supply pins" \
  [format "%d of %d supply pins off their supply net%s" [llength $unconnected] $supply_pins \
  [expr {[llength $unconnected] > 0 ? ", such as [lindex $unconnected 0]" : ""}]]

puts "floorplan check $design: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
