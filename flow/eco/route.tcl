set both_corners 1
set started [clock seconds]
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] edits.tcl]
source [file join [file dirname [info script]] legalize.tcl]

load_design $::env(DB)
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use
set_parasitics_model
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set record [read_record $::env(RECORD)]

# the start cells keep their sizes, places and pins: repair may only size the new cells and add buffers
set new_cells [dict create]
foreach name [dict get $record added] {
  dict set new_cells $name 1
}
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend start_cells $inst
  }
}

proc route_touched {nets} {
  global_route -start_incremental
  puts "wires taken up: [take_up_wires $nets] of [llength $nets] nets"
  global_route -end_incremental -congestion_report_file $::reports/7_3_congestion.rpt
  detailed_route -output_drc $::reports/7_3_route_drc.rpt -verbose 1
}

# the nets whose pins the patch changed are routed anew, the others keep their wires
route_touched [dict get $record nets]

# repair on extracted wires, as the final stage times them: slew and load, then setup at SS and hold at FF
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set before [net_signatures]
set start_places [places]
set locked [lock_others [dict keys $new_cells]]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_placing_again -skip_buffer_removal
# only ends that miss the margin are repaired: the start met it everywhere, so the rest keep their cells and wires
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_placing_again
set repaired [lsort -unique [concat [changed_nets $before] [unwired_nets]]]
set repair_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $new_cells [$inst getName]]} {
    lappend repair_cells [$inst getName]
  }
}
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
unlock $locked
check_places $start_places [concat [dict keys $new_cells] $repair_cells]
puts "repair: [llength $repair_cells] cells added, [llength $repaired] nets changed"

# new cells that repair moved or added find legal places, and the nets of every cell that moved are routed again
lassign [legalize [concat [dict keys $new_cells] $repair_cells] _route] fillers_removed fillers_added
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {[dict exists $new_cells $name] && [$inst getLocation] ne $place} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend repaired [[$iterm getNet] getName]
      }
    }
  }
}
set repaired [lsort -unique $repaired]
if {[llength $repaired] > 0} {
  route_touched $repaired
}

# a fresh check of the whole die, as after the flow's route, with the new cells on the supplies
global_connect
drt::check_drc -output_file $reports/7_3_route_check.rpt
set check [open $reports/7_3_route_check.rpt]
set violations [regexp -all -line {^violation type:} [read $check]]
close $check
set antennas [check_antennas -report_file $reports/7_3_antenna.txt]

dict lappend record added {*}$repair_cells
dict lappend record fillers_removed {*}$fillers_removed
dict lappend record fillers_added {*}$fillers_added
dict set record nets [lsort -unique [concat [dict get $record nets] $repaired]]
write_record $results/7_3_route.record $record
set report [open $reports/7_3_route.txt w]
puts $report [format "repair cells %d, nets changed by repair %d, router violations %d, antenna violations %d" \
  [llength $repair_cells] [llength $repaired] $violations $antennas]
puts $report "run time [expr {[clock seconds] - $started}] s up to the writing of the database"
close $report
puts [exec cat $reports/7_3_route.txt]

if {$violations != 0 || $antennas != 0} {
  write_stage 7_3_route_failed
  error "the ECO's routing left $violations router and $antennas antenna violations"
}
write_stage 7_3_route
