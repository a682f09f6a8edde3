# flops whose value is known from reset on, for the chain ends: scan_out shows the last flop of a chain
# in functional mode, and a flop without reset leaves it x in four-state simulation

# the clock gates between a clock pin and its port
proc clock_gates {iterm} {
  set gates {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    }
  }
  return $gates
}

proc sim_value {iterm} {
  return [sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]]
}

# a gate passes edges while its enable or its scan enable holds 1
proc clock_open {inst} {
  foreach gate [clock_gates [$inst findITerm CLK]] {
    if {[sim_value [$gate findITerm ENA]] ne "1" && [sim_value [$gate findITerm SE]] ne "1"} {
      return 0
    }
  }
  return 1
}

# the reset port is held low by case analysis, with scan_en low from the constraints. Each round is
# one clock edge: a flop whose data pin holds a constant, behind open clock gates, takes it, and holds
# it on QN for the next round. It returns the round in which each such flop was set.
proc reset_rounds {} {
  set round_of [dict create]
  set held_pins {}
  set_case_analysis 0 [get_ports $::reset_port]
  for {set round 1} {$round <= $::reset_cycles} {incr round} {
    set added {}
    dict for {name inst} $::flop_inst {
      if {[dict exists $round_of $name]} {
        continue
      }
      set value [sim_value [$inst findITerm D]]
      if {($value eq "0" || $value eq "1") && [clock_open $inst]} {
        lappend added $name $value
      }
    }
    foreach {name value} $added {
      dict set round_of $name $round
      set pin [sta::db_to_sta_pin [[dict get $::flop_inst $name] findITerm QN]]
      set_case_analysis [expr {1 - $value}] [list $pin]
      lappend held_pins $pin
    }
    if {[llength $added] == 0} {
      break
    }
  }
  if {[llength $held_pins] > 0} {
    unset_case_analysis $held_pins
  }
  unset_case_analysis [get_ports $::reset_port]
  return $round_of
}

# the flops and macros in the whole fan-in of a pin, back to flops, macros and ports
proc fan_in {iterm} {
  set sources {}
  set seen [dict create]
  set pins [list $iterm]
  while {[llength $pins] > 0} {
    set pin [lindex $pins end]
    set pins [lreplace $pins end end]
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set inst [$candidate getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] || [$master isBlock]} {
        lappend sources [$inst getName]
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pins $input
          }
        }
      }
    }
  }
  return $sources
}

# a flop set by the reset stays known after it only if every flop before its data pin and its clock gates'
# enables does too: flops fed by an unset flop or a memory are dropped until none is left to drop
set reset_round [reset_rounds]
set reset_known $reset_round
set fan_in_of [dict create]
dict for {name round} $reset_round {
  set inst [dict get $flop_inst $name]
  set sources [fan_in [$inst findITerm D]]
  foreach gate [clock_gates [$inst findITerm CLK]] {
    lappend sources {*}[fan_in [$gate findITerm ENA]]
  }
  dict set fan_in_of $name $sources
}
set dropped 1
while {$dropped > 0} {
  set dropped 0
  dict for {name round} $reset_known {
    foreach source [dict get $fan_in_of $name] {
      if {![dict exists $reset_known $source]} {
        dict unset reset_known $name
        incr dropped
        break
      }
    }
  }
}
