# Late change on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_base.odb 6_0_eco_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the changed slice's abstract, where the change has one
if {[info exists ::env(ECO_SLICE_LEF)] && $::env(ECO_SLICE_LEF) ne ""} {
  source $::env(PROJECT_DIR)/flow/scripts/eco_slice_views.tcl
}

# Record every placed cell of the base
set base_place [dict create]
set base_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set base_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco stage: base of [dict size $base_place] cells besides fillers"

# Hold every base cell in place, so that only new cells are placed
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    $inst setPlacementStatus LOCKED
  }
}

# Make the change's own corrections on the base first, where it has any
if {[info exists ::env(ECO_RECTIFY_TCL)] && $::env(ECO_RECTIFY_TCL) ne ""} {
  source $::env(ECO_RECTIFY_TCL)
}

# Take the new netlist and place its cells beside their logic
source $::env(ECO_NETLIST_TCL)
eco_open_session
eco_take_netlist $::env(ECO_SCAN_NETLIST)

# Take up the wires that the changed slice's metal touches, so that they are
# routed with the change
if {[info exists ::eco_slice_view_nets]} {
  foreach name $::eco_slice_view_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Follow a clock pin back through buffers to the gate or port at its root
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Clock each new flop from the leaf of the nearest base flop under the same gate
set added {}
set listing [open $::env(ECO_SCAN_NETLIST).added r]
foreach line [split [read $listing] "\n"] {
  if {$line ne ""} {
    lappend added $line
  }
}
close $listing
set base_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $base_place [$inst getName]]} {
    lappend base_flops $inst
  }
}
foreach name $added {
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  set root [clock_root $clock]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $base_flops {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[clock_root [$other findITerm CLK]] ne $root} {
      continue
    }
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::error FLW 41 "eco stage: no base flop shares the clock gate $root of $name"
  }
  set leaf [[$best findITerm CLK] getNet]
  $clock disconnect
  $clock connect $leaf
  puts [format "eco stage: new flop %s joins leaf %s of %s, beside %s (%.1f um)" \
    $name [$leaf getName] $root [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Place and route what changed
eco_place_and_route

# Extract the layout with sign-off's extractor and read it at both scenes,
# with the constraints of a sign-off mode again, so that the port budgets
# take their reference register on the built tree and these figures
proc eco_reference_mode {mode} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(CLOCK_TREE_SDC)
  set_propagated_clock [all_clocks]
}

proc eco_reference_extraction {tag} {
  set def $::env(RESULTS_DIR)/6_0_eco_reference.def
  set spef $::env(RESULTS_DIR)/6_0_eco_reference.spef
  set log $::env(LOG_DIR)/6_0_eco_reference_$tag.log
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
      EXTRACT_VIA_OHMS=$::env(EXTRACT_VIA_OHMS) RCX_RULES=$::env(RCX_RULES) \
      $::env(REFERENCE_EXTRACTOR) -threads $::env(NUM_CORES) -exit $::env(REFERENCE_EXTRACT_TCL) \
      > $log 2>@1} failure]} {
    utl::error FLW 43 "eco stage: the reference extraction failed ($failure), see $log"
  }
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  file delete $def
  eco_reference_mode func
  puts "eco stage: $tag reference extraction read"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Repair the change's paths on that extraction, where the level was closed
# on it
set rounds [expr {[info exists ::env(ECO_REFERENCE_ROUNDS)] ? $::env(ECO_REFERENCE_ROUNDS) : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
  eco_reference_extraction round$round
  eco_repair_round
}

# Repair hold in scan shift too, where new flops joined the chains
if {$rounds > 0} {
  eco_reference_extraction shift
  eco_reference_mode shift
  report_worst_slack -min
  eco_hold_round
}
if {$rounds > 0} {
  eco_reference_extraction last
}

# Last, threshold voltage twins on the paths still under the margin, which
# move no cell and no wire
if {[info exists ::env(ECO_TWIN_SETUP_MARGIN)] && $::env(ECO_TWIN_SETUP_MARGIN) ne ""} {
  source $::env(ECO_VT_TWINS_TCL)
}

# Repair the ends that the swaps leave under the margin on the same reading,
# route the repairs and read sign-off's extraction again, until every end
# keeps the margin. Routing the resized cells costs some of what the repair
# reckoned, so a round can leave an end that the next one takes.
if {[info exists ::env(ECO_LAST_SETUP_MARGIN)] && $::env(ECO_LAST_SETUP_MARGIN) ne ""} {
  set margin $::env(ECO_LAST_SETUP_MARGIN)
  for {set round 1} {$round <= 3 && [sta::worst_slack -max] < $margin} {incr round} {
    eco_setup_round $margin
    eco_reference_extraction final$round
  }
}

# Check that no wire touches the changed slice's metal and that every net
# taken up was routed again
if {[info exists ::eco_slice_view_nets]} {
  set unrouted 0
  foreach name $::eco_slice_view_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set left [llength [slice_view_conflicts]]
  puts "eco stage: $left nets touch the changed slice's metal, $unrouted of those taken up are not routed"
  if {$left > 0 || $unrouted > 0} {
    utl::error FLW 66 "eco stage: wires touch the changed slice's metal or were not routed again"
  }
}

# Give the base cells back their own status
dict for {name status} $base_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement

# Count what changed against the base
set moved 0
set removed 0
set resized 0
dict for {name place} $base_place {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne [lindex $place 3]} {
    incr resized
  }
}
set added_cells 0
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  incr total
  if {![dict exists $base_place [$inst getName]]} {
    incr added_cells
  }
}
puts [format "eco stage: %d cells added, %d removed, %d resized, %d moved of %d (%.3f%%)" \
  $added_cells $removed $resized $moved [dict size $base_place] [expr {100.0 * $moved / [dict size $base_place]}]]
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
