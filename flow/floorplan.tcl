source [file join [file dirname [info script]] setup.tcl]

load_design $::env(NETLIST)
read_constraints $::env(SDC) 0
set_dont_use $dont_use
set_parasitics_model

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

# areas, each flop counted as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN.*_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
    set twin [[ord::get_db] findMaster ${scan_master_base}_$tag]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# core from the utilization target, taps counted: each row holds its two end taps and one every tap distance
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $core_utilization}]
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {$core_height * $core_aspect}]
  set rows [expr {$core_height / $row_height}]
  set tap_total [expr {$rows * ($tap_ends_per_row + $core_width / $tap_distance) * $tap_area}]
}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [um [$found getWidth]]
  }
}
set core_height [snap $core_height $row_height]
set core_width [snap $core_width $site_width]
if {[info exists ::env(FIXED_OUTLINE)] && $::env(FIXED_OUTLINE) eq "1"} {
  lassign $frozen_core_size core_width core_height
}
set core [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] macros.tcl]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

report_outline $::env(REPORTS_DIR)/floorplan.txt $flop_count

write_stage 2_floorplan
