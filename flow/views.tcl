# one session a corner: with both loaded, the fast view would get the slow clock-to-output
set view_corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]

load_design $::env(DB)
set views $::env(VIEWS_DIR)
set tag [dict get $timing_corners $view_corner]

# functional mode, from a copy of the constraints without set_driving_cell, which the model
# would count into every arc from a port; the clocks are propagated through the built tree.
# scan_en stays free: held at 0 it would have no arc in the models, and this timer then also
# timed one twiddle path 15.7 ps slower than the sign-off's timer (clk_core minimum period 894.5 ps)
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC) 1
set_parasitics_model

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_$tag.spef
read_spef $views/${design}_$tag.spef
write_timing_model -library_name ${design}_$tag $views/${design}_$tag.lib

# the abstract and the netlist do not depend on the corner
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
}
