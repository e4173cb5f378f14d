# Functional ECO on the released lane
source flow/scripts/common.tcl
read_db $::env(DB_IN)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# Instance names keep the netlist's escaped brackets
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Connect a pin to a net
# Tree and scan enable nets are dont_touch, which also refuses new loads, so the flag is lifted
# for the connection and set again.
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}
proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# Record cells and connections
# Fill is left out, since it is taken out and put back.
proc cell_table {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc net_table {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
set cells_before [cell_table]
set nets_before [net_table]
set free {}
set fill_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_before
  }
}

# Find the clock nets
# The walk starts at each clock port and passes through buffers, inverters and clock gates.
proc find_clock_nets {} {
  set found {}
  foreach clock {core_clk cfg_clk} {
    set nets [list [[$::block findBTerm $clock] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $found [$net getName]]} continue
      dict set found [$net getName] $clock
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set clock_nets [find_clock_nets]

# Take out the fill and start the incremental route
remove_fillers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# Net of a patch reference
# A reference is a pin of a kept cell, a port, a net of the patch or a constant.
set patch_nets {}
proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin {
      set iterm [find_iterm [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "pin $name/$pin has no net to connect to"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port $name with a net"
      }

      # Take the net behind the port's buffer
      # Every input port meets a buffer of its own, and a gate on the port net itself would
      # load the port with logic.
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            return [$output getNet]
          }
        }
      }
      return $net
    }
    net {
      if {![dict exists $::patch_nets $name]} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} {
          error "net $name exists already"
        }
        dict set ::patch_nets $name $net
      }
      return [dict get $::patch_nets $name]
    }
    default {
      error "patch reference $reference is not handled"
    }
  }
}

# Create the new flops as scan flops
# Each takes its sibling's tree net, scan enable net and place.
set added {}
set flop_siblings {}
foreach entry $patch_flops {
  lassign $entry name type sibling_name
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $type -> drive flavour]} {
    error "new flop $name is a $type, which has no scan twin"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set sibling [find_inst $sibling_name]
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "flop $name exists already"
  }
  foreach pin {CLK SE} {
    connect_pin [find_iterm $inst $pin] [[find_iterm $sibling $pin] getNet]
  }
  connect_pin [find_iterm $inst QN] [odb::dbNet_create $block "${prefix}_[llength $added]_QN"]
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
  lappend added [$inst getName]
  dict set free [$inst getName] 1
  dict set flop_siblings [$inst getName] $sibling
  puts "eco: flop $name ($type as [$master getName]) beside $sibling_name"
}

# Create the copied gates
foreach entry $patch_cells {
  lassign $entry name type pins
  set master [$db findMaster $type]
  if {$master eq "NULL"} {
    error "no cell $type for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  foreach {pin reference} $pins {
    connect_pin [find_iterm $inst $pin] [reference_net $reference]
  }
  lappend added [$inst getName]
  dict set free [$inst getName] 1
}

# Reconnect the endpoints
set rewired 0
foreach entry $patch_endpoints {
  lassign $entry name pin reference
  set iterm [find_iterm [find_inst $name] $pin]
  disconnect_pin $iterm
  connect_pin $iterm [reference_net $reference]
  incr rewired
}
puts "eco: [llength $patch_flops] flops and [llength $patch_cells] gates added, $rewired endpoints rewired"

# Sweep logic that drives nothing
# Registers, macros, ties of kept nets, the clock tree and dont_touch cells stay. Removing a cell
# can leave its drivers without loads, so the sweep repeats until nothing goes.
set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
    set live 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        set live 1
      }
      if {![$iterm isOutputSignal]} continue
      incr outputs
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        set live 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set live 1
        }
      }
    }
    if {$outputs && !$live} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}
set removed_units {}
foreach entry $removed {
  dict incr removed_units [lindex [split [lindex $entry 0] /] 0]
}
puts "eco: [llength $removed] cells that drove nothing removed ([join [lmap {unit count} $removed_units {string cat $unit " " $count}] {, }])"

# Place each new gate at the mean of its drivers and loads
# Kept cells and the new flops, which sit on their siblings, anchor the gates. A gate whose
# neighbours are all new gates waits until one of them is placed, so a few passes settle a chain.
# An input counts its net's driver only, so a gate on a kept net with many loads is not pulled
# to the middle of them.
set gates {}
set located {}
foreach name $added {
  if {[dict exists $flop_siblings $name]} {
    dict set located $name 1
  } else {
    lappend gates [$block findInst $name]
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $gates {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
        if {[dict exists $free [$other_inst getName]] && ![dict exists $located [$other_inst getName]]} continue
        lassign [$other_inst getLocation] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    }
  }
}
foreach inst $gates {
  if {![dict exists $located [$inst getName]]} {
    error "[$inst getName] is connected to no placed cell"
  }
}

