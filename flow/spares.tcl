# spare cells in clusters near the units, each input tied low, outputs free (settings: spare_*).
# They are made once global placement has placed the units and the chains are stitched, so no spare flop joins one.

set spare_db [ord::get_db]
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is in no LEF file"
  }
  return $master
}

# the places of a unit's clusters: its placed cells in columns of equal count by x, each in rows by y,
# and the middle cell of each part
proc spare_places {prefix columns rows} {
  set points {}
  foreach inst [$::spare_block getInsts] {
    if {[string match "$prefix.*" [$inst getName]] && [$inst isPlaced]} {
      lappend points [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]
    }
  }
  set pairs {}
  foreach {x y} $points {
    lappend pairs [list $x $y]
  }
  if {[llength $pairs] < $columns * $rows} {
    error "unit $prefix has [llength $pairs] placed cells, too few for [expr {$columns * $rows}] spare clusters"
  }
  set places {}
  set pairs [lsort -integer -index 0 $pairs]
  set total [llength $pairs]
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $pairs [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]
    set part [lsort -integer -index 1 $part]
    set count [llength $part]
    for {set row 0} {$row < $rows} {incr row} {
      set cell [lrange $part [expr {$row * $count / $rows}] [expr {($row + 1) * $count / $rows - 1}]]
      set xs [lsort -integer [lmap pair $cell {lindex $pair 0}]]
      set ys [lsort -integer [lmap pair $cell {lindex $pair 1}]]
      set middle [expr {[llength $cell] / 2}]
      lappend places [list [lindex $xs $middle] [lindex $ys $middle]]
    }
  }
  return $places
}

# each row's bottom and orientation; rows cut by a macro share both
set spare_row_orient {}
foreach row [$spare_block getRows] {
  dict set spare_row_orient [[$row getBBox] yMin] [$row getOrient]
}
set spare_site [[[lindex [$spare_block getRows] 0] getSite] getWidth]

proc spare_tie {name} {
  set tie [odb::dbInst_create $::spare_block [spare_master $::spare_tie_master] $name]
  set net [odb::dbNet_create $::spare_block "${name}_net"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $tie setDoNotTouch 1
  return [list $tie $net]
}

# one cluster: ties first, each followed by the spares it feeds, set in rows from the place's south-west
proc spare_cluster {cluster x y} {
  set cells {}
  foreach item $::spare_mix {
    lassign $item master_name count
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $master_name
    }
  }
  if {[llength $cells] != $::spare_cluster_size} {
    error "the spare mix holds [llength $cells] cells, not $::spare_cluster_size"
  }
  set made {}
  set ties 0
  set loads $::spare_tie_fanout
  set net ""
  set number 0
  foreach master_name $cells {
    set master [spare_master $master_name]
    set inputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? $mterm : [continue]}}]
    if {[llength $inputs] > $::spare_tie_fanout} {
      error "$master_name has more inputs than one tie cell may feed"
    }
    if {$loads + [llength $inputs] > $::spare_tie_fanout} {
      lassign [spare_tie "sparetie_${cluster}_$ties"] tie net
      lappend made $tie
      incr ties
      set loads 0
    }
    set inst [odb::dbInst_create $::spare_block $master "spare_${cluster}_$number"]
    incr number
    foreach mterm $inputs {
      [$inst findITerm [$mterm getName]] connect $net
      incr loads
    }
    # flops stay free: the tree builder stops at a dont_touch flop
    if {[$master findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    lappend made $inst
  }

  # rows of at most spare_cluster_width, on the site grid, centred on the place
  set core [$::spare_block getCoreArea]
  set site $::spare_site
  set row_height [expr {round($::row_height * $::spare_dbu)}]
  set width [expr {round($::spare_cluster_width * $::spare_dbu)}]
  set area 0
  foreach inst $made {
    incr area [[$inst getMaster] getWidth]
  }
  set lines [expr {($area + $width - 1) / $width + 1}]
  set left [expr {$x - $width / 2}]
  set bottom [expr {$y - $lines * $row_height / 2}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - $width))}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - $lines * $row_height))}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_height * $row_height}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site * $site}]
  set line 0
  set at $left
  foreach inst $made {
    set size [[$inst getMaster] getWidth]
    if {$at + $size > $left + $width} {
      incr line
      set at $left
    }
    set row_y [expr {$bottom + $line * $row_height}]
    if {![dict exists $::spare_row_orient $row_y]} {
      error "no row starts at y [expr {$row_y / double($::spare_dbu)}] um for [$inst getName]"
    }
    $inst setOrient [dict get $::spare_row_orient $row_y]
    $inst setLocation $at $row_y
    $inst setPlacementStatus PLACED
    incr at $size
  }
  return [list [expr {[llength $made] - $ties}] $ties]
}

set spare_clusters 0
foreach unit $spare_units {
  lassign $unit name prefix columns rows
  incr spare_clusters [expr {$columns * $rows}]
}
set spare_wanted [expr {round($spare_share * $spare_placed_cells / $spare_cluster_size)}]
if {$spare_clusters != $spare_wanted} {
  error "spare_units give $spare_clusters clusters, and a share of $spare_share wants $spare_wanted"
}

set report [open $::env(REPORTS_DIR)/spares.txt w]
set spare_total 0
set tie_total 0
foreach unit $spare_units {
  lassign $unit name prefix columns rows
  set index 0
  foreach place [spare_places $prefix $columns $rows] {
    lassign $place x y
    lassign [spare_cluster "$name$index" $x $y] spares ties
    puts $report [format "cluster %s%d near %s at (%.1f %.1f) um: %d spares, %d tie cells" \
      $name $index $prefix [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}] $spares $ties]
    incr spare_total $spares
    incr tie_total $ties
    incr index
  }
}
foreach item $spare_mix {
  lassign $item master_name count
  puts $report [format "%-22s %d" $master_name [expr {$count * $spare_clusters}]]
}
puts $report [format "spares %d in %d clusters, %d tie cells; %.2f %% of %d placed cells" \
  $spare_total $spare_clusters $tie_total [expr {100.0 * $spare_total / $spare_placed_cells}] $spare_placed_cells]
close $report
puts [exec cat $::env(REPORTS_DIR)/spares.txt]
