# Synthesis with inner stages

# Run the flow's synthesis script with the stages that guide the proof
# The stages do not change the netlist, so this run gives the flow's 1_synth.v.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(OUT_DIR)/stages
}

source tools/synth.tcl
