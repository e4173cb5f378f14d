# Timing ECO on the routed lane
source flow/scripts/common.tcl

# Run in rounds
# A round that splits clock nets repairs hold against estimates of those nets, and in run E1 hold
# at FF then missed by 8 ps once they were routed and extracted. Each round is therefore a session
# of its own on the database of the one before, and a round that changed nothing ends the stage.
# The second round is the last.
set status [file rootname $::env(DB_OUT)].changed
if {![info exists ::env(ECO_ROUND)]} {
  set database $::env(DB_IN)
  foreach round {1 2} {
    puts "eco: round $round on $database"
    file delete $status
    exec env ECO_ROUND=$round DB_IN=$database openroad -no_init -no_splash -exit -threads [thread_count] \
      [info script] >@ stdout 2>@ stderr
    set file [open $status]
    set changed [read -nonewline $file]
    close $file
    if {!$changed} break
    set database $::env(DB_OUT)
  }
  exit
}

# Extract the routed layout in a session of its own
# extract_parasitics rewrites the wires that it reads, and a route that was clean can come back
# with shorts (OpenROAD issue 11471). The ECO session therefore reads only the SPEF, which the
# script writes when it runs itself with ECO_EXTRACT set.
set before_spef [file rootname $::env(DB_OUT)]_before.spef
if {![info exists ::env(ECO_EXTRACT)]} {
  exec env ECO_EXTRACT=$before_spef openroad -no_init -no_splash -exit -threads [thread_count] [info script] \
    >@ stdout 2>@ stderr
  puts "extraction: $before_spef written"
}
read_db $::env(DB_IN)
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_EXTRACT)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_EXTRACT)
  exit
}
read_corners
set_parasitics
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# Margins
# Hold is repaired 6 ps past zero. Flat timing of the lane inside the receiver reads hold 4 to 6 ps
# worse than the lane alone, and the nets that the ECO changes are timed on estimates until they
# are routed and extracted again. Setup gets no margin.
set setup_margin 0
set hold_margin 6

# Buffer for long clock nets, the tree's own
set clock_buffer BUFx12_ASAP7_75t_L

# Read the extraction at both corners
# The kit has one set of extraction rules, so both corners read the same SPEF.
foreach corner {ss ff} {
  read_spef -corner $corner $before_spef
}

# Time scan_en for hold as shift mode does
# The functional SDC holds scan_en at 0 and gives it no input delay, so with the case analysis
# lifted its paths were untimed here. It gets shift mode's minimum input delay, counted from the
# mean clock arrival, so that hold at its sinks is judged and repaired on the extraction too.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 -add_delay [get_ports scan_en]

# Read the clock transition limits
# The SDC as written gives each clock its set_max_transition on clock paths, if it has one.
write_sdc $::env(REPORTS)/5_4_eco.sdc
set source [open $::env(REPORTS)/5_4_eco.sdc]
set clock_limits {}
foreach line [split [read $source] \n] {
  if {[regexp {^set_max_transition (?:-clock_path )?(?:-rise |-fall )?([0-9.]+) \[get_clocks \{?([^\}\] ]+)} $line -> value clock]} {
    if {![dict exists $clock_limits $clock] || $value < [dict get $clock_limits $clock]} {
      dict set clock_limits $clock $value
    }
  }
}
close $source

# Find the clock nets
# The walk starts at each clock port and passes through buffers, inverters and clock gates. Each
# net keeps its clock.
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

# List the clock pins over their limit
# STA leaves propagated clock pins out of its own slew check, so each load is read here.
proc clock_slew_misses {} {
  set misses {}
  set ::clock_worst {0 none}
  dict for {name clock} [find_clock_nets] {
    if {![dict exists $::clock_limits $clock]} continue
    set limit [dict get $::clock_limits $clock]
    foreach iterm [[$::block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew > [lindex $::clock_worst 0]} {
        set ::clock_worst [list $slew $pin]
      }
      if {$slew > $limit} {
        lappend misses [list $name $pin $slew $limit]
      }
    }
  }
  return [lsort -real -decreasing -index 2 $misses]
}

