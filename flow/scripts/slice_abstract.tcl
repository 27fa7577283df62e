# Slice abstract views

set corner $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)
set stage $::env(ABSTRACT_SOURCE)
puts "slice abstract: $corner corner from $stage"

# Load one corner alone, since a view written with several corners loaded
# takes the slow clock-to-output at the fast corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$stage.odb

# Leave the ports undriven, because the view would count the clock port's
# driver into every arc
set ::wse_undriven_ports 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time a stage with a clock tree on its propagated clock, and a routed stage
# on extracted wires. The extraction reaches the timer only through a SPEF
# file: without it the routed views had no wire delays, and gave the clock's
# insertion delay as 188 ps at the slow corner where flat timing reads
# 276 ps (run t31).
set stage_number [string index $stage 0]
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage_number >= 5} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/wse_slice_$corner.spef
  read_spef $results/wse_slice_$corner.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wse_slice_$corner $results/wse_slice_$corner.lib
puts "slice abstract: wrote wse_slice_$corner.lib"

if {$corner ne "slow"} {
  exit
}

# Write the LEF, closing every layer in use over the die
set lef_file $results/wse_slice.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set m6 [[[ord::get_db] getTech] findLayer M6]

# Find the M6 supply tracks, which are pins
set supply_tracks {}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_tracks [expr {round((([$box yMin] + [$box yMax]) / 2.0 / $dbu - 0.016) / 0.064)}]
    }
  }
}

# Collect the slice's own M6 metal by track: wires and the M6 ends of vias.
# Before routing, every track of the slice's own is taken as used.
set used [dict create]
set stray 0
if {$stage_number >= 5} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m6} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $m6} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set track [expr {round((($y1 + $y2) / 2.0 / $dbu - 0.016) / 0.064)}]
        if {$track % 3 == 2 || $y2 - $y1 > 32} {
          incr stray
        }
        dict lappend used $track [list $x1 $x2]
      }
    }
  }
} else {
  for {set track 0} {0.016 + 0.064 * $track + 0.016 < $height} {incr track} {
    if {$track % 3 != 2} {
      dict set used $track [list [list 0 [$die xMax]]]
    }
  }
}
if {$stray > 0} {
  utl::error FLW 40 "$stray M6 shapes of the slice lie on the top's free tracks or are wider than a track"
}

# Obstruct M6 only where the slice has metal, on its own tracks, joining
# pieces less than a micron apart
set strips {}
set free 0
for {set track 0} {0.016 + 0.064 * $track + 0.016 < $height} {incr track} {
  if {$track % 3 == 2} {
    incr free
  }
  if {$track in $supply_tracks || ![dict exists $used $track]} {
    continue
  }
  set center [expr {0.016 + 0.064 * $track}]
  set pieces [lsort -integer -index 0 [dict get $used $track]]
  lassign [lindex $pieces 0] start end
  foreach piece [lrange $pieces 1 end] {
    lassign $piece x1 x2
    if {$x1 > $end + $dbu} {
      lappend strips [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$start / double($dbu)}] \
        [expr {$center - 0.016}] [expr {$end / double($dbu)}] [expr {$center + 0.016}]]
      set start $x1
    }
    set end [expr {max($end, $x2)}]
  }
  lappend strips [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$start / double($dbu)}] \
    [expr {$center - 0.016}] [expr {$end / double($dbu)}] [expr {$center + 0.016}]]
}

# The strip of pins at the north edge is left open on M5, but the slice has
# wires of its own there: a pin's net runs on in the strip beside its pin,
# and other nets turn in it. The top's router shorted to three such wires
# (run t32). Obstruct every M5 shape in the strip but a pin's own wire where
# it stands on its pin.
set strip_bottom [expr {[$die yMax] - round(0.300 * $dbu)}]
set m5 [[[ord::get_db] getTech] findLayer M5]
set pin_spans [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5} {
        dict lappend pin_spans [[$bterm getNet] getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set strip_obstructions {}
if {$stage_number >= 5} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set spans {}
    if {[dict exists $pin_spans [$net getName]]} {
      set spans [dict get $pin_spans [$net getName]]
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m5} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $m5} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$y2 <= $strip_bottom} {
          continue
        }
        set on_pin 0
        foreach span $spans {
          lassign $span pin_x1 pin_x2
          if {$x1 >= $pin_x1 && $x2 <= $pin_x2} {
            set on_pin 1
          }
        }
        if {!$on_pin} {
          lappend strip_obstructions [format "      RECT %.3f %.3f %.3f %.3f ;" \
            [expr {$x1 / double($dbu)}] [expr {max($y1, $strip_bottom) / double($dbu)}] \
            [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
        }
      }
    }
  }
}
set strip_obstructions [lsort -unique $strip_obstructions]
puts "slice abstract: [llength $strip_obstructions] M5 shapes of the slice obstructed in the strip of pins"

