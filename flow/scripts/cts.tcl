# Clock tree
source flow/scripts/common.tcl
read_db $::env(DB_IN)

# Read the slow corner alone
# The tree is built and balanced for the slow corner, and one corner keeps every arrival that this
# stage reads to that corner.
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_parasitics
read_constraints $::env(FUNC_SDC)

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, nearly three times what M5 has, and it makes the
# builder stack buffers that the routed tree does not need.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Find the crossing registers
# These are the cfg_clk registers and the core_clk registers that launch into them or capture
# from them. Each is kept as its clock pin.
proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[string match */CLK [get_full_name $pin]]} {
      return $pin
    }
  }
  error "[get_full_name $inst] has no CLK pin"
}
set core_registers {}
foreach inst [all_registers -clock core_clk -cells] {
  dict set core_registers [get_full_name $inst] 1
}
set cfg_crossing {}
set cfg_inputs {}
set cfg_outputs {}
foreach inst [all_registers -clock cfg_clk -cells] {
  lappend cfg_crossing [clock_pin $inst]
  foreach pin [get_pins -of_objects $inst] {
    if {[string match */D [get_full_name $pin]]} {
      lappend cfg_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend cfg_outputs $pin
    }
  }
}
set partners {}
foreach pin [concat [get_fanin -to $cfg_inputs -startpoints_only -flat] [get_fanout -from $cfg_outputs -endpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  set inst [get_cells -of_objects $pin]
  if {[dict exists $core_registers [get_full_name $inst]]} {
    dict set partners [get_full_name $inst] [clock_pin $inst]
  }
}
set core_crossing [dict values $partners]
if {![llength $core_crossing] || ![llength $cfg_crossing]} {
  error "no crossing registers found"
}
puts "crossing: [llength $cfg_crossing] cfg_clk registers, [llength $core_crossing] core_clk registers"

# Take the register files off the clock
# The builder would give them a macro tree of their own, clocked well ahead of the flops beside
# them. Each is hung on the register tree once it is built.
# A register file whose two clock pins each have a clock gate of its own is left as it is. Its
# gates are sinks of the register tree like any other gate, so the builder makes no macro tree.
proc gated_pin {inst pin} {
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set register_files {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[gated_pin $inst rclk] && [gated_pin $inst wclk]} {
    puts "clock: [$inst getName] hangs on its own clock gates"
    continue
  }
  set net [[$inst findITerm rclk] getNet]
  if {[[$inst findITerm wclk] getNet] ne $net} {
    error "[$inst getName] has its two clock pins on different nets"
  }
  set flops {}
  foreach other [$net getITerms] {
    set master [[$other getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend flops [$other getInst]
    }
  }
  if {![llength $flops]} {
    error "[$inst getName] shares its clock net with no flop"
  }
  lappend register_files $inst $flops
  [$inst findITerm rclk] disconnect
  [$inst findITerm wclk] disconnect
}
puts "clock: [expr {[llength $register_files] / 2}] register files taken off the tree"

# Build the trees
# Leaf clusters are kept to 25 um across. At the builder's own 50 um, flops at the far end of a
# leaf saw up to 77 ps of clock slew at the typical corner after routing. Clusters of at most 10
# sinks give the ungated tree, whose registers spread over the whole die, enough leaves for a
# second tree level. With the builder's own sizes one buffer drove 17 leaf buffers over 100 um,
# and their inputs saw 184 ps at the slow corner.
#
# Leaf buffers are BUFx6f. A leaf drives at most 10 clock pins within 25 um, about 12 fF, which
# BUFx6f drives at 36 ps at the typical corner, and in run E6 the BUFx12 leaves took 2.7 mW of the
# 92.2 mW more than BUFx6f would have (see the specification, Power).
#
# The builder may copy a clock gate to split its sinks, and the copy's SE pin joins the gate's
# scan_en net, which the scan enable tree marks dont_touch. The marks are lifted around the
# builder and set again after it.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25 -balance_levels \
  -repair_clock_nets -apply_ndr none
# Fold gate copies back into their gates
# A copy's name carries the hierarchy of its gate (clone_1_u_timing/u_unit_control/u_settings_gate/u_icg
# in run V1), which no timing read of the SPEF can find, and its SE pin joined a scan_en leaf far
# from it, where the leaf's slew rose to 192 ps at SS. The copy's loads move back to its gate.
set folded 0
foreach inst [$block getInsts] {
  if {![string match clone_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  regsub {^clone_[0-9]+_} [$inst getName] {} original_name
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    error "[$inst getName] copies no gate of this design"
  }
  set copy_net [[$inst findITerm GCLK] getNet]
  set gate_net [[$original findITerm GCLK] getNet]
  foreach iterm [$copy_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gate_net
    }
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $copy_net
  incr folded
}
puts "clock: $folded gate copies folded back into their gates"

foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "clock: [llength $held_nets] dont_touch nets held again after the builder"

# Move registers off the upper tree
# The builder can leave a register on a net that also feeds leaf buffers across the die, where
# its clock slew was twice the limit. Each such register moves to the leaf net nearest to it
# among the children of that net, so it keeps its clock and its gating.
proc is_leaf_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set moved 0
foreach net [$block getNets] {
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_leaf_buffer $inst]} {
      lappend leaves $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $leaves] || ![llength $registers]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts [format "clock: %s moved from %s to %s (%.1f um)" [[$iterm getInst] getName] [$net getName] \
      [[[$nearest findITerm Y] getNet] getName] [ord::dbu_to_microns $best]]
    incr moved
  }
}
puts "clock: $moved registers moved off the upper tree"

