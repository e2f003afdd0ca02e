# Synthesis with stages for eqcheck

# Run the project's synthesis script unchanged, with synthesize writing its inner stages into EQUIV_STAGES.
# The stages do not change the netlist, so they lead to the netlist that the flow laid out.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    puts "equiv: synthesis with stages in $::env(EQUIV_STAGES)"
    synthesize_without_stages -stages $::env(EQUIV_STAGES) {*}$args
}
source [file join [file dirname [info script]] .. synth.tcl]
