# Port timing of a timed session

# Find the arrival at the start and end of one path
proc path_times {path_end} {
  set points [get_property $path_end points]
  return [list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
    [get_property $path_end slack] [get_property [get_property $path_end endpoint_clock] period]]
}

# Read the constraints of one mode
# With drivers off, set_driving_cell is skipped while the constraints are read, because
# set_input_transition does not replace a driving cell once set.
proc read_mode {mode drivers} {
  set ::clock_tree_built 1
  if {!$drivers} {
    rename set_driving_cell check_set_driving_cell
    proc set_driving_cell {args} {}
  }
  set status [catch {read_sdc flow/sdc/$mode.sdc} error]
  if {!$drivers} {
    rename set_driving_cell {}
    rename check_set_driving_cell set_driving_cell
  }
  if {$status} {
    error $error
  }
}

# Read the points of one view
# Each line holds a clock's or an input's transitions for one edge, or an output's loads.
proc read_points {file} {
  set points {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      clock - input {
        dict set points [lindex $fields 0] [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
      }
      output {
        dict set points output [lindex $fields 1] [lindex $fields 2]
      }
    }
  }
  close $source
  return $points
}

# Set the clocks to one point, and every input and output to another
proc set_clock_point {points clock_point} {
  dict for {name edges} [dict get $points clock] {
    foreach edge {rise fall} {
      set_input_transition -$edge [lindex [dict get $edges $edge] $clock_point] [get_ports $name]
    }
  }
}

proc set_input_point {points data_point} {
  dict for {name edges} [dict get $points input] {
    foreach edge {rise fall} {
      set values [dict get $edges $edge]
      set_input_transition -$edge [lindex $values [expr {min($data_point, [llength $values] - 1)}]] [get_ports $name]
    }
  }
}

proc set_load_point {points data_point} {
  dict for {name values} [dict get $points output] {
    set_load [lindex $values [expr {min($data_point, [llength $values] - 1)}]] [get_ports $name]
  }
}

# Sort the inputs by how they are measured
# An input that reaches registers of one clock alone is read from its pin's arrival and slack,
# which a path search from the same port gives to within rounding. Every other input, and every
# input of a wrapped view, is searched path by path for each capturing clock.
proc sort_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports [get_full_name [get_property $clock sources]]
  }
  set register_clocks {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend register_clocks [get_full_name $cell] [get_name $clock]
    }
  }
  set ::pin_inputs {}
  set ::path_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set found {}
    set known 1
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      if {![dict exists $register_clocks [get_full_name $cell]]} {
        set known 0
        break
      }
      lappend found {*}[dict get $register_clocks [get_full_name $cell]]
    }
    set found [lsort -unique $found]
    if {$known && [llength $found] == 1} {
      dict set ::pin_inputs [get_full_name $port] [lindex $found 0]
    } elseif {!$known || [llength $found] > 1} {
      lappend ::path_inputs $port
    }
  }
}

# Find the clock that launches each output
proc sort_outputs {} {
  set ::launched {}
  foreach port [all_outputs] {
    set found {}
    foreach delay {max min} {
      foreach path_end [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
        lappend found [get_name [get_property $path_end startpoint_clock]]
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] > 1} {
      puts "views: FAIL, [get_full_name $port] is launched by [join $found { and }], which one arc cannot hold"
    }
    if {[llength $found]} {
      dict set ::launched [get_full_name $port] [lindex $found 0]
    }
  }
}