# The top's router also drops V5 cuts into the strip, and some stood 33 nm
# from a cut of the slice's own there, which the LEF did not show: 5 markers
# of V5 spacing at the slices' north edge (run t43). Obstruct each V5 cut of
# the slice in the strip, from its signal and its supply wires.
set v5 [[[ord::get_db] getTech] findLayer V5]
proc cut_boxes {boxes layer x y} {
  set found {}
  foreach box $boxes {
    if {[$box getTechLayer] eq $layer} {
      lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $found
}
set strip_cuts {}
if {$stage_number >= 5} {
  set cuts {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia] && [$shape getTechVia] ne "NULL"} {
          lassign [$shape getViaXY] x y
          lappend cuts {*}[cut_boxes [[$shape getTechVia] getBoxes] $v5 $x $y]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          foreach box [$sbox getViaBoxes] {
            if {[$box getTechLayer] eq $v5} {
              lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
    }
  }
  foreach cut $cuts {
    lassign $cut x1 y1 x2 y2
    if {$y2 > $strip_bottom} {
      lappend strip_cuts [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$x1 / double($dbu)}] \
        [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    }
  }
}
set strip_cuts [lsort -unique $strip_cuts]
puts "slice abstract: [llength $strip_cuts] V5 cuts of the slice obstructed in the strip of pins"

# Draw each M6 supply pin as one box for each M5 strap of its net that it
# crosses, reaching halfway to the next. The slice's current enters its M6
# wires through the cuts at those straps; a drop analysis of the top puts a
# pin's share of the current at the middle of each of its boxes, and with
# one box a wire it put 1.1 mA at the middle of a 0.032 um wire, 5 um from
# the nearest M7 strap (8.1% of drop in run t32).
set strap_middles [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        dict lappend strap_middles $name [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  dict set strap_middles $name [lsort -integer -unique [dict get $strap_middles $name]]
}
proc supply_pin_boxes {middles x1 y1 x2 y2 dbu} {
  set inside {}
  foreach middle $middles {
    if {$middle > $x1 && $middle < $x2} {
      lappend inside $middle
    }
  }
  set rects {}
  set left $x1
  foreach middle [lrange $inside 0 end-1] next [lrange $inside 1 end] {
    if {$next eq ""} {
      break
    }
    set right [expr {($middle + $next) / 2}]
    lappend rects [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$left / double($dbu)}] \
      [expr {$y1 / double($dbu)}] [expr {$right / double($dbu)}] [expr {$y2 / double($dbu)}]]
    set left $right
  }
  lappend rects [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$left / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  return $rects
}

# Close M5 but for the strip of pins at the north edge, and replace the M6
# obstruction
set source [open $lef_file r]
set lines [split [read $source] "\n"]
close $source
set output {}
set supply_boxes [dict create]
set supply_layer ""
set in_obs 0
set skip 0
foreach line $lines {
  set word [string trim $line]
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "END"} {
    lappend output "    LAYER M5 ;" [format "      RECT 0.000 0.000 %.3f %.3f ;" $width [expr {$height - 0.300}]] \
      {*}$strip_obstructions
    lappend output "    LAYER M6 ;" {*}$strips
    if {[llength $strip_cuts] > 0} {
      lappend output "    LAYER V5 ;" {*}$strip_cuts
    }
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^LAYER (\S+)} $word -> layer]} {
    set skip [expr {$layer in {M5 M6}}]
  }
  if {[regexp {^PIN (VDD|VSS)$} $word -> supply_pin]} {
    set in_supply $supply_pin
  } elseif {[info exists in_supply] && $word eq "END $in_supply"} {
    unset in_supply
  } elseif {[info exists in_supply] && [regexp {^LAYER (\S+)} $word -> pin_layer]} {
    set supply_layer $pin_layer
  } elseif {[info exists in_supply] && $supply_layer eq "M6" &&
            [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $word -> x1 y1 x2 y2]} {
    set rects [supply_pin_boxes [dict get $strap_middles $in_supply] [expr {round($x1 * $dbu)}] \
      [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] $dbu]
    dict incr supply_boxes $in_supply [llength $rects]
    lappend output {*}$rects
    continue
  }
  if {!$skip} {
    lappend output $line
  }
}
foreach name {VDD VSS} {
  if {![dict exists $supply_boxes $name] || [dict get $supply_boxes $name] == 0} {
    utl::error FLW 41 "the LEF's $name pin has no M6 box to divide"
  }
  puts "slice abstract: $name pin drawn as [dict get $supply_boxes $name] M6 boxes, one for each M5 strap"
}
set sink [open $lef_file w]
puts $sink [join $output "\n"]
close $sink
puts "slice abstract: wse_slice.lef leaves $free M6 tracks free and obstructs M6 in [llength $strips] pieces"