# Find the next flop of a chain from a scan output net
# Hold repair put buffers on some scan paths, and the first and last flops of a chain reach their
# ports through buffers of their own, so the walk passes through buffers.
proc next_in_chain {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        return [list port $index]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

# Walk one chain from its scan_in port to its scan_out port
proc walk_chain {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port scan_in\[$index\] with a net"
  }
  set net [$bterm getNet]
  set flops {}
  for {set step 0} {$step < 5000} {incr step} {
    set next [next_in_chain $net]
    switch [lindex $next 0] {
      port {
        if {[lindex $next 1] != $index} {
          error "chain $index from scan_in\[$index\] ends at scan_out\[[lindex $next 1]\]"
        }
        return $flops
      }
      flop {
        set inst [lindex $next 1]
        lappend flops $inst
        set net [[find_iterm $inst QN] getNet]
        if {$net eq "NULL"} {
          error "chain $index stops at [$inst getName], whose QN has no net"
        }
      }
      default {
        error "chain $index stops after [llength $flops] flops, short of scan_out\[$index\]"
      }
    }
  }
  error "chain $index does not end"
}

# Read the release's chains and walk each one
# The release's report gives each chain's clock, length and ends, and the walk must agree with it.
set source [open $::env(CHAINS_IN)]
set lines [split [read -nonewline $source] \n]
close $source
set chains {}
set chain_flops {}
set flop_chain {}
foreach line [lrange $lines 1 end] {
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) \.\.\. (\S+)$} $line -> index clock count first last]} {
    error "$::env(CHAINS_IN): line not read: $line"
  }
  dict set chains $index [list $clock $first $last]
  set flops [walk_chain $index]
  if {[llength $flops] != $count || [[lindex $flops 0] getName] ne $first || [[lindex $flops end] getName] ne $last} {
    error "chain $index holds [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName],\
      and $::env(CHAINS_IN) gives $count from $first to $last"
  }
  dict set chain_flops $index $flops
  foreach inst $flops {
    dict set flop_chain [$inst getName] $index
  }
}
puts "eco: [dict size $chains] chains of the release walked from their ports"

# Centre of a cell in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {($::box_unit * ([$box xMin] + [$box xMax])) / 2}] [expr {($::box_unit * ([$box yMin] + [$box yMax])) / 2}]]
}
set box_unit [expr {1.0 / $units}]
proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Join each new flop to the shortest chain of its clock
# A new flop takes its sibling's clock. Among that clock's chains that are shortest at the time,
# it goes into the link between two flops where it adds the least scan wire, counted as Manhattan
# distance between cell centres. The flops are taken in name order. The chains of one clock then
# end within one flop of each other, and no chain's first or last flop changes.
set added_wire 0.0
foreach name [lsort [dict keys $flop_siblings]] {
  set inst [$block findInst $name]
  set sibling [dict get $flop_siblings $name]
  if {![dict exists $flop_chain [$sibling getName]]} {
    error "new flop $name is left out of every chain, because its sibling [$sibling getName] is in no chain"
  }
  set clock [lindex [dict get $chains [dict get $flop_chain [$sibling getName]]] 0]
  set shortest {}
  dict for {index entry} $chains {
    if {[lindex $entry 0] ne $clock} continue
    set length [llength [dict get $chain_flops $index]]
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
    }
  }
  set here [centre $inst]
  set best {}
  dict for {index entry} $chains {
    if {[lindex $entry 0] ne $clock} continue
    set flops [dict get $chain_flops $index]
    if {[llength $flops] != $shortest} continue
    set previous [centre [lindex $flops 0]]
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set next [centre [lindex $flops $position]]
      set cost [expr {[distance $previous $here] + [distance $here $next] - [distance $previous $next]}]
      if {![llength $best] || $cost < [lindex $best 2]} {
        set best [list $index $position $cost]
      }
      set previous $next
    }
  }
  if {![llength $best]} {
    error "new flop $name is left out of every chain, because no $clock chain has two flops"
  }

  # Stitch the flop ahead of the later flop of the link
  # The chain then has one more inverting stage, which the shift test reads from the netlist.
  lassign $best index position cost
  set flops [dict get $chain_flops $index]
  set later [lindex $flops $position]
  set scan_in [find_iterm $later SI]
  set previous_net [$scan_in getNet]
  disconnect_pin $scan_in
  connect_pin [find_iterm $inst SI] $previous_net
  connect_pin $scan_in [[find_iterm $inst QN] getNet]
  dict set chain_flops $index [linsert $flops $position $inst]
  set added_wire [expr {$added_wire + $cost}]
  puts [format "eco: %s joins chain %d between %s and %s, %.2f um of scan wire added" \
    $name $index [[lindex $flops [expr {$position - 1}]] getName] [$later getName] $cost]
}
puts [format "eco: %d flops stitched, %.2f um of scan wire added in all" [dict size $flop_siblings] $added_wire]

