# Liberty view from the lane's tables
source $::env(SYNTH_VARS)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set model $::env(REPORTS)/6_views_${mode}_${corner}_model.lib
set figures $::env(REPORTS)/6_views_${mode}_${corner}.tsv

# Read the lane's tables
set indexes {}
set loads {}
set arcs {}
set port_arcs {}
set trees {}
set supplies {}
set area ""
set source [open $figures]
foreach line [split [read $source] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    index {
      dict set indexes [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
    loads {
      set loads [lindex $fields 1]
    }
    arc {
      lassign [lrange $fields 1 end] port edge check clock clock_point data_point value
      if {![dict exists $arcs [list $port $check $clock]]} {
        dict lappend port_arcs $port [list $port $check $clock]
      }
      dict set arcs [list $port $check $clock] $edge $clock_point $data_point $value
    }
    tree {
      lassign [lrange $fields 1 end] clock edge kind clock_point value
      dict set trees [list $clock $kind] $edge $clock_point $value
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
if {![dict size $arcs] || ![dict size $trees] || ![llength $loads] || ![dict size $supplies] || $area eq ""} {
  error "$figures lacks port figures, insertion delays, loads, supplies or the die area"
}

# Find each clock's pin
# The clocks are named after their pins.
set clock_pins [lsort -unique [lmap key [dict keys $trees] {lindex $key 0}]]
set clock_points [llength [dict get $indexes [lindex $clock_pins 0] rise]]
set data_points [llength $loads]

# Check that every table is full
dict for {key edges} $arcs {
  dict for {edge rows} $edges {
    set count 0
    dict for {clock_point row} $rows {
      incr count [dict size $row]
    }
    if {$count != $clock_points * $data_points} {
      error "[join $key { }] $edge has $count of [expr {$clock_points * $data_points}] points"
    }
  }
}

# Measure how far the clock transition moves each arc
# Each arc is compared at every data point with its value at the specification's clock transition,
# the second clock point. An arc moved by more than 1% or 0.5 ps needs the clock transition as an
# index of its own.
set worst ""
set spread 0.0
set over 0
set moves {}
dict for {key edges} $arcs {
  lassign $key port check clock
  if {[string match *_transition $check]} continue
  dict for {edge rows} $edges {
    for {set data_point 0} {$data_point < $data_points} {incr data_point} {
      set reference [dict get $rows 1 $data_point]
      set allowed [expr {max(0.01 * abs($reference), 0.5)}]
      for {set clock_point 0} {$clock_point < $clock_points} {incr clock_point} {
        set move [expr {abs([dict get $rows $clock_point $data_point] - $reference)}]
        if {$move > $allowed} {
          incr over
        }
        if {![dict exists $moves $check] || $move > [dict get $moves $check]} {
          dict set moves $check $move
        }
        if {$move - $allowed > $spread || $worst eq ""} {
          set spread [expr {$move - $allowed}]
          set worst [format "%s %s %s to %s, %.2f ps against %.2f ps allowed" $port $edge $check $clock $move $allowed]
        }
      }
    }
  }
}
set two_axes [expr {$over > 0}]
puts "views: $mode $corner clock transition moves the arcs by up to\
  [join [lmap {check move} $moves {format "%.2f ps (%s)" $move $check}] {, }]"
puts "views: $mode $corner worst $worst, $over points over the limit,\
  [expr {$two_axes ? "tables indexed by the clock transition" : "clock transition left out of the tables"}]"

# Format a table
# A tree table runs over the clock points. An arc's table has a row for each clock point and a
# column for each data point, or with one axis only the row at the specification's clock transition.
proc table {indent name template rows index_1 {index_2 ""}} {
  global clock_points data_points
  set lines [list "$indent$name\($template\) \{" "$indent  index_1(\"[join $index_1 {, }]\");"]
  if {$index_2 ne ""} {
    lappend lines "$indent  index_2(\"[join $index_2 {, }]\");"
  }
  set values {}
  if {$template eq "tree_template"} {
    lappend values [lmap clock_point [lsort -integer [dict keys $rows]] {format %.4f [dict get $rows $clock_point]}]
  } elseif {$index_2 eq ""} {
    lappend values [lmap data_point [lsort -integer [dict keys [dict get $rows 1]]] {format %.4f [dict get $rows 1 $data_point]}]
  } else {
    foreach clock_point [lsort -integer [dict keys $rows]] {
      set row [dict get $rows $clock_point]
      lappend values [lmap data_point [lsort -integer [dict keys $row]] {format %.4f [dict get $row $data_point]}]
    }
  }
  set text [lmap row $values {format {"%s"} [join $row {, }]}]
  lappend lines "$indent  values([join $text ", \\\n$indent         "]);" "$indent\}"
  return $lines
}

# Write the timing groups of one pin
proc pin_groups {pin indent} {
  global arcs port_arcs trees indexes loads two_axes written
  set lines {}
  set keys [expr {[dict exists $port_arcs $pin] ? [lsort [dict get $port_arcs $pin]] : {}}]

  # Clock tree arcs, by the clock transition alone
  foreach kind {min max} {
    if {![dict exists $trees [list $pin $kind]]} continue
    dict set written $pin 1
    set rows [dict get $trees [list $pin $kind]]
    lappend lines "${indent}timing() \{" "$indent  timing_sense : positive_unate;" \
      "$indent  timing_type : ${kind}_clock_tree_path;"
    foreach edge {rise fall} {
      lappend lines {*}[table "$indent  " cell_$edge tree_template [dict get $rows $edge] [dict get $indexes $pin $edge]]
    }
    lappend lines "$indent\}"
  }

  # Setup and hold against each capturing clock
  foreach check {hold setup} {
    foreach key $keys {
      if {[lindex $key 1] ne $check} continue
      dict set written $pin 1
      set clock [lindex $key 2]
      lappend lines "${indent}timing() \{" "$indent  related_pin : \"$clock\";" \
        "$indent  timing_type : ${check}_rising;"
      foreach edge {rise fall} {
        set rows [dict get $arcs $key $edge]
        if {$two_axes} {
          set axes [list [dict get $indexes $clock rise] [dict get $indexes $pin $edge]]
        } else {
          set axes [list [dict get $indexes $pin $edge]]
        }
        lappend lines {*}[table "$indent  " ${edge}_constraint constraint_template $rows {*}$axes]
      }
      lappend lines "$indent\}"
    }
  }

  # Late clock-to-output delay, then the early delay of each edge
  # An early group with both edges would count as the same arc as the late one and take its tables.
  foreach key $keys {
    if {[lindex $key 1] ne "late"} continue
    dict set written $pin 1
    set clock [lindex $key 2]
    set axes [expr {$two_axes ? [list [dict get $indexes $clock rise] $loads] : [list $loads]}]
    foreach {check edges} {late {rise fall} early rise early fall} {
      lappend lines "${indent}timing() \{" "$indent  related_pin : \"$clock\";" "$indent  timing_type : rising_edge;"
      foreach edge $edges {
        lappend lines {*}[table "$indent  " cell_$edge delay_template \
          [dict get $arcs [list $pin $check $clock] $edge] {*}$axes]
        lappend lines {*}[table "$indent  " ${edge}_transition delay_template \
          [dict get $arcs [list $pin ${check}_transition $clock] $edge] {*}$axes]
      }
      lappend lines "$indent\}"
    }
  }
  return $lines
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

# Write the templates
# Every table carries its own index, so the templates give only the variables.
if {$two_axes} {
  set templates {
    constraint_template {related_pin_transition constrained_pin_transition}
    delay_template {input_net_transition total_output_net_capacitance}
    tree_template input_net_transition
  }
} else {
  set templates {
    constraint_template constrained_pin_transition
    delay_template total_output_net_capacitance
    tree_template input_net_transition
  }
}
set template_lines {}
dict for {name variables} $templates {
  lappend template_lines "  lu_table_template($name) \{"
  set number 0
  foreach variable $variables {
    incr number
    lappend template_lines "    variable_$number : $variable;"
  }
  set number 0
  foreach variable $variables {
    incr number
    set count [expr {$variable in {related_pin_transition input_net_transition} ? $clock_points : $data_points}]
    set points {}
    for {set point 1} {$point <= $count} {incr point} {
      lappend points [format %.1f $point]
    }
    lappend template_lines "    index_$number\(\"[join $points {, }]\");"
  }
  lappend template_lines "  \}"
}

# Rewrite the model
# The model's templates and timing groups are replaced, the supplies become supply pins of the
# corner's voltages, the cell takes the die's area, and the outputs lose the capacitance of their
# net inside the lane, which every arc already counts.
set source [open $model]
set lines [split [read $source] \n]
close $source
set result {}
set pins {}
set dropped {}
set written {}
set pin ""
set group ""
set direction ""
set templates_written 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]

  # Skip one whole group
  if {[regexp {^\s*(lu_table_template|timing)\(} $line -> group]
      || ([regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && [dict exists $supplies $name])} {
    if {$group eq "lu_table_template" && !$templates_written} {
      lappend result {*}$template_lines
      set templates_written 1
    }
    if {$group eq "timing"} {
      dict set dropped $pin 1
    }
    set depth 0
    for {} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} break
    }
    set group ""
    continue
  }

  # Open and close a pin
  if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> pin_indent pin]} {
    set direction ""
    lappend pins $pin
  } elseif {$pin ne "" && [regexp "^$pin_indent\\\}" $line]} {
    lappend result {*}[pin_groups $pin "$pin_indent  "]
    set pin ""
  }
  regexp {^\s*direction\s*:\s*(\w+)} $line -> direction
  if {$pin ne "" && $direction eq "output" && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
    set line "${indent}capacitance : 0.0000;"
  }

  # Set the area and the supplies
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

# Check that the model and the tables have the same arcs
set ported [lsort -unique [concat [lmap key [dict keys $arcs] {lindex $key 0}] [lmap key [dict keys $trees] {lindex $key 0}]]]
set missing {}
foreach port $ported {
  if {![dict exists $written $port]} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  error "the timing model has no pin for [llength $missing] ports with figures: [lrange $missing 0 9]"
}
set missing {}
foreach port [dict keys $dropped] {
  if {$port ni $ported} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  error "the timing model has arcs at [llength $missing] ports that the lane's tables lack: [lrange $missing 0 9]"
}
if {!$templates_written} {
  error "$model has no table template to replace"
}

# Write the view
set sink [open $::env(VIEW_OUT) w]
puts $sink [join $result \n]
close $sink

# Read the view back
sta::redirect_string_begin
set status [catch {read_liberty $::env(VIEW_OUT)} message]
set messages [sta::redirect_string_end]
if {$status || [regexp {Warning|Error} $messages]} {
  error "$::env(VIEW_OUT) does not read cleanly: $message $messages"
}
puts [format "views: %s written, %d ports with arcs, %d x %d points, area %.4f um2, %s" \
  $::env(VIEW_OUT) [llength $ported] $clock_points $data_points $area \
  [join [lmap {name type} $supplies {format "%s %s V" $name [dict get $voltages $name]}] {, }]]
