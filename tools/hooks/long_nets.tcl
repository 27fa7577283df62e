# Layers of long nets

# Put each net driven by a cell that LONG_NETS names, and the net behind a
# single inverter or buffer on it, on the layers of LONG_NET_LAYERS. The
# layout tool's repairs and estimates keep to them, so a run that the plan
# leaves unbuffered over a slice is timed and repaired as the M7 wire it
# will be.
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set matched 0
  foreach pattern $::env(LONG_NETS) {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lappend nets [$net getName]
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [regexp {^(INV|BUF)} [$master getName]]} {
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
puts "long nets: [llength $nets] nets on $::env(LONG_NET_LAYERS)"

# Keep the repairs from buffering them. A buffer can stand only beside the
# slice, so each buffered net left its run and went down a channel, where
# 2,000 of them shorted on M7 in detailed routing (run t24).
set_dont_touch [get_nets $nets]
puts "long nets: [llength $nets] nets kept from repair"
