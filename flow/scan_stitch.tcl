# chains 0 to 6 take the clk_core flops and chain 7 the clk_cfg flops, each ordered by place.
# A chain ends on a flop that is known from reset on, never on the first stage of a synchronizer,
# whose input comes from the other clock.

source [file join [file dirname [info script]] scan_domains.tcl]
source [file join [file dirname [info script]] scan_reset.tcl]

# order: bands of fixed height from south to north, west to east in even bands and back in odd ones
proc place_order {names} {
  set keyed {}
  set core_bottom [[$::block getCoreArea] yMin]
  set band [expr {round($::scan_band_height * $::dbu)}]
  foreach name $names {
    set box [[dict get $::flop_inst $name] getBBox]
    set row [expr {([$box yMin] - $core_bottom) / $band}]
    set x [expr {($row % 2) ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $row $x $name]
  }
  set order {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend order $item
  }
  set order [lsort -integer -index 0 $order]
  return [lmap item $order {lindex $item 2}]
}

proc split_chains {names count} {
  set chains {}
  set total [llength $names]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    lappend chains [lrange $names $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $chains
}

proc chain_end {name} {
  return [expr {[dict exists $::reset_known $name] && ![first_stage $name]}]
}

# a chain whose last flop can't end it ends on its last flop that can
proc fix_end {chain} {
  if {[chain_end [lindex $chain end]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set name [lindex $chain $index]
    if {[chain_end $name]} {
      return [concat [lreplace $chain $index $index] [list $name]]
    }
  }
  error "chain from [lindex $chain 0] holds no flop that is known from reset on"
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# the tied-low scan output of the RTL gives way to the chain's last flop
proc connect_scan_out {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

proc stitch {index chain} {
  set previous [port_net "scan_in\[$index\]"]
  foreach name $chain {
    set inst [dict get $::flop_inst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  connect_scan_out "scan_out\[$index\]" $previous
}

set core_flops {}
set cfg_flops {}
dict for {name root} $flop_clock {
  if {$root eq $core_clock} {
    lappend core_flops $name
  } else {
    lappend cfg_flops $name
  }
}
set chains [split_chains [place_order $core_flops] $core_chains]
lappend chains [place_order $cfg_flops]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "flops set by reset within %d cycles: %d, known from reset on: %d" \
  $reset_cycles [dict size $reset_round] [dict size $reset_known]]
set lengths {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [fix_end [lindex $chains $index]]
  stitch $index $chain
  set first_stages [llength [lmap name $chain {expr {[first_stage $name] ? 1 : [continue]}}]]
  set last [lindex $chain end]
  puts $report [format "chain %d: %d flops, %s, ends on %s, set by reset at cycle %d (%d synchronizer first stages inside)" \
    $index [llength $chain] [dict get $flop_clock [lindex $chain 0]] $last [dict get $reset_round $last] $first_stages]
  if {$index < $core_chains} {
    lappend lengths [llength $chain]
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts $report [format "clk_core chains: %d to %d flops, spread %.2f %% (limit 5 %%)" $shortest $longest $spread]
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
if {$spread > 5.0} {
  error "clk_core chains differ by more than 5 %"
}
