source [file join [file dirname [info script]] settings.tcl]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)

# cells, macros and pins; the grid's straps on M2, M3 and M6 to M9 would hide them
set options {}
foreach layer {M2 M3 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $::env(IMAGE)
