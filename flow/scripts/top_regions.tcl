# Top placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [$core yMin]
set core_uy [$core yMax]
set strip_top [expr {round(($::env(SOUTH_STRIP) - 1.08) * $dbu)}]
set band_bottom [expr {round(($::env(SOUTH_STRIP) + $::env(SLICE_HEIGHT) + 1.08) * $dbu)}]
set slice_pitch [expr {$::env(SLICE_WIDTH) + $::env(SLICE_GAP)}]

# Make an inclusive region and put the cells whose names match into it
proc make_region {block name box patterns} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "top regions: $name holds $count cells"
}

# Put the switch and the credit manager at the foot of the band, above the
# channel between slices 1 and 2
lassign $::env(SWITCH_REGION) switch_width switch_height
set middle [expr {round(($::env(SLICE_END_GAP) + 2 * $slice_pitch - $::env(SLICE_GAP) / 2.0) * $dbu)}]
set switch_left [expr {$middle - round($switch_width / 2.0 * $dbu)}]
set switch_right [expr {$middle + round($switch_width / 2.0 * $dbu)}]
set end_top [expr {$band_bottom + round($::env(LONG_END_HEIGHT) * $dbu)}]
make_region $block switch [list $switch_left $end_top $switch_right \
  [expr {$end_top + round($switch_height * $dbu)}]] [list "u_switch.*" "u_credit.*"]

# Spread a stack's strip registers over the width of its slice, in boxes of
# equal width by bit, and keep the inverter at the far end of each
# register's wire in a low box of the same span at the foot of the band, so
# that the wire runs straight up over the slice. Left free, the 512 registers
# gathered under the receive FIFO, and their wires ran packed over 100 um at
# the minimum pitch, each beside two others of its kind for 270 um: the
# coupling gave slews of up to 729 ps at the far ends, against the limit of
# 320 (run t32). The stack's other strip cells go to the middle box, and the
# receive FIFO and the switch stand above the boxes of the far ends.
proc make_strip_regions {block stack left right bottom top end_bottom end_top split prefix} {
  set width [expr {($right - $left) / $split}]
  set strips {}
  set ends {}
  for {set k 0} {$k < $split} {incr k} {
    set x1 [expr {$left + $k * $width}]
    set x2 [expr {$k == $split - 1 ? $right : $x1 + $width}]
    set region [odb::dbRegion_create $block strip_${stack}_$k]
    odb::dbBox_create $region $x1 $bottom $x2 $top
    $region setRegionType INCLUSIVE
    lappend strips $region
    set region [odb::dbRegion_create $block long_ends_${stack}_$k]
    odb::dbBox_create $region $x1 $end_bottom $x2 $end_top
    $region setRegionType INCLUSIVE
    lappend ends $region
  }
  set data {}
  set others {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match "${prefix}*" $name]} {
      continue
    }
    if {[regexp {\.strip_data\[(\d+)\]} $name -> bit]} {
      lappend data [list $bit $inst]
    } elseif {[string match "${prefix}strip_*" $name] || [string match "${prefix}u_strip_gate*" $name] ||
              [string match "${prefix}crd_*" $name]} {
      lappend others $inst
    }
  }
  set bits [llength $data]
  set ends_held 0
  set ends_added 0
  foreach item $data {
    lassign $item bit inst
    set k [expr {min($split - 1, $bit * $split / max(1, $bits))}]
    [lindex $strips $k] addInst $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      # A register whose output reaches logic other than an inverter or
      # buffer gets a buffer of its own in front of that logic, so that its
      # wire ends in one cell in the box (in run t39, 61 pins of such wires,
      # which ended at the logic in the receive FIFO, stayed over the slew
      # limit)
      set logic {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]]} {
          lappend logic [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
      if {[llength $logic] > 0} {
        set buffer [insert_buffer -buffer_cell $::env(LONG_END_BUFFER) -load_pins $logic \
          -buffer_name long_end -net_name long_end]
        incr ends_added
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]] &&
            [$cell getRegion] eq "NULL"} {
          [lindex $ends $k] addInst $cell
          incr ends_held
        }
      }
    }
  }
  foreach inst $others {
    [lindex $strips [expr {$split / 2}]] addInst $inst
  }
  puts "top regions: strip $stack holds $bits data registers in $split boxes, [llength $others] other cells, $ends_held far-end cells ($ends_added buffers added)"
}

