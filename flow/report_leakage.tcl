# leakage at TT and SS of one routed layout, from its DEF: the hand-off records it before and after
# the return to RVT; leakage needs no activity, so no constraints are read
set platform $::env(FLOW_HOME)/platforms/asap7
set label $::env(LABEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}

# TT is the requirements' corner for the record; SS is where the flow times
set corners {TT SS}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  # the register files have one typical view, which serves every corner
  foreach lib [glob $platform/lib/NLDM/fakeregfile_*.lib] {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(DEF)

set out [open $::env(REPORT) a]
foreach corner $corners {
  # the power report goes to a file: this tool prints it past with_output_to_variable
  set table $::env(REPORT).$corner
  report_power -corner $corner -digits 6 > $table
  set text [read [set handle [open $table]]]
  close $handle
  file delete $table
  # leakage is the fourth column of each group's row, in watts
  set leakage {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
      dict set leakage $group $watts
    }
  }
  if {![dict exists $leakage Total] || ![dict exists $leakage Macro]} {
    puts "error: no leakage in the power report at $corner"
    exit 1
  }
  set total [expr {1e3 * [dict get $leakage Total]}]
  set macros [expr {1e3 * [dict get $leakage Macro]}]
  puts $out [format "%s %s: leakage %.4f mW, standard cells %.4f mW, register files %.4f mW" \
    $label $corner $total [expr {$total - $macros}] $macros]
}
close $out
