# every port is placed here; one that no rule takes stops the flow
proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bus_bits {bus high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc on_track {value layer_name axis} {
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne $layer_name} {
      continue
    }
    set start [lindex [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] 0]
    set pitch [lindex [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] 2]
    set offset [expr {$start / double($::dbu)}]
    set step [expr {$pitch / double($::dbu)}]
    return [expr {$offset + round(($value - $offset) / $step) * $step}]
  }
  error "no tracks on $layer_name"
}

# south edge, west to east, in the spine's order: input lane s then output lane s
set south [list in_valid in_sob]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend south {*}[bus_bits in_data [expr {16 * $lane + 15}] [expr {16 * $lane}]]
  lappend south {*}[bus_bits out_data [expr {16 * $lane + 15}] [expr {16 * $lane}]]
}
lappend south out_valid

set placed {}
set step [expr {($core_urx - $core_llx) / [llength $south]}]
set index 0
foreach name $south {
  if {[$block findBTerm $name] eq "NULL"} {
    error "port $name is missing"
  }
  set x [on_track [expr {$core_llx + ($index + 0.5) * $step}] $pin_layer_south x]
  place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
  lappend placed $name
  incr index
}

# west edge, south to north
set west_groups [dict create \
  reset_scan [concat [ports_matching rst_n] [ports_matching scan_en] [ports_matching scan_in*] [ports_matching scan_out*]] \
  clocks [ports_matching clk_*] \
  config [concat [ports_matching cfg_req] [ports_matching cfg_we] [ports_matching cfg_addr*] \
    [ports_matching cfg_wdata*] [ports_matching cfg_ack] [ports_matching cfg_rdata*]]]
foreach band $west_pin_bands {
  lassign $band group low high
  set names [dict get $west_groups $group]
  set bottom [expr {$core_lly + $low * ($core_ury - $core_lly)}]
  set step [expr {($high - $low) * ($core_ury - $core_lly) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [on_track [expr {$bottom + ($index + 0.5) * $step}] $pin_layer_west y]
    place_pin -pin_name $name -layer $pin_layer_west -location [list 0 $y] -force_to_die_boundary
    lappend placed $name
    incr index
  }
}

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no side"
  }
}
puts "pins: [llength $south] south, [expr {[llength $placed] - [llength $south]}] west"
