# a cell's RVT twin: the same function and size in the target flavor, or "" where the kit has none
# or the flow never chooses it
proc vt_twin {master} {
  if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} [$master getName] -> base tag]} {
    return ""
  }
  if {$tag eq $::recover_target_tag || [$master getType] ne "CORE"} {
    return ""
  }
  set twin [[ord::get_db] findMaster $base$::recover_target_tag]
  if {$twin eq "NULL"} {
    return ""
  }
  foreach pattern $::dont_use {
    if {[string match $pattern [$twin getName]]} {
      return ""
    }
  }
  return $twin
}

# implant shapes name their flavor's layer, so they are compared by place alone
proc shapes {boxes} {
  return [lsort [lmap box $boxes {
    set layer [$box getTechLayer]
    set name [expr {[$layer getType] eq "IMPLANT" ? "implant" : [$layer getName]}]
    list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
}

# outline, pins and obstructions, shape by shape: a swap needs no new routing only where they agree
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [shapes $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins] [shapes [$master getObstructions]]]
}

proc same_footprint {master twin} {
  return [expr {[footprint $master] eq [footprint $twin]}]
}
