source [file join [file dirname [info script]] settings.tcl]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)

# the placement shows cells, macros and pins, which the grid's straps on M2, M3 and M6 to M9 would hide;
# the routed layout hides only the M8 and M9 mesh
set options {}
foreach layer $::env(HIDDEN_LAYERS) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $picture_resolution {*}$options $::env(IMAGE)
