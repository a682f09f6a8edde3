# The hand-off SDCs against the project's, by worst setup and hold slack overall and by port group
# for each mode and corner on the hand-off netlist and SPEF, within 1 ps. From the project's root:
#   HANDOFF_VIEWS=build/cde_slice/views HANDOFF_LEF="..." HANDOFF_LIBERTY_SS="..." HANDOFF_LIBERTY_FF="..."
#   HANDOFF_LIBERTY_SHIFT_SS="..." HANDOFF_LIBERTY_SHIFT_FF="..." HANDOFF_MACRO_LIBERTY="..."
#   HANDOFF_SIGNOFF_REPORT=build/signoff/cde_slice/report.json HANDOFF_LOGS=FOLDER \
#   openroad -no_init -exit checks/handoff_sdc.tcl
# HANDOFF_CASES narrows the cases (default "func:SS func:FF shift:SS shift:FF").
# Shift cases read HANDOFF_LIBERTY_SHIFT_*, whose clock gates pass the clock with the test enable held
# (flow/icg_liberty.py says why): the kit's own Liberty leaves the gated registers without a clock there.
# Every register clock pin must have a clock in every case, and the project's worst shift setup and hold
# must match the sign-off's figures in HANDOFF_SIGNOFF_REPORT within the tolerances below.
# Each side of each case is timed in a session of its own, two at a time, so that no constraint of one
# side stays behind for the other. This session only starts them and compares what they print.
# It runs in openroad, not sta, since the LEF views tell the sign-off's helper which cells are macros.

set design cde_slice
set tolerance 1.0
# against the sign-off's figures (ps). The sign-off extracts its own parasitics, while this check reads the
# flow's SPEF, which in 1.0 holds 12% more wire capacitance (35.4 pF against 31.6 pF at SS), so a long setup
# path comes out slower here: functional setup at SS 3.9 ps and shift setup at SS 5.1 ps on release 1.0
# (run record 11), and 12.2 ps on release 1.1's worst shift path, a crossing whose select net has 34 loads
# (run record 12). 15 ps is a quarter over the largest. A hold path's launch and capture share most of the
# clock tree and move together (0.4 ps apart at most), so hold is held within 2 ps.
set signoff_tolerance {setup 15.0 hold 2.0}
set threads 2
set sessions 2
set timeout_s 1800

# groups: name, the side of the path that the ports take, and their patterns
set groups {
  all        none {}
  reg_to_reg none {}
  in_*       from in_*
  cfg_*_in   from cfg_*
  scan_in*   from scan_in*
  scan_en    from scan_en
  rst_n      from rst_n
  out_*      to   out_*
  cfg_*_out  to   cfg_*
  scan_out*  to   scan_out*
}
# groups that the project's constraints leave without a path, with the reason, on both sides alike
set empty_by_design {
  {scan_en setup} "scan_en is held constant by case analysis in both modes"
  {scan_en hold}  "scan_en is held constant by case analysis in both modes"
  {rst_n hold}    "rst_n has a false path for hold"
}

proc fail_now {message} {
  puts "error: $message"
  puts "FAIL handoff_sdc"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "set $name"
  }
  return $::env($name)
}

proc need_file {file} {
  if {![file isfile $file]} {
    error "missing file $file"
  }
  return $file
}

