# Clock tree setup

# Estimate clock wires as M5, where the trunks run, in place of the
# platform's single figure (51 ohm/um against 19 on M5)
set_wire_rc -clock -layer M5

# Bound the tree's skew and the slew at its sinks
source $::env(CLOCK_TREE_LIMITS_TCL)

# Take the SRAM clock pins off the clock before the tree is built. The tree
# builder would put them on a macro tree of their own, clocked well ahead of
# the registers. clock_tree_repair.tcl hangs each one on the tree afterwards.
# Hardened blocks stay on, so that the tree balances their insertion delay.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set clock_pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  $clock_pin disconnect
  incr detached
}
puts "clock tree: $detached SRAM clock pins taken off the tree"
