# Writes a hand-off SDC that stands alone, for one mode and one corner, in openroad:
#   HANDOFF_SOURCE=constraints/cde_slice_func.sdc HANDOFF_CORNER=SS HANDOFF_LEF="TECH CELLS... MACROS..."
#   HANDOFF_LIBERTY="CELLS... MACROS..." HANDOFF_NETLIST=6_final.v HANDOFF_SPEF=cde_slice_SS.spef HANDOFF_TOP=cde_slice
#   HANDOFF_OUT=cde_slice_func_SS.sdc openroad -no_init -exit flow/handoff_sdc.tcl
# The project's SDC is read twice. The timer reads it as the sign-off does, which fixes each clock's
# reference register and its arrival. A second interpreter runs it with every SDC command recorded
# and every object query kept as text, so the file keeps the SDC's order, patterns and comments.
# Port delays become plain numbers that count from the clock's edge at its port. OpenSTA adds the
# reference pin's late arrival to a -max delay and its early arrival to a -min one, and on an output
# moves the required time by the same arrival, so an input takes the budget plus the arrival and an
# output the budget less it. One session serves one corner, since with two loaded the mean mixes them.
# The LEF views tell the sign-off's helper which cells are macros, whose clock pins it leaves out of the
# mean; sta alone has no LEF and would count the register files in.

proc fail {message} {
  puts stderr "error: handoff_sdc: $message"
  exit 1
}

foreach name {HANDOFF_SOURCE HANDOFF_CORNER HANDOFF_LEF HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_OUT HANDOFF_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
if {[info commands ::ord::get_db] eq ""} {
  fail "run in openroad, whose database tells the helper which cells are macros"
}
set source_sdc $::env(HANDOFF_SOURCE)
set corner $::env(HANDOFF_CORNER)
set out_file $::env(HANDOFF_OUT)
foreach file [concat $::env(HANDOFF_LEF) $::env(HANDOFF_LIBERTY) [list $source_sdc $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)]] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
# the one file that the SDC may source, the sign-off's helper
set helper /opt/signoff/sdc.tcl
# SDC commands that the recorder copies. Any other command that is not Tcl's own stops the run.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_timing_derate set_driving_cell set_input_transition
  set_load set_case_analysis set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path
}
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers}

# the layout at this corner
foreach file $::env(HANDOFF_LEF) {
  read_lef $file
}
foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# the project's constraints as the timer applies them
set ::clock_tree_built 1
if {[catch {read_sdc $source_sdc} message]} {
  fail "the timer could not read $source_sdc: $message"
}

# each clock's reference register, as the timer holds it
close [file tempfile timer_sdc handoff_sdc.sdc]
write_sdc -no_timestamp $timer_sdc
set references {}
set stream [open $timer_sdc]
foreach line [split [read $stream] \n] {
  if {![string match {set_*put_delay *} $line] || ![string match *-reference_pin* $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    fail "unread line of write_sdc: $line"
  }
  dict set references $clock $pin 1
}
close $stream
file delete $timer_sdc
if {![dict size $references]} {
  fail "no port delay of $source_sdc has a reference pin: is the clock tree in the netlist?"
}
set arrivals {}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    fail "$clock counts from several reference pins: [dict keys $pins]"
  }
  set name [lindex [dict keys $pins] 0]
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    fail "reference pin $name not found"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  # a pin that no clock reaches reads as INF, which Tcl takes for a number
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
    fail "no clock arrival at $name"
  }
  dict set arrivals $clock [dict create pin $name late $late early $early]
}

# the same SDC in a recorder, where an object query returns its own text after a \x01 mark
set recorder [interp create]
$recorder eval {
  set ::clock_tree_built 1
  set ::calls {}
  rename source source_file
  proc record {command words} {
    set line ""
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::sdc_file} {
        set line [dict get $frame line]
        break
      }
    }
    if {$line eq ""} {
      error "$command called from no line of $::sdc_file"
    }
    lappend ::calls [list $line $command $words]
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin \x01reference:$clock]
  }
  proc mean_clock_arrival {args} {
    error "mean_clock_arrival gives a number that the hand-off would have to carry: use at_mean_arrival"
  }
  proc unknown {command args} {
    error "the recorder does not know $command"
  }
}
$recorder eval [list set ::sdc_file [file normalize $source_sdc]]
$recorder eval [list proc source {file} [format {
  if {$file ne "%s"} { error "the SDC sources $file, which the hand-off would lack" }
} $helper]]
foreach command $sdc_commands {
  $recorder eval [list proc $command {args} "record $command \$args"]
}
$recorder eval {
  proc query_text {query args} {
    return "\x01\[[join [list $query {*}[lmap word $args {list $word}]]]\]"
  }
}
foreach query $object_queries {
  $recorder eval [list proc $query {args} "query_text $query {*}\$args"]
}
if {[catch {$recorder eval [list source_file [file normalize $source_sdc]]} message]} {
  fail "recording $source_sdc: $message"
}
set calls [$recorder eval {set ::calls}]
interp delete $recorder

# a word as the SDC writes it: an object query bare, anything else as one Tcl word
proc sdc_word {word} {
  if {[string index $word 0] eq "\x01"} {
    set text [string range $word 1 end]
    if {[string first \x01 $text] >= 0} {
      fail "a word joins several object queries: [string map {\x01 {}} $word]"
    }
    return $text
  }
  if {[string first \x01 $word] >= 0} {
    fail "an object query inside a word: [string map {\x01 {}} $word]"
  }
  return [list $word]
}

