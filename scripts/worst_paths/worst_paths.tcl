# Worst paths at one corner
source flow/scripts/common.tcl
read_db $::env(DB_IN)

# Read the corner's libraries
set corner $::env(REPORT_CORNER)
set check $::env(REPORT_CHECK)
set variable [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
set libraries [concat $::env($variable) $::env(ADDITIONAL_LIBS)]
if {![llength $::env($variable)]} {
  error "$variable lists no libraries for the $corner corner"
}
set missing {}
foreach lib $libraries {
  if {![file readable $lib]} {
    lappend missing $lib
  }
}
if {[llength $missing]} {
  error "[llength $missing] of [llength $libraries] $corner libraries missing:\n[join $missing \n]"
}
foreach lib $libraries {
  read_liberty $lib
}
puts "worst paths: [llength $libraries] libraries read for the $corner corner"

# Read constraints and parasitics
# A warning while reading the SPEF means a net or pin that the database lacks, so the file
# belongs to another layout and the session stops.
set ::clock_tree_built 1
read_constraints $::env(SDC)
utl::teeStringBegin
read_spef $::env(SPEF)
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*(?:STA|ORD|ODB)-[0-9]+.*$} $messages]
if {[llength $warnings]} {
  error "$::env(SPEF): [llength $warnings] warnings while reading\n[join [lrange $warnings 0 20] \n]"
}
utl::redirectStringBegin
report_parasitic_annotation
set annotation [utl::redirectStringEnd]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation figures:\n$annotation"
}

# Measure the die length
set block [ord::get_db_block]
set die [$block getDieArea]
set die_west [ord::dbu_to_microns [$die xMin]]
set die_length [expr {[ord::dbu_to_microns [$die xMax]] - $die_west}]

# Locate a pin or port, in um
proc pin_location {name is_port} {
  if {$is_port} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name in the database"
    }
    set box [$bterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name in the netlist"
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "pin $name has no shape"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Give x as a share of the die length
proc share {x} {
  return [expr {100.0 * ($x - $::die_west) / $::die_length}]
}

# Report the paths
# One path per endpoint, five per group, so that the five worst of all groups are among them.
set path_delay [dict get {setup max hold min} $check]
utl::redirectStringBegin
report_checks -path_delay $path_delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pins fanout} -digits 3
set text [utl::redirectStringEnd]

