set reports $::env(REPORTS_DIR)

# slack by corner, in ps: setup at SS and hold at FF bind, the other two are shown too
set summary [open $reports/${stage}_timing.txt w]
foreach corner [sta::corners] {
  set name [$corner name]
  puts $summary [format "%s setup: worst %.1f ps, total %.1f ps" $name \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}]]
  puts $summary [format "%s hold: worst %.1f ps, total %.1f ps" $name \
    [expr {1e12 * [sta::worst_slack_scene $corner min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end >> $reports/${stage}_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end >> $reports/${stage}_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/${stage}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
puts [exec head -4 $reports/${stage}_timing.txt]

# clock skew and insertion delay at each corner
set clocks [open $reports/${stage}_clocks.txt w]
close $clocks
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 >> $reports/${stage}_clocks.txt
  report_clock_latency -corner $corner -digits 1 >> $reports/${stage}_clocks.txt
}

report_outline $reports/${stage}_outline.txt
report_scan_enable $reports/${stage}_scan_enable.txt