# one side of one case: prints "ports", "group" and "constant" lines, then "end"
proc measure {} {
  global design groups
  set mode [need_env HANDOFF_QA_MODE]
  set corner [need_env HANDOFF_QA_CORNER]
  set side [need_env HANDOFF_QA_SIDE]
  set views [need_env HANDOFF_VIEWS]
  if {[info commands ::ord::get_db] eq ""} {
    error "run in openroad, whose database tells the helper which cells are macros"
  }
  foreach file [need_env HANDOFF_LEF] {
    read_lef [need_file $file]
  }
  set cells [need_env [expr {$mode eq "shift" ? "HANDOFF_LIBERTY_SHIFT_$corner" : "HANDOFF_LIBERTY_$corner"}]]
  foreach file [concat $cells [need_env HANDOFF_MACRO_LIBERTY]] {
    read_liberty [need_file $file]
  }
  read_verilog [need_file $views/$design.v]
  link_design $design
  read_spef [need_file $views/${design}_$corner.spef]

  # the project's constraints as the sign-off reads them, or the hand-off file alone
  if {$side eq "project"} {
    set ::clock_tree_built 1
    set sdc [need_file constraints/${design}_$mode.sdc]
  } else {
    set sdc [need_file $views/${design}_${mode}_$corner.sdc]
  }
  # the timer's messages go to text, and an error that stops the file comes back as the result
  set stopped [with_output_to_variable text [list read_sdc $sdc]]
  if {$stopped ne ""} {
    error "reading $sdc: $stopped"
  }
  foreach line [split $text \n] {
    if {[regexp {^(\[WARNING|\[ERROR|Warning|Error)} $line]} {
      puts "sdc_message $line"
    }
  }
  puts "read $sdc"

  foreach {name kind pattern} $groups {
    set ports {}
    if {$kind eq "from"} {
      set ports [lsearch -all -inline -glob [lmap port [all_inputs] {get_full_name $port}] $pattern]
    } elseif {$kind eq "to"} {
      set ports [lsearch -all -inline -glob [lmap port [all_outputs] {get_full_name $port}] $pattern]
    }
    if {$kind ne "none"} {
      puts "ports $name [llength $ports]"
      if {![llength $ports]} {
        continue
      }
    }
    switch -- $kind {
      none {
        set where [expr {$name eq "reg_to_reg" ? [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] : {}}]
      }
      from { set where [list -from [get_ports $ports]] }
      to { set where [list -to [get_ports $ports]] }
    }
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$where] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts "group $name $check [expr {$worst eq "" ? "none" : $worst}]"
    }
  }
  foreach port [all_inputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    puts "constant [get_full_name $port] $value"
  }
  # registers that no clock reaches are timed by neither side, so their count is shown
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      incr unclocked
    }
  }
  puts "unclocked [llength [all_registers -clock_pins]] $unclocked"
  puts "end"
}

# the driver: starts the sessions, two at a time, and compares their lines
proc start_next {} {
  global queue running logs threads
  while {[llength $running] < $::sessions && [llength $queue]} {
    set job [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $job mode corner side
    set ::env(HANDOFF_QA_MODE) $mode
    set ::env(HANDOFF_QA_CORNER) $corner
    set ::env(HANDOFF_QA_SIDE) $side
    set log [file join $logs ${mode}_${corner}_$side.log]
    set pipe [open |[list openroad -no_init -no_splash -threads $threads -exit [info script] 2>@1] r]
    fconfigure $pipe -blocking 0
    set ::output($job) ""
    set ::log($job) $log
    fileevent $pipe readable [list collect $pipe $job]
    set ::pids($job) [pid $pipe]
    lappend running $job
    puts "started $mode $corner $side, log $log"
  }
  if {![llength $running]} {
    set ::finished 1
  }
}

proc collect {pipe job} {
  append ::output($job) [read $pipe]
  if {![eof $pipe]} {
    return
  }
  fconfigure $pipe -blocking 1
  set ::status($job) [expr {[catch {close $pipe} message] ? "exit: $message" : "ok"}]
  set stream [open $::log($job) w]
  puts -nonewline $stream $::output($job)
  close $stream
  set ::running [lsearch -all -inline -exact -not $::running $job]
  start_next
}

# a session's results as a dict, or an error naming what is missing or unread
proc results {job} {
  global groups
  if {$::status($job) ne "ok"} {
    set said [lsearch -all -inline -regexp [split $::output($job) \n] {^error: }]
    error "the session ended with an error, see $::log($job)[expr {[llength $said] ? ": [lindex $said end]" : ""}]"
  }
  set found {}
  set ended 0
  foreach line [split $::output($job) \n] {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
      group {
        if {[llength $words] != 4 || [lindex $words 2] ni {setup hold}
            || ([lindex $words 3] ne "none" && ![string is double -strict [lindex $words 3]])} {
          error "unread line: $line"
        }
        dict set found group [lindex $words 1] [lindex $words 2] [lindex $words 3]
      }
      ports {
        if {[llength $words] != 3 || ![string is integer -strict [lindex $words 2]]} {
          error "unread line: $line"
        }
        dict set found ports [lindex $words 1] [lindex $words 2]
      }
      constant {
        if {[llength $words] != 3} {
          error "unread line: $line"
        }
        dict set found constant [lindex $words 1] [lindex $words 2]
      }
      unclocked {
        if {[llength $words] != 3 || ![string is integer -strict [lindex $words 1]]
            || ![string is integer -strict [lindex $words 2]]} {
          error "unread line: $line"
        }
        dict set found unclocked [lrange $words 1 2]
      }
      sdc_message {
        dict lappend found messages [string range [string trim $line] 12 end]
      }
      end {
        set ended 1
      }
    }
  }
  if {!$ended || ![dict exists $found unclocked] || ![dict exists $found constant]} {
    error "the session did not reach its end, see $::log($job)"
  }
  foreach {name kind pattern} $groups {
    if {$kind ne "none" && (![dict exists $found ports $name] || [dict get $found ports $name] == 0)} {
      error "no port matches $pattern for group $name"
    }
    foreach check {setup hold} {
      if {![dict exists $found group $name $check]} {
        error "no $check line for group $name"
      }
    }
  }
  return $found
}

