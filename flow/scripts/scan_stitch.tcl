# Scan chain stitching
source flow/scripts/common.tcl
read_db $::env(DB_IN)

set block [ord::get_db_block]

# Trace a clock pin back to its port
# The walk passes clock gates through their CLK pin and buffers or inverters through their one input.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "the clock of [[$iterm getInst] getName] passes through [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  error "the clock of [[$iterm getInst] getName] reaches no port"
}

# Sort the scan flops by clock
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch [clock_port [$inst findITerm CLK]] {
    core_clk { lappend core_flops $entry }
    cfg_clk { lappend cfg_flops $entry }
    default { error "[$inst getName] is clocked from neither core_clk nor cfg_clk" }
  }
}
puts "scan: [llength $core_flops] flops on core_clk, [llength $cfg_flops] on cfg_clk"

# Cut flops into chains of equal length
# Each chain takes one band of the core, south to north, and runs west to east through it, from the
# scan_in pins on the west edge towards the scan_out pins on the east.
proc split_chains {flops count} {
  set sorted [lsort -integer -index 2 $flops]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lsort -integer -index 1 [lrange $sorted $first $last]]
  }
  return $chains
}
set chains {}
foreach members [split_chains $core_flops $core_chains] {
  lappend chains core_clk $members
}
foreach members [split_chains $cfg_flops $cfg_chains] {
  lappend chains cfg_clk $members
}

# Find or make the net on a pin
proc pin_net {pin name} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $pin connect $net
  }
  return $net
}

# Remove the tie cell left on an unused scan output
proc drop_constant {net} {
  if {[llength [$net getBTerms]]} return
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} return
  }

  # Remove the tie-off and any buffers between it and the old port net
  # A buffer left driving the old net keeps the port's name in the written netlist, so the port
  # would read as driven twice.
  set inputs {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB|INV)} $master]} return
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_constant $input
  }
}

# Stitch each chain
# SDFH has only QN, so the data inverts at every stage; the shift test accounts for that.
set report [open $::env(REPORTS)/3_2_scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first ... last"]
set index 0
foreach {clock members} $chains {
  if {![llength $members]} {
    error "scan chain $index on $clock has no flops"
  }

  # End on a reset flop whose output drives no port
  # A flop that no reset clears would leave scan_out unknown after reset in function.
  set last -1
  foreach pattern {*$_SDFF* *} {
    for {set candidate [expr {[llength $members] - 1}]} {$candidate >= 0} {incr candidate -1} {
      set inst [lindex $members $candidate 0]
      set net [[$inst findITerm QN] getNet]
      if {[string match $pattern [$inst getName]] && ($net eq "NULL" || ![llength [$net getBTerms]])} {
        set last $candidate
        break
      }
    }
    if {$last >= 0} break
  }
  if {$last < 0} {
    error "scan chain $index has no flop that can end it"
  }
  lappend members [lindex $members $last]
  set members [lreplace $members $last $last]

  set previous [pin_net [$block findBTerm "scan_in\[$index\]"] "scan_in\[$index\]"]
  set stage 0
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [pin_net [$inst findITerm QN] "scan_${index}_$stage"]
    incr stage
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set unused [$port getNet]
  $port disconnect
  $port connect $previous
  if {$unused ne "NULL"} {
    drop_constant $unused
  }

  set first [[lindex $members 0 0] getName]
  set last [[lindex $members end 0] getName]
  puts $report [format "%-6d %-9s %7d  %s ... %s" $index $clock [llength $members] $first $last]
  puts [format "scan: chain %2d on %s, %d flops" $index $clock [llength $members]]
  incr index
}
close $report

# Check every scan input is now timed
read_corners
read_constraints $::env(FUNC_SDC)
check_endpoints 1

write_db $::env(DB_OUT)
