# Synthesis with inner stages

# Run the team's synthesis script unchanged, adding only the stages for the equivalence check
rename synthesize synthesize_without_stages
proc synthesize { args } {
    synthesize_without_stages -stages $::env(EQUIV_STAGES) {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
