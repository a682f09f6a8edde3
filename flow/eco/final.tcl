set both_corners 1
source [file join [file dirname [info script]] .. setup.tcl]

load_design $::env(DB)
set ::clock_tree_built 1
read_flow_constraints
set_parasitics_model
set results $::env(RESULTS_DIR)

# as in the flow's final stage: the database and the DEF are written before extraction,
# which drops the router's patches, and the kit's one set of extraction rules serves both corners
write_stage eco_final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/eco_final.spef
}

set stage eco_final
source [file join [file dirname [info script]] .. report_stage.tcl]
