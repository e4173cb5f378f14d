# Liberty view tables
source flow/scripts/common.tcl
read_db $::env(DB_IN)
set base [file rootname $::env(DB_IN)]
set mode $::env(VIEW_MODE)

# Read one corner
# With several corners loaded, the fast view takes the slow corner's clock-to-output, which hides
# hold misses at the receiver level. So each view has a session of its own.
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Spread an index over the low end, the specification's point and geometric steps to the high end
proc spread {low start high count} {
  set points [list $low $start]
  set steps [expr {$count - 2}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [expr {$start * pow(double($high) / $start, double($step) / $steps)}]
  }
  return [lmap point $points {format %.3f $point}]
}

if {$mode eq "drivers"} {

  # Read the final constraints with their drivers and loads
  # set_load is wrapped to keep each output's load as the constraints give it.
  set spec_loads {}
  rename set_load constraint_set_load
  proc set_load {args} {
    constraint_set_load {*}$args
    foreach port [lindex $args end] {
      dict set ::spec_loads [get_full_name $port] [lindex $args end-1]
    }
  }
  read_sdc $base.sdc
  rename set_load {}
  rename constraint_set_load set_load
  read_spef $base.spef

  # Sort the inputs by interface
  # The channelizer abuts the west edge, so its drivers are taken 10 um from the sample pins. Every
  # other input comes from the chip (the AXI4-Lite fabric, resets and test control) and is taken
  # from the far end of the four-lane stack.
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports [get_full_name [get_property $clock sources]]
  }
  set near_ports {}
  set far_ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[string match s_axis_* $name]} {
      lappend near_ports $port
    } else {
      lappend far_ports $port
    }
  }
  set inputs [concat $near_ports $far_ports [get_ports $clock_ports]]

  # Take the wires from the kit's signal capacitance
  set source [open $::env(SET_RC_TCL)]
  set text [read $source]
  close $source
  if {![regexp -line {set_wire_rc\s+-signal.*-capacitance\s+([-+.\deE]+)} $text -> wire_cap]} {
    error "$::env(SET_RC_TCL) gives no signal wire capacitance"
  }
  set block [ord::get_db_block]
  set stack_height [expr {4.0 * [[$block getDieArea] dy] / [$block getDbUnitsPerMicron]}]
  set near_wire 10.0
  set near_load [expr {$near_wire * $wire_cap}]
  set far_load [expr {$stack_height * $wire_cap}]
  puts [format "views: %s wires %.4f fF/um, near %.1f um (%.2f fF), far %.1f um (%.2f fF)" \
    $corner $wire_cap $near_wire $near_load $stack_height $far_load]

  # Read the transitions of the specification's driver
  set spec {}
  foreach port $inputs {
    foreach edge {rise fall} {
      dict set spec [get_full_name $port] $edge [get_property $port slew_max_$edge]
    }
  }

  # Drive every input with each buffer of the kit
  # The fastest transition at the pin alone gives the low end of every range, and the slowest with
  # the interface's wire added to the pin gives the high end.
  set buffers [get_lib_cells */BUFx*]
  foreach {wire extreme} {0 low 1 high} {
    set near [expr {$wire ? $near_load : 0.0}]
    set far [expr {$wire ? $far_load : 0.0}]
    set_load $near $near_ports
    set_load $far $far_ports
    set_load 0 [get_ports $clock_ports]
    set chosen ""
    set found {}
    foreach cell $buffers {
      set_driving_cell -lib_cell [get_name $cell] -pin Y $inputs
      set total 0.0
      foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set slew [get_property $port slew_max_$edge]
          set total [expr {$total + $slew}]
          if {![dict exists $found $name $edge]
              || ($wire ? $slew > [dict get $found $name $edge] : $slew < [dict get $found $name $edge])} {
            dict set found $name $edge $slew
          }
        }
      }
      if {$chosen eq "" || ($wire ? $total > $chosen_total : $total < $chosen_total)} {
        set chosen [get_name $cell]
        set chosen_total $total
      }
    }
    set $extreme $found
    puts "views: $corner [llength $buffers] buffers, [expr {$wire ? "slowest with the wires" : "fastest at the pin alone"}] $chosen"
  }

  # Take the clock limit from the constraints
  set source [open flow/sdc/common.sdc]
  set text [read $source]
  close $source
  if {![regexp -line {^set_max_transition\s+([\d.]+)\s+-clock_path} $text -> clock_limit]} {
    error "flow/sdc/common.sdc sets no clock transition limit"
  }

  # Read the kit's transition limit
  # A driver that is slower at the pin than the kit's default_max_transition breaks the limit of the
  # lane's own input cells, so the far range ends there and the chip buffers a longer wire.
  set data_limit ""
  foreach lib $::env($libraries) {
    set source [open $lib rb]
    if {[string match *.gz $lib]} {
      zlib push gunzip $source
    }
    set header [read $source 20000]
    close $source
    if {[regexp {default_max_transition\s*:\s*([\d.]+)} $header -> value]
        && ($data_limit eq "" || $value < $data_limit)} {
      set data_limit $value
    }
  }
  if {$data_limit eq ""} {
    error "no kit library of the $corner corner gives a default_max_transition"
  }

  # Write the points of every input
  # Each input's index holds the low end, its own transition under the specification's driver and
  # four more up to the high end of its interface. A clock's index ends at the clock limit.
  set sink [open $::env(REPORTS)/6_views_${corner}_drivers.tsv w]
  foreach {label ports top} [list near $near_ports {} far $far_ports {} clock [get_ports $clock_ports] $clock_limit] {
    set count [expr {$label eq "clock" ? 5 : 6}]
    foreach edge {rise fall} {
      set names [lmap port $ports {get_full_name $port}]
      set bottom [tcl::mathfunc::min {*}[lmap name $names {dict get $low $name $edge}]]
      set slowest [tcl::mathfunc::max {*}[lmap name $names {dict get $high $name $edge}]]
      set end [expr {$top ne "" ? $top : min($data_limit, $slowest)}]
      set specs [lmap name $names {dict get $spec $name $edge}]
      foreach name $names {
        puts $sink "index\t$name\t$edge\t[spread $bottom [dict get $spec $name $edge] $end $count]"
      }
      puts [format "views: %s %-5s inputs %s %.1f to %.1f ps (slowest driver %.1f ps), specification's driver %.1f to %.1f ps, %d ports" \
        $corner $label $edge $bottom $end $slowest [tcl::mathfunc::min {*}$specs] [tcl::mathfunc::max {*}$specs] [llength $names]]
    }
  }

  # Write the loads
  # The index runs from the smallest buffer input alone to the far wire with the largest one, and
  # holds every load of the constraints.
  set pins [lmap cell $buffers {get_property [get_lib_pins [get_full_name $cell]/A] capacitance}]
  set smallest [tcl::mathfunc::min {*}$pins]
  set largest [expr {$far_load + [tcl::mathfunc::max {*}$pins]}]
  set loads [lsort -real -unique [dict values $spec_loads]]
  if {![llength $loads] || [dict size $spec_loads] != [llength [all_outputs]]} {
    error "the constraints load [dict size $spec_loads] of [llength [all_outputs]] outputs"
  }
  set index [lrange [spread $smallest [lindex $loads end] $largest [expr {7 - [llength $loads]}]] 1 end]
  set index [concat [format %.3f $smallest] [lmap load [lrange $loads 0 end-1] {format %.3f $load}] $index]
  puts $sink "loads\t$index"
  close $sink
  puts "views: $corner loads $index fF"
  exit
}

