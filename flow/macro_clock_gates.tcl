# Register-file clock pins behind clock gates of their own (release 2.2, rev/2.2): each rclk and wclk is
# driven by an ICG whose enable is the port's access. The tree builder would give each gate a branch of
# its own and balance it coarsely against the free tree, so the gates leave the clock for the build, as
# free register-file pins do (macro_clocks.tcl). Each gate then stands at its pin and drives it through the
# buffer that a free pin gets, and its clock input is fed from the ungated tree net whose arrival at the
# register-file pin comes nearest the registers' mean, with buffers in front while the pin still comes
# early. Pins without a gate are handled as before.

# the clock input of the kit's clock gate (ICGx1)
set clock_gate_clock_pin CLK

# the clock gate that drives a register-file clock pin, or NULL
proc macro_pin_gate {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [regexp $::clock_gate_pattern [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc gate_clock_iterm {gate} {
  foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getName] eq $::clock_gate_clock_pin} {
      return $iterm
    }
  }
  error "clock gate [$gate getName] has no pin $::clock_gate_clock_pin"
}

# entries: {gated PIN GATE_CLOCK_PIN CLOCK} or {free PIN CLOCK}
proc detach_gated_macro_clocks {} {
  set entries {}
  foreach pin [macro_clock_pins] {
    lassign $pin iterm net_name
    set gate [macro_pin_gate $iterm]
    if {$gate eq "NULL"} {
      $iterm disconnect
      lappend entries [list free $iterm $net_name]
      continue
    }
    set gate_clock [gate_clock_iterm $gate]
    set clock [[$gate_clock getNet] getName]
    $gate_clock disconnect
    lassign [$iterm getAvgXY] found x y
    # the gate drives the pin through the buffer that a free pin gets: alone, an ICGx1 drove the pin's
    # 25 fF with 383 ps of slew at SS, against the kit's limit of 320 ps (design review P-1)
    set block [ord::get_db_block]
    set gated_net [$iterm getNet]
    $gated_net setSigType CLOCK
    $iterm disconnect
    set name "[[$iterm getInst] getName].[[$iterm getMTerm] getName]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_clock_buffer] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isOutputSignal]} {
        $buffer_pin connect $net
      } elseif {[$buffer_pin isInputSignal]} {
        $buffer_pin connect $gated_net
      }
    }
    $iterm connect $net
    # gate and buffer stand at the pin; the detailed placement after the tree puts them on free sites nearby
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    lappend entries [list gated $iterm $gate_clock $clock]
  }
  return $entries
}

# the latest arrival at a net's loads other than the given pins, in ps
proc net_load_arrival {net_name skip} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    if {[get_full_name $pin] in $skip} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# hangs a gate's clock pin on a feed, straight or through a tap buffer at the feed's driver, which then
# drives the wire to the gate; returns the tap, or NULL
proc hang_gate {gate_clock feed driver tapped name} {
  if {!$tapped} {
    $gate_clock connect $feed
    return NULL
  }
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_clock_buffer] "${name}_tap"]
  lassign [$driver getLocation] driver_x driver_y
  $tap setLocation $driver_x $driver_y
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${name}_tap_net"]
  $tap_net setSigType CLOCK
  foreach tap_pin [$tap getITerms] {
    if {[$tap_pin isOutputSignal]} {
      $tap_pin connect $tap_net
    } elseif {[$tap_pin isInputSignal]} {
      $tap_pin connect $feed
    }
  }
  $gate_clock connect $tap_net
  return $tap
}

proc unhang_gate {gate_clock tap} {
  $gate_clock disconnect
  if {$tap ne "NULL"} {
    set tap_net ""
    foreach tap_pin [$tap getITerms] {
      if {[$tap_pin isOutputSignal]} {
        set tap_net [$tap_pin getNet]
      }
      $tap_pin disconnect
    }
    odb::dbInst_destroy $tap
    if {$tap_net ne "" && $tap_net ne "NULL"} {
      odb::dbNet_destroy $tap_net
    }
  }
}