proc compare {mode corner} {
  global groups empty_by_design tolerance
  set failures 0
  foreach side {project handoff} {
    if {[catch {results [list $mode $corner $side]} found]} {
      puts "fail  $mode $corner $side: $found"
      return 1
    }
    set result($side) $found
  }
  # the hand-off file must read without a message, while the project's may warn as the sign-off sees it
  if {[dict exists $result(handoff) messages]} {
    foreach message [dict get $result(handoff) messages] {
      puts "fail  $mode $corner reading the hand-off SDC: $message"
      incr failures
    }
  }
  foreach {name kind pattern} $groups {
    foreach check {setup hold} {
      set project [dict get $result(project) group $name $check]
      set handoff [dict get $result(handoff) group $name $check]
      set label [format "%-5s %-2s %-10s %-5s" $mode $corner $name $check]
      if {$project eq "none" || $handoff eq "none"} {
        if {$project eq "none" && $handoff eq "none" && [dict exists $empty_by_design [list $name $check]]} {
          puts "ok    $label no path in either: [dict get $empty_by_design [list $name $check]]"
        } else {
          puts "fail  $label project $project, hand-off $handoff: a group without a path"
          incr failures
        }
        continue
      }
      set apart [expr {abs($handoff - $project) < 0.0005 ? 0.0 : $handoff - $project}]
      set verdict [expr {abs($apart) <= $tolerance ? "ok  " : "fail"}]
      if {$verdict ne "ok  "} {
        incr failures
      }
      puts [format "%s  %s project %9.3f ps, hand-off %9.3f ps, apart %7.3f ps" $verdict $label $project $handoff $apart]
    }
  }
  if {[dict get $result(project) constant] ne [dict get $result(handoff) constant]} {
    puts "fail  $mode $corner: the constant inputs differ"
    incr failures
  } else {
    set held [dict filter [dict get $result(project) constant] value {[01]}]
    puts "ok    $mode $corner constant inputs alike: [expr {[dict size $held] ? $held : "none"}]"
  }
  # a register without a clock is timed by neither side, so every one must have a clock
  lassign [dict get $result(project) unclocked] pins project
  lassign [dict get $result(handoff) unclocked] handoff_pins handoff
  if {$project || $handoff || $pins != $handoff_pins || !$pins} {
    puts "fail  $mode $corner register clock pins with a clock: project [expr {$pins - $project}] of $pins,\
      hand-off [expr {$handoff_pins - $handoff}] of $handoff_pins"
    incr failures
  } else {
    puts "ok    $mode $corner register clock pins with a clock: $pins of $pins on both sides"
  }
  # the project's constraints are the sign-off's, so its worst slack is held to the sign-off's figure
  if {$mode eq "shift"} {
    foreach check {setup hold} {
      set ours [dict get $result(project) group all $check]
      set theirs [expr {1000.0 * [dict get $::signoff $check $corner]}]
      set limit [dict get $::signoff_tolerance $check]
      set label [format "%-5s %-2s %-5s" $mode $corner $check]
      if {$ours eq "none"} {
        puts "fail  $label no path here, sign-off [format %.3f $theirs] ps"
        incr failures
        continue
      }
      set apart [expr {$ours - $theirs}]
      set verdict [expr {abs($apart) <= $limit ? "ok  " : "fail"}]
      if {$verdict ne "ok  "} {
        incr failures
      }
      puts [format "%s  %s against the sign-off: here %9.3f ps, sign-off %9.3f ps, apart %7.3f ps (within %.1f)" \
        $verdict $label $ours $theirs $apart $limit]
    }
  }
  return $failures
}

