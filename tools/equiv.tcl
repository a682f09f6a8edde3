# the flow's synthesis script, with the inner stages that guide eqcheck (EQUIV_STAGES);
# the stages do not change the netlist
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
