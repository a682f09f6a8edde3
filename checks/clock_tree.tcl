# run from the project's root: CHECK_DEF=DEF openroad -no_init -exit checks/clock_tree.tcl
# (CHECK_SDC is optional; CHECK_SPEF gives extracted wires, else wires are estimated from placement;
# CHECK_CORNER is SS, TT or FF, SS by default)

# the tree's nominal spread at each clock's registers, as a share of its period:
# with it every register lies within the band that sign-off gives port registers about the mean
set skew_share 0.05
set corner SS
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
}

proc fail {message} {
  puts "error: $message"
  puts "FAIL clock_tree"
  exit 1
}

proc check {} {
  global skew_share corner
  if {![info exists ::env(CHECK_DEF)] || ![file isfile $::env(CHECK_DEF)]} {
    fail "set CHECK_DEF to a DEF after clock tree synthesis"
  }
  set sdc constraints/cde_slice_func.sdc
  if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
  }
  if {![file isfile $sdc]} {
    fail "no constraints at $sdc"
  }
  set platform $::env(FLOW_HOME)/platforms/asap7

  # technology, cells and register files
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [glob $platform/lef/fakeregfile_*.lef] {
    read_lef $lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  foreach lib [glob $platform/lib/NLDM/fakeregfile_*.lib] {
    read_liberty $lib
  }

  read_def $::env(CHECK_DEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  source $platform/setRC.tcl
  if {[info exists ::env(CHECK_SPEF)]} {
    if {![file isfile $::env(CHECK_SPEF)]} {
      fail "no parasitics at $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    puts "wires: extracted, $::env(CHECK_SPEF)"
  } else {
    estimate_parasitics -placement
    puts "wires: estimated from placement"
  }

  set failures 0
  set clocks {}
  foreach clock [get_clocks *] {
    set name [get_name $clock]

    # a built tree: the clock port drives no register's clock pin itself
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock $name has no port or no net"
    }
    set direct 0
    foreach pin [get_pins -of_objects [get_nets [[$bterm getNet] getName]]] {
      if {[get_property $pin is_register_clock]} {
        incr direct
      }
    }
    if {$direct > 1} {
      puts "fail: $name drives $direct register clock pins straight from its port: no tree was built"
      incr failures
      continue
    }
    dict set clocks $name [get_property $clock period]
  }

  # arrival at every register and register-file clock pin, without the derates, which gives the
  # tree's own spread; clock gates' own clock pins sit upstream of their branches and are left out
  unset_timing_derate
  set sinks {}
  foreach pin [get_pins -hierarchical *] {
    set direction [get_property $pin direction]
    if {$direction ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    set is_macro [expr {[string match fakeregfile_* $master] && $name in {rclk wclk}}]
    if {!$is_macro && ![get_property $pin is_register_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] [list $arrival $is_macro [get_full_name $pin]]
    }
  }
  dict for {name period} $clocks {
    if {![dict exists $sinks $name]} {
      puts "fail: no clock pin of $name has an arrival"
      incr failures
      continue
    }
    set flops {}
    set all {}
    set macro_pins {}
    foreach sink [dict get $sinks $name] {
      lassign $sink arrival is_macro pin
      lappend all $arrival
      if {$is_macro} {
        lappend macro_pins [format "%s %.1f" $pin $arrival]
      } else {
        lappend flops $arrival
      }
    }
    set all [lsort -real $all]
    set low [lindex $all 0]
    set high [lindex $all end]
    set skew [expr {$high - $low}]
    set limit [expr {$skew_share * $period}]
    if {[llength $flops] > 0} {
      set flops [lsort -real $flops]
      puts [format "%s at %s: %d register clock pins from %.1f to %.1f ps, mean %.1f ps (spread %.1f ps)" \
        $name $corner [llength $flops] [lindex $flops 0] [lindex $flops end] \
        [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [expr {[lindex $flops end] - [lindex $flops 0]}]]
    }
    foreach macro_pin $macro_pins {
      puts "  register file clock pin $macro_pin ps"
    }
    puts [format "%s: insertion %.1f to %.1f ps, skew %.1f ps over every sink (limit %.1f ps)" $name $low $high $skew $limit]
    if {$skew > $limit} {
      puts [format "fail: %s skew %.1f ps is over %.1f ps" $name $skew $limit]
      incr failures
    }
  }
  if {$failures} {
    puts "FAIL clock_tree"
    exit 1
  }
  puts "PASS clock_tree"
}

if {[catch check message]} {
  fail $message
}
exit 0
