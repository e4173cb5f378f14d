# Scan chain stitching
source flow/scripts/common.tcl
read_db $::env(DB_IN)
read_corners

set block [ord::get_db_block]

# Trace a clock pin back to its port
# The walk passes clock gates through their CLK pin and buffers or inverters through their one input.
# It returns the port and the clock gates passed on the way.
proc clock_source {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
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
      lappend gates $inst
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
set flop_clock {}
set flop_gates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  lassign [clock_source [$inst findITerm CLK]] clock gates
  switch $clock {
    core_clk { lappend core_flops $entry }
    cfg_clk { lappend cfg_flops $entry }
    default { error "[$inst getName] is clocked from neither core_clk nor cfg_clk" }
  }
  dict set flop_clock $inst $clock
  dict set flop_gates $inst $gates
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

# Find the sources of a flop
# The walk runs back from its D pin and its clock gates' enables through logic to flops, register
# files and input ports, which are listed as "port NAME".
proc sources {inst} {
  if {[dict exists $::sources_of $inst]} {
    return [dict get $::sources_of $inst]
  }
  set queue [list [[$inst findITerm D] getNet]]
  foreach gate [dict get $::flop_gates $inst] {
    lappend queue [[$gate findITerm ENA] getNet]
  }
  set seen {}
  set found {}
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      dict set found "port [$bterm getName]" 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[dict exists $::flop_clock $driver] || [[$driver getMaster] isBlock]} {
        dict set found $driver 1
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  dict set ::sources_of $inst [dict keys $found]
  return [dict keys $found]
}
set sources_of {}

# Find the flops that the resets clear
# Both resets and scan_en are held low for the specification's minimum reset lengths, and cfg_clk
# rises on every second core_clk edge. In each cycle a flop whose clock gates are all open takes
# the constant on its D pin, which is then set on its QN pin for the next cycle. A flop behind a
# gate that stays closed, or whose D logic the resets do not force, is left unknown.
set core_reset_cycles 18
set cfg_reset_cycles 3
set held [get_ports {core_rst_n cfg_rst_n scan_en}]
set_case_analysis 0 $held
set cleared {}
set values {}
for {set cycle 1} {$cycle <= $core_reset_cycles} {incr cycle} {
  set cfg_edge [expr {$cycle % 2 == 0 && $cycle / 2 <= $cfg_reset_cycles}]
  set gate_open {}
  set updates {}
  dict for {inst clock} $flop_clock {
    if {[dict exists $cleared $inst]} continue
    if {$clock eq "cfg_clk" && !$cfg_edge} continue
    set running 1
    foreach gate [dict get $flop_gates $inst] {
      if {![dict exists $gate_open $gate]} {
        dict set gate_open $gate [expr {[sta::pin_sim_logic_value [sta::find_pin "[$gate getName]/ENA"]] eq "1"}]
      }
      if {![dict get $gate_open $gate]} {
        set running 0
      }
    }
    if {!$running} continue
    set value [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]]
    if {$value eq "0" || $value eq "1"} {
      lappend updates $inst [expr {1 - $value}]
      dict set cleared $inst $cycle
    }
  }
  foreach {inst value} $updates {
    set_case_analysis $value [sta::find_pin "[$inst getName]/QN"]
    dict set values $inst $value
  }
}
puts "reset: [dict size $cleared] of [dict size $flop_clock] flops known at the end of reset"

# Find the reset stages
# These are the cleared flops whose sources are the reset pins and other reset stages alone.
set reset_stages $cleared
set changed 1
while {$changed} {
  set changed 0
  dict for {inst cycle} $reset_stages {
    foreach source [sources $inst] {
      if {$source ni {{port core_rst_n} {port cfg_rst_n}} && ![dict exists $reset_stages $source]} {
        dict unset reset_stages $inst
        set changed 1
        break
      }
    }
  }
}

# Keep the flops that the reset stages force
# A flop can be known at the end of reset only because its inputs were cleared, like a datapath
# register behind a flushed pipeline, and it then follows data again. So the D pins and gate
# enables are read once more with only the reset stages held.
dict for {inst value} $values {
  if {![dict exists $reset_stages $inst]} {
    unset_case_analysis [sta::find_pin "[$inst getName]/QN"]
  }
}
set forced {}
dict for {inst cycle} $cleared {
  set open 1
  foreach gate [dict get $flop_gates $inst] {
    if {[sta::pin_sim_logic_value [sta::find_pin "[$gate getName]/ENA"]] ne "1"} {
      set open 0
    }
  }
  if {$open && [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]] in {0 1}} {
    dict set forced $inst $cycle
  }
}
dict for {inst value} $reset_stages {
  unset_case_analysis [sta::find_pin "[$inst getName]/QN"]
}
unset_case_analysis $held
puts "reset: [dict size $reset_stages] reset stages, [dict size $forced] flops forced by them"

