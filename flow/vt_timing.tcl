# the clock trees keep their cells, so that skew and insertion stay as built
proc clock_cells {} {
  set cells [dict create]
  set nets [lmap port [list $::core_clock $::cfg_clock] {[$::block findBTerm $port] getNet}]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]]
            || [$master isBlock] || [string match SDF* [$master getName]]} {
          continue
        }
        dict set cells [$inst getName] 1
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# worst slack in ps over the corners: setup binds at SS and hold at FF
proc worst {min_max} {
  set slack 1e30
  foreach corner [sta::corners] {
    set slack [expr {min($slack, 1e12 * [sta::worst_slack_scene $corner $min_max])}]
  }
  return $slack
}

# worst slack in ps at any signal pin of a cell
proc cell_slack {inst min_max} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set slack [expr {min($slack, 1e12 * [sta::Pin_slack [sta::db_to_sta_pin $iterm] $min_max])}]
    }
  }
  return $slack
}

# slew, capacitance and fanout violations
proc electrical {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# leakage at SS, the first corner
proc leakage_mw {} {
  return [expr {1e3 * [lindex [sta::design_power [lindex [sta::corners] 0]] 2]}]
}

# setup and hold at their floors or above, and no slew, capacitance or fanout violation that was not there before
proc timing_holds {} {
  if {[worst max] < $::setup_floor || [worst min] < $::hold_floor} {
    return 0
  }
  foreach count [electrical] floor $::electrical_floor {
    if {$count > $floor} {
      return 0
    }
  }
  return 1
}