# Check the chains again from their ports
# Every new flop must lie on a chain, the ends must stay, and the chains of one clock must differ
# by at most one flop.
set on_chain {}
set lengths {}
dict for {index entry} $chains {
  lassign $entry clock first last
  set flops [walk_chain $index]
  if {[lmap inst $flops {$inst getName}] ne [lmap inst [dict get $chain_flops $index] {$inst getName}]} {
    error "chain $index as walked from its port is not the chain that was stitched"
  }
  if {[[lindex $flops 0] getName] ne $first || [[lindex $flops end] getName] ne $last} {
    error "chain $index now runs from [[lindex $flops 0] getName] to [[lindex $flops end] getName], not from $first to $last"
  }
  foreach inst $flops {
    dict set on_chain [$inst getName] $index
  }
  dict lappend lengths $clock [llength $flops]
}
foreach name [dict keys $flop_siblings] {
  if {![dict exists $on_chain $name]} {
    error "new flop $name is in no chain"
  }
}
dict for {clock counts} $lengths {
  set low [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  if {$high - $low > 1} {
    error "the $clock chains hold $low to $high flops, more than one flop apart"
  }
  puts "eco: [llength $counts] $clock chains of $low to $high flops"
}

# Write the chain report with the new lengths
set report [open $::env(REPORTS)/3_2_scan_chains.rpt w]
puts $report [lindex $lines 0]
dict for {index entry} $chains {
  lassign $entry clock first last
  puts $report [format "%-6s %-9s %7s  %s ... %s" $index $clock [llength [dict get $chain_flops $index]] $first $last]
}
close $report

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $free [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# List moved cells
# No kept cell may move: the frozen placement holds them.
set cells_after [cell_table]
set moved {}
dict for {name entry} $cells_after {
  if {[dict exists $cells_before $name] && [lrange $entry 1 end] ne [lrange [dict get $cells_before $name] 1 end]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] kept cells moved, first [lindex $moved 0]"
}

# Move each new flop's SE pin to the nearest leaf of the scan enable tree
# The siblings' leaf would otherwise take all ten new settings flops, which legalization spreads
# over 35 um of the east end, and the transition at its far SE pins would pass the tree's 120 ps
# target at SS. A leaf is a scan enable buffer whose net reaches SE pins. The nearest leaf driver
# (Manhattan, centres) takes the flop, so each leaf gains about one load and one short wire.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match scan_en_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves [list $inst [centre $inst] $sinks]
  }
}
if {![llength $leaves]} {
  error "no scan enable buffer drives an SE pin"
}
foreach name [lsort [dict keys $flop_siblings]] {
  set inst [$block findInst $name]
  set here [centre $inst]
  set best {}
  foreach leaf $leaves {
    set distance [distance $here [lindex $leaf 1]]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $distance [lindex $leaf 2]]
    }
  }
  lassign $best driver length sinks
  set scan_enable [find_iterm $inst SE]
  disconnect_pin $scan_enable
  connect_pin $scan_enable [[$driver findITerm Y] getNet]
  puts [format "eco: %s takes scan enable from %s, %.1f um away, which drove %d SE pins" $name [$driver getName] $length $sinks]
}

# Remove the wires of changed nets
set nets_after [net_table]
set reroute {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_1_congestion.rpt
puts [format "eco: %d cells added, %d removed, 0 moved, %d nets to reroute" \
  [llength $added] [llength $removed] [dict size $reroute]]

# Route the changed nets
# A pin without an access point (DRT-1231) on a net beside the changes takes that net's wire too,
# and the route runs once more.
set_routing_layers -signal $signal_layers -clock $clock_layers
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 64 -output_drc $::env(REPORTS)/eco_1_route_drc.rpt -verbose 1} message]
  set messages [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  if {$attempt > 1 || ![llength $pins]} {
    error "detailed route failed: $message"
  }
  foreach {- pin} $pins {
    set net [[$block findITerm $pin] getNet]
    dict set reroute [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength $pins] / 2}] pins without access, their nets lose their wires and are routed again"
}

# Count violations
set report [open $::env(REPORTS)/eco_1_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "routing: $violations violations after the ECO route"
if {$violations} {
  error "ECO route left $violations violations"
}

# Put the fill back
filler_placement $::env(FILL_CELLS)
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if {[regexp {DPL-[0-9]+} $messages]} {
  error "placement is not legal:\n$messages"
}
global_connect
check_supplies 1
set fill_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_after
  }
}
puts "fill: $fill_before filler and decap cells before, $fill_after after"

# Check antennas
utl::teeStringBegin
check_antennas -report_file $::env(REPORTS)/eco_1_antennas.rpt
set messages [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $messages -> antenna_nets] || $antenna_nets} {
  error "antenna check is not clean:\n$messages"
}

# Check every net is routed
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "$open nets have no wire"
}
puts "routing: every signal net has a wire"

# List the changes
set listing [open $::env(REPORTS)/eco_1_changes.rpt w]
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $listing [format "added %s %s at (%.3f, %.3f)" $name [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
foreach entry $removed {
  lassign $entry name master
  lassign [dict get $cells_before $name] - x y
  puts $listing [format "removed %s %s at (%.3f, %.3f)" $name $master [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
foreach name [lsort [dict keys $reroute]] {
  puts $listing "rerouted $name"
}
close $listing
puts [format "eco: %d cells added, %d removed, 0 moved, %d nets rerouted, listed in %s" \
  [llength $added] [llength $removed] [dict size $reroute] $::env(REPORTS)/eco_1_changes.rpt]
report_design_area

write_db $::env(DB_OUT)
