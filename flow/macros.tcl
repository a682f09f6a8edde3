# macros are found by master and instance path, never by their full name
proc find_macro {unit} {
  set found {}
  foreach inst [find_macros_by_query] {
    if {[lsearch -exact $::macro_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    if {[regexp "(^|\[./\])u_${unit}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro u_$unit: [llength $found] instances match"
  }
  return [lindex $found 0]
}

# the side on which a master has its signal pins, upright
proc pin_side {master} {
  set west 0
  set east 0
  set middle [expr {[$master getWidth] / 2}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMax] <= $middle} {
      incr west
    } elseif {[$box xMin] >= $middle} {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  }
  if {$east > 0 && $west == 0} {
    return east
  }
  error "[$master getName] has pins on both sides"
}

proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set core_box [$block getCoreArea]
set core_llx [um [$core_box xMin]]
set core_lly [um [$core_box yMin]]
set core_urx [um [$core_box xMax]]
set core_ury [um [$core_box yMax]]
set hold_buffer [[ord::get_db] findMaster $hold_buffer_master]
set hold_buffer_area [expr {[um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]

proc place_unit_macro {unit share side edge} {
  set inst [find_macro $unit]
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set orientation [expr {[pin_side $master] eq $side ? "R0" : "MY"}]
  set x [snap [expr {$::core_llx + $share * ($::core_urx - $::core_llx) - $width / 2}] $::macro_grid]
  if {$edge eq "south"} {
    set y [expr {ceil(($::core_lly + $::port_strip_height) / $::macro_grid) * $::macro_grid}]
  } else {
    set y [expr {floor(($::core_ury - $height) / $::macro_grid) * $::macro_grid}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # band for hold buffers on the pin side, where the placer puts no logic
  set band [expr {$::hold_buffers_per_input * [input_count $master] * $::hold_buffer_area / ($height * $::hold_band_fill)}]
  set band [expr {ceil($band / $::macro_grid) * $::macro_grid}]
  if {$side eq "west"} {
    set band_box [list [expr {$x - $band}] $y $x [expr {$y + $height}]]
  } else {
    set band_box [list [expr {$x + $width}] $y [expr {$x + $width + $band}] [expr {$y + $height}]]
  }
  set corners {}
  foreach value $band_box {
    lappend corners [expr {round($value * $::dbu)}]
  }
  set blockage [odb::dbBlockage_create $::block {*}$corners]
  $blockage setSoft

  # no M5 over the pin column where the supply bars stand too close to the pins for a via's enclosure
  if {[lsearch -exact $::pin_via_keepout_masters [$master getName]] >= 0} {
    set column [expr {$side eq "west" ? [list $x [expr {$x + $::pin_via_keepout}]] \
      : [list [expr {$x + $width - $::pin_via_keepout}] [expr {$x + $width}]]}]
    set keepout {}
    foreach value [list [lindex $column 0] $y [lindex $column 1] [expr {$y + $height}]] {
      lappend keepout [expr {round($value * $::dbu)}]
    }
    odb::dbObstruction_create $::block [[$::block getTech] findLayer M5] {*}$keepout
  }
  puts [format "macro %s (%s) at %.3f %.3f %s, pins %s, hold band %.2f um" \
    [$inst getName] [$master getName] $x $y $orientation $side $band]
}

foreach entry $south_macros {
  place_unit_macro {*}$entry south
}
foreach entry $north_macros {
  place_unit_macro {*}$entry north
}
