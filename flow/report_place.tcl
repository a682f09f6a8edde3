set reports $::env(REPORTS_DIR)

# slack at the slow corner, with the derates and uncertainty of the constraints, ideal clocks
set summary [open $reports/place_timing.txt w]
puts $summary [format "worst setup slack %.1f ps" [sta::worst_slack -max]]
puts $summary [format "total negative setup slack %.1f ps" [sta::total_negative_slack -max]]
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/place_timing.txt
report_checks -path_delay max -path_group $core_clock -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
puts [exec cat $reports/place_timing.txt]

report_outline $reports/place_outline.txt

# the scan enable tree: buffers and inverters behind the port, and the largest fanout of one net
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
set buffers 0
set largest 0
set scan_enable_pins 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        incr buffers
        lappend next [[lindex $outputs 0] getNet]
      } else {
        incr scan_enable_pins
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  set nets $next
}
set tree [open $reports/place_scan_enable.txt w]
puts $tree "$scan_enable_port: $scan_enable_pins pins behind $buffers buffers and inverters, largest fanout $largest"
close $tree
puts [exec cat $reports/place_scan_enable.txt]