# Hang the register files on the register tree
# Each gets a buffer of its own beside its clock pins, driven from the net above the nearest leaf
# buffer of the flops that shared its clock. It is then clocked level with those flops, and its
# pins are not left at the end of a long leaf net, which broke the clock slew limit.
# Its two clock pins load it with 50 fF, so it is a BUFx12, not a leaf's BUFx6f.
set regfile_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach {inst flops} $register_files {
  set box [[$inst findITerm rclk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach flop $flops {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [$iterm getInst]
        set best $distance
      }
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $regfile_buffer clkbuf_regfile_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_regfile_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm rclk] connect $net
  [$inst findITerm wclk] connect $net
  puts [format "clock: %s on %s from %s, beside leaf buffer %s (%.1f um)" [$inst getName] [$buffer getName] \
    [$parent getName] [$nearest getName] [ord::dbu_to_microns $best]]
  incr index
}

# Centre the upper tree buffers on their loads
# The builder stops its tree at 15 sinks a branch and leaves the branch buffer at the branch
# point, so one buffer can drive a dozen leaf buffers spread over 100 um to one side of it. Each
# buffer that drives other tree buffers moves to the middle of its loads and takes the strongest
# clock buffer, which halves its longest wire. The net above it has few loads and takes the
# longer wire easily.
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set centred 0
foreach net [$block getNets] {
  set driver ""
  set buffer_loads 0
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr buffer_loads
    }
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || $buffer_loads < 4} continue
  $driver setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  $driver swapMaster $strong_buffer
  incr centred
}
puts "clock: $centred upper tree buffers centred on their loads"

# Add a tree buffer that takes loads off a net
set trunk_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc add_tree_buffer {net loads name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_buffer $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

# Buffer both clock pins
# The builder's first buffers sit 150 to 300 um into the core. A buffer beside each pin leaves the
# port's own driver a short net, and the trunk below carries the clock from there.
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
foreach clock {core_clk cfg_clk} {
  set pin_box [[$block findBTerm $clock] getBBox]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set net [[$block findBTerm $clock] getNet]
  add_tree_buffer $net [$net getITerms] ${clock}_root [expr {$core_x + 1.0}] $pin_y
  puts "clock: ${clock}_root placed beside the $clock pin"
}

# Position of a net's driver, in microns
proc driver_point {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}]
    }
  }
  error "[$net getName] has no driver"
}

