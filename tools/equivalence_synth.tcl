# Synthesis exactly as synth.tcl runs it, with the inner stages written for the equivalence proof.
# The stages guide the prover and leave the netlist as it is, byte for byte.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
