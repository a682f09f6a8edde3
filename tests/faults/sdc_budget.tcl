# Widens one budget of a hand-off SDC in place, a fault that checks/handoff_sdc.tcl must find.
# Usage:
#   tclsh tests/faults/sdc_budget.tcl FILE [PORTS] [PS]
# The -max input delay on [get_ports PORTS] (default in_*) grows by PS (default 50). It stops
# without a change unless exactly one line matches.

lassign $argv file ports extra
if {$file eq "" || ![file isfile $file]} {
  puts "usage: tclsh tests/faults/sdc_budget.tcl FILE \[PORTS\] \[PS\]"
  exit 2
}
if {$ports eq ""} { set ports in_* }
if {$extra eq ""} { set extra 50 }

set stream [open $file]
set lines [split [read $stream] \n]
close $stream

set tail " \[get_ports $ports\]"
set found 0
set changed {}
foreach line $lines {
  if {[string match "set_input_delay *" $line] && [string range $line end-[expr {[string length $tail] - 1}] end] eq $tail
      && [regexp {^(.* -max )([-0-9.]+)( .*)$} $line -> head delay rest]} {
    set line $head[format %.3f [expr {$delay + $extra}]]$rest
    puts "widened: $line"
    incr found
  }
  lappend changed $line
}
if {$found != 1} {
  puts "error: $found lines set a -max input delay on \[get_ports $ports\] in $file"
  exit 1
}
set stream [open $file w]
puts -nonewline $stream [join $changed \n]
close $stream
