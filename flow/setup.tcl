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
foreach vt $vt_names {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120} {
    set pattern [string map [list * ${vt}_${corner}_nldm] $group]
    read_liberty [glob $lib_dir/asap7sc7p5t_$pattern.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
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

# die, core and utilization: cells, taps and macros over the core
proc report_outline {file_name {flop_count ""}} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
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
