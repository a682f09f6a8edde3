# every flop becomes the muxed-D scan flop of its threshold; the chains are stitched after placement.
# SDFHx1 has no pin Q, only QN, as DFFHQN, so D, CLK and QN carry over unchanged.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "port $scan_enable_port has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} $old_master -> tag]} {
    continue
  }
  set master [[ord::get_db] findMaster ${scan_master_base}_$tag]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan swap: $swapped flops"
