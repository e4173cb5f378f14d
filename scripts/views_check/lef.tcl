# Abstract read back and four-lane stack
source $::env(SYNTH_VARS)
set lef $::env(VIEWS_LEF)
lassign $::env(VIEWS_DIE) die_width die_height
lassign $::env(VIEWS_CORE) core_south core_north

set faults 0
proc fault {text} {
  puts "views: FAIL, lef: $text"
  incr ::faults
}

# Read the technology and the abstract
utl::redirectStringBegin
read_lef $::env(TECH_LEF)
read_lef $lef
set messages [utl::redirectStringEnd]
foreach line [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $messages] {
  fault "reading [file tail $lef]: $line"
}
set db [ord::get_db]
set master [$db findMaster demod_lane]
if {$master eq "NULL"} {
  fault "[file tail $lef] has no macro demod_lane"
  puts "views: lef done"
  exit
}
set dbu [$db getDbuPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Compare the size with the die
set width [$master getWidth]
set height [$master getHeight]
puts "views: lef: demod_lane [um $width] x [um $height] um, class [$master getType]"
if {[um $width] != [format %.3f $die_width] || [um $height] != [format %.3f $die_height]} {
  fault "size [um $width] x [um $height] um differs from the die, $die_width x $die_height um"
}

# Sort the pins by edge
# The interface puts the sample input, clocks, core reset and scan inputs on the west edge, and
# everything else on the east edge.
set west_patterns {s_axis_* core_clk cfg_clk core_rst_n scan_en scan_in*}
proc edge_of {name} {
  foreach pattern $::west_patterns {
    if {[string match $pattern $name]} {
      return west
    }
  }
  return east
}

# Check each signal pin against its edge
set counts [dict create west 0 east 0]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $mterm
    continue
  }
  set edge [edge_of $name]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set where "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] on $layer"
      if {[$box yMin] <= 0 || [$box yMax] >= $height} {
        fault "$name touches the north or south edge ($where)"
      } elseif {$edge eq "west" && [$box xMin] != 0} {
        fault "$name is not on the west edge ($where)"
      } elseif {$edge eq "east" && [$box xMax] != $width} {
        fault "$name is not on the east edge ($where)"
      }
    }
  }
  if {!$shapes} {
    fault "$name has no shape"
  }
  dict incr counts $edge
}
puts "views: lef: [dict get $counts west] signal pins on the west edge, [dict get $counts east] on the east edge"

# Print the scan pins in edge order
foreach pattern {scan_in* scan_out*} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      lappend found [list [$box yMin] [$mterm getName]]
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend order "[lindex $entry 1] [um [lindex $entry 0]]"
  }
  puts "views: lef: $pattern south to north (y in um): [join $order {, }]"
}

# Check the supply pins
# Each supply is a row of M9 stripes at one pitch, which the chip's mesh lands on.
set stripes {}
foreach net {VDD VSS} {
  if {![dict exists $supplies $net]} {
    fault "no $net pin"
    continue
  }
  set spans {}
  foreach mpin [[dict get $supplies $net] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M9"} {
        fault "$net has a shape on $layer"
      }
      lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set pitches {}
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lappend pitches [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 0]}]
  }
  set widths [lsort -unique [lmap span $spans {expr {[lindex $span 1] - [lindex $span 0]}}]]
  set pitches [lsort -unique $pitches]
  if {[llength $pitches] > 1 || [llength $widths] > 1} {
    fault "$net stripes have pitches [lmap p $pitches {um $p}] and widths [lmap w $widths {um $w}] um"
  }
  lassign [lindex $spans 0] first_west first_east south north
  puts "views: lef: $net [llength $spans] stripes on M9, width [um [lindex $widths 0]] um, pitch [um [lindex $pitches 0]] um, first at x = [um $first_west] um, y [um $south] to [um $north] um"
  dict set stripes $net $spans
}
if {[dict size $stripes] == 2 && [llength [dict get $stripes VDD]] != [llength [dict get $stripes VSS]]} {
  fault "VDD and VSS have different stripe counts"
}

