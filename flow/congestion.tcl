source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)

# the heat map is filled by a global route of this session, on the placement of the routed stage;
# the view must exist before the route, or the map stays empty
save_image -resolution 1 $::env(IMAGE)
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(TABLE)

set options [list -display_option {"Heat Maps/Routing Congestion" true}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $congestion_resolution {*}$options $::env(IMAGE)
