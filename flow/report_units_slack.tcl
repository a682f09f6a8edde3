# worst setup slack at SS by unit and by class of stage on a placed database, ideal clocks and
# placement parasitics, as the placement stage times it: the price of synthesis by units, and the
# stages that a faster clock reaches first
source [file join [file dirname [info script]] setup.tcl]

load_design $::env(DB)
read_flow_constraints
set_parasitics_model
estimate_parasitics -placement

# enough endpoints that every unit with logic on clk_core shows its worst
set endpoint_count 20000

with_output_to_variable text {
  report_checks -path_delay max -path_group $core_clock -group_path_count $endpoint_count \
    -endpoint_path_count 1 -format end -digits 1
}
# classes of stage by the name of the endpoint, first match wins: the operators that the
# specification budgets (1.25 GHz grade) apart from the control and the delay lines
set classes {
  {twiddle product}          {u_twiddle[0-9]\.g_lane\[[0-9]+\]\.u_mul\.product_}
  {twiddle sum and round}    {u_twiddle[0-9]\.g_lane\[[0-9]+\]\.u_mul\.}
  {bin product}              {^u_cmul\.g_lane\[[0-9]+\]\.product_}
  {bin sum and round}        {^u_cmul\.g_lane\[[0-9]+\]\.}
  {bin output}               {^u_cmul\.o_data}
  {edge-tap product}         {^u_td\.(lower|upper)_}
  {edge-tap sum}             {^u_td\.o_data}
  {edge-tap pre-add}         {^u_td\.pre_}
  {butterfly}                {\.u_bfly[0-9]\.}
  {central and edge sum}     {^u_sum\.}
  {delay line and transpose} {(transpose|skew|deskew|_delay|\.delay|\.hold\[)}
  {clock-gate enable}        {/ENA$}
  {register-file pin}        {^u_[a-z0-9]+_ram\.}
  {port}                     {^[a-z_]+(\[[0-9]+\])?$}
  {control and the rest}     {.}
}
set worst {}
set worst_class {}
set count 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+(\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> endpoint cell required arrival slack]} {
    incr count
    set unit [lindex [split $endpoint ./] 0]
    if {![string match u_* $unit]} {
      set unit top
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $endpoint]
    }
    foreach {class pattern} $classes {
      if {[regexp $pattern $endpoint]} {
        break
      }
    }
    if {![dict exists $worst_class $class] || $slack < [lindex [dict get $worst_class $class] 0]} {
      dict set worst_class $class [list $slack $endpoint]
    }
  }
}
if {$count == 0} {
  puts "error: no endpoint parsed"
  exit 1
}
set out [open $::env(REPORT) w]
puts $out [format "%s: %d clk_core endpoints read, worst setup slack at SS by unit (ps)" $::env(DB) $count]
foreach {unit row} [lsort -stride 2 -real -index {1 0} $worst] {
  puts $out [format "  %-8s %7.1f  %s" $unit [lindex $row 0] [lindex $row 1]]
}
puts $out "worst setup slack at SS by class of stage (ps)"
foreach {class row} [lsort -stride 2 -real -index {1 0} $worst_class] {
  puts $out [format "  %-26s %7.1f  %s" $class [lindex $row 0] [lindex $row 1]]
}
close $out
puts [exec cat $::env(REPORT)]
