# records of the edits, nets by their source, and the sweep of dead gates

# every step keeps a record of the cells it added and removed and of the nets whose pins changed,
# which the routing step reads to know which wires to take up
proc read_record {file_name} {
  set handle [open $file_name]
  set record [read $handle]
  close $handle
  return $record
}

proc write_record {file_name record} {
  set handle [open $file_name w]
  puts $handle $record
  close $handle
}

proc touch_net {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc register_name {inst} {
  return [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""]
}

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc single_pin {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# an input port's logic hangs behind its own buffer, which the sign-off asks for: new loads go there too
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is missing or has no net"
  }
  set net [$bterm getNet]
  set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    set output [single_pin $inst output]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "${::eco_prefix}_[$inst getName]_$pin"]
    $iterm connect $net
    touch_net $net
  }
  return [$iterm getNet]
}

# a gate may go when nothing reads it: never a register, clock gate, tap, filler, macro, clock tree cell
# or a cell under dont_touch
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [net_loads $net] > 0} {
      return 0
    }
  }
  return 1
}

# nets that lost a load: their drivers go while nothing reads them, then the drivers' own inputs, until none is left
proc sweep {nets} {
  set removed {}
  while {[llength $nets] > 0} {
    set next {}
    foreach name [lsort -unique $nets] {
      set net [$::block findNet $name]
      if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![removable $inst]} {
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [[$pin getNet] getName]
            touch_net [$pin getNet]
          }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::touched $name
        odb::dbNet_destroy $net
      }
    }
    set nets $next
  }
  return $removed
}

# the pins of every net, with each cell's master, so that a later look shows which nets an edit changed
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]}]
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc changed_nets {before} {
  set changed {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# the wires of the given nets go, so that the routers lay them anew
proc take_up_wires {nets} {
  set destroyed 0
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# signal nets with a driver and a load but no wire, such as those whose wires a repair took up
proc unwired_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend found [$net getName]
    }
  }
  return $found
}