# the sign-off's worst shift setup and hold slack (ns) at each corner of the cases, from its report.json
proc signoff_figures {cases} {
  if {![llength [lsearch -all -glob $cases shift:*]]} {
    return {}
  }
  package require json
  set file [need_file [need_env HANDOFF_SIGNOFF_REPORT]]
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[catch {json::json2dict $text} report]} {
    error "unread sign-off report $file: $report"
  }
  if {![dict exists $report top] || [dict get $report top] ne $::design} {
    error "the sign-off report $file is not of $::design"
  }
  set found {}
  foreach case $cases {
    lassign [split $case :] mode corner
    if {$mode ne "shift"} {
      continue
    }
    foreach check {setup hold} {
      set name ${check}_slack_shift_${corner}_ns
      if {![dict exists $report figures $name] || ![string is double -strict [dict get $report figures $name]]} {
        error "the sign-off report $file has no figure $name"
      }
      dict set found $check $corner [dict get $report figures $name]
    }
  }
  puts "sign-off report $file, verdict [expr {[dict exists $report verdict] ? [dict get $report verdict] : "none"}]"
  return $found
}

if {[info exists ::env(HANDOFF_QA_SIDE)]} {
  if {[catch measure message]} {
    puts "error: $message"
    exit 1
  }
  exit 0
}

if {[catch {
  need_env HANDOFF_VIEWS
  need_env HANDOFF_LEF
  need_env HANDOFF_MACRO_LIBERTY
  set logs [need_env HANDOFF_LOGS]
  if {[auto_execok openroad] eq ""} {
    fail_now "openroad is not on PATH"
  }
  set cases {func:SS func:FF shift:SS shift:FF}
  if {[info exists ::env(HANDOFF_CASES)]} {
    set cases $::env(HANDOFF_CASES)
  }
  file mkdir $logs
  set queue {}
  foreach case $cases {
    lassign [split $case :] mode corner
    if {$mode ni {func shift} || $corner ni {SS FF}} {
      fail_now "unknown case $case"
    }
    need_env [expr {$mode eq "shift" ? "HANDOFF_LIBERTY_SHIFT_$corner" : "HANDOFF_LIBERTY_$corner"}]
    foreach side {project handoff} {
      lappend queue [list $mode $corner $side]
    }
  }
  if {![llength $queue]} {
    fail_now "no case to check"
  }
  set signoff [signoff_figures $cases]
  set running {}
  set finished 0
  after [expr {$timeout_s * 1000}] {set ::finished timeout}
  start_next
  vwait ::finished
  if {$finished eq "timeout"} {
    foreach job $running {
      catch {exec kill {*}$::pids($job)}
    }
    fail_now "the sessions took over $timeout_s s"
  }
  set failures 0
  foreach case $cases {
    lassign [split $case :] mode corner
    incr failures [compare $mode $corner]
  }
} message]} {
  fail_now $message
}
if {$failures} {
  puts "FAIL handoff_sdc"
  exit 1
}
puts "PASS handoff_sdc"
exit 0