# Report timing, limits and clock slew
proc report_state {label} {
  foreach corner {ss ff} {
    puts [format "eco: %s, func %s setup worst %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }

  # Shift paths show only with scan_en free
  unset_case_analysis [get_ports scan_en]
  set ::scan_hold [sta::worst_slack -min]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: %s, scan_en free, hold worst %.1f ps" $label $::scan_hold]

  # Count limit violators from the report
  # Each pin is counted once, though a pin can be listed at both corners.
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  set report [open $::env(REPORTS)/5_4_eco_limits_$label.rpt w]
  puts -nonewline $report $text
  close $report
  set violators {slew {} capacitance {} fanout {}}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      dict set violators $section $pin 1
    }
  }
  set counts [lmap section {slew capacitance fanout} {dict size [dict get $violators $section]}]
  set ::limit_misses [tcl::mathop::+ {*}$counts]
  if {!$::limit_misses && [string match *VIOLATED* $text]} {
    error "violators listed in a form that was not read"
  }
  puts [format "eco: %s, %d transition, %d capacitance and %d fanout violators" $label {*}$counts]

  set ::clock_misses [clock_slew_misses]
  if {![dict size $::clock_limits]} {
    puts "eco: $label, no clock transition limit in the SDC"
  } else {
    puts [format "eco: %s, %d clock pins over their transition limit, worst %.1f ps at %s" $label \
      [llength $::clock_misses] {*}$::clock_worst]
    foreach miss [lrange $::clock_misses 0 9] {
      lassign $miss net pin slew limit
      puts [format "eco: %s, clock slew %.1f ps at %s, at most %g ps" $label $slew $pin $limit]
    }
  }
}
report_state before

# Stop here if nothing is violated
# Hold counts as violated below its margin, not below zero. The routed database is then copied as
# it is, and dated now so that make sees it as new.
set misses [expr {$limit_misses + [llength $clock_misses]}]
foreach corner {ss ff} {
  if {[sta::worst_slack -scene $corner -max] < $setup_margin || [sta::worst_slack -scene $corner -min] < $hold_margin} {
    incr misses
  }
}
if {$scan_hold < $hold_margin} {
  incr misses
}
if {!$misses} {
  if {[file normalize $::env(DB_IN)] ne [file normalize $::env(DB_OUT)]} {
    file copy -force $::env(DB_IN) $::env(DB_OUT)
  }
  file mtime $::env(DB_OUT) [clock seconds]
  puts "eco: nothing violated, 0 cells changed, 0 nets rerouted, $::env(DB_IN) kept"
  set file [open $status w]
  puts $file 0
  close $file
  exit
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

# Take out the fill
remove_fillers

# Follow every change with the global router
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# Estimate changed nets on placement
# Nets that the ECO changes are estimated as Steiner trees, and every other net keeps its
# extraction. Under the router's estimate, insert_buffer calls the legalizer before it has a grid
# and crashes (SIGFPE), so the clock nets are split under this one. repair_timing still turns to
# the router's estimate by itself while every net has a wire.
est::set_parasitics_src placement

# Split clock nets over their limit
# repair_design leaves clock nets alone. A buffer of the tree takes over the loads that are over
# the limit on one side (west or east) of the driver. It is placed at the centroid of those loads
# and the driver: beside a cluster of loads, or halfway along a wire to a single one.
set units [$block getDbUnitsPerMicron]
foreach name [lsort -unique [lmap miss $clock_misses {lindex $miss 0}]] {
  set net [$block findNet $name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [list [$box xCenter] [$box yCenter]]
  }
  set sides {}
  foreach miss $clock_misses {
    lassign $miss miss_net pin
    if {$miss_net ne $name} continue
    set point [[$block findInst [file dirname $pin]] getLocation]
    dict lappend sides [expr {[lindex $point 0] < [lindex $driver 0] ? "west" : "east"}] [list $pin $point]
  }
  dict for {side loads} $sides {
    set x [lindex $driver 0]
    set y [lindex $driver 1]
    foreach load $loads {
      set x [expr {$x + [lindex $load 1 0]}]
      set y [expr {$y + [lindex $load 1 1]}]
    }
    set x [expr {double($x) / ([llength $loads] + 1) / $units}]
    set y [expr {double($y) / ([llength $loads] + 1) / $units}]
    set buffer [insert_buffer -buffer_cell $clock_buffer -net $name -load_pins [get_pins [lmap load $loads {lindex $load 0}]] \
      -location [list $x $y] -buffer_name clkbuf_eco -net_name clknet_eco]
    est::estimate_parasitic_net [get_nets $name]
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    puts [format "eco: %s takes %d loads %s of %s at (%.1f, %.1f)" [get_full_name $buffer] [llength $loads] $side $name $x $y]
  }
}

# Repair transition, capacitance and fanout
repair_design

# Repair setup in functional mode
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Repair hold at both corners
# scan_en is freed so that shift paths get hold repair too. The scan enable tree's nets lose their
# dont_touch marks for this repair only, so that a sink under the margin can get a buffer.
unset_case_analysis [get_ports scan_en]
set scan_enable_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [string match scan_en* [$net getName]]} {
    $net setDoNotTouch 0
    lappend scan_enable_nets $net
  }
}
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
foreach net $scan_enable_nets {
  $net setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]

