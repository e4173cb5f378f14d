# Floorplan and scan check

set passed 0
set failed 0

# Record one result
proc result {name faults} {
  if {[llength $faults]} {
    puts "FAIL $name"
    foreach fault [lrange $faults 0 9] {
      puts "     $fault"
    }
    if {[llength $faults] > 10} {
      puts "     ... [expr {[llength $faults] - 10}] more"
    }
    incr ::failed
  } else {
    puts "ok   $name"
    incr ::passed
  }
}

# Read a value from the limits file
proc limit {pattern} {
  if {![regexp -line $pattern $::limits -> value]} {
    error "$::env(LIMITS): no line matches $pattern"
  }
  return $value
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Targets
# The outline and the layer limits are read from the locked limits file.
set file [open $::env(LIMITS)]
set limits [read $file]
close $file
set goal [lindex [regexp -all -inline {\[\[goal\]\][^\[]*figure = "outline_aspect"[^\[]*} $limits] 0]
if {$goal eq "" || ![regexp -line {^min = ([0-9.]+)} $goal -> aspect_min] || ![regexp -line {^max = ([0-9.]+)} $goal -> aspect_max]} {
  error "$::env(LIMITS): no outline_aspect goal with min and max"
}
set top_layer [limit {^top_layer = "(M[0-9])"}]
set top_supply_layer [limit {^top_supply_layer = "(M[0-9])"}]
set utilization_target 54.0
set utilization_tolerance 1.0
set halo_min 2.0
set channel_min 5.0
set west_ports {s_axis_* core_clk cfg_clk core_rst_n scan_en scan_in*}
set east_ports {m_axis_* s_axil_* cfg_rst_n scan_out*}
set chains_core 15
set chains_cfg 1

# Utilization at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
set faults {}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend faults [format "%.2f%% of the core, target %.0f%% within %.0f" $utilization $utilization_target $utilization_tolerance]
}
result [format "utilization at the floorplan %.2f%%" $utilization] $faults

# Read the placed lane
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set site [[lindex [$block getRows] 0] getSite]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set faults {}
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  lappend faults [format "die %.3f x %.3f um, aspect %.4f outside %g to %g" [microns [$die dx]] [microns [$die dy]] $aspect $aspect_min $aspect_max]
}
result [format "die aspect %.4f, long axis east-west" $aspect] $faults

# Core margins and rows
set north [expr {[$die yMax] - [$core yMax]}]
set south [expr {[$core yMin] - [$die yMin]}]
set east [expr {[$die xMax] - [$core xMax]}]
set west [expr {[$core xMin] - [$die xMin]}]
set rows [expr {double([$core dy]) / [$site getHeight]}]
set faults {}
if {$north != $south || $east != $west} {
  lappend faults "margins differ: north [microns $north], south [microns $south], east [microns $east], west [microns $west] um"
}
if {abs($east - 4 * $north) > $grid} {
  lappend faults "east and west margins [microns $east] um are not four times north and south [microns $north] um"
}
if {$rows != round($rows) || round($rows) % 2} {
  lappend faults "core height [microns [$core dy]] um is not an even number of rows"
}
result [format "core margins %.3f and %.3f um, %d rows" [microns $north] [microns $east] [expr {round($rows)}]] $faults

# Pin sides
set faults {}
set counts {west 0 east 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side none
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted none
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set wanted west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set wanted east
    }
  }
  if {$wanted eq "none"} {
    lappend faults "$name belongs to neither edge"
  } elseif {$side ne $wanted} {
    lappend faults "$name is on the $side edge, not $wanted"
  } else {
    dict incr counts $side
  }
}
result "pin sides: [dict get $counts west] west, [dict get $counts east] east, none north or south" $faults

