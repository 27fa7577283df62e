# Layout to DEF

read_db $::env(DEF_SOURCE)

# Leave the supply wires out of a DEF that is only drawn
if {[info exists ::env(DEF_WITHOUT_SUPPLY)]} {
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      odb::dbSWire_destroy $swire
    }
    set bterm [[ord::get_db_block] findBTerm $net]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
write_def $::env(DEF_OUTPUT)
puts "def: wrote $::env(DEF_OUTPUT)"

# Write the layout's netlist for the equivalence and scan checks
if {[info exists ::env(NETLIST_OUTPUT)]} {
  write_verilog $::env(NETLIST_OUTPUT)
  puts "def: wrote $::env(NETLIST_OUTPUT)"
}
