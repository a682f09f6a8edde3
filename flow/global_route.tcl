set both_corners 1
source [file join [file dirname [info script]] setup.tcl]

load_design $::env(DB)
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use
set_parasitics_model
set reports $::env(REPORTS_DIR)

# the route may not overflow: global_route stops with an error where it would
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on the routes' parasitics; moved and new cells are routed again at the end of the edit
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
set stage grt
source [file join [file dirname [info script]] report_stage.tcl]
write_stage 5_1_grt
write_guides $::env(RESULTS_DIR)/5_1_grt.guide
