source [file join [file dirname [info script]] setup.tcl]

load_design $::env(DB)
read_constraints $::env(SDC) 0
set_dont_use $dont_use
set_parasitics_model
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

write_stage 3_1_gpl