# Read the constraints without their input drivers
# set_input_transition does not replace a driving cell once set, so set_driving_cell is skipped
# while the constraints are read, and every input takes its transition from the index.
set ::clock_tree_built 1
rename set_driving_cell constraint_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename constraint_set_driving_cell set_driving_cell
read_spef $base.spef

# Count from each clock at its own pin
# The chip's timing supplies the arrival at the pins, so the 0 to 50 ps window of cfg_clk is left
# out, and so is the clock uncertainty.
set_clock_latency -source 0 [all_clocks]
unset_clock_uncertainty -setup -hold [all_clocks]
puts "views: $mode $corner, [file tail $::env(VIEW_SDC)] and [file tail $base.spef] read"

# Read the points
set indexes {}
set source [open $::env(REPORTS)/6_views_${corner}_drivers.tsv]
foreach line [split [read $source] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    index {
      dict set indexes [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
    loads {
      set loads [lindex $fields 1]
    }
  }
}
close $source

# Sort the ports
set clocks {}
foreach clock [all_clocks] {
  dict set clocks [get_name $clock] [get_property $clock sources]
}
set clock_ports [lmap port [dict values $clocks] {get_full_name $port}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# Find the clocks that capture each input
# An input that reaches registers of one clock alone is read from its own pin's arrival and slack.
# Any other input is searched path by path, one path group for each capturing clock.
set register_clocks {}
dict for {clock port} $clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend register_clocks [get_full_name $cell] $clock
  }
}
set captured {}
set searched {}
foreach port $data_inputs {
  set found {}
  set known 1
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    set name [get_full_name $cell]
    if {![dict exists $register_clocks $name]} {
      set known 0
      break
    }
    foreach clock [dict get $register_clocks $name] {
      if {$clock ni $found} {
        lappend found $clock
      }
    }
  }
  if {$known && [llength $found] == 1} {
    dict set captured [get_full_name $port] [lindex $found 0]
  } elseif {$known && ![llength $found]} {
    continue
  } else {
    lappend searched $port
  }
}
puts "views: $mode $corner [dict size $captured] inputs read at the pin, [llength $searched] searched by path\
  ([join [lmap port $searched {get_full_name $port}] {, }])"

