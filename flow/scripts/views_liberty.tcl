# Liberty view from the timing model
source $::env(SYNTH_VARS)
set corner $::env(VIEW_CORNER)
set base [file rootname $::env(DB_IN)]
set model $::env(REPORTS)/6_views_${corner}_model.lib
set figures $::env(REPORTS)/6_views_${corner}.tsv

# Read the lane's figures
set lane {}
set trees {}
set supplies {}
set area ""
set source [open $figures]
foreach line [split [read $source] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    arc {
      dict set lane [lrange $fields 1 4] [lindex $fields 5]
    }
    tree {
      dict set trees [lrange $fields 1 3] [lindex $fields 4]
    }
    supply {
      dict set supplies [lindex $fields 1] [lindex $fields 2]
    }
    area {
      set area [lindex $fields 1]
    }
  }
}
close $source
if {![dict size $lane] || ![dict size $trees] || ![dict size $supplies] || $area eq ""} {
  error "$figures lacks port figures, insertion delays, supplies or the die area"
}

# Read the supply voltages of the corner's kit
# Every kit library of the corner must give the same voltage to a supply name.
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
set voltages {}
foreach lib $::env($libraries) {
  set source [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $source
  }
  set header [read $source 20000]
  close $source
  foreach {match name value} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([-+.\deE]+)\s*\)} $header] {
    if {[dict exists $voltages $name] && [dict get $voltages $name] != $value} {
      error "$lib gives $name $value V, another kit library [dict get $voltages $name] V"
    }
    dict set voltages $name $value
  }
}
dict for {name type} $supplies {
  if {![dict exists $voltages $name]} {
    error "no kit library of the $corner corner maps the supply $name"
  }
}

# Clear the capacitance of the model's outputs
# write_timing_model gives an output pin the capacitance of its net inside the lane, which a timer
# would add to the chip's load although the arc already counts it. With none, every timer reads the
# load table at the chip's own load.
set source [open $model]
set lines {}
set direction ""
foreach line [split [read $source] \n] {
  regexp {^\s*direction\s*:\s*(\w+)} $line -> direction
  if {[regexp {^(\s*)pin\(} $line]} {
    set direction ""
  } elseif {$direction eq "output" && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
    set line "${indent}capacitance : 0.0000;"
  }
  lappend lines $line
}
close $source
set ports $::env(REPORTS)/6_views_${corner}_ports.lib
set sink [open $ports w]
puts -nonewline $sink [join $lines \n]
close $sink

# Read the corner's kit and the timing model
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_liberty $ports

# Wrap the model in the netlist's ports
set source [open $base.v]
set names {}
set declarations {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} break
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  }
}
close $source
set connections {}
foreach name $names {
  lappend connections "    .$name\($name\)"
}
set wrapper $::env(REPORTS)/6_views_${corner}_wrapper.v
set sink [open $wrapper w]
puts $sink "module lane_top ([join $names {, }]);"
puts $sink [join $declarations \n]
puts $sink "  demod_lane u_lane (\n[join $connections ,\n]\n  );"
puts $sink "endmodule"
close $sink
read_verilog $wrapper
link_design lane_top

# Drive and load the wrapper as the lane's final constraints do
# The chip times the view with its own drivers and derates, but not on the view's arcs.
set source [open $base.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
foreach line [split $text \n] {
  if {[regexp {^(\w+)} $line -> command]
      && $command in {create_clock set_propagated_clock set_driving_cell set_load set_timing_derate}} {
    eval $line
  }
}
set_timing_derate -cell_delay -early 1.0 [get_lib_cells demod_lane_$corner/demod_lane]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells demod_lane_$corner/demod_lane]

# Measure what the chip's timing adds at the model's pins
# With no input delay, an input's arrival at the model pin is its driver's delay.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [get_property $clock sources]]
}
set data_inputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs

# Time the wrapper before reading arrivals
# OpenSTA crashes on a pin's arrival property before its first search.
report_worst_slack -max
report_worst_slack -min
set chip {}
foreach pin [get_pins u_lane/*] {
  set name [get_property $pin lib_pin_name]
  foreach edge {rise fall} {
    foreach delay {min max} {
      set value [get_property $pin arrival_${delay}_$edge]
      if {$value ne "" && [string is double $value] && abs($value) < 1e9} {
        dict set chip [list $name $edge $delay] $value
      }
    }
  }
}

# Look up one figure
proc figure {table key} {
  if {![dict exists $table $key]} {
    error "no figure for [join $key { }]"
  }
  return [dict get $table $key]
}

# Give one timing group the lane's figures
# Setup and hold take off the drivers that the chip adds at the data and clock pins. An output's
# load table moves as a whole onto the lane's delay at the constraints' load, and a second arc
# carries the early delay. The clock tree arcs count the insertion from the clock pin.
proc timing_group {pin lines} {
  global lane trees chip used
  set text [join $lines \n]
  regexp {related_pin\s*:\s*"(\w+)"} $text -> clock
  regexp {timing_type\s*:\s*(\w+)} $text -> type
  set values {}
  set early {}
  foreach edge {rise fall} {
    switch $type {
      setup_rising {
        dict set used [list $pin $edge setup $clock] 1
        dict set values $edge [expr {[figure $lane [list $pin $edge setup $clock]]
          + [figure $chip [list $clock rise min]] - [figure $chip [list $pin $edge max]]}]
      }
      hold_rising {
        dict set used [list $pin $edge hold $clock] 1
        dict set values $edge [expr {[figure $lane [list $pin $edge hold $clock]]
          - [figure $chip [list $clock rise max]] + [figure $chip [list $pin $edge min]]}]
      }
      rising_edge {
        dict set used [list $pin $edge output_max $clock] 1
        dict set used [list $pin $edge output_min $clock] 1
        dict set values $edge [expr {[figure $lane [list $pin $edge output_max $clock]]
          - [figure $chip [list $pin $edge max]]}]
        dict set early $edge [expr {[figure $lane [list $pin $edge output_min $clock]]
          - [figure $chip [list $pin $edge min]]}]
      }
      min_clock_tree_path {
        dict set values $edge [expr {[figure $trees [list $pin $edge min]] - [figure $chip [list $pin $edge min]]}]
      }
      max_clock_tree_path {
        dict set values $edge [expr {[figure $trees [list $pin $edge max]] - [figure $chip [list $pin $edge max]]}]
      }
      default {
        error "$pin has a $type arc, which the view writer does not know"
      }
    }
  }

  # Write the early delays as one group per output edge
  # A group with both edges would count as the same arc as the late one and take its tables.
  set groups [list $values {rise fall}]
  if {[dict size $early]} {
    lappend groups $early rise $early fall
  }
  set result {}
  foreach {figures edges} $groups {
    set table ""
    set skip 0
    foreach line $lines {
      if {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> name]} {
        set table $name
        set edge ""
        regexp {^(?:cell_|)(rise|fall)(?:_constraint|_transition|)$} $table -> edge
        set skip [expr {$edge ne "" && $edge ni $edges}]
      }
      if {$skip} {
        if {[string match *\}* $line]} {
          set skip 0
        }
        continue
      }
      if {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers] && $edge ne ""
          && ![string match *_transition $table]} {
        if {$type eq "rising_edge"} {
          set shifted {}
          foreach number [split $numbers ,] {
            lappend shifted [format %.5f [expr {$number + [dict get $figures $edge]}]]
          }
          set line "${indent}values(\"[join $shifted ,]\");"
        } else {
          set line "${indent}values(\"[format %.5f [dict get $figures $edge]]\");"
        }
      }
      lappend result $line
    }
  }
  return $result
}

# Rewrite the model
# The supplies become supply pins of the corner's voltages, and the cell takes the die's area.
set result {}
set used {}
set arcs 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin] && [dict exists $supplies $pin]} {
    set depth 0
    for {} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} break
    }
    continue
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set group {}
    set depth 0
    for {} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} break
    }
    lappend result {*}[timing_group $pin $group]
    incr arcs
    continue
  }
  if {[regexp {^(\s*)area\s*:} $line -> indent]} {
    lappend result [format "%sarea : %.4f;" $indent $area]
    dict for {name type} $supplies {
      lappend result "${indent}pg_pin(\"$name\") \{" "$indent  pg_type : primary_$type;" \
        "$indent  voltage_name : \"$name\";" "$indent\}"
    }
    continue
  }
  lappend result $line
  if {[regexp {^(\s*)nom_voltage\s*:} $line -> indent]} {
    dict for {name type} $supplies {
      lappend result "${indent}voltage_map($name, [dict get $voltages $name]);"
    }
  }
}

# Check that every figure found its arc
set unused {}
foreach key [dict keys $lane] {
  if {![dict exists $used $key]} {
    lappend unused $key
  }
}
if {[llength $unused]} {
  error "the timing model has no arc for [llength $unused] of the lane's figures: [lrange $unused 0 9]"
}

# Write the view
set sink [open $::env(VIEW_OUT) w]
puts -nonewline $sink [join $result \n]
close $sink
puts [format "views: %s written, %d timing groups from the lane's figures, area %.4f um2, %s" \
  $::env(VIEW_OUT) $arcs $area [join [lmap {name type} $supplies {format "%s %s V" $name [dict get $voltages $name]}] {, }]]
