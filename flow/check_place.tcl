# the router runs this with a constraint that matches nothing as an error (tools/tools.mk)
source [file join [file dirname [info script]] setup.tcl]

load_design $::env(DB)
read_constraints $::env(SDC) 0

# the router's own end checks that hold at global placement: legal rows, hold, the grid
# through the cells and the pulse limits come with later stages
check_run {clocked timed}
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set failures {}

# every endpoint is timed
check_setup -unconstrained_endpoints -verbose > $reports/ci_unconstrained.txt
if {[file size $reports/ci_unconstrained.txt] > 0} {
  lappend failures "unconstrained endpoints: see ci_unconstrained.txt"
}

# macros: placed and fixed, upright (R0 or MY), inside the core, apart from each other
set core [$block getCoreArea]
set boxes {}
foreach inst [find_macros_by_query] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
if {[llength $boxes] != 5} {
  lappend failures "[llength $boxes] macros found, 5 expected"
}

# supplies: every supply pin on its net, and each net's grid joined (cells are not yet on their rows)
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net [list $supply_net $ground_net] {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/ci_grid_$net.txt} message]} {
    lappend failures "grid of $net: $message"
  }
}

set report [open $reports/ci_place.txt w]
foreach failure $failures {
  puts $report $failure
}
puts $report "[llength $failures] failures"
close $report
puts [exec cat $reports/ci_place.txt]
if {[llength $failures] > 0} {
  error "placement checks failed"
}
