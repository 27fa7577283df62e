# Synthesis with inner stages

# Run the project's script with every synthesize call also writing the
# stages. They only guide the equivalence search, so a copy from this run
# serves a netlist of the same inputs.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  file mkdir $::env(SYNTH_STAGES)
  synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES)
}
source $::env(PROJECT_DIR)/tools/synth.tcl
