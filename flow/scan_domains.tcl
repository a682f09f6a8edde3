# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# the flops and ports in the fan-in of a data pin, a few gates deep
proc data_sources {iterm} {
  set sources {}
  set pins [list $iterm]
  for {set depth 0} {$depth < $::sync_cone_depth && [llength $pins] > 0} {incr depth} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend sources [list port [$bterm getName]]
      }
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
          continue
        }
        set inst [$candidate getInst]
        set master [$inst getMaster]
        if {[string match SDF* [$master getName]]} {
          lappend sources [list flop [$inst getName]]
        } elseif {![$master isBlock]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend next $input
            }
          }
        }
      }
    }
    set pins $next
  }
  return $sources
}

# a synchronizer's first stage takes an asynchronous port or a flop of the other clock
proc first_stage {name} {
  set inst [dict get $::flop_inst $name]
  foreach source [data_sources [$inst findITerm D]] {
    lassign $source kind source_name
    if {$kind eq "port" && [lsearch -exact $::async_ports $source_name] >= 0} {
      return 1
    }
    if {$kind eq "flop" && [dict get $::flop_clock $source_name] ne [dict get $::flop_clock $name]} {
      return 1
    }
  }
  return 0
}

# every flop by its clock
set flop_clock [dict create]
set flop_inst [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ne $core_clock && $root ne $cfg_clock} {
    error "flop [$inst getName] is clocked from '$root'"
  }
  dict set flop_clock [$inst getName] $root
  dict set flop_inst [$inst getName] $inst
}
