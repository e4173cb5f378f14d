# Scan enable repair after the tree
source flow/scripts/common.tcl
read_db $::env(DB_IN)
read_corners
set_parasitics
set_wire_rc -clock -layer M5

# Read the shift constraints on the built tree
# Shift mode times scan_en as an input against the propagated clocks, so its hold and slew are
# known only once the clock trees are built. No other stage times it: the functional SDC holds
# it constant, and with the case analysis lifted it has no input delay.
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# Margins
# Hold gets the margin of the repair stage, since these estimates are as far from the extracted
# layout. The slew target leaves 20 ps below the 120 ps that the clock report allows on the tree.
set hold_margin 25
set slew_target 100
set split_buffer BUFx4f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_R

# Walk the tree
# The walk runs from the port through buffers. Every other input on a tree net is a sink: an SE
# pin of a scan flop or clock gate, or the B pin of a scan link gate.
proc scan_enable_tree {} {
  set nets [list [[$::block findBTerm scan_en] getNet]]
  set tree_nets {}
  set tree_buffers {}
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend tree_buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {![llength $sinks]} {
    error "scan_en reaches no pin"
  }
  return [list $tree_nets $tree_buffers $sinks]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read a sink's worst hold slack and slew over both corners
proc sink_slack {iterm} {
  set slack [get_property [get_pins [pin_name $iterm]] slack_min]
  if {![string is double -strict $slack]} {
    error "[pin_name $iterm] has no hold slack"
  }
  return $slack
}

proc sink_slew {iterm} {
  set slew [get_property [get_pins [pin_name $iterm]] slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    error "[pin_name $iterm] has no slew"
  }
  return $slew
}

# Report the tree
proc report_tree {label} {
  lassign [scan_enable_tree] tree_nets tree_buffers sinks
  set worst_slack {1e9 none}
  set worst_slew {0 none}
  set under 0
  foreach iterm $sinks {
    set slack [sink_slack $iterm]
    set slew [sink_slew $iterm]
    if {$slack < [lindex $worst_slack 0]} {
      set worst_slack [list $slack [pin_name $iterm]]
    }
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [pin_name $iterm]]
    }
    if {$slack < $::hold_margin} {
      incr under
    }
  }
  foreach inst $tree_buffers {
    set iterm [$inst findITerm A]
    set slew [sink_slew $iterm]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [pin_name $iterm]]
    }
  }
  set ::worst_slack $worst_slack
  set ::worst_slew $worst_slew
  puts [format "scan enable: %s, %d buffers, %d sinks, %d under the hold margin" $label \
    [llength $tree_buffers] [llength $sinks] $under]
  puts [format "scan enable: %s, worst sink hold slack %.1f ps at %s, worst slew %.1f ps at %s" $label \
    {*}$worst_slack {*}$worst_slew]
  foreach corner {ss ff} {
    puts [format "timing: %s, shift %s hold worst %.1f ps, TNS %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}
report_tree before

# Lift the dont_touch marks of the tree
# The scan enable tree stage set them to keep repair away. They are set again at the end, on the
# new buffers too.
lassign [scan_enable_tree] tree_nets tree_buffers sinks
foreach net $tree_nets {
  $net setDoNotTouch 0
}
foreach inst $tree_buffers {
  $inst setDoNotTouch 0
}

# Give a group of sinks a buffer at their centroid
proc drive_sinks {cell name iterms} {
  set units [$::block getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {double($x) / [llength $iterms] / $units}]
  set y [expr {double($y) / [llength $iterms] / $units}]
  set net [[lindex $iterms 0] getNet]
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -load_pins [lmap iterm $iterms {get_pins [pin_name $iterm]}] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  est::estimate_parasitic_net [get_nets [$net getName]]
  est::estimate_parasitic_net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
  puts [format "scan enable: %s (%s) takes %d sinks of %s at (%.1f, %.1f)" [get_full_name $buffer] $cell \
    [llength $iterms] [$net getName] $x $y]
}

# Move far sinks to the nearest leaf
# The tree builder moves each clock gate towards its registers, up to 130 um from the leaf that
# the scan enable tree gave it, and in run V2 the SE pin of such a gate saw 161 ps. A sink more
# than 30 um from its driver moves to the nearest leaf buffer, so that no leaf keeps a long wire.
set leaves {}
foreach inst $tree_buffers {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
set units [$block getDbUnitsPerMicron]
set far_limit [expr {30 * $units}]
set moved 0
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $far_limit} continue
  set nearest $driver
  set best $distance
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$leaf_distance < $best} {
      set nearest $leaf
      set best $leaf_distance
    }
  }
  if {$nearest eq $driver} continue
  set from [[$iterm getNet] getName]
  set to [[$nearest findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $to
  puts [format "scan enable: %s moved from %s (%.1f um) to %s (%.1f um)" [pin_name $iterm] $from \
    [expr {double($distance) / $units}] [$to getName] [expr {double($best) / $units}]]
  incr moved
}
puts "scan enable: $moved far sinks moved to a nearer leaf"
estimate_parasitics -placement

# Delay the enable at early sinks
# Registers behind two clock gates are clocked later than the rest, and the tree was built before
# the clocks, against a fixed minimum insertion. In run V2 the SE pins of 33 settings registers
# missed hold in shift by 8.1 ps at SS. Each round puts one buffer ahead of the sinks still under
# the margin, grouped by the net that drives them, so a sink gets as many as it needs. A delay
# buffer drives at most 8 sinks, to keep its slew near that of a leaf.
set rounds 0
for {set round 1} {$round <= 6} {incr round} {
  lassign [scan_enable_tree] tree_nets tree_buffers sinks
  set early {}
  foreach iterm $sinks {
    if {[sink_slack $iterm] < $hold_margin} {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  if {![dict size $early]} break
  dict for {net iterms} $early {
    for {set first 0} {$first < [llength $iterms]} {incr first 8} {
      drive_sinks $delay_buffer scan_en_hold [lrange $iterms $first [expr {$first + 7}]]
    }
  }
  incr rounds
}
puts "scan enable: $rounds rounds of delay buffers"

# Split nets with slow sinks
# The sinks still over the target on one net, delay buffers' loads among them, take a buffer of
# their own, which also shortens the wire that the rest see.
lassign [scan_enable_tree] tree_nets tree_buffers sinks
set slow {}
foreach iterm $sinks {
  if {[sink_slew $iterm] > $slew_target} {
    dict lappend slow [[$iterm getNet] getName] $iterm
  }
}
dict for {net iterms} $slow {
  drive_sinks $split_buffer scan_en_split $iterms
}
puts "scan enable: [dict size $slow] nets split for slew"

# Legalize
detailed_placement
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if {[regexp {DPL-[0-9]+} $messages]} {
  error "placement is not legal:\n$messages"
}

# Keep repair away from the tree again
global_connect
check_supplies 1
lassign [scan_enable_tree] tree_nets tree_buffers sinks
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach inst $tree_buffers {
  $inst setDoNotTouch 1
}

# Report after legalization
# The stage stops where the tree still breaks a limit of sign-off or of the clock report, since
# no later stage builds it again: hold below zero at a sink, or a transition over 120 ps.
estimate_parasitics -placement
report_tree after
if {[lindex $::worst_slack 0] < 0 || [lindex $::worst_slew 0] > 120} {
  error [format "scan_en tree misses a limit: hold %.1f ps at %s, transition %.1f ps at %s" \
    {*}$::worst_slack {*}$::worst_slew]
}

write_db $::env(DB_OUT)
