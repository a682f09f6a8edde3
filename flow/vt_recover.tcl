set both_corners 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] vt_twins.tcl]
source [file join [file dirname [info script]] vt_timing.tcl]

load_design $::env(DB)
set ::clock_tree_built 1
read_flow_constraints
set_parasitics_model
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# timing on extracted wires, as in the final stage; this session writes no database,
# since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_3_vt_recover.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_vt_recover.spef
}

proc swap {insts} {
  foreach inst $insts {
    set name [$inst getName]
    dict set ::original $name [$inst getMaster]
    $inst swapMaster [dict get $::twin_of [[$inst getMaster] getName]]
  }
}

proc undo {insts} {
  foreach inst $insts {
    $inst swapMaster [dict get $::original [$inst getName]]
    dict unset ::original [$inst getName]
  }
}

# cells ranked by setup slack, most first, go over in batches: a batch that holds stays and the next
# is twice as large, one that fails goes back and is halved, and a single cell that fails is kept back
proc recover {insts} {
  set ranked {}
  foreach inst $insts {
    set slack [cell_slack $inst max]
    if {$slack >= $::setup_floor + $::recover_slack_guard} {
      lappend ranked [list $slack $inst]
    }
  }
  set ranked [lmap item [lsort -real -decreasing -index 0 $ranked] {lindex $item 1}]
  set position 0
  set size $::recover_batch
  while {$position < [llength $ranked]} {
    set batch {}
    set index $position
    while {[llength $batch] < $size && $index < [llength $ranked]} {
      set inst [lindex $ranked $index]
      incr index
      if {[cell_slack $inst max] >= $::setup_floor + $::recover_slack_guard} {
        lappend batch $inst
      }
    }
    if {[llength $batch] == 0} {
      set position $index
      continue
    }
    incr ::batches
    swap $batch
    if {[timing_holds]} {
      set position $index
      set size [expr {min(2 * $size, $::recover_batch)}]
    } else {
      undo $batch
      if {[llength $batch] == 1} {
        dict set ::frozen [[lindex $batch 0] getName] 1
        set position $index
      } else {
        set size [expr {max(1, [llength $batch] / 2)}]
      }
    }
  }
  return [llength $ranked]
}

# every LVT and SLVT cell off the clock trees whose twin has its footprint, by flavor
set clock_cells [clock_cells]
set twin_of [dict create]
set unlike {}
set candidates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $clock_cells [$inst getName]]} {
    continue
  }
  if {![dict exists $twin_of [$master getName]]} {
    set twin [vt_twin $master]
    if {$twin ne "" && ![same_footprint $master $twin]} {
      lappend unlike [$master getName]
      set twin ""
    }
    dict set twin_of [$master getName] $twin
  }
  if {[dict get $twin_of [$master getName]] ne ""} {
    regexp {_([A-Z]+)$} [$master getName] -> tag
    dict lappend candidates $tag $inst
  }
}

set setup_start [worst max]
set hold_start [worst min]
set setup_floor [expr {min($setup_margin, $setup_start)}]
set hold_floor [expr {min($hold_margin, $hold_start)}]
set electrical_floor [electrical]
set leakage_start [leakage_mw]
set original [dict create]
set frozen [dict create]
set batches 0
set summary {}
foreach tag $recover_order {
  if {![dict exists $candidates $tag]} {
    continue
  }
  set swapped_before [dict size $original]
  set frozen_before [dict size $frozen]
  set tried [recover [dict get $candidates $tag]]
  lappend summary [format "%s: %d cells, %d with slack to try, %d swapped, %d kept back" $tag \
    [llength [dict get $candidates $tag]] $tried [expr {[dict size $original] - $swapped_before}] \
    [expr {[dict size $frozen] - $frozen_before}]]
  puts [lindex $summary end]
}

# the swaps for the stage that applies them to the routed database
set swaps [open $results/5_3_vt_swaps.txt w]
dict for {name master} $original {
  puts $swaps [list $name [[[$block findInst $name] getMaster] getName]]
}
close $swaps

set report [open $::env(REPORTS_DIR)/vt_recover.txt w]
puts $report [format "clock tree cells left out: %d; swapped to RVT %d, kept back %d, in %d batches" \
  [dict size $clock_cells] [dict size $original] [dict size $frozen] $batches]
puts $report [join $summary \n]
puts $report [format "twins with another footprint: %d %s" [llength $unlike] [join $unlike " "]]
puts $report [format "worst setup %.1f to %.1f ps (floor %.1f), worst hold %.1f to %.1f ps (floor %.1f)" \
  $setup_start [worst max] $setup_floor $hold_start [worst min] $hold_floor]
puts $report [format "slew, capacitance and fanout violations: %s to %s" $electrical_floor [electrical]]
puts $report [format "leakage at SS %.4f to %.4f mW" $leakage_start [leakage_mw]]
close $report
puts [exec cat $::env(REPORTS_DIR)/vt_recover.txt]
if {[llength $unlike] > 0} {
  error "RVT twins with another footprint: [join $unlike { }]"
}
if {![timing_holds]} {
  error "timing fails after the swaps"
}