# Check whether a flop can end a chain
# It must be forced by the reset stages and drive no port. Every flop among its sources must be
# known at the end of reset and run on the same clock, and no register file may feed it. The flop
# then also loads a known value in the first cycle after reset, and it is not the first stage of a
# crossing.
proc can_end {inst clock} {
  if {![dict exists $::forced $inst]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    return 0
  }
  foreach source [sources $inst] {
    if {[dict exists $::flop_clock $source]} {
      if {[dict get $::flop_clock $source] ne $clock || ![dict exists $::cleared $source]} {
        return 0
      }
    } elseif {[lindex $source 0] ne "port"} {
      return 0
    }
  }
  return 1
}

# Choose the last flop of each chain
# scan_out is a plain output in function, so it must be known from the first cycle after reset.
# The search runs from the east end of the chain, nearest the port.
set ends {}
foreach {clock members} $chains {
  if {![llength $members]} {
    error "scan chain [llength $ends] on $clock has no flops"
  }
  set end ""
  for {set candidate [expr {[llength $members] - 1}]} {$candidate >= 0} {incr candidate -1} {
    if {[can_end [lindex $members $candidate 0] $clock]} {
      set end [lindex $members $candidate 0]
      break
    }
  }
  lappend ends $end
}

# Borrow a last flop from another chain
# A band can hold datapath registers alone. Its chain then takes the flop nearest to its port from
# another chain on its clock and gives that chain its own flop nearest to it, so every chain keeps
# its length.
for {set index 0} {$index < [llength $ends]} {incr index} {
  if {[lindex $ends $index] ne ""} continue
  set clock [lindex $chains [expr {2 * $index}]]
  set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  set best ""
  for {set other 0} {$other < [llength $ends]} {incr other} {
    if {$other == $index || [lindex $chains [expr {2 * $other}]] ne $clock} continue
    foreach entry [lindex $chains [expr {2 * $other + 1}]] {
      lassign $entry inst x y
      if {$inst eq [lindex $ends $other]} continue
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {($best eq "" || $distance < $best) && [can_end $inst $clock]} {
        set best $distance
        set borrowed $entry
        set lender $other
      }
    }
  }
  if {$best eq ""} {
    error "scan chain $index on $clock has no flop that the reset stages clear and whose inputs are known"
  }
  lassign $borrowed inst x y
  set members [lindex $chains [expr {2 * $index + 1}]]
  set nearest 0
  for {set candidate 0} {$candidate < [llength $members]} {incr candidate} {
    lassign [lindex $members $candidate] member member_x member_y
    lassign [lindex $members $nearest] member nearest_x nearest_y
    if {abs($member_x - $x) + abs($member_y - $y) < abs($nearest_x - $x) + abs($nearest_y - $y)} {
      set nearest $candidate
    }
  }
  set given [lindex $members $nearest]
  lset chains [expr {2 * $index + 1}] [lsort -integer -index 1 [lreplace $members $nearest $nearest $borrowed]]
  set lent [lindex $chains [expr {2 * $lender + 1}]]
  set position [lsearch -exact -index 0 $lent $inst]
  lset chains [expr {2 * $lender + 1}] [lsort -integer -index 1 [lreplace $lent $position $position $given]]
  lset ends $index $inst
  puts "scan: chain $index takes [$inst getName] from chain $lender and gives it [[lindex $given 0] getName]"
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

# Find the free span of rows nearest a point
# The row nearest the point is searched outwards from it, one site at a time, for a span of the
# given width clear of every fixed cell, halo and blockage in fixed_boxes. Rows are cut where the
# register files stand, so the distance to a row counts in both directions.
proc free_site {width x y} {
  set row ""
  foreach candidate [[ord::get_db_block] getRows] {
    set box [$candidate getBBox]
    set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$row eq "" || $distance < $best} {
      set row $candidate
      set best $distance
    }
  }
  lassign [$row getOrigin] origin_x origin_y
  set spacing [$row getSpacing]
  set count [$row getSiteCount]
  set top [expr {$origin_y + [[$row getSite] getHeight]}]
  set sites [expr {($width + $spacing - 1) / $spacing}]
  set obstacles {}
  foreach box $::fixed_boxes {
    lassign $box low_x low_y high_x high_y
    if {$low_y < $top && $high_y > $origin_y} {
      lappend obstacles $low_x $high_x
    }
  }
  set start [expr {min(max(($x - $origin_x) / $spacing, 0), $count - $sites)}]
  for {set step 0} {$step < $count} {incr step} {
    foreach site [list [expr {$start - $step}] [expr {$start + $step}]] {
      if {$site < 0 || $site > $count - $sites} continue
      set left [expr {$origin_x + $site * $spacing}]
      set free 1
      foreach {low high} $obstacles {
        if {$left < $high && $left + $width > $low} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $left $origin_y [$row getOrient]]
      }
    }
  }
  error "row [$row getName] has no free span of $width"
}

