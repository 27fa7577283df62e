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

# Close M5 but for the strip of pins at the north edge, and replace the M6
# obstruction
set source [open $lef_file r]
set lines [split [read $source] "\n"]
close $source
set output {}
set in_obs 0
set skip 0
foreach line $lines {
  set word [string trim $line]
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "END"} {
    lappend output "    LAYER M5 ;" [format "      RECT 0.000 0.000 %.3f %.3f ;" $width [expr {$height - 0.300}]]
    lappend output "    LAYER M6 ;" {*}$strips
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^LAYER (\S+)} $word -> layer]} {
    set skip [expr {$layer in {M5 M6}}]
  }
  if {!$skip} {
    lappend output $line
  }
}
set sink [open $lef_file w]
puts $sink [join $output "\n"]
close $sink
puts "slice abstract: wse_slice.lef leaves $free M6 tracks free and obstructs M6 in [llength $strips] pieces"
