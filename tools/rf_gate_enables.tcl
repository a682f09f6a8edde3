# Release 2.2's register-file clock gates on a final layout: for each gate, the cell that drives its
# enable (ENA) and the cells between that cell and the register file's own enable pin (ren_in or wen_in),
# and the gate's enable checks, setup at SS and hold at FF on the layout's extraction (slack in ps, the
# SDC's unit). It reports and judges nothing: the sign-off's slack check judges the enables with every
# other endpoint. make lp-gate-enables runs it on release 2.2's layout.
#   DB=.../6_final.odb SDC=constraints/cde_slice_func.sdc SPEF=.../6_final.spef laypnr -no_init -exit tools/rf_gate_enables.tcl
set both_corners 1
source [file join [file dirname [info script]] .. flow setup.tcl]

load_design $::env(DB)
set ::clock_tree_built 1
read_flow_constraints
set_parasitics_model
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# the driver of a net, and the chain of buffers from it back to the first cell that is no buffer
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}
proc chain_to {iterm} {
  set cells {}
  set net [$iterm getNet]
  while 1 {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    lappend cells $master
    if {![string match BUF* $master]} {
      return $cells
    }
    set net [[$inst findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set files {u_coef_ram u_hist0_ram u_hist1_ram u_iro_ram u_oro_ram}
set found 0
foreach file $files {
  foreach {port pin} {w wen_in r ren_in} {
    set gate [$block findInst "$file.u_${port}clk_icg.u_cell"]
    set mem [$block findInst "$file.u_mem"]
    if {$gate eq "NULL" || $mem eq "NULL"} {
      error "no gate or register file for $file port $port"
    }
    set ena [$gate findITerm ENA]
    set ena_chain [chain_to $ena]
    set pin_chain [chain_to [$mem findITerm $pin]]
    set ena_pin [get_pins "$file.u_${port}clk_icg.u_cell/ENA"]
    set setup [get_property [lindex [find_timing_paths -to $ena_pin -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $ena_pin -path_delay min -corner fast] 0] slack]
    puts [format "%-12s %s  ENA from %s; %s from %s; ENA setup SS %+.1f ps, hold FF %+.1f ps" \
      $file $port [join $ena_chain " <- "] $pin [join $pin_chain " <- "] $setup $hold]
    incr found
  }
}
puts "$found gates"
