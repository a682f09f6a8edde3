# the tree builder would give the register files a clock tree of their own, which reached them
# well before the registers. Their clock pins leave the net for the build. Each then gets a buffer
# of its own at the pin, fed from the net of the ungated register tree whose arrival at the pin
# comes nearest the registers' mean insertion delay.

proc macro_clock_pins {} {
  set pins {}
  foreach inst [find_macros_by_query] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $::macro_clock_pin_names && [$iterm getNet] ne "NULL"} {
        lappend pins [list $iterm [[$iterm getNet] getName]]
      }
    }
  }
  return $pins
}

proc detach_macro_clocks {} {
  set pins [macro_clock_pins]
  foreach pin $pins {
    [lindex $pin 0] disconnect
  }
  return $pins
}

proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}

# nets of a clock's ungated tree that carry the clock uninverted, each with its driver.
# The walk passes buffers and inverters alone: a clock gate ends its branch, which a macro must not share.
proc tree_nets {root} {
  set found {}
  set nets [list [list $root 0 NULL]]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net inverted driver
      if {!$inverted && $driver ne "NULL"} {
        lappend found [list $net $driver]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
          continue
        }
        set output [single_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set flips [regexp {^INV} [$master getName]]
        lappend next [list [$output getNet] [expr {$inverted ^ $flips}] $inst]
      }
    }
    set nets $next
  }
  return $found
}

# mean late arrival of the rising edge at the flops of a clock, in ps
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [regexp $::clock_gate_pattern [get_property $inst ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc pin_arrival {iterm} {
  estimate_parasitics -placement
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc attach_macro_clocks {pins} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::macro_clock_buffer]
  set report {}
  foreach pin $pins {
    # clock nets are named after their ports and clocks
    lassign $pin iterm clock
    set target [mean_register_arrival $clock]
    lassign [$iterm getAvgXY] found x y

    # the buffer stands at the pin and drives it alone
    set inst [$iterm getInst]
    set name "[$inst getName].[[$iterm getMTerm] getName]_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isOutputSignal]} {
        $buffer_pin connect $net
      } elseif {[$buffer_pin isInputSignal]} {
        set buffer_input $buffer_pin
      }
    }
    $iterm connect $net

    # feeds tried: the tree nets whose drivers stand nearest the pin
    set ranked {}
    foreach entry [tree_nets [$block findNet $clock]] {
      lassign $entry feed driver
      lassign [$driver getLocation] driver_x driver_y
      lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $feed]
    }
    set best ""
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$::macro_clock_feeds - 1}]] {
      set feed [lindex $entry 1]
      $buffer_input connect $feed
      set miss [expr {[pin_arrival $iterm] - $target}]
      if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
        set best [list $miss $feed]
      }
      $buffer_input disconnect
    }
    lassign $best miss feed
    $buffer_input connect $feed

    # a pin that still comes early gets buffers in front of its own, one at a time,
    # as long as each brings the arrival nearer the mean
    set chain_input $buffer_input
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
    lappend report [format "%s: fed from %s through %d more buffers, %+.1f ps from the registers' mean of %.1f ps" \
      [$inst getName]/[[$iterm getMTerm] getName] [$feed getName] $stages $miss $target]
  }
  return $report
}
