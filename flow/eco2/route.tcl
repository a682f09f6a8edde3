# 8_2: the nets that the change touched are routed on metal 1 to 4, the others keep their wires;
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
# The global route of the touched nets sees only metal 2 to the change's top metal, so their guides, and the
# detailed router's wires along them, stay there. The detailed router then works with the flow's layers, since
# a lower top layer would route anew every net with a wire above it.
set_routing_layers -signal $eco2_layers -clock $eco2_layers

# the nets that lost a pin are laid anew; the others keep their wires and gain a branch
set nets [dict get $record nets]
set cut [dict get $record cut]
global_route -start_incremental
puts "wires taken up: [take_up_wires $cut] of [llength $cut] nets that lost a pin; [llength $nets] nets touched"
global_route -end_incremental -congestion_report_file $reports/8_2_congestion.rpt

set_routing_layers -signal $signal_layers -clock $clock_layers

# the detailed router keeps the touched nets on metal 2 to the change's top metal too (metal 1 reaches the pins); with a lower top layer
# for the whole design it would route anew every net that has a wire above it
set held {}
foreach name $nets {
  set found [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $found] != 1} {
    error "the timer finds [llength $found] nets named $name"
  }
  lappend held $found
}
set_net_routing -layers $eco2_layers $held
# and the nets that the change does not touch are kept from it, so that none is moved aside onto other layers
set touched_nets [dict create]
foreach name $nets {
  dict set touched_nets $name 1
}
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
puts "nets kept from the router: [llength $kept]"
detailed_route -output_drc $reports/8_2_route_drc.rpt -verbose 1
foreach net $kept {
  $net setDoNotTouch 0
}

global_connect
drt::check_drc -output_file $reports/8_2_route_check.rpt
set check [open $reports/8_2_route_check.rpt]
set violations [regexp -all -line {^violation type:} [read $check]]
close $check
set antennas [check_antennas -report_file $reports/8_2_antenna.txt]
set unrouted [llength [unwired_nets]]

set report [open $reports/8_2_route.txt w]
puts $report [format "nets touched %d, router violations %d, antenna violations %d, unwired nets %d" \
  [llength $nets] $violations $antennas $unrouted]
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
puts [exec cat $reports/8_2_route.txt]

if {$violations != 0 || $antennas != 0 || $unrouted != 0} {
  write_stage 8_2_route_failed
  error "the change's routing left $violations router and $antennas antenna violations, $unrouted nets unwired"
}
write_stage 8_2_route