# Collect fixed cells and blockages
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend fixed_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Choose the port buffer and its room
# Repair can size a fixed cell up in place, and the legalizer cannot then move it off a tap, so
# each port buffer keeps clear of fixed cells for the width of the widest buffer.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set room 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match BUF* [$master getName]]} {
      set room [expr {max($room, [$master getWidth])}]
    }
  }
}

# Choose the link gate
# Each link from one flop to the next passes an AND with scan_en, so in function the SI pins and
# the hold buffers that repair puts ahead of them stay at 0 instead of following the data. The
# gates sit on shift paths alone, which have the whole 10 ns shift period, so they take the RVT
# flavour for its low leakage.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan_en has no net"
}

# Stitch each chain
# SDFH has only QN, so the data inverts at every stage; the shift test accounts for that.
set report [open $::env(REPORTS)/3_2_scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first ... last"]
set index 0
set buffers {}
set gates 0
foreach {clock members} $chains {
  # Move the chosen flop to the end
  set end [lindex $ends $index]
  set last [lsearch -exact -index 0 $members $end]
  lappend members [lindex $members $last]
  set members [lreplace $members $last $last]

  # Join the flops through their gates
  # The first flop takes scan_in directly. Each gate is placed just west of the flop it feeds, on
  # the side of the flop before it, and left for the legalizer.
  set previous [pin_net [$block findBTerm "scan_in\[$index\]"] "scan_in\[$index\]"]
  set stage 0
  foreach entry $members {
    set inst [lindex $entry 0]
    if {$stage > 0} {
      set gate [odb::dbInst_create $block $gate_master scan_gate_${index}_$stage]
      if {$gate eq "NULL"} {
        error "scan_gate_${index}_$stage already exists"
      }
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $scan_en_net
      set previous [odb::dbNet_create $block scan_link_${index}_$stage]
      [$gate findITerm Y] connect $previous
      lassign [$inst getLocation] x y
      set x [expr {max($x - [$gate_master getWidth], [[$block getCoreArea] xMin])}]
      $gate setOrient [$inst getOrient]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr gates
    }
    [$inst findITerm SI] connect $previous
    set previous [pin_net [$inst findITerm QN] "scan_${index}_$stage"]
    incr stage
  }

  # Free the port from its tie-off
  set name "scan_out\[$index\]"
  set port [$block findBTerm $name]
  set unused [$port getNet]
  $port disconnect
  if {$unused ne "NULL"} {
    drop_constant $unused
  }
  if {[$block findNet $name] ne "NULL"} {
    error "the old net $name still has other pins"
  }

  # Drive the port from a buffer beside it
  # The last flop's QN also has functional loads, and the port must meet a cell of its own. The
  # buffer is placed on a legal site and fixed, because setup repair removes a buffer that drives a
  # port unless it is fixed or dont_touch. A dont_touch buffer would also stop hold repair from
  # buffering the net ahead of it (RSZ-3009).
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  set net [odb::dbNet_create $block $name]
  $port connect $net
  [$buffer findITerm Y] connect $net
  set box [$port getBBox]
  lassign [free_site $room [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
    x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend fixed_boxes [list $x $y [expr {$x + $room}] [expr {$y + [$buffer_master getHeight]}]]
  lappend buffers $buffer

  set first [[lindex $members 0 0] getName]
  puts $report [format "%-6d %-9s %7d  %s ... %s" $index $clock [llength $members] $first [$end getName]]
  puts [format "scan: chain %2d on %s, %d flops, ends on %s, cleared in reset cycle %d" $index $clock \
    [llength $members] [$end getName] [dict get $cleared $end]]
  incr index
}
close $report

# Join the new cells to the supplies
global_connect
puts "scan: [llength $buffers] scan_out ports on their own [$buffer_master getName]"
puts "scan: $gates links gated by scan_en through [$gate_master getName]"

# Check every scan input is now timed
read_constraints $::env(FUNC_SDC)
check_endpoints 1

write_db $::env(DB_OUT)
