source [file join [file dirname [info script]] setup.tcl]

load_design $::env(DB)
read_guides $::env(GUIDES)
set reports $::env(REPORTS_DIR)

# signals stay on M2 to M7 (settings.tcl); M1 only reaches the cells' pins
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# a fresh check of the whole die: every violation is one entry of the report
drt::check_drc -output_file $reports/route_check.rpt
set report [open $reports/route_check.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"

# the kit's technology LEF has no antenna rules, so this finds nothing unless one is added
set antennas [check_antennas -report_file $reports/route_antenna.txt]
puts "antenna violations: $antennas"

filler_placement $filler_masters
global_connect
check_placement -verbose

if {$violations != 0 || $antennas != 0} {
  write_stage 5_route_failed
  error "routing left $violations router and $antennas antenna violations"
}
write_stage 5_route