# Build a trunk on each side of a long net
# The trunk runs along the driver's row towards the farthest load on that side, in equal steps of
# at most trunk_step, and every load on that side hangs on its last buffer. Each load of the net
# then passes the same number of stages, which keeps the builder's balance between them.
proc build_trunk {net clock} {
  lassign [driver_point $net] driver_x driver_y
  set added 0
  foreach sign {-1 1} {
    set reach 0.0
    set side {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}] x y
      set distance [expr {$sign * ($x - $driver_x)}]
      if {$distance <= 0} continue
      lappend side $iterm
      if {$distance + abs($y - $driver_y) > $::long_net} {
        set reach [expr {max($reach, $distance)}]
      }
    }
    if {$reach == 0.0} continue
    set steps [expr {int(ceil($reach / $::trunk_step))}]
    set step [expr {$reach / $steps}]
    set current $net
    for {set index 1} {$index < $steps} {incr index} {
      set name ${clock}_trunk_[dict get $::trunk_count $clock]
      dict incr ::trunk_count $clock
      set buffer [add_tree_buffer $current $side $name [expr {$driver_x + $sign * $index * $step}] $driver_y]
      set current [[$buffer findITerm Y] getNet]
      incr added
    }
  }
  if {$added} {
    puts [format "clock: %s trunk of %d buffers on %s" $clock $added [$net getName]]
  }
}

