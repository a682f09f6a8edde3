# 8_2: the nets that the change touched are routed anew on metal 2 to 4, the others keep their wires;
# then a check of the whole die, as after the flow's route
set started [clock seconds]
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] .. eco settings.tcl]
source [file join [file dirname [info script]] .. eco edits.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_design $::env(DB)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set record [read_record $::env(RECORD)]
# the flow's routing layers stay, so that no other net is routed anew; the global route of the touched nets
# gets no room above the change's top metal, which keeps their guides, and so their wires, below it
set_global_routing_layer_adjustment $eco2_closed_layers 1.0

set nets [dict get $record nets]
global_route -start_incremental
puts "wires taken up: [take_up_wires $nets] of [llength $nets] nets"
global_route -end_incremental -congestion_report_file $reports/8_2_congestion.rpt
detailed_route -output_drc $reports/8_2_route_drc.rpt -verbose 1

global_connect
drt::check_drc -output_file $reports/8_2_route_check.rpt
set check [open $reports/8_2_route_check.rpt]
set violations [regexp -all -line {^violation type:} [read $check]]
close $check
set antennas [check_antennas -report_file $reports/8_2_antenna.txt]
set unrouted [llength [unwired_nets]]

set report [open $reports/8_2_route.txt w]
puts $report [format "nets routed anew %d, router violations %d, antenna violations %d, unwired nets %d" \
  [llength $nets] $violations $antennas $unrouted]
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
puts [exec cat $reports/8_2_route.txt]

if {$violations != 0 || $antennas != 0 || $unrouted != 0} {
  write_stage 8_2_route_failed
  error "the change's routing left $violations router and $antennas antenna violations, $unrouted nets unwired"
}
write_stage 8_2_route
