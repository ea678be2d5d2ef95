# Synthesis stages for the equivalence proof

# Write the inner stages beside the flow's synthesis
# The stages only guide the checker, and the netlist stays the flow's, byte for byte.
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize -stages $::env(STAGES_DIR) {*}$args
}
source tools/synth.tcl
