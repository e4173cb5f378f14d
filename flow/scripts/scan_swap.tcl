# Scan flop swap
source flow/scripts/common.tcl
read_db $::env(DB_IN)

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en [$block findBTerm scan_en]
set enable_net [$scan_en getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_en connect $enable_net
}

# Swap each flop for the scan flop of the same drive
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name. SDFH keeps
# D, CLK and QN, and adds SE and SI.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops $inst SDFHx${drive}_ASAP7_75t_$flavour
  }
}
foreach {inst scan_master} $flops {
  set master [$db findMaster $scan_master]
  if {$master eq "NULL"} {
    error "no scan flop $scan_master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable_net
}
puts "scan: [expr {[llength $flops] / 2}] flops swapped to SDFH"

# Fail on any flop left without scan
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin:\n[join [lrange $plain 0 19] \n]"
}

global_connect
write_db $::env(DB_OUT)
