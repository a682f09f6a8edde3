# a new register takes the clock net and the scan enable net of its nearest sibling, a register that
# synthesis put on the same clock net, and enters that sibling's chain just before it. So its clock
# comes from the same leaf of the same tree, and the chain keeps its clock, its ends and its order.

proc distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
}

set chain_notes {}
set new_names [lmap register $new_registers {db_name [lindex $register 0]}]
foreach register $new_registers {
  lassign $register name master connections outside siblings
  set inst [$block findInst [db_name $name]]
  set nearest NULL
  foreach sibling $siblings {
    set base [regsub {\$.*$} $sibling ""]
    if {![dict exists $register_of $base]} {
      continue
    }
    set candidate [dict get $register_of $base]
    if {[$candidate getName] in $new_names} {
      continue
    }
    if {$nearest eq "NULL" || [distance $inst $candidate] < [distance $inst $nearest]} {
      set nearest $candidate
    }
  }
  if {$nearest eq "NULL"} {
    error "new register $name has no sibling in the layout on its clock net [dict get $connections CLK]"
  }

  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch_net $net
  }

  # the chain: ... -> previous -> new register -> nearest -> ...
  set scan_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  touch_net $scan_in
  lappend chain_notes "$name: clock [[[$inst findITerm CLK] getNet] getName], chain before [$nearest getName]"
}
