# worst setup slack at SS by unit on a placed database, ideal clocks and placement parasitics,
# as the placement stage times it: the price of synthesis by units, unit by unit
source [file join [file dirname [info script]] setup.tcl]

load_design $::env(DB)
read_flow_constraints
set_parasitics_model
estimate_parasitics -placement

# enough endpoints that every unit with logic on clk_core shows its worst
set endpoint_count 20000

with_output_to_variable text {
  report_checks -path_delay max -path_group $core_clock -group_path_count $endpoint_count \
    -endpoint_path_count 1 -format end -digits 1
}
set worst {}
set count 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+(\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> endpoint cell required arrival slack]} {
    incr count
    set unit [lindex [split $endpoint ./] 0]
    if {![string match u_* $unit]} {
      set unit top
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $endpoint]
    }
  }
}
if {$count == 0} {
  puts "error: no endpoint parsed"
  exit 1
}
set out [open $::env(REPORT) w]
puts $out [format "%s: %d clk_core endpoints read, worst setup slack at SS by unit (ps)" $::env(DB) $count]
foreach {unit row} [lsort -stride 2 -real -index {1 0} $worst] {
  puts $out [format "  %-8s %7.1f  %s" $unit [lindex $row 0] [lindex $row 1]]
}
close $out
puts [exec cat $::env(REPORT)]
