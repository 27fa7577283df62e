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
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wse_slice_$corner $results/wse_slice_$corner.lib
puts "slice abstract: wrote wse_slice_$corner.lib"

if {$corner ne "slow"} {
  exit
}

# Write the LEF, closing every layer in use over the die
set lef_file $results/wse_slice.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Close M5 but for the strip of pins at the north edge, and obstruct M6 on
# each of the slice's own tracks only, so that every third track stays free
# for the top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set supply_tracks {}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_tracks [expr {round((([$box yMin] + [$box yMax]) / 2.0 / $dbu - 0.016) / 0.064)}]
    }
  }
}
set strips {}
set free 0
for {set track 0} {0.016 + 0.064 * $track + 0.016 < $height} {incr track} {
  if {$track % 3 == 2} {
    incr free
    continue
  }
  if {$track in $supply_tracks} {
    continue
  }
  set center [expr {0.016 + 0.064 * $track}]
  lappend strips [format "      RECT 0.000 %.3f %.3f %.3f ;" [expr {$center - 0.016}] $width [expr {$center + 0.016}]]
}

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
puts "slice abstract: wse_slice.lef leaves $free M6 tracks free"