# Split the report into paths
set paths {}
foreach record [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
  set lines [split $record \n]
  set startpoint [lindex [split [lindex $lines 0]] 0]
  if {![regexp -line {^Endpoint: (\S+)} $record -> endpoint]} {
    error "no endpoint in the path from $startpoint"
  }
  if {![regexp -line {^Path Group: (\S+)} $record -> group]} {
    error "no path group in the path from $startpoint"
  }
  if {![regexp -line {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $record -> slack]} {
    error "no slack in the path from $startpoint to $endpoint"
  }

  # Read the data path, up to its arrival time
  set pins {}
  foreach line $lines {
    if {[string match "*data arrival time*" $line]} break
    if {![regexp {^\s*(?:([0-9]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\(([^)]*)\)\s*$} $line \
      -> fanout delay time edge name cell]} continue
    lappend pins [dict create name $name cell $cell delay $delay time $time fanout $fanout]
  }
  if {[llength $pins] < 2} {
    error "path from $startpoint to $endpoint: [llength $pins] pins read"
  }
  set first [dict get [lindex $pins 0] name]
  if {$first ne $startpoint && ![string equal -length [string length $startpoint/] $startpoint/ $first]} {
    error "path from $startpoint begins at $first"
  }
  lappend paths [dict create startpoint $startpoint endpoint $endpoint group $group slack $slack pins $pins]
}

# Keep the five worst
set ranked {}
foreach path $paths {
  lappend ranked [list [dict get $path slack] $path]
}
set paths {}
foreach entry [lrange [lsort -real -increasing -index 0 $ranked] 0 4] {
  lappend paths [lindex $entry 1]
}
if {[llength $paths] < 5} {
  error "$check at $corner: [llength $paths] paths found, 5 needed"
}

# Print the section
utl::teeFileBegin $::env(SECTION)
puts "== $check at $corner, $::env(MODE) mode, five worst endpoints"
puts [format "parasitics: %s, %d drivers unannotated" $::env(SPEF) $unannotated]
set endpoints {}
set index 0
foreach path $paths {
  incr index
  set pins [dict get $path pins]
  set endpoint [dict get [lindex $pins end] name]
  if {[dict exists $endpoints $endpoint]} {
    error "endpoint $endpoint reported twice"
  }
  dict set endpoints $endpoint 1

  # Walk the data path
  # An output pin starts a stage: its delay is the cell's, and the next pin's is the wire's.
  set stages {}
  set depth 0
  set buffers 0
  set wire_length 0.0
  set previous {}
  set start_inst ""
  set xs {}
  for {set position 0} {$position < [llength $pins]} {incr position} {
    set pin [lindex $pins $position]
    set name [dict get $pin name]
    set cell [dict get $pin cell]
    set is_port [expr {$cell in {in out}}]
    set location [pin_location $name $is_port]
    lappend xs [lindex $location 0]
    if {$is_port} {
      set is_driver [expr {$cell eq "in"}]
      set inst $name
    } else {
      set is_driver [expr {[get_property [sta::find_pin $name] direction] eq "output"}]
      set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    }
    if {$position == 0} {
      set start_inst $inst
      set start_location $location
    }
    if {!$is_driver} {
      if {[llength $previous]} {
        lassign $previous px py
        lassign $location x y
        set wire_length [expr {$wire_length + abs($x - $px) + abs($y - $py)}]
      }
      continue
    }
    if {!$is_port && $inst ne $start_inst} {
      incr depth
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        incr buffers
      }
    }
    set wire 0.0
    set distance 0.0
    if {$position + 1 < [llength $pins]} {
      set next [lindex $pins [expr {$position + 1}]]
      set wire [dict get $next delay]
      lassign $location x y
      lassign [pin_location [dict get $next name] [expr {[dict get $next cell] in {in out}}]] nx ny
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    }
    set delay [dict get $pin delay]
    set fanout [dict get $pin fanout]
    lappend stages [list [expr {$delay + $wire}] $inst $cell $delay $wire $distance $fanout]
    set previous $location
  }
  set end_location [pin_location [dict get [lindex $pins end] name] [expr {[dict get [lindex $pins end] cell] eq "out"}]]
  set launch [dict get [lindex $pins 0] time]
  set arrival [dict get [lindex $pins end] time]

  # Print the path
  lassign $start_location sx sy
  lassign $end_location ex ey
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  puts ""
  puts [format "%s %s %d: slack %+.1f ps, %s, logic depth %d, buffers and inverters %d, %.1f ps from launch to capture pin" \
    $check $corner $index [dict get $path slack] [dict get $path group] $depth $buffers [expr {$arrival - $launch}]]
  puts [format "  start %s at (%.1f, %.1f) um, %.1f%% of the die length" [dict get [lindex $pins 0] name] $sx $sy [share $sx]]
  puts [format "  end   %s at (%.1f, %.1f) um, %.1f%% of the die length" [dict get [lindex $pins end] name] $ex $ey [share $ex]]
  puts [format "  span  x %.1f to %.1f um, %.1f%% to %.1f%% of the die length, %.1f um start to end, %.1f um of wire between pins" \
    $west $east [share $west] [share $east] [expr {abs($ex - $sx) + abs($ey - $sy)}] $wire_length]
  set rank 0
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lassign $stage total inst cell delay wire distance fanout
    incr rank
    set vt [expr {[regexp {_(L|R|SL)$} $cell -> flavour] ? [dict get {L LVT R RVT SL SLVT} $flavour] : "port"}]
    puts [format "  stage %d %s (%s, %s), %.1f ps: cell %.1f ps, wire %.1f ps over %.1f um, fanout %s" \
      $rank $inst $cell $vt $total $delay $wire $distance [expr {$fanout eq "" ? "-" : $fanout}]]
  }
}
set worst [lindex $paths 0]
puts ""
puts [format "worst paths: %s %s worst %+.1f ps, %s to %s" $corner $check [dict get $worst slack] \
  [dict get $worst startpoint] [dict get $worst endpoint]]
utl::teeFileEnd
puts "worst paths: done"
