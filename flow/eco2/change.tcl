# 8_1: the metal-only change on release 2.0's final database. Spare cells take their pins off the tie
# nets and onto the change's nets, existing pins move as the change says, and nothing else: no cell is
# added, removed, moved or resized. Reads the change resolved by flow/eco2/assign.py.
set started [clock seconds]
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] .. eco settings.tcl]
source [file join [file dirname [info script]] .. eco edits.tcl]
source [file join [file dirname [info script]] .. eco legalize.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_design $::env(DB)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set touched [dict create]

# names in the database keep the escaped brackets of the flow's netlists
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "no cell $name in the start layout"
  }
  return $inst
}

# a net of the change: the start layout's, or a new one that the change names eco2_*
proc change_net {name} {
  # a port's net has the port's name as it is; other names keep escaped brackets
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} {
      error "no net $name in the start layout"
    }
    set net [odb::dbNet_create $::block $name]
  }
  touch_net $net
  return $net
}

# a net that loses a pin keeps a wire to nowhere, so it is routed anew; a net that only gains a pin keeps
# its wires, and the router adds the branch
set cut [dict create]
proc move_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch_net [$iterm getNet]
    dict set ::cut [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  $iterm connect [change_net $net_name]
}

set count_before [llength [$block getInsts]]
set places_before [places]
set gates 0
set rewires 0
foreach line [split [read_record $::env(CHANGE)] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set words [split [regsub -all {\s+} [string trim $line] " "] " "]
  switch [lindex $words 0] {
    gate {
      set spare [find_inst [lindex $words 3]]
      if {![string match spare_* [$spare getName]]} {
        error "[lindex $words 1] takes [$spare getName], which is no spare cell"
      }
      # a spare is kept from repair until it is used
      $spare setDoNotTouch 0
      foreach word [lrange $words 4 end] {
        lassign [split $word =] pin net
        if {$pin eq "register"} {
          continue
        }
        move_pin $spare $pin $net
      }
      incr gates
    }
    rewire {
      set inst [find_inst [lindex $words 1]]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      move_pin $inst [lindex $words 2] [lindex $words 3]
      $inst setDoNotTouch $kept
      incr rewires
    }
    default {
      error "can't read the change line '$line'"
    }
  }
}

# the change only rewires: the same cells in the same places
if {[llength [$block getInsts]] != $count_before} {
  error "the change added or removed cells"
}
check_places $places_before {}

set nets [lsort [dict keys $touched]]
set cut_nets [lsort [dict keys $cut]]
write_record $results/8_1_change.record [dict create nets $nets cut $cut_nets]
set report [open $reports/8_1_change.txt w]
puts $report [format "spare cells rewired %d, existing pins moved %d, nets touched %d, of which %d lost a pin" \
  $gates $rewires [llength $nets] [llength $cut_nets]]
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
puts [exec cat $reports/8_1_change.txt]
write_stage 8_1_change
