source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

# technology and cells
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}

# the standard cells come first, so times are in ps and loads in fF
proc read_libraries {tag args} {
  foreach vt $::vt_names {
    foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120} {
      set pattern [string map [list * ${vt}_${tag}_nldm] $group]
      read_liberty {*}$args [glob $::lib_dir/asap7sc7p5t_$pattern.lib.gz]
    }
    read_liberty {*}$args $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # the register files have one typical view, which serves both corners
  foreach macro $::macro_masters {
    read_liberty {*}$args $::lib_dir/$macro.lib
  }
}

# stages from the clock tree on set both_corners before they source this file,
# and the views name the one corner of their session in view_corner
if {[info exists view_corner]} {
  read_libraries [dict get $timing_corners $view_corner]
} elseif {[info exists both_corners] && $both_corners} {
  define_corners {*}[dict keys $timing_corners]
  dict for {name tag} $timing_corners {
    read_libraries $tag -corner $name
  }
} else {
  read_libraries $corner
}

# synthesis chooses each cell's threshold voltage for the Vt mix; sizing keeps it
proc keep_thresholds {} {
  set_opt_config -keep_sizing_vt 1
}

proc load_design {db_or_netlist} {
  if {[file extension $db_or_netlist] eq ".odb"} {
    read_db $db_or_netlist
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  } else {
    read_verilog $db_or_netlist
    link_design $::design
  }
  keep_thresholds
}

# scan_en free (1) times shift paths with the rest; held (0) times the functional mode alone
proc read_constraints {file_name scan_en_free} {
  set ::cde_scan_en_free $scan_en_free
  read_sdc $file_name
}

# from the clock tree on, scan_en stays free, so that the scan flops' SI checks, which hold only
# while SE is high, are timed and repaired for hold, and its buffer tree is kept. The sign-off holds
# scan_en constant in both modes, so its own paths are never timed there, and the flow leaves them out too.
proc read_flow_constraints {} {
  read_constraints $::env(SDC) 1
  set_false_path -from [get_ports $::scan_enable_port]
}

proc set_parasitics_model {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc find_macros_by_query {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# cells made since the last stage (scan flops, buffers) join the supply nets first
proc write_stage {name} {
  global_connect
  set results $::env(RESULTS_DIR)
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
}

# die, core and utilization: cells, taps and macros over the core; fill counts for nothing
proc report_outline {file_name {flop_count ""}} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getName] eq $::tap_master} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
  set report [open $file_name w]
  puts $report [format "die %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  puts $report [format "core %.3f x %.3f um at (%.3f %.3f), %.1f um2, aspect %.3f" \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    $core_area [expr {double([$core dx]) / [$core dy]}]]
  puts $report [format "cells %.1f um2, taps %.1f um2, macros %.1f um2" $cells $taps $macros]
  if {$flop_count ne ""} {
    puts $report "flops swapped to scan flops: $flop_count"
  }
  puts $report [format "utilization %.2f %% (target at the floorplan %.1f %%)" \
    [expr {100.0 * ($cells + $taps + $macros) / $core_area}] [expr {100.0 * $::core_utilization}]]
  close $report
  puts [exec cat $file_name]
}

# the scan enable tree: buffers and inverters behind the port, and the largest fanout of one net
proc report_scan_enable {file_name} {
  set nets [list [[[ord::get_db_block] findBTerm $::scan_enable_port] getNet]]
  set buffers 0
  set largest 0
  set scan_enable_pins 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          incr buffers
          lappend next [[lindex $outputs 0] getNet]
        } else {
          incr scan_enable_pins
        }
      }
      set largest [expr {max($largest, $loads)}]
    }
    set nets $next
  }
  set tree [open $file_name w]
  puts $tree "$::scan_enable_port: $scan_enable_pins pins behind $buffers buffers and inverters, largest fanout $largest"
  close $tree
  puts [exec cat $file_name]
}
