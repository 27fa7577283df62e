# Layers of long nets

# Drive each output of a cell that LONG_NETS names through a strong buffer
# beside it, in the cell's placement region, and put the buffer's net, and
# the net behind a single inverter or buffer on it, on the layers of
# LONG_NET_LAYERS. The layout tool's repairs and estimates keep to them, so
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
set nets {}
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
    lappend wires [$wire getName]
    lappend nets [$wire getName]
    foreach load [$wire getITerms] {
      set load_master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [regexp {^(INV|BUF)} [$load_master getName]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [[$output getNet] getName]
          }
        }
      }
    }
  }
}
set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $nets]
puts "long nets: [llength $wires] drivers of $::env(LONG_NET_DRIVER), [llength $nets] nets on $::env(LONG_NET_LAYERS)"

# Keep the repairs from buffering the long wires. A buffer can stand only
# beside the slice, so each buffered wire left its run and went down a
# channel, where 2,000 of them shorted on M7 in detailed routing (run t24).
set_dont_touch [get_nets $wires]
puts "long nets: [llength $wires] wires kept from repair"
