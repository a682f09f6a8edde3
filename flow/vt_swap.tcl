source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] vt_twins.tcl]

load_design $::env(DB)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# fill takes the implant of the cells beside it, so it is placed again around the new flavors
remove_fillers

# each swap keeps the outline and the pins, which the wires reach unchanged
set swaps [open $::env(SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swap of a missing instance $name"
  }
  set twin [vt_twin [$inst getMaster]]
  if {$twin eq "" || [$twin getName] ne $master_name} {
    error "$name: $master_name is not the RVT twin of [[$inst getMaster] getName]"
  }
  if {![same_footprint [$inst getMaster] $twin]} {
    error "$name: $master_name has another footprint than [[$inst getMaster] getName]"
  }
  $inst swapMaster $twin
  incr count
}
close $swaps
puts "cells swapped to RVT: $count"

filler_placement $filler_masters
global_connect
check_placement -verbose

# the router's check of the whole die, as after routing
drt::check_drc -output_file $reports/vt_check.rpt
set report [open $reports/vt_check.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"
if {$violations != 0} {
  write_stage 5_3_vt_failed
  error "the swaps left $violations router violations"
}
write_stage 5_3_vt
