# one corner a session, as the sign-off times them: with both corners loaded, clock latencies mix
set view_corner $::env(CORNER)
source [file join [file dirname [info script]] .. setup.tcl]

load_design $::env(DB)
set ::clock_tree_built 1
# the constraints as the flow's margin report reads them: scan_en free and its own paths left out
set ::env(SDC) $::env(MODE_SDC)
read_flow_constraints
set_parasitics_model
read_spef $::env(SPEF)

set out [open $::env(REPORT) w]
foreach {check min_max} {setup max hold min} {
  puts $out [format "%-6s %-5s %-4s %-5s worst %7.1f ps, total %8.1f ps, %d violating endpoints" \
    $::env(LABEL) $::env(MODE) $view_corner $check [expr {1e12 * [sta::worst_slack_cmd $min_max]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd $min_max]}] [sta::endpoint_violation_count $min_max]]
}
close $out
puts [exec cat $::env(REPORT)]
