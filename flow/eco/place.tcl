set started [clock seconds]
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] edits.tcl]
source [file join [file dirname [info script]] legalize.tcl]

load_design $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set record [read_record $::env(RECORD)]

# only the new cells move: the start cells are locked, and fillers give way around the new ones
lassign [legalize [dict get $record added]] fillers_removed fillers_added
set report [open $::env(REPORTS_DIR)/7_2_place.txt w]
puts $report [format "new cells placed %d, fillers removed %d, fillers added %d" \
  [llength [dict get $record added]] [llength $fillers_removed] [llength $fillers_added]]
puts $report "run time [expr {[clock seconds] - $started}] s up to the writing of the database"
close $report
puts [exec cat $::env(REPORTS_DIR)/7_2_place.txt]

dict lappend record fillers_removed {*}$fillers_removed
dict lappend record fillers_added {*}$fillers_added
write_record $results/7_2_place.record $record
write_stage 7_2_place
