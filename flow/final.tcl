set both_corners 1
source [file join [file dirname [info script]] setup.tcl]

load_design $::env(DB)
set ::clock_tree_built 1
read_flow_constraints
set_parasitics_model
set results $::env(RESULTS_DIR)

# the database and the DEF are written before extraction, which drops the router's patches
write_stage 6_final

# the kit has one set of extraction rules, read at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

set stage final
source [file join [file dirname [info script]] report_stage.tcl]
