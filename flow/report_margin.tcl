# setup at SS and hold at FF on the final layout in one mode, and the units that own the worst endpoints
set both_corners 1
source [file join [file dirname [info script]] setup.tcl]

load_design $::env(DB)
set ::clock_tree_built 1
# as in the flow's own stages: scan_en free and its own paths left out. With scan_en held by case
# analysis this timer put one twiddle path 15.7 ps behind the sign-off's timer
set ::env(SDC) $::env(MODE_SDC)
read_flow_constraints
set_parasitics_model
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set mode $::env(MODE)
# the hundred worst endpoints show where a later change starts with the least slack
set endpoint_count 100

set out [open $::env(REPORT) w]
foreach {check corner} {max slow min fast} {
  with_output_to_variable text {
    report_checks -path_delay $check -corner $corner -group_path_count $endpoint_count \
      -endpoint_path_count 1 -format end -digits 1
  }
  set rows {}
  foreach line [split $text \n] {
    # endpoint, its cell, required, arrival, slack
    if {[regexp {^(\S+)\s+(\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> endpoint cell required arrival slack]} {
      lappend rows [list $slack $endpoint]
    }
  }
  if {[llength $rows] < $endpoint_count} {
    puts "error: $check at $corner gave [llength $rows] endpoints, fewer than $endpoint_count"
    exit 1
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$endpoint_count - 1}]]
  set units {}
  foreach row $rows {
    set unit [lindex [split [lindex $row 1] ./] 0]
    if {![string match u_* $unit]} {
      set unit top
    }
    dict incr units $unit
  }
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  puts $out [format "%s %s %s: worst %.1f ps, %dth %.1f ps" $mode $name $corner \
    [lindex $rows 0 0] $endpoint_count [lindex $rows end 0]]
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $out [format "  %-10s %3d endpoints" $unit $count]
  }
  puts $out "  worst: [lindex $rows 0 1]"
}
close $out
puts [exec cat $::env(REPORT)]
