# Hand-off constraints and abstract of one level

set out $::env(HANDOFF_DIR)
set name $::env(HANDOFF_NAME)
set mode $::env(HANDOFF_MODE)

# Load the slow corner and the final layout on sign-off's extraction
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Resolve the port budgets' reference register on the built tree, and write
# the mode's constraints as plain commands
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $out/${name}_$mode.sdc
puts "handoff: wrote ${name}_$mode.sdc"

# Write the level's abstract once
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef $::env(HANDOFF_LEF)
  puts "handoff: wrote [file tail $::env(HANDOFF_LEF)]"
}