# List new, resized and removed cells
set cells_repaired [cell_table]
set added {}
set resized {}
set removed {}
dict for {name entry} $cells_repaired {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex $entry 0] ne [lindex [dict get $cells_before $name] 0]} {
    lappend resized $name
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_repaired $name]} {
    lappend removed $name
  }
}

# Legalize only new and resized cells
# Every other placed cell is locked for the legalizer and released after.
set free {}
foreach name [concat $added $resized] {
  dict set free $name 1
}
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
set cells_after [cell_table]
set moved {}
dict for {name entry} $cells_after {
  if {[dict exists $cells_before $name] && [lrange $entry 1 end] ne [lrange [dict get $cells_before $name] 1 end]} {
    lappend moved $name
  }
}
set changed [lsort -unique [concat $added $resized $moved]]

# Remove the wires of changed nets
# A net is rerouted when its pins changed or one of its cells is new, resized or moved.
set nets_after [net_table]
set reroute {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_4_congestion.rpt
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets to reroute" \
  [llength $added] [llength $resized] [llength $moved] [llength $removed] [dict size $reroute]]

# Route the changed nets
# The router can stop on a pin without an access point (DRT-1231) on a net beside the changes.
# That net loses its wire as well, and the route is run once more.
set_routing_layers -signal $signal_layers -clock $clock_layers
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 64 -output_drc $::env(REPORTS)/5_4_route_drc.rpt -verbose 1} message]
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
set report [open $::env(REPORTS)/5_4_route_drc.rpt]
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

# Check antennas
utl::teeStringBegin
check_antennas -report_file $::env(REPORTS)/5_4_antennas.rpt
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

write_db $::env(DB_OUT)

# Report after extraction
# The database is written first, because extraction changes its wires.
set after_spef [file rootname $::env(DB_OUT)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $after_spef
foreach corner {ss ff} {
  read_spef -corner $corner $after_spef
}
report_state after

# List the changes
set listing [open $::env(REPORTS)/5_4_eco_changes.rpt w]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
  foreach name $names {
    if {$kind eq "removed"} {
      set entry [dict get $cells_before $name]
    } else {
      set entry [dict get $cells_after $name]
    }
    lassign $entry master x y
    set line [format "%s %s %s at (%.3f, %.3f)" $kind $name $master \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    if {$kind eq "resized"} {
      append line " from [lindex [dict get $cells_before $name] 0]"
    }
    puts $listing $line
  }
}
foreach name [lsort [dict keys $reroute]] {
  puts $listing "rerouted $name"
}
close $listing
set listing [open $::env(REPORTS)/5_4_eco_changes.rpt]
foreach line [lrange [split [read $listing] \n] 0 19] {
  if {$line ne ""} {
    puts "eco: $line"
  }
}
close $listing
puts [format "eco: %d cells changed (%d added, %d resized, %d moved, %d removed), %d nets rerouted, listed in %s" \
  [expr {[llength $changed] + [llength $removed]}] [llength $added] [llength $resized] [llength $moved] \
  [llength $removed] [dict size $reroute] $::env(REPORTS)/5_4_eco_changes.rpt]
report_design_area
set file [open $status w]
puts $file [expr {[llength $changed] + [llength $removed]}]
close $file