# Register files
# Each entry: the wrapper, its core edges, its orientations and its band as shares of the core length.
set plan {
  u_sample_delay/u_ram_even  {north south}  MY        0.08 0.22
  u_sample_delay/u_ram_odd   {north south}  MY        0.08 0.22
  u_phase/u_power_ram        north          {R0 MY}   0.45 0.72
  u_symbol_delay/u_ram       south          MY        0.60 0.85
}
set dbu [$tech getDbUnitsPerMicron]
set halo [expr {round($halo_min * $dbu)}]
set channel [expr {round($channel_min * $dbu)}]
set row_height [$site getHeight]
set macro_faults {}
set keepout_faults {}
set spans {}
set edges {}
foreach {wrapper wanted_edges wanted_orients band_west band_east} $plan {
  set inst [$block findInst $wrapper/u_macro]
  if {$inst eq "NULL"} {
    lappend macro_faults "no register file $wrapper/u_macro"
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$core yMax] - [$box yMax] < $row_height} {
    set edge north
  } elseif {[$box yMin] - [$core yMin] < $row_height} {
    set edge south
  } else {
    set edge none
  }
  lappend edges $edge
  if {$edge ni $wanted_edges} {
    lappend macro_faults "$wrapper is against the $edge edge, not [join $wanted_edges { or }]"
  }
  if {$orient ni {R0 MY} || $orient ni $wanted_orients} {
    lappend macro_faults "$wrapper is in $orient, not [join $wanted_orients { or }]"
  }
  foreach {other low high} $spans {
    if {[$box xMin] < $high && [$box xMax] > $low} {
      lappend macro_faults "$wrapper shares an x range with $other"
    }
  }
  lappend spans $wrapper [$box xMin] [$box xMax]

  # Keep-out: the halo on three sides and the pin channel on the pin edge
  if {$orient eq "MY"} {
    set west [expr {[$box xMin] - $halo}]
    set east [expr {[$box xMax] + $channel}]
    set channel_west [$box xMax]
  } else {
    set west [expr {[$box xMin] - $channel}]
    set east [expr {[$box xMax] + $halo}]
    set channel_west $west
  }
  set south [expr {[$box yMin] - $halo}]
  set north [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $east && [$row_box xMax] > $west && [$row_box yMin] < $north && [$row_box yMax] > $south} {
      lappend keepout_faults "row [$row getName] enters the keep-out of $wrapper"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked xMin] <= $channel_west && [$blocked xMax] >= $channel_west + $channel \
        && [$blocked yMin] <= [$box yMin] && [$blocked yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend keepout_faults "no placement blockage covers the pin channel of $wrapper"
  }

  # Band along the data flow, within one site
  set low [expr {[$core xMin] + $band_west * [$core dx] - [$site getWidth]}]
  set high [expr {[$core xMin] + $band_east * [$core dx] + [$site getWidth]}]
  if {$west < $low || $east > $high} {
    lappend macro_faults [format "%s keep-out spans %.1f%% to %.1f%% of the length, outside its band" $wrapper \
      [expr {100.0 * ($west - [$core xMin]) / [$core dx]}] [expr {100.0 * ($east - [$core xMin]) / [$core dx]}]]
  }
}
if {[lindex $edges 0] eq [lindex $edges 1]} {
  lappend macro_faults "both sample-delay macros are against the [lindex $edges 0] edge"
}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr count
  }
}
if {$count != [llength $plan] / 5} {
  lappend macro_faults "$count macros in the lane, [expr {[llength $plan] / 5}] in the plan"
}
result "register files: orientation, edges, bands, no shared x range" $macro_faults
result "keep-outs: ${halo_min} um halo, ${channel_min} um pin channel" $keepout_faults

# Routing layers
source $::env(SETTINGS)
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set faults {}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] end]
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
    lappend faults "$name nets route up to $highest, above $top_layer"
  }
}
if {$supply_pin_layer ne $top_supply_layer} {
  lappend faults "supply pins on $supply_pin_layer, not $top_supply_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      } elseif {$level > $top_level} {
        lappend faults "signal pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] <= $top_level} continue
      if {!$supply} {
        lappend faults "[$net getName] has a special wire on [$layer getName]"
      }
      dict set supply_layers [$layer getName] 1
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    lappend faults "no supply straps on $layer"
  }
}
result "routing: signals up to $top_layer ($signal_layers, clocks $clock_layers), supplies alone above, pins on $top_supply_layer" $faults