# Keep each stack's port and credit registers in the strip under its slice,
# and its receive FIFO at the foot of the band above that slice, on the side
# toward the switch but clear of its region. The placer keeps every other
# cell out of a region, so the boxes are sized for their cells at about half
# density.
lassign $::env(RECEIVE_REGION) receive_width receive_height
set receive_width [expr {round($receive_width * $dbu)}]
set receive_top [expr {$end_top + round($receive_height * $dbu)}]
for {set stack 0} {$stack < 4} {incr stack} {
  set left [expr {round(($::env(SLICE_END_GAP) + $stack * $slice_pitch) * $dbu)}]
  set right [expr {$left + round($::env(SLICE_WIDTH) * $dbu)}]
  set prefix "g_rx\\\[$stack\\\].u_rx."
  make_strip_regions $block $stack $left $right $core_ly $strip_top $band_bottom $end_top \
    $::env(STRIP_SPLIT) $prefix
  if {$stack < 2} {
    set box_right [expr {min($right, $switch_left)}]
    set box [list [expr {$box_right - $receive_width}] $end_top $box_right $receive_top]
  } else {
    set box_left [expr {max($left, $switch_right)}]
    set box [list $box_left $end_top [expr {$box_left + $receive_width}] $receive_top]
  }
  make_region $block receive_$stack $box \
    [list "${prefix}g_entry*" "${prefix}*select*" "${prefix}head_*" "${prefix}count*" "${prefix}*pointer*"]
}

# Add each FIFO's read multiplexer to its region: every unnamed cell whose
# inputs all come from the region, a few levels deep. Synthesis leaves those
# cells without the FIFO's name, and placed freely they sat above the switch,
# so that its 2,048 input wires ran down through the band's vertical tracks
# at the switch and overflowed them (run t13).
proc add_input_cone {block region levels} {
  set members [dict create]
  foreach inst [$region getRegionInsts] {
    dict set members [$inst getId] 1
  }
  set added 0
  for {set level 0} {$level < $levels} {incr level} {
    set candidates [dict create]
    foreach inst [$region getRegionInsts] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[string first . [$cell getName]] < 0 && [$cell getRegion] eq "NULL"} {
            dict set candidates [$cell getId] $cell
          }
        }
      }
    }
    set count 0
    dict for {id cell} $candidates {
      set inside 1
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && ![dict exists $members [[$driver getInst] getId]]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        $region addInst $cell
        dict set members $id 1
        incr count
      }
    }
    incr added $count
    if {$count == 0} {
      break
    }
  }
  puts "top regions: [$region getName] takes $added cells of its read path"
}

for {set stack 0} {$stack < 4} {incr stack} {
  add_input_cone $block [$block findRegion receive_$stack] 4
}

# Add the switch's input multiplexers to its region: every unnamed cell
# whose loads all lie in the region, a few levels deep. Left out, they sat
# along the region's upper edge, and the 2,048 wires from them into the
# input registers overflowed the vertical tracks there (runs t14 to t18).
proc add_output_cone {block region levels} {
  set added 0
  for {set level 0} {$level < $levels} {incr level} {
    set members [dict create]
    foreach inst [$region getRegionInsts] {
      dict set members [$inst getId] 1
    }
    set candidates [dict create]
    foreach inst [$region getRegionInsts] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set cell [$driver getInst]
          if {[$driver isOutputSignal] && [string first . [$cell getName]] < 0 && [$cell getRegion] eq "NULL"} {
            dict set candidates [$cell getId] $cell
          }
        }
      }
    }
    set count 0
    dict for {id cell} $candidates {
      set inside 1
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          set inside 0
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getId]]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        $region addInst $cell
        incr count
      }
    }
    incr added $count
    if {$count == 0} {
      break
    }
  }
  puts "top regions: [$region getName] takes $added cells in front of it"
}

add_output_cone $block [$block findRegion switch] $::env(SWITCH_INPUT_LEVELS)

# Keep each activation SRAM's read register and its clock gate in the
# channel on the SRAM's pin side, since the SRAM output goes straight into it
set channel [expr {round($::env(TOP_SRAM_CHANNEL) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  regexp {g_sram\[(\d)\]} [string map {\\ ""} [$inst getName]] -> index
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  } else {
    set area [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  }
  make_region $block sram_$index $area [list "u_act_store.g_sram\\\[$index\\\].*"]
}
