# legal places for new cells among the start cells, which keep theirs: fillers are cleared around each
# new cell, every other cell is locked for the legalizer, and the gaps left are filled again

proc filler_rows {} {
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  return $rows
}

# runs of fillers that abut, not taken yet, in the rows up to 'rows' away from y's row and within 'half' of x
proc filler_runs {filler_rows x y half rows taken} {
  set row_height [expr {round($::row_height * $::dbu)}]
  set runs {}
  for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
    set row_y [expr {$y - ($y - [[$::block getCoreArea] yMin]) % $row_height + $row * $row_height}]
    if {![dict exists $filler_rows $row_y]} {
      continue
    }
    set run {}
    foreach filler [lsort -integer -index 0 [dict get $filler_rows $row_y]] {
      lassign $filler low high inst
      if {$high <= $x - $half || $low >= $x + $half || [dict exists $taken [$inst getName]]} {
        continue
      }
      if {[llength $run] > 0 && [lindex $run end 1] != $low} {
        lappend runs $run
        set run {}
      }
      lappend run $filler
    }
    if {[llength $run] > 0} {
      lappend runs $run
    }
  }
  return $runs
}

# the fillers of the run nearest to x that holds the width, as few as cover it
proc nearest_room {runs x y width} {
  set best {}
  set best_distance {}
  foreach run $runs {
    for {set first 0} {$first < [llength $run]} {incr first} {
      set low [lindex $run $first 0]
      for {set last $first} {$last < [llength $run] && [lindex $run $last 1] - $low < $width} {incr last} {}
      if {$last == [llength $run]} {
        break
      }
      set box [[lindex $run $first 2] getBBox]
      set distance [expr {abs(($low + [lindex $run $last 1]) / 2 - $x) + abs([$box yMin] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [lrange $run $first $last]
        set best_distance $distance
      }
    }
  }
  return $best
}

# each new cell gets the nearest room that fits it, within a window that doubles until it finds one
proc clear_fillers {names} {
  set filler_rows [filler_rows]
  set taken [dict create]
  foreach name $names {
    set box [[$::block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set width [expr {round($::eco_clear_factor * ([$box xMax] - [$box xMin]))}]
    set half [expr {round($::eco_clear_half_width * $::dbu)}]
    set room {}
    for {set growth 0} {$growth <= $::eco_clear_growths && [llength $room] == 0} {incr growth} {
      set room [nearest_room [filler_runs $filler_rows $x [$box yMin] $half $::eco_clear_rows $taken] $x [$box yMin] $width]
      set half [expr {2 * $half}]
    }
    if {[llength $room] == 0} {
      error "no room for $name within [expr {$half / 2.0 / $::dbu}] um"
    }
    foreach filler $room {
      dict set taken [[lindex $filler 2] getName] 1
    }
  }
  set removed {}
  foreach name [dict keys $taken] {
    set inst [$::block findInst $name]
    lappend removed [list $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
  return $removed
}

# a cleared filler whose place no new cell took comes back as it was, so only the fillers under new cells change
proc restore_fillers {removed names} {
  set taken [dict create]
  foreach name $names {
    set box [[$::block findInst $name] getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gone {}
  foreach filler $removed {
    lassign $filler name master_name location orient
    set master [[ord::get_db] findMaster $master_name]
    lassign $location x y
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x + [$master getWidth] && [lindex $span 1] > $x} {
          set free 0
        }
      }
    }
    if {!$free} {
      lappend gone $name
      continue
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $gone
}

# every cell but the given ones is locked in place; the list returned unlocks them
proc lock_others {names} {
  set moving [dict create]
  foreach name $names {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc places {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [$inst getLocation]
  }
  return $found
}

# no cell outside the given names has moved since the places were taken
proc check_places {start_places names} {
  set allowed [dict create]
  foreach name $names {
    dict set allowed $name 1
  }
  dict for {name place} $start_places {
    set inst [$::block findInst $name]
    if {![dict exists $allowed $name] && $inst ne "NULL" && [$inst getLocation] ne $place} {
      error "start cell $name moved from $place to [$inst getLocation]"
    }
  }
}

proc legalize {names {fill_tag ""}} {
  set removed [clear_fillers $names]
  set start_places [places]
  set locked [lock_others $names]
  detailed_placement
  unlock $locked
  check_places $start_places $names
  set removed [restore_fillers $removed $names]
  check_placement -verbose

  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
  }
  filler_placement -prefix "${::eco_prefix}${fill_tag}_FILLER_" $::filler_masters
  set added [lmap inst [$::block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}}]
  return [list $removed $added]
}