# Measure the inputs at one point
proc measure_inputs {sink clock_point data_point check} {
  global captured searched
  set figures 0
  dict for {name clock} $captured {
    set period [get_property [get_clocks $clock] period]
    set pin [sta::get_port_pin [get_ports $name]]
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      if {$check eq "setup" && abs($slack) < 1e9} {
        puts $sink [join [list arc $name $edge setup $clock $clock_point $data_point \
          [expr {$period - [get_property $pin arrival_max_$edge] - $slack}]] \t]
        incr figures
      }
      set slack [get_property $pin slack_min_$edge]
      if {$check eq "hold" && abs($slack) < 1e9} {
        puts $sink [join [list arc $name $edge hold $clock $clock_point $data_point \
          [expr {[get_property $pin arrival_min_$edge] - $slack}]] \t]
        incr figures
      }
    }
  }
  foreach port $searched {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set delay [dict get {setup max hold min} $check]
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
        set start [get_property [lindex [get_property $path_end points] 0] arrival]
        set clock [get_property $path_end endpoint_clock]
        if {$check eq "setup"} {
          set value [expr {[get_property $clock period] - $start - [get_property $path_end slack]}]
        } else {
          set value [expr {$start - [get_property $path_end slack]}]
        }
        puts $sink [join [list arc $name $edge $check [get_name $clock] $clock_point $data_point $value] \t]
        incr figures
      }
    }
  }
  return $figures
}

# Measure the outputs at one point
# Every output comes from one register, so its pin's latest and earliest arrival are its late and
# early delay from the launching clock.
proc measure_outputs {sink clock_point data_point} {
  global launched
  set figures 0
  dict for {name clock} $launched {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      foreach {delay check} {max late min early} {
        puts $sink [join [list arc $name $edge $check $clock $clock_point $data_point \
          [get_property $pin arrival_${delay}_$edge]] \t]
        puts $sink [join [list arc $name $edge ${check}_transition $clock $clock_point $data_point \
          [get_property $port slew_${delay}_$edge]] \t]
        incr figures 2
      }
    }
  }
  return $figures
}

# Set the clocks to one point
proc set_clock_point {clock_point} {
  global clock_ports indexes
  foreach port $clock_ports {
    foreach edge {rise fall} {
      set_input_transition -$edge [lindex [dict get $indexes $port $edge] $clock_point] [get_ports $port]
    }
  }
}

# Find the clock that launches each output
set launched {}
foreach port [all_outputs] {
  set clocks_found {}
  foreach delay {max min} {
    foreach path_end [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
      lappend clocks_found [get_name [get_property $path_end startpoint_clock]]
    }
  }
  set clocks_found [lsort -unique $clocks_found]
  if {[llength $clocks_found] > 1} {
    error "[get_full_name $port] is launched by [join $clocks_found { and }]"
  }
  if {[llength $clocks_found]} {
    dict set launched [get_full_name $port] [lindex $clocks_found 0]
  }
}