# Trace an input back to its port, through clock gates, buffers and inverters
proc source_port {iterm} {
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
    set clock [$inst findITerm CLK]
    set inputs [lsearch -all -inline -not [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : ""}}] {}]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "a [[$inst getMaster] getName]"
    }
  }
  return "no port"
}

# Find the scan inputs and scan outputs that a net reaches, through buffers, inverters and gates
# Hold repair on a routed lane strings up to eight buffers into one scan path, so the walk goes
# deeper than any placed chain needs. An AND2 is a scan gate only where its other input comes
# from scan_en, and each load is returned with the number of scan gates on its way.
proc scan_loads {net} {
  set found {}
  set nets [list $net 0]
  for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
    set next {}
    foreach {net gates} $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm $gates
        }
      }
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend found $pin $gates
          continue
        }
        set through $gates
        if {[string match AND2x* $master]} {
          set other [$inst findITerm [expr {[[$pin getMTerm] getName] eq "A" ? "B" : "A"}]]
          if {[source_port $other] ne "scan_en"} continue
          incr through
        } elseif {![regexp {^(BUF|INV|HB)} $master]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet] $through
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Scan chains
set chain_faults {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
    set enable [source_port [$inst findITerm SE]]
    if {$enable ne "scan_en"} {
      lappend chain_faults "[$inst getName] takes its scan enable from $enable"
    }
  } elseif {[string match DFF* [[$inst getMaster] getName]]} {
    lappend chain_faults "[$inst getName] is no scan flop"
  }
}
set lengths {}
set clocks {}
set chains 0
set gated 0
foreach bterm [lsort -dictionary [lmap port [$block getBTerms] {expr {[string match scan_in* [$port getName]] ? [$port getName] : ""}}]] {
  if {$bterm eq ""} continue
  regexp {\[([0-9]+)\]} $bterm -> index
  incr chains
  set net [[$block findBTerm $bterm] getNet]
  set members {}
  set chain_clocks {}
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 2} {
      lappend chain_faults "chain $index: a stage reaches [expr {[llength $loads] / 2}] scan inputs or outputs"
      break
    }
    lassign $loads load gates
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    set name [$inst getName]

    # Hold each link between flops to one scan_en gate
    # In function the gate keeps SI and the hold buffers ahead of it at 0.
    if {[llength $members] && $gates == 1} {
      incr gated
    } elseif {[llength $members]} {
      lappend chain_faults "chain $index: the link into $name passes $gates scan_en gates, not 1"
    }
    if {[dict get $flops $name]} {
      lappend chain_faults "chain $index: $name is in a chain twice"
      break
    }
    dict set flops $name 1
    lappend members $name
    dict set chain_clocks [source_port [$inst findITerm CLK]] 1
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at [expr {$end eq {} ? {no port} : $end}], not scan_out\[$index\]"
  }
  if {[dict size $chain_clocks] != 1} {
    lappend chain_faults "chain $index mixes clocks: [dict keys $chain_clocks]"
  }
  set clock [lindex [dict keys $chain_clocks] 0]
  dict lappend lengths $clock [llength $members]
  dict incr clocks $clock
}
dict for {name stitched} $flops {
  if {!$stitched} {
    lappend chain_faults "$name is in no chain"
  }
}
foreach {clock wanted} [list core_clk $chains_core cfg_clk $chains_cfg] {
  set count [expr {[dict exists $clocks $clock] ? [dict get $clocks $clock] : 0}]
  if {$count != $wanted} {
    lappend chain_faults "$count chains on $clock, not $wanted"
  }
}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    lappend chain_faults "chains on $clock are unbalanced: $counts flops"
  }
}
set summary [lmap {clock counts} $lengths {format "%s %s" $clock [lsort -integer -unique $counts]}]
result "scan: $chains chains ([join $summary {, }] flops each), one clock each, $gated links gated by scan_en" $chain_faults

puts "check-floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