# feeds a gate's clock pin as attach_macro_clocks feeds a buffer's input, and returns the report line.
# A feed is taken only if the gate delays the feed's own loads by at most macro_clock_feed_share of the
# clock's period. Each feed is tried straight and through a tap buffer at its driver, which keeps a long
# wire off the feed: straight, a gate hung 90 um from its feed's driver made that branch's 600 registers
# 45 ps late, and clk_core spread over 52.9 ps at SS.
proc attach_gated_macro_clock {iterm gate_clock clock} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::macro_clock_buffer]
  set target [mean_register_arrival $clock]
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  set gate [$gate_clock getInst]
  set name "[$inst getName].[[$iterm getMTerm] getName]_gate"

  set ranked {}
  foreach entry [tree_nets [$block findNet $clock]] {
    lassign $entry feed driver
    lassign [$driver getLocation] driver_x driver_y
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $feed $driver]
  }
  set candidates [lrange [lsort -integer -index 0 $ranked] 0 [expr {$::macro_clock_feeds - 1}]]
  set skip [list "[$gate getName]/$::clock_gate_clock_pin" "${name}_tap/A"]
  set shift_limit [expr {$::macro_clock_feed_share * [get_property [get_clocks $clock] period]}]
  estimate_parasitics -placement
  set before {}
  foreach entry $candidates {
    set feed_name [[lindex $entry 1] getName]
    dict set before $feed_name [net_load_arrival $feed_name $skip]
  }
  set best ""
  foreach entry $candidates {
    lassign $entry distance feed driver
    foreach tapped {0 1} {
      set tap [hang_gate $gate_clock $feed $driver $tapped $name]
      set miss [expr {[pin_arrival $iterm] - $target}]
      set shift [expr {[net_load_arrival [$feed getName] $skip] - [dict get $before [$feed getName]]}]
      if {$shift <= $shift_limit && ($best eq "" || abs($miss) < abs([lindex $best 0]))} {
        set best [list $miss $feed $driver $tapped $shift]
      }
      unhang_gate $gate_clock $tap
    }
  }
  if {$best eq ""} {
    error "[$inst getName]/[[$iterm getMTerm] getName]: no feed among the $::macro_clock_feeds nearest keeps its loads within $shift_limit ps"
  }
  lassign $best miss feed driver tapped shift
  set tap [hang_gate $gate_clock $feed $driver $tapped $name]
  set feed_text [$feed getName]
  if {$tap ne "NULL"} {
    set feed_text "$feed_text through a tap"
    set feed [$gate_clock getNet]
  }

  # an early pin gets buffers in front of its gate, one at a time, while each brings it nearer the mean
  set chain_input $gate_clock
  set stages 0
  while {$miss < -$::macro_clock_early && $stages < $::macro_clock_delay_stages} {
    incr stages
    set delay [odb::dbInst_create $block $buffer_master "${name}_delay$stages"]
    $delay setLocation [expr {int($x)}] [expr {int($y)}]
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block "${name}_delay${stages}_net"]
    $delay_net setSigType CLOCK
    foreach delay_pin [$delay getITerms] {
      if {[$delay_pin isOutputSignal]} {
        set delay_output $delay_pin
      } elseif {[$delay_pin isInputSignal]} {
        set delay_input $delay_pin
      }
    }
    $chain_input disconnect
    $delay_input connect $feed
    $delay_output connect $delay_net
    $chain_input connect $delay_net
    set delayed [expr {[pin_arrival $iterm] - $target}]
    if {abs($delayed) >= abs($miss)} {
      $chain_input disconnect
      $delay_input disconnect
      $delay_output disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      $chain_input connect $feed
      incr stages -1
      break
    }
    set miss $delayed
    set chain_input $delay_input
  }
  return [format "%s: gated by %s, fed from %s (its loads %+.1f ps) through %d more buffers, %+.1f ps from the registers' mean of %.1f ps" \
    [$inst getName]/[[$iterm getMTerm] getName] [$gate getName] $feed_text $shift $stages $miss $target]
}

proc attach_gated_macro_clocks {entries} {
  set report {}
  set free {}
  foreach entry $entries {
    if {[lindex $entry 0] eq "free"} {
      lappend free [lrange $entry 1 end]
    } else {
      lappend report [attach_gated_macro_clock {*}[lrange $entry 1 end]]
    }
  }
  if {[llength $free] > 0} {
    lappend report {*}[attach_macro_clocks $free]
  }
  return $report
}
