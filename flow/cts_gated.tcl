# The clock tree of a layout whose register files are clocked through clock gates of their own (release 2.2):
# flow/cts.tcl with the gates stood at their pins and fed as free register-file pins are (macro_clock_gates.tcl)
set both_corners 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] macro_clock_gates.tcl]

load_design $::env(DB)
read_flow_constraints
set_dont_use $dont_use
set_parasitics_model

set macro_clocks [detach_gated_macro_clocks]
clock_tree_synthesis -max_skew $clock_max_skew {*}$clock_tree_options
set report [open $::env(REPORTS_DIR)/cts_macro_clocks.txt w]
puts $report [join [attach_gated_macro_clocks $macro_clocks] \n]
close $report
puts [exec cat $::env(REPORTS_DIR)/cts_macro_clocks.txt]

# port budgets follow the tree: the constraints are read again with the clocks propagated
set ::clock_tree_built 1
read_flow_constraints

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage cts
source [file join [file dirname [info script]] report_stage.tcl]
write_stage 4_cts
