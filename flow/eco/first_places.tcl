# first places of the new cells: each at the mean place of the other pins on its nets, where new cells count
# at their place of the round before; the legalizer moves them onto rows in the next step

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set new_cell [dict create]
foreach name $added {
  dict set new_cell $name [$block findInst $name]
}

# fixed pins of each new cell's nets, and the new cells beside it
set fixed [dict create]
set partners [dict create]
dict for {name inst} $new_cell {
  dict set fixed $name {}
  dict set partners $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [$net getITermCount] + [$net getBTermCount] > $eco_place_net_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} {
        continue
      }
      if {[dict exists $new_cell $other_name]} {
        dict lappend partners $name $other_name
      } else {
        dict lappend fixed $name [pin_place $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict lappend fixed $name [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
}

# a cell with no fixed pin starts at the middle of the core
set core [$block getCoreArea]
set place [dict create]
dict for {name points} $fixed {
  set x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  if {[llength $points] > 0} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  }
  dict set place $name [list $x $y]
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
  set next [dict create]
  dict for {name points} $fixed {
    set all [concat $points [lmap partner [dict get $partners $name] {dict get $place $partner}]]
    if {[llength $all] == 0} {
      dict set next $name [dict get $place $name]
      continue
    }
    dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap point $all {lindex $point 0}]] / [llength $all]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $all {lindex $point 1}]] / [llength $all]}]]
  }
  set place $next
}

dict for {name inst} $new_cell {
  lassign [dict get $place $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
