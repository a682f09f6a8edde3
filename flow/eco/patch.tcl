set started [clock seconds]
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] edits.tcl]

load_design $::env(DB)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set touched [dict create]

# the cones of the changed endpoints, from flow/eco/cones.py
set endpoints {}
set registers {}
set cells {}
set sources {}
set clocked {}
foreach line [split [read_record $::env(CONES)] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[lindex $line 0] eq "clocked"} {
    set clocked [lindex $line 1]
    continue
  }
  lappend [dict get {endpoint endpoints register registers cell cells source sources} [lindex $line 0]] [lrange $line 1 end]
}

# the layout's registers by their RTL name, which synthesis gave them; the suffix after '$' may differ
set register_of [dict create]
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]]} {
    dict set register_of [register_name $inst] $inst
  }
}

# names in the database keep the escaped brackets of the flow's netlists
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc layout_inst {name} {
  set base [regsub {\$.*$} $name ""]
  if {[dict exists $::register_of $base]} {
    return [dict get $::register_of $base]
  }
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "$name is in no cell of the layout"
  }
  return $inst
}

# new registers: scan flops under their synthesized names, with a new net on QN
set added {}
set new_registers {}
set net_of [dict create]
set register_master [[ord::get_db] findMaster $eco_register_master]
foreach register $registers {
  lassign $register name master connections outside
  if {[dict exists $register_of [regsub {\$.*$} $name ""]]} {
    continue
  }
  if {[llength $outside] > 0} {
    error "new register $name also feeds [join $outside {, }], which no changed endpoint covers"
  }
  set inst [odb::dbInst_create $block $register_master [db_name $name]]
  dict set register_of [regsub {\$.*$} $name ""] $inst
  set net [odb::dbNet_create $block [db_name "${eco_prefix}_[dict get $connections QN]"]]
  [$inst findITerm QN] connect $net
  dict set net_of [dict get $connections QN] $net
  lappend added [$inst getName]
  lappend new_registers $register
}

# each cone stops at nets that the layout already has: a port's, or a register's, clock gate's or macro's pin
foreach source $sources {
  lassign $source net kind owner pin
  if {$kind eq "port"} {
    dict set net_of $net [port_net $owner]
  } else {
    dict set net_of $net [pin_net [layout_inst $owner] $pin]
  }
}

# the cones' gates, RVT, with new nets inside the cones
foreach cell $cells {
  lassign $cell name master connections
  set twin [regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$eco_vt_tag"]
  set cell_master [[ord::get_db] findMaster $twin]
  if {$cell_master eq "NULL"} {
    error "$name: the kit has no $twin"
  }
  set inst [odb::dbInst_create $block $cell_master [db_name "${eco_prefix}_$name"]]
  lappend added [$inst getName]
  foreach {pin net} $connections {
    if {![dict exists $net_of $net]} {
      dict set net_of $net [odb::dbNet_create $block [db_name "${eco_prefix}_$net"]]
    }
    [$inst findITerm $pin] connect [dict get $net_of $net]
  }
}

# each endpoint leaves its old net for its cone's output
set old_nets {}
foreach endpoint $endpoints {
  lassign $endpoint name pin net
  set iterm [[layout_inst $name] findITerm $pin]
  if {![dict exists $net_of $net]} {
    error "the cone of $name/$pin has no net $net"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch_net $old
    lappend old_nets [$old getName]
  }
  $iterm connect [dict get $net_of $net]
}
foreach net [dict values $net_of] {
  touch_net $net
}

# first places, then the new registers' clock, scan enable and chain from their nearest sibling
source [file join [file dirname [info script]] first_places.tcl]
source [file join [file dirname [info script]] new_registers.tcl]

set removed [sweep $old_nets]

# the layout now holds the netlist's registers and clock gates, and no other: a new register that
# no changed endpoint reads, or a register that the patch dropped, means that the list misses a group
set in_layout [dict create]
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]] || [string match ICG* [[$inst getMaster] getName]]} {
    dict set in_layout [register_name $inst] 1
  }
}
set in_netlist [dict create]
foreach name $clocked {
  dict set in_netlist $name 1
}
set missing [lmap name $clocked {expr {[dict exists $in_layout $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $in_layout] {expr {[dict exists $in_netlist $name] ? [continue] : $name}}]
if {[llength $missing] > 0 || [llength $extra] > 0} {
  error "registers and clock gates of the netlist missing from the layout: [lrange $missing 0 9];\
    of the layout missing from the netlist: [lrange $extra 0 9]. Does the list of changed endpoints miss a group?"
}

set record [dict create added $added removed $removed nets [dict keys $touched]]
write_record $results/7_1_patch.record $record
set report [open $::env(REPORTS_DIR)/7_1_patch.txt w]
puts $report [format "endpoints %d, new registers %d, gates added %d, gates swept %d, nets touched %d" \
  [llength $endpoints] [llength $new_registers] [expr {[llength $added] - [llength $new_registers]}] \
  [llength $removed] [dict size $touched]]
puts $report [join $chain_notes \n]
puts $report "run time [expr {[clock seconds] - $started}] s up to the writing of the database"
close $report
puts [exec cat $::env(REPORTS_DIR)/7_1_patch.txt]
write_stage 7_1_patch
