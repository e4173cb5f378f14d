# Scan enable tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
set core [$block getCoreArea]

# Take out buffers already on the net
# Each buffer's loads go back onto scan_en, so a rerun starts from the bare net. An inverter would
# flip the enable for its loads, so one is an error. The dont_touch marks of an earlier tree are
# cleared first, since the database refuses to reconnect marked nets.
$scan_en_net setDoNotTouch 0
set removed 0
while 1 {
  set buffers {}
  foreach iterm [$scan_en_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isSequential]} continue
    if {[string match INV* [$master getName]]} {
      error "scan_en drives inverter [[$iterm getInst] getName]"
    }
    if {[string match BUF* [$master getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {![llength $buffers]} break
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    $buffer setDoNotTouch 0
    $output setDoNotTouch 0
    if {[llength [$output getBTerms]]} {
      error "scan_en buffer [$buffer getName] drives a port"
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        [$iterm getInst] setDoNotTouch 0
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $scan_en_net
    }
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan enable: $removed buffers taken off the net"

# List the sinks by type
set sinks {}
set kinds {}
foreach iterm [$scan_en_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr kinds "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
}
if {![llength $sinks]} {
  error "scan_en drives nothing"
}
dict for {kind count} $kinds {
  puts "scan enable: $count sinks $kind"
}

# Split points into groups
# The cut runs across the longer side of the bounding box, at a count that gives each half its share
# of the groups still needed. A group ends at count points and at span um of half perimeter.
proc split_points {points count span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set size [llength $points]
  set groups [expr {max(int(ceil(double($size) / $count)), int(ceil(double($width + $height) / $span)))}]
  if {$groups <= 1 || $size == 1} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {min($size - 1, max(1, int(round(double($size) * ($groups / 2) / $groups))))}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $count $span] \
    [split_points [lrange $sorted $cut end] $count $span]]
}

# Place a buffer and move loads onto its output
# The output net takes its own name, because the written netlist cannot hold a wire and a cell of
# one name.
proc add_buffer {name cell x y loads} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  set x [expr {min(max($x - [$master getWidth] / 2, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $::scan_en_net
  lappend ::scan_en_tree $inst $net
  return [$inst findITerm A]
}

# Build the levels from the sinks up
# SE loads 1.05 fF on a scan flop and 0.41 fF on a clock gate, and B 0.49 fF on a scan link gate
# (SS). A leaf of at most 32 pins within 28 um carries at most 34 fF of pins and 8 fF of wire, which
# BUFx6f drives at about 90 ps at SS. Each link gate stands beside the flop it feeds, so most leaves
# hold about half gates and carry less. The upper levels drive buffer inputs of 1.2 to 2.3 fF, so
# their wire sets the load, and each span is kept short enough that no branch runs much past 75 um
# of resistive wire. The last level repeats until one buffer is left near the middle of the core,
# which keeps the tree balanced.
set levels {
  {BUFx6f_ASAP7_75t_L 32 28}
  {BUFx12f_ASAP7_75t_L 10 60}
  {BUFx16f_ASAP7_75t_L 8 120}
  {BUFx16f_ASAP7_75t_L 4 180}
}
set scan_en_tree {}
set points $sinks
set level 0
set counts {}
while {$level == 0 || [llength $points] > 1} {
  lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] cell count span
  incr level
  set next {}
  set index 0
  foreach group [split_points $points $count [expr {$span * $units}]] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
    set input [add_buffer scan_en_${level}_$index $cell $x $y [lmap point $group {lindex $point 0}]]
    lappend next [list $input $x $y]
    incr index
  }
  lappend counts "$index $cell"
  set points $next
}

# Run the trunk from the pin to the root
# The first repeater sits on the core edge beside the pin, so the driver outside sees one short wire.
# Repeaters 50 um apart keep the trunk's RC below a cell delay per stage.
lassign [lindex $points 0] load root_x root_y
set pin_box [$scan_en_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_spacing 50
set distance [expr {(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / $units}]
set stages [expr {max(1, int(ceil($distance / $trunk_spacing)))}]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set x [expr {$pin_x + ($root_x - $pin_x) * $stage / double($stages)}]
  set y [expr {$pin_y + ($root_y - $pin_y) * $stage / double($stages)}]
  set load [add_buffer scan_en_trunk_$stage BUFx16f_ASAP7_75t_L $x $y [list $load]]
}

# Keep repair away from the tree
# Repair would otherwise rebuffer the nets or size the cells, and hold repair would pad single
# sinks. The tree meets its limits by construction and is checked below. global_connect skips
# dont_touch cells, so the supplies are connected first.
global_connect
$scan_en_net setDoNotTouch 1
foreach {inst net} $scan_en_tree {
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
set level 0
foreach entry $counts {
  incr level
  puts "scan enable: level $level, [lindex $entry 0] [lindex $entry 1]"
}
puts "scan enable: trunk, $stages BUFx16f_ASAP7_75t_L"
puts "scan enable: [expr {[llength $scan_en_tree] / 2}] buffers over [llength $sinks] sinks"

# Check slew, load and insertion delay
# The targets come from the shift budget. Insertion counts from the pin, so the driver outside is
# left out.
proc check_scan_enable_tree {} {
  set max_slew 120
  set min_insertion 130
  set max_insertion 1000
  estimate_parasitics -placement
  set tree_pins {}
  set sink_pins {}
  foreach {inst net} $::scan_en_tree {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[string match scan_en_* [get_full_name $pin]]} {
        lappend tree_pins $pin
      } else {
        lappend sink_pins $pin
      }
    }
  }
  set worst {0 none}
  foreach pin [concat $tree_pins $sink_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }

  # Time from the pin with a zero input delay
  # The first repeater's input stands for the pin, a few um of wire away.
  set port [get_ports scan_en]
  set_input_delay 0 -clock core_clk $port
  set start [get_pins scan_en_trunk_0/A]
  set start_max [expr {max([get_property $start arrival_max_rise], [get_property $start arrival_max_fall])}]
  set start_min [expr {min([get_property $start arrival_min_rise], [get_property $start arrival_min_fall])}]
  set earliest {1e9 none}
  set latest {-1e9 none}
  foreach pin $sink_pins {
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $start_max}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $start_min}]
    if {$late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    if {$early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
  }
  unset_input_delay -clock core_clk $port

  # Read the kit's limits on the tree
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  set violators {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && ([string match scan_en_* $pin] || $pin eq "scan_en")} {
      lappend violators $pin
    }
  }

  puts [format "scan enable: %d sinks, insertion %.1f ps earliest at %s, %.1f ps latest at %s" \
    [llength $sink_pins] {*}$earliest {*}$latest]
  puts [format "scan enable: worst slew %.1f ps at %s, %d pins over the kit's limits" {*}$worst [llength $violators]]
  set faults {}
  if {[lindex $worst 0] > $max_slew} {
    lappend faults "slew [format %.1f [lindex $worst 0]] ps at [lindex $worst 1] is over $max_slew ps"
  }
  if {[lindex $earliest 0] < $min_insertion} {
    lappend faults "insertion [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 1] is under $min_insertion ps"
  }
  if {[lindex $latest 0] > $max_insertion} {
    lappend faults "insertion [format %.1f [lindex $latest 0]] ps at [lindex $latest 1] is over $max_insertion ps"
  }
  foreach pin [lrange $violators 0 9] {
    lappend faults "$pin over a limit of the kit"
  }
  if {[llength $faults]} {
    error "scan_en tree misses its targets:\n[join $faults \n]"
  }
}
check_scan_enable_tree