# Find the nets of each tree
proc tree_nets {clock} {
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Take the resizer's buffers out of the trees
# The builder's latency balancing runs after its own clock net repair and needs those buffers in
# place: without the repair, the m_axis output registers saw 53 ps of skew at SS on estimates
# instead of 24 ps. The repair's buffers (wire4534 to wire4539 in run R6) are then removed here,
# and each of their nets is buffered again as a trunk below.
proc foreign_buffer {clock} {
  foreach net [tree_nets $clock] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && ![regexp {(^|/)(clkbuf_|delaybuf_|clkload|core_clk_|cfg_clk_)} [$inst getName]]} {
        return $inst
      }
    }
  }
  return ""
}
set removed 0
foreach clock {core_clk cfg_clk} {
  while {[set inst [foreign_buffer $clock]] ne ""} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    puts "clock: [$inst getName] taken out of $clock"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "clock: $removed resizer buffers taken out of the trees"

# Buffer the long tree nets
# A net is long when a load lies more than 120 um from its driver. In run R6 the builder's nets of
# up to 108 um met the 90 ps clock transition limit at SS with 59 ps routed, and a BUFx12f drove 89
# um of the cfg_clk root at 55 ps. A trunk step of at most 75 um keeps the weaker BUFx12 well
# inside the limit. The cfg_clk root runs 300 um to the east end and gets four trunk buffers
# 60 um apart.
set long_net 120.0
set trunk_step 75.0
set trunk_count {core_clk 0 cfg_clk 0}
foreach clock {core_clk cfg_clk} {
  foreach net [tree_nets $clock] {
    build_trunk $net $clock
  }
}

# Legalize the tree buffers
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size leaf buffers down where they drive little
# A leaf buffer becomes a BUFx4f when, as one, the farthest clock pin that it drives still sees at
# most 55 ps at SS on this estimate, about 37 ps at TT. On run V1's routed lane, BUFx4f leaves
# would have saved 0.84 mW at TT, and 790 of 795 leaves kept every clock pin within 40 ps at TT
# with it, while BUFx4f on every leaf took one pin to 59.3 ps, against the 60 ps limit.
set small_leaf [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set large_leaf [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set leaves 0
set sized 0
foreach inst [$block getInsts] {
  if {![string match *clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} continue
  incr leaves
  set cell [get_cells [$inst getName]]
  replace_cell $cell $small_leaf
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > 55.0} {
    replace_cell $cell $large_leaf
  } else {
    incr sized
  }
}
puts "clock: $sized of $leaves leaf buffers sized down to BUFx4f"
estimate_parasitics -placement

# Mean tree latency over a set of registers
# Arrivals count from the first cell on the clock pin's net, so the source latency that the SDC
# gives cfg_clk drops out and both clocks compare on their trees alone.
proc mean_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
proc tree_latency {clock pins} {
  set iterm [lindex [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] 0]
  set root [mean_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [mean_arrival $pin] - $root}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Balance the trees at the crossings
# cfg_clk has a short tree at the east end, so it arrives first there. Delay buffers go between
# the pin and cfg_clk_root until the two trees agree within the tolerance. Each adds about 24 ps,
# so a tolerance of half that always leaves an answer. The weak delay buffers drive only short
# nets there, and cfg_clk_root still drives the trunk.
set tolerance 12.0
set root_net [[$block findBTerm cfg_clk] getNet]
set pin_y [ord::dbu_to_microns [[[$block findBTerm cfg_clk] getBBox] yMin]]
set added 0
while 1 {
  set core_latency [tree_latency core_clk $core_crossing]
  set cfg_latency [tree_latency cfg_clk $cfg_crossing]
  set offset [expr {$cfg_latency - $core_latency}]
  puts [format "crossing: core_clk tree %.1f ps, cfg_clk tree %.1f ps, offset %+.1f ps after %d root buffers" \
    $core_latency $cfg_latency $offset $added]
  if {$offset >= -$tolerance} break
  if {$added >= 12} {
    error "cfg_clk is still [format %.1f [expr {-$offset}]] ps early at the crossings after $added root buffers"
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root_net getName] -location [list [expr {$core_x + 2.0 + $added}] $pin_y] \
    -buffer_name cfg_clk_delay_$added
  incr added
  estimate_parasitics -placement
}
if {$offset > $tolerance} {
  error [format "cfg_clk arrives %.1f ps after core_clk at the crossings" $offset]
}

# Move cfg_clk_root past the delay buffers
# Each delay buffer is placed east of the one before, so the root follows the last of them and
# the clock runs east without turning back.
if {$added} {
  [$block findInst cfg_clk_root] setLocation [ord::microns_to_dbu [expr {$core_x + 2.0 + $added}]] \
    [ord::microns_to_dbu $pin_y]
  detailed_placement
  estimate_parasitics -placement
  set core_latency [tree_latency core_clk $core_crossing]
  set cfg_latency [tree_latency cfg_clk $cfg_crossing]
  set offset [expr {$cfg_latency - $core_latency}]
  puts [format "crossing: core_clk tree %.1f ps, cfg_clk tree %.1f ps, offset %+.1f ps once legal" \
    $core_latency $cfg_latency $offset]
  # The flavour trim below moves the offset by up to 7 ps for each of the delay buffers, so an
  # offset up to twice the tolerance is left to it. The check after the trim holds the tolerance.
  if {abs($offset) > 2 * $tolerance} {
    error [format "crossing offset %+.1f ps is outside +/-%.0f ps once legal" $offset [expr {2 * $tolerance}]]
  }
}

# Trim the offset with the delay buffers' threshold voltage
# A delay buffer step is about 25 ps, so the offset can end anywhere in the window, and routing
# has moved it by up to 9 ps either way after that. The flavours of BUFx4 share one footprint, so a
# delay buffer changes flavour in place: RVT adds about 7 ps at SS over LVT, and SLVT takes off
# about 4. Buffers are swapped one at a time until the offset lies within the trim tolerance.
set trim_tolerance 4.0
set delay_buffers [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match cfg_clk_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set trimmed 0
foreach name $delay_buffers {
  if {abs($offset) <= $trim_tolerance} break
  set flavour [expr {$offset < 0 ? "R" : "SL"}]
  replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx4_ASAP7_75t_$flavour] 0]
  estimate_parasitics -placement
  set core_latency [tree_latency core_clk $core_crossing]
  set cfg_latency [tree_latency cfg_clk $cfg_crossing]
  set offset [expr {$cfg_latency - $core_latency}]
  incr trimmed
  puts [format "crossing: core_clk tree %.1f ps, cfg_clk tree %.1f ps, offset %+.1f ps with %s as BUFx4_ASAP7_75t_%s" \
    $core_latency $cfg_latency $offset $name $flavour]
}
puts [format "crossing: offset %+.1f ps after %d of %d delay buffers changed flavour" $offset $trimmed [llength $delay_buffers]]
if {abs($offset) > $tolerance} {
  error [format "crossing offset %+.1f ps is outside +/-%.0f ps after the trim" $offset $tolerance]
}

# Check the placement
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if {[regexp {DPL-[0-9]+} $messages]} {
  error "placement is not legal:\n$messages"
}
global_connect
check_supplies 1

# Report the trees
report_clock_latency
report_design_area
set buffers 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)(clkbuf_|delaybuf_|core_clk_|cfg_clk_)} [$inst getName]]} {
    incr buffers
  }
}
puts "clock: $buffers tree buffers"

write_db $::env(DB_OUT)
