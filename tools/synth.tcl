# environment: SYNTH_TOP SYNTH_RTL SYNTH_DEFINES SYNTH_SDC SYNTH_LIBS SYNTH_MACRO_LIBS
# SYNTH_LEFS SYNTH_DONT_USE SYNTH_LEAK_PRICE SYNTH_EFFORT SYNTH_THREADS SYNTH_OUT SYNTH_NETLIST

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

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

# every module is kept for the unit count, and optimised across its borders
set_keep_hierarchy -all -across

set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)
# the constraints may source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# a higher price on leakage keeps cells with slack on the slower thresholds
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_paths.txt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
