# environment: SYNTH_TOP SYNTH_RTL SYNTH_DEFINES SYNTH_SDC SYNTH_LIBS SYNTH_MACRO_LIBS
# SYNTH_LEFS SYNTH_DONT_USE SYNTH_LEAK_PRICE SYNTH_EFFORT SYNTH_THREADS SYNTH_OUT SYNTH_NETLIST
# optional: SYNTH_HIERARCHY (empty or units), SYNTH_BORDERS (file), SYNTH_CACHE (folder)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

proc setting {name} {
  expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}
set hierarchy [setting SYNTH_HIERARCHY]
set borders [setting SYNTH_BORDERS]
set cache [setting SYNTH_CACHE]
if {$hierarchy ni {"" units}} {
  error "SYNTH_HIERARCHY is '$hierarchy': it takes nothing or units"
}
if {$borders ne "" && $hierarchy ne "units"} {
  error "SYNTH_BORDERS needs SYNTH_HIERARCHY=units"
}

# the modules that the top instantiates, one module a file named after it
proc top_units {top files} {
  set modules {}
  set text ""
  foreach file $files {
    set name [file rootname [file tail $file]]
    if {$name eq $top} {
      set handle [open $file]
      set text [read $handle]
      close $handle
    } else {
      lappend modules $name
    }
  }
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  set units {}
  foreach module $modules {
    if {[regexp "\\m$module\\M\\s*(#|\\w+\\s*\\()" $text]} {
      lappend units $module
    }
  }
  if {$units eq {}} {
    error "no unit found in the text of $top"
  }
  return $units
}

# the first library sets the units (ps, fF), so the macros' ns views come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port

# registers keep their names and polarity, so the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

if {$hierarchy eq "units"} {
  # each unit of the top is built once within its ports, and what lies below it is flattened into it,
  # so an edit of one unit leaves the cells of the others as they were
  set units [top_units $top $::env(SYNTH_RTL)]
  puts "units kept: $units"
  set_keep_hierarchy -ports {*}$units
} else {
  # every module is kept for the unit count, and optimised across its borders
  set_keep_hierarchy -all -across
}
# the cache saves time only: the netlist is the same with and without it
if {$cache ne ""} {
  file mkdir $cache
  set_build_cache $cache
}

set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)
# the constraints may source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# a higher price on leakage keeps cells with slack on the slower thresholds
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

set build [list -effort $::env(SYNTH_EFFORT)]
if {$hierarchy eq "units"} {
  # a unit built alone is also built for speed, and the faster or smaller build stands (FLOW-047)
  lappend build -goal speed
}
if {$borders ne ""} {
  # the times at the units' ports of an earlier run hold, so that an edit of one unit moves no other
  lappend build -borders $borders
}
synthesize {*}$build

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_paths.txt
if {$hierarchy eq "units"} {
  report_borders > $out/synth_borders.txt
}
if {$cache ne ""} {
  report_cache > $out/synth_cache.txt
}
write_netlist -flat -paths $::env(SYNTH_NETLIST)
