# ============================================================================
# synth_stages.tcl
# Synthesis run that also writes the inner stages
# ============================================================================

# The stages leave the netlist as it is, so this run must give the main
# run's netlist byte for byte. The rule compares the two.
rename synthesize synthesize_plain

proc synthesize {args} {
  synthesize_plain -stages $::env(EQ_STAGES) {*}$args
}

source tools/synth.tcl