# Measure every input at one point
# An input's setup is how long before the capturing edge at the clock port it must arrive, and its
# hold how long after the launching edge it must stay. Each figure includes what the constraints
# put at the ports and the clock uncertainty, so a flat lane and a wrapped view give like figures.
proc measure_inputs {sink point} {
  set figures 0
  dict for {name clock} $::pin_inputs {
    set pin [sta::get_port_pin [get_ports $name]]
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      if {abs($slack) < 1e9} {
        puts $sink [join [list $name $edge setup $clock $point \
          [expr {$period - [get_property $pin arrival_max_$edge] - $slack}]] \t]
        incr figures
      }
      set slack [get_property $pin slack_min_$edge]
      if {abs($slack) < 1e9} {
        puts $sink [join [list $name $edge hold $clock $point [expr {[get_property $pin arrival_min_$edge] - $slack}]] \t]
        incr figures
      }
    }
  }
  foreach port $::path_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {delay check} {max setup min hold} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
          set start [get_property [lindex [get_property $path_end points] 0] arrival]
          set clock [get_property $path_end endpoint_clock]
          set slack [get_property $path_end slack]
          set value [expr {$check eq "setup" ? [get_property $clock period] - $start - $slack : $start - $slack}]
          puts $sink [join [list $name $edge $check [get_name $clock] $point $value] \t]
          incr figures
        }
      }
    }
  }
  return $figures
}

# Measure every output at one point
# An output's delay is its arrival after the launching edge at the clock port, and its transition
# is read at the port. Every output comes from one register, so the pin's latest and earliest
# arrival are its late and early delay.
proc measure_outputs {sink point} {
  set figures 0
  dict for {name clock} $::launched {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      foreach {delay check} {max late min early} {
        puts $sink [join [list $name $edge $check $clock $point [get_property $pin arrival_${delay}_$edge]] \t]
        puts $sink [join [list $name $edge ${check}_transition $clock $point [get_property $port slew_${delay}_$edge]] \t]
        incr figures 2
      }
    }
  }
  return $figures
}

# Copy the parasitics of the output nets into a file of their own
# OpenSTA reduces a driver's parasitics with the port's load at its first delay calculation and
# keeps them when set_load changes that load. Reading these nets again after each set_load makes
# it reduce them anew.
proc write_output_parasitics {spef file} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      dict set nets [[$bterm getNet] getName] 1
    }
  }
  set source [open $spef]
  set sink [open $file w]
  set kept {}
  set copy 1
  while {[gets $source line] >= 0} {
    if {[string match {[*]D_NET *} $line]} {
      set copy [dict exists $kept [lindex $line 1]]
    } elseif {$copy && [regexp {^\*(\d+) (\S+)$} $line -> id name] && [dict exists $nets [string map {\\ {}} $name]]} {
      dict set kept *$id 1
    }
    if {$copy} {
      puts $sink $line
    }
  }
  close $source
  close $sink
  if {[dict size $kept] != [dict size $nets]} {
    puts "views: FAIL, [file tail $spef] names [dict size $kept] of the [dict size $nets] output nets"
  }
}

# Measure every point of a view
# The inputs and outputs are measured apart. An input transition changes only the inputs' paths,
# and each load is set once, with the output nets' parasitics read again where they are given.
proc measure_points {sink points {output_spef ""}} {
  set figures 0
  set clock_points [llength [lindex [dict values [dict get $points clock]] 0 1]]
  set data_points 0
  dict for {name values} [dict get $points output] {
    set data_points [expr {max($data_points, [llength $values])}]
  }
  for {set clock_point 0} {$clock_point < $clock_points} {incr clock_point} {
    set_clock_point $points $clock_point
    for {set data_point 0} {$data_point < $data_points} {incr data_point} {
      set_input_point $points $data_point
      incr figures [measure_inputs $sink $clock_point,$data_point]
    }
  }
  for {set data_point 0} {$data_point < $data_points} {incr data_point} {
    set_load_point $points $data_point
    if {$output_spef ne ""} {
      read_spef $output_spef
    }
    for {set clock_point 0} {$clock_point < $clock_points} {incr clock_point} {
      set_clock_point $points $clock_point
      incr figures [measure_outputs $sink $clock_point,$data_point]
    }
  }
  return [list $figures $clock_points $data_points]
}
