# Layers of long nets

# Drive each output of a cell that LONG_NETS names through a strong buffer
# beside it, in the cell's placement region, put the buffer's wire on the
# layers of LONG_NET_LAYERS, and keep an inverter or buffer at its far end in
# the region of that cell's loads. The layout tool's repairs and estimates keep to them, so
# a run that the plan leaves unbuffered over a slice is timed and repaired
# as the M7 wire it will be.
set block [ord::get_db_block]
set drivers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::env(LONG_NETS) {
    if {[string match $pattern $name]} {
      lappend drivers $inst
      break
    }
  }
}

set wires {}
set ends 0
set master [[ord::get_db] findMaster $::env(LONG_NET_DRIVER)]
foreach inst $drivers {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set index [llength $wires]
    set buffer [odb::dbInst_create $block $master "long_drive_$index"]
    set wire [odb::dbNet_create $block "long_wire_$index"]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $wire
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $wire
    if {[$inst getRegion] ne "NULL"} {
      [$inst getRegion] addInst $buffer
    }
    # Keep the driver from repair: the repairs sized 860 of the 2,048
    # drivers down to BUFx2 or BUFx4, and 53 far ends stayed over the slew
    # limit (run t42); kept, 5 stayed over and setup gained 42 ps (run t43)
    $buffer setDoNotTouch 1
    lappend wires [$wire getName]

    # Keep an inverter or buffer at the far end in the region of its loads.
    # A buffer that the floorplan put in front of logic there is kept from
    # repair, which would take it out.
    foreach load [$wire getITerms] {
      set cell [$load getInst]
      if {[string match "long_end*" [$cell getName]]} {
        $cell setDoNotTouch 1
      }
      if {![$load isInputSignal] || ![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
        continue
      }
      set regions {}
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach far [[$output getNet] getITerms] {
            if {[$far isInputSignal]} {
              lappend regions [[$far getInst] getRegion]
            }
          }
        }
      }
      set regions [lsort -unique $regions]
      if {[llength $regions] == 1 && [lindex $regions 0] ne "NULL" && [$cell getRegion] eq "NULL"} {
        [lindex $regions 0] addInst $cell
        incr ends
      }
    }
  }
}
set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $wires]
puts "long nets: [llength $wires] wires on $::env(LONG_NET_LAYERS) from $::env(LONG_NET_DRIVER), $ends far ends in their loads' regions"

# Keep the repairs from buffering the long wires. A buffer can stand only
# beside the slice, so each buffered wire left its run and went down a
# channel, where 2,000 of them shorted on M7 in detailed routing (run t24).
set_dont_touch [get_nets $wires]
puts "long nets: [llength $wires] wires kept from repair"