# a port delay against a reference pin, as one line for each of -max and -min with the arrival added in
proc port_delay {command words} {
  global arrivals
  set kept {}
  set clock ""
  set reference ""
  set sides {}
  set positional {}
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr at]]
        lappend kept -clock $clock
      }
      -reference_pin {
        set reference [lindex $words [incr at]]
      }
      -max - -min {
        lappend sides $word
      }
      -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {
        fail "$command $word with a reference pin is not converted"
      }
      -add_delay {
        lappend kept $word
      }
      default {
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
    fail "unread $command: $words"
  }
  if {$reference ne "\x01reference:$clock" || ![dict exists $arrivals $clock]} {
    fail "$command counts from $reference, which the timer did not give for $clock"
  }
  lassign $positional budget objects
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set arrival [dict get $arrivals $clock [expr {$side eq "-max" ? "late" : "early"}]]
    set delay [format %.3f [expr {$budget + $sign * $arrival}]]
    lappend lines [join [list $command {*}[lmap word $kept {sdc_word $word}] $side $delay [sdc_word $objects]]]
  }
  return $lines
}

# the SDC's lines, each with the commands that it called
set by_line {}
foreach call $calls {
  lassign $call line command words
  if {$command in {set_input_delay set_output_delay} && [lsearch -exact $words -reference_pin] >= 0} {
    set lines [port_delay $command $words]
  } else {
    set lines [list [join [list $command {*}[lmap word $words {sdc_word $word}]]]]
  }
  dict lappend by_line $line {*}$lines
}

# comments stay beside their commands. A block that only reaches the helper loses its comments,
# which the header replaces, and so does a comment line that names a variable of the flow.
set stream [open $source_sdc]
set source_lines [split [string trimright [read $stream] \n] \n]
close $stream
set flow_variables [lsort -unique [regexp -all -inline -- {info exists ::\w+} [join $source_lines \n]]]
set flow_variables [lmap phrase $flow_variables {string range [lindex $phrase 2] 2 end}]
set blocks {}
set block {}
set number 0
foreach text $source_lines {
  incr number
  if {[string trim $text] eq ""} {
    if {[llength $block]} { lappend blocks $block }
    set block {}
  } else {
    lappend block [list $number $text]
  }
}
if {[llength $block]} { lappend blocks $block }

set body {}
foreach block $blocks {
  set emitted 0
  set helper_block 0
  foreach entry $block {
    lassign $entry number text
    if {[dict exists $by_line $number]} { set emitted 1 }
    if {[regexp {^\s*source\s} $text] || [string match *at_mean_arrival* $text]} { set helper_block 1 }
  }
  if {$helper_block && !$emitted} {
    continue
  }
  # an indented comment stands inside a branch, and stays only where a command of that branch was called
  set lines {}
  set pending {}
  set pending_indented 0
  set after_code 0
  foreach entry $block {
    lassign $entry number text
    set trimmed [string trim $text]
    if {[string index $trimmed 0] eq "#"} {
      set named 0
      foreach name $flow_variables {
        if {[string match *$name* $trimmed]} { set named 1 }
      }
      if {$named} {
        continue
      }
      if {$after_code} {
        if {!$pending_indented} { lappend lines {*}$pending }
        set pending {}
        set after_code 0
      }
      if {![llength $pending]} { set pending_indented [expr {$trimmed ne $text}] }
      lappend pending $trimmed
      continue
    }
    set after_code 1
    if {[dict exists $by_line $number]} {
      lappend lines {*}$pending {*}[dict get $by_line $number]
      set pending {}
    } elseif {!$pending_indented} {
      lappend lines {*}$pending
      set pending {}
    }
  }
  if {!$pending_indented} {
    lappend lines {*}$pending
  }
  if {[llength $lines]} {
    lappend body [join $lines \n]
  }
}

# header: what made the file, and the arrivals in it, clocks in the SDC's order
set clocks {}
foreach call $calls {
  lassign $call line command words
  set at [lsearch -exact $words -name]
  if {$command eq "create_clock" && $at >= 0 && [dict exists $arrivals [lindex $words $at+1]]} {
    lappend clocks [lindex $words $at+1]
  }
}
if {[lsort $clocks] ne [lsort [dict keys $arrivals]]} {
  fail "the clocks with arrivals, [dict keys $arrivals], are not those that the SDC creates by name, $clocks"
}
set made "# generated by flow/handoff_sdc.tcl from $source_sdc on the final netlist and its $corner parasitics,\
  with the clock arrivals"
foreach clock $clocks {
  append made [format " %s %.3f ps late and %.3f ps early," $clock \
    [dict get $arrivals $clock late] [dict get $arrivals $clock early]]
}
set header [list [string trimright $made ","]]
lappend header "# each arrival is that of the clock's register nearest its mean arrival at $corner, as the timer found it"
foreach clock $clocks {
  lappend header "#   $clock [dict get $arrivals $clock pin]"
}
lappend header "# each port delay counts from the clock's edge at its port. An input's delay is its budget plus the arrival"
lappend header "# and an output's its budget less the arrival, the late arrival for -max and the early one for -min."
lappend header "# the clocks are propagated through the block's own tree, as the delays assume"

set stream [open $out_file.new w]
puts $stream [join $header \n]
puts $stream [join $body \n\n]
close $stream
file rename -force $out_file.new $out_file
puts "handoff_sdc: wrote $out_file"
foreach clock $clocks {
  puts [format "handoff_sdc: %s %s %s late %.3f ps early %.3f ps" $corner $clock [dict get $arrivals $clock pin] \
    [dict get $arrivals $clock late] [dict get $arrivals $clock early]]
}
