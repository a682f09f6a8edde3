source [file join [file dirname [info script]] setup.tcl]

load_design $::env(DB)
read_constraints $::env(SDC) 0
set_dont_use $dont_use
set_parasitics_model
set block [ord::get_db_block]

# the scan connections move the flops a little
global_placement -incremental -timing_driven -density $place_density
# spare cells where a grade's flow asks for them, legalized below with the rest; without SPARE_CELLS=1
# the stage is as released
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1"} {
  source [file join [file dirname [info script]] spares.tcl]
}

# every port that switches gets a buffer of its own, which the sign-off asks for;
# scan_en is under case analysis here and gets its tree below, the clocks get theirs from the tree builder
buffer_ports -buffer_cell $port_buffer_master

# slew, load and fanout. scan_en is freed from its case analysis for this step alone,
# since a net held constant gets no buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report_place.tcl]
write_stage 3_place
