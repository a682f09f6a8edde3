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

report_scan_enable $reports/place_scan_enable.txt