# Copy the parasitics of the output nets
# OpenSTA keeps the reduced parasitics of a driver from its first delay calculation, and a later
# set_load on the port leaves them as they were. Reading the output nets' parasitics again at every
# load makes it reduce them with the new load.
proc port_spef {direction spef} {
  global base
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq $direction && [$bterm getNet] ne "NULL"} {
      dict set nets [[$bterm getNet] getName] 1
    }
  }
  set source [open $base.spef]
  set sink [open $spef w]
  set kept {}
  while {[gets $source line] >= 0} {
    if {[string match {[*]D_NET *} $line]} break
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name] && [dict exists $nets [string map {\\ {}} $name]]} {
      dict set kept *$id 1
    }
    puts $sink $line
  }
  set copy 0
  while {1} {
    if {[string match {[*]D_NET *} $line]} {
      set copy [dict exists $kept [lindex $line 1]]
    }
    if {$copy} {
      puts $sink $line
    }
    if {[gets $source line] < 0} break
  }
  close $source
  close $sink
  if {[dict size $kept] != [dict size $nets]} {
    error "$base.spef names [dict size $kept] of the [dict size $nets] [string tolower $direction] port nets"
  }
}
set output_spef $::env(REPORTS)/6_views_${mode}_${corner}_outputs.spef
port_spef OUTPUT $output_spef

# Measure the tables
# The inputs and outputs never meet on a path, so they are measured apart. For the inputs, one
# timing update serves one transition of every input together, and only a clock point times the
# whole lane again. For the outputs, each load is set once with the output nets read again, and
# the clock points then change only the arrivals up to the outputs.
set figures $::env(REPORTS)/6_views_${mode}_${corner}.tsv
set sink [open $figures w]
dict for {name edges} $indexes {
  dict for {edge values} $edges {
    puts $sink "index\t$name\t$edge\t$values"
  }
}
puts $sink "loads\t$loads"
set clock_points [llength [dict get $indexes [lindex $clock_ports 0] rise]]
set data_points [llength $loads]
set count 0
set start [clock seconds]
for {set clock_point 0} {$clock_point < $clock_points} {incr clock_point} {
  set_clock_point $clock_point
  for {set data_point 0} {$data_point < $data_points} {incr data_point} {
    foreach port $data_inputs {
      set name [get_full_name $port]
      set_input_transition -rise [lindex [dict get $indexes $name rise] $data_point] $port
      set_input_transition -fall [lindex [dict get $indexes $name fall] $data_point] $port
    }

    # Keep the outputs at the constraints' loads
    # OpenSTA takes the worst slew at a gate over all its inputs, and a few gates of the read decode
    # also read an output's port net, so an input's figure moves a little with the output loads.
    # The tables hold every other port at the specification's driver or load.
    foreach check {setup hold} {
      incr count [measure_inputs $sink $clock_point $data_point $check]
    }
  }

  # Measure the insertion delay of each tree from its pin
  dict for {clock port} $clocks {
    set pins [all_registers -clock $clock -clock_pins]
    foreach edge {rise fall} {
      set origin [get_property [lindex $port 0] arrival_max_$edge]
      set early {}
      set late {}
      foreach pin $pins {
        lappend early [get_property $pin arrival_min_$edge]
        lappend late [get_property $pin arrival_max_$edge]
      }
      puts $sink "tree\t$clock\t$edge\tmin\t$clock_point\t[expr {[tcl::mathfunc::min {*}$early] - $origin}]"
      puts $sink "tree\t$clock\t$edge\tmax\t$clock_point\t[expr {[tcl::mathfunc::max {*}$late] - $origin}]"
    }
  }
  puts "views: $mode $corner inputs at clock point $clock_point of $clock_points done after [expr {[clock seconds] - $start}] s"
}
for {set data_point 0} {$data_point < $data_points} {incr data_point} {
  set_load [lindex $loads $data_point] [all_outputs]
  read_spef $output_spef
  for {set clock_point 0} {$clock_point < $clock_points} {incr clock_point} {
    set_clock_point $clock_point
    incr count [measure_outputs $sink $clock_point $data_point]
  }
  puts "views: $mode $corner outputs at load $data_point of $data_points done after [expr {[clock seconds] - $start}] s"
}

# Take the supply pins and the die from the database
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    puts $sink "supply\t[$bterm getName]\t[string tolower $type]"
  }
}
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) / $micron * [$die dy] / $micron}]
puts $sink "area\t$area"
close $sink
puts [format "views: %s %s %d figures at %d x %d points in %d s, die area %.3f um2, written to %s" $mode $corner \
  $count $clock_points $data_points [expr {[clock seconds] - $start}] $area $figures]

# Write the timing model
# Only the ports, buses and input capacitances are taken from it. write_timing_model sets the
# derates aside and counts the clock pin's driver into its arcs, so views_liberty.tcl writes
# every arc from the figures above.
set model $::env(REPORTS)/6_views_${mode}_${corner}_model.lib
set library [expr {$mode eq "func" ? "demod_lane_$corner" : "demod_lane_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name demod_lane $model
puts "views: timing model $model written"
