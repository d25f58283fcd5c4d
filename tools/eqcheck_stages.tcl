# ----------------------------------------------------------------------------
# eqcheck_stages.tcl
# Synthesis rerun that keeps the stages for eqcheck
# ----------------------------------------------------------------------------

# Same inputs give the same netlist byte for byte, so this run rebuilds the
# flow's netlist and adds the inner stages that guide the proof. The make
# target compares the two netlists before it trusts the stages.
rename synthesize synthesize_without_stages

proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(EQCHECK_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