# Check the obstructions
# Every routing layer from M1 to M7 must be blocked over the rows, so that the chip routes no
# signal through the lane.
proc covered {boxes west south east north} {
  set xs [list $west $east]
  set ys [list $south $north]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max($west, min($east, $x0))}] [expr {max($west, min($east, $x1))}]
    lappend ys [expr {max($south, min($north, $y0))}] [expr {max($south, min($north, $y1))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i - 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j - 1}]]) / 2.0}]
      set hit 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        set open [expr {$open + ([lindex $xs $i] - [lindex $xs [expr {$i - 1}]]) * double([lindex $ys $j] - [lindex $ys [expr {$j - 1}]])}]
      }
    }
  }
  return $open
}
set blocked {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  dict lappend blocked $layer [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}
set south [expr {round($core_south * $dbu)}]
set north [expr {round($core_north * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer]} {
    fault "no obstruction on $layer"
    continue
  }
  set open [covered [dict get $blocked $layer] 0 $south $width $north]
  if {$open > 0} {
    fault "$layer obstruction leaves [format %.3f [expr {$open / $dbu / $dbu}]] um2 of the rows open"
  }
}
foreach layer [dict keys $blocked] {
  set spans {}
  foreach box [dict get $blocked $layer] {
    lappend spans "[um [lindex $box 1]] to [um [lindex $box 3]]"
  }
  lappend summary "$layer y [join $spans {, }]"
}
puts "views: lef: rows span y $core_south to $core_north um, covered on M1 to M7"
puts "views: lef: obstructions: [join $summary {; }]"

# Transform a box of the abstract into the stack
proc place_box {box orient x y} {
  lassign $box x0 y0 x1 y1
  switch $orient {
    R0 { set out [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { set out [list [expr {$x + $x0}] [expr {$y + $::height - $y1}] [expr {$x + $x1}] [expr {$y + $::height - $y0}]] }
    MY { set out [list [expr {$x + $::width - $x1}] [expr {$y + $y0}] [expr {$x + $::width - $x0}] [expr {$y + $y1}]] }
    R180 { set out [list [expr {$x + $::width - $x1}] [expr {$y + $::height - $y1}] [expr {$x + $::width - $x0}] [expr {$y + $::height - $y0}]] }
  }
  return $out
}

# Stack four lanes
# Two stacks cover every pairing of edges: all lanes in R0 (north edge on south edge), and R0
# alternating with MX (north on north, south on south). Lanes are listed north to south. Both
# stacks sit in one block, side by side with a space between them.
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip stacks]
set stacks {
  all_r0    {R0 R0 R0 R0}
  alternate {R0 MX R0 MX}
}
set stack_x 0
foreach {stack orients} $stacks {
  set lanes {}
  set index 0
  foreach orient $orients {
    set inst [odb::dbInst_create $block $master ${stack}_lane$index]
    $inst setOrient $orient
    $inst setLocation $stack_x [expr {(3 - $index) * $height}]
    $inst setPlacementStatus FIRM
    lappend lanes $inst
    incr index
  }
  set stack_x [expr {$stack_x + 2 * $width}]

  # Check the lanes abut without overlap
  set boxes {}
  foreach inst $lanes {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set boxes [lsort -integer -index 1 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] x0 y0 x1 y1 below
    lassign [lindex $boxes $i] u0 v0 u1 v1 above
    if {$x0 != $u0 || $x1 != $u1} {
      fault "$stack: $below and $above are not aligned east-west"
    }
    if {$v0 < $y1} {
      fault "$stack: $above overlaps $below by [um [expr {$y1 - $v0}]] um"
    } elseif {$v0 > $y1} {
      fault "$stack: $above leaves a gap of [um [expr {$v0 - $y1}]] um above $below"
    }
  }

  # Check no signal pin lies on an abutting edge
  # Each transformed shape is compared with the tool's own pin box first, so that the transform
  # here is the one the database applies.
  set edge_pins 0
  set supply_rows {}
  foreach inst $lanes {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set name [$mterm getName]
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend shapes [place_box [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] $orient $x $y]
        }
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_rows [$inst getName] $name [lsort -integer -index 0 $shapes]
        continue
      }
      set pin_box [$iterm getBBox]
      if {[llength $shapes] == 1 && [lindex $shapes 0] ne [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]} {
        fault "$stack: [$inst getName]/$name placed at [lindex $shapes 0], the database has [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]"
      }
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$y0 <= $y || $y1 >= $y + $height} {
          incr edge_pins
          fault "$stack: [$inst getName]/$name lies on an abutting edge"
        }
      }
    }
  }

  # Check the supply stripes line up through the stack
  set first [lindex $lanes 0]
  set reference [dict get $supply_rows [$first getName]]
  set aligned 1
  foreach inst $lanes {
    foreach net {VDD VSS} {
      set xs [lmap shape [dict get $supply_rows [$inst getName] $net] {list [lindex $shape 0] [lindex $shape 2]}]
      set wanted [lmap shape [dict get $reference $net] {list [lindex $shape 0] [lindex $shape 2]}]
      if {$xs ne $wanted} {
        set aligned 0
        fault "$stack: [$inst getName] $net stripes do not line up with [$first getName]'s"
      }
    }
  }
  set gaps {}
  foreach net {VDD VSS} {
    set ends {}
    foreach inst $lanes {
      lassign [lindex [dict get $supply_rows [$inst getName] $net] 0] x0 y0 x1 y1
      lappend ends $y0 $y1
    }
    set ends [lsort -integer $ends]
    set gap 0
    for {set i 2} {$i < [llength $ends]} {incr i 2} {
      set gap [expr {max($gap, [lindex $ends $i] - [lindex $ends [expr {$i - 1}]])}]
    }
    lappend gaps "$net [um $gap] um"
  }
  set stack_width [expr {[lindex $boxes end 2] - [lindex $boxes 0 0]}]
  set stack_height [expr {[lindex $boxes end 3] - [lindex $boxes 0 1]}]
  puts "views: stack $stack ([join $orients {, }], north to south): [llength $lanes] lanes over [um $stack_width] x [um $stack_height] um, abutting, $edge_pins signal pins on abutting edges, supply stripes [expr {$aligned ? "in line" : "out of line"}], widest gap between stripe ends [join $gaps {, }]"
}

# Show what a mirror about the north-south axis would do
set moved {}
foreach net {VDD VSS} {
  set first [lindex [lsort -integer -index 0 [dict get $stripes $net]] 0]
  set placed [place_box [list [lindex $first 0] [lindex $first 2] [lindex $first 1] [lindex $first 3]] MY 0 0]
  set pitch [expr {[lindex [lsort -integer -index 0 [dict get $stripes $net]] 1 0] - [lindex $first 0]}]
  set offset [expr {([lindex $placed 0] - [lindex $first 0]) % $pitch}]
  lappend moved "$net stripes [um $offset] um off the R0 stripes"
}
puts "views: lef: in MY or R180 the west and east pins change sides and [join $moved {, }]"

if {$faults} {
  puts "views: lef: $faults faults"
}
puts "views: lef done"
