# Clock skew, insertion and slew
source flow/scripts/common.tcl
read_db $::env(DB_IN)

# Read one corner
set corner $::env(REPORT_CORNER)
set mode $::env(MODE)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Read the parasitics
# Before routing the wires are estimated from placement, with clock wires on M5 as the tree stage
# estimates them.
if {$::env(SPEF) eq "estimate"} {
  set_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock report: $mode mode, $corner corner, $::env(DB_IN), parasitics estimated from placement"
} else {
  read_spef $::env(SPEF)
  puts "clock report: $mode mode, $corner corner, $::env(DB_IN)"
}

set block [ord::get_db_block]

# Find a register's clock pin
proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[string match */CLK [get_full_name $pin]]} {
      return $pin
    }
  }
  error "[get_full_name $inst] has no CLK pin"
}

# Insertion delay at a clock pin
# Arrivals are taken midway between early and late. The register groups count from the first cell
# after the clock port, and the trees from the port, so that the source latency of cfg_clk stays
# out of either figure.
proc mean_arrival {pin {edge rise}} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2}]
}
proc root_arrival {clock} {
  set iterm [lindex [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] 0]
  return [mean_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}
foreach clock {core_clk cfg_clk} {
  set root($clock) [root_arrival $clock]
}

# Print one group's insertion and skew
proc report_group {label clock pins} {
  if {![llength $pins]} {
    error "$label: no registers"
  }
  set values {}
  foreach pin $pins {
    lappend values [expr {[mean_arrival $pin] - $::root($clock)}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s: %-26s %-8s %4d registers, insertion %6.1f / %6.1f / %6.1f ps (min / mean / max), skew %5.1f ps" \
    $::corner $label $clock [llength $values] $low $mean $high [expr {$high - $low}]]
  return [dict create mean $mean skew [expr {$high - $low}]]
}

# Print one limit and count a miss
proc check_limit {text met} {
  if {$met} {
    puts "$::corner: limit $text, met"
  } else {
    puts "$::corner: limit $text, FAIL"
    incr ::missed
  }
}
set missed 0

# Collect the clock tree pins
# The walk starts at each clock port and passes through buffers, inverters and clock gates, down
# to the register and register file clock pins. Each pin keeps its clock, its kind and the cell
# that drives its net.
set tree {}
set cells {}
set seen {}
foreach clock {core_clk cfg_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver "$clock port"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[$master isBlock]} {
        set kind "register file"
      } elseif {[string match ICG* $cell]} {
        set kind gate
      } elseif {[$master isSequential]} {
        set kind register
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set kind buffer
      } else {
        set kind other
      }
      dict set tree "[$inst getName]/[[$iterm getMTerm] getName]" [list $clock $kind $driver]
      dict set cells [$inst getName] [list $clock $kind $cell $driver]
      if {$kind in {register "register file"}} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set tree "[$inst getName]/[[$output getMTerm] getName]" [list $clock $kind [$inst getName]]
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Root paths and tree cells
# Each root path runs from the clock port through cells that drive one load each, and ends at the
# first cell that fans out or at a clock gate.
if {$mode eq "func"} {
  puts "== root paths"
  foreach clock {core_clk cfg_clk} {
    set path [list "$clock (port)"]
    set net [[$block findBTerm $clock] getNet]
    while 1 {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        lappend path "fans out to [llength $loads]"
        break
      }
      set inst [[lindex $loads 0] getInst]
      lappend path "[$inst getName] ([[$inst getMaster] getName])"
      set kind [lindex [dict get $cells [$inst getName]] 1]
      set output [$inst getFirstOutput]
      if {$kind ne "buffer" || $output eq "NULL" || [$output getNet] eq "NULL"} break
      set net [$output getNet]
    }
    puts "$corner: root $clock: [join $path { -> }]"
  }

  # Check every tree buffer came from the tree stage
  # The tree stage names every cell that it adds: the builder uses clkbuf_, delaybuf_ and clkload,
  # and the flow uses its clock's name (core_clk_root, cfg_clk_trunk_2). Matching these names, and
  # failing on any other, also catches resizer prefixes other than wire, split and rebuffer. A
  # tree buffer that a later stage resizes keeps its name and passes.
  puts "== tree cells"
  foreach clock {core_clk cfg_clk} {
    set total 0
    set foreign 0
    dict for {name entry} $cells {
      lassign $entry cell_clock kind cell driver
      if {$cell_clock ne $clock || $kind ne "buffer"} continue
      incr total
      if {[regexp {(^|/)(clkbuf_|delaybuf_|clkload|core_clk_|cfg_clk_)} $name]} continue
      puts "$corner: tree cell $name ($cell) on $clock after $driver, not built by the tree stage"
      incr foreign
    }
    check_limit [format "%s tree cells, %d of %d buffers and inverters not built by the tree stage" $clock $foreign $total] \
      [expr {$foreign == 0}]
  }
}

# Port registers
# Input registers are the first flops after each input port, output registers the last flops
# before each output port.
if {$mode eq "func"} {
  puts "== port registers"
  set port_skews {}
  set groups {
    "s_axis inputs"  in  core_clk {s_axis_*}
    "s_axil inputs"  in  cfg_clk  {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}
    "m_axis outputs" out core_clk {m_axis_*}
    "s_axil outputs" out cfg_clk  {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}
  }
  foreach {label direction clock patterns} $groups {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
      set found [get_fanout -from $ports -endpoints_only -flat]
    } else {
      set found [get_fanin -to $ports -startpoints_only -flat]
    }
    set pins {}
    foreach pin $found {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      # Name a cell that ends a port's fanout without being a register
      # An input buffer whose port is not read drives nothing, and has no clock to report.
      if {![regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
        puts "$corner: $label, [get_full_name $cell] ([get_property $cell ref_name]) ends the fanout of a port but is no register"
        continue
      }
      dict set pins [get_full_name $cell] [clock_pin $cell]
    }
    lappend port_skews $label $clock [dict get [report_group $label $clock [dict values $pins]] skew]
  }

  # Crossing registers
  # These are the cfg_clk registers and the core_clk registers that launch into them or capture
  # from them.
  puts "== crossing registers"
  set core_registers {}
  foreach inst [all_registers -clock core_clk -cells] {
    dict set core_registers [get_full_name $inst] 1
  }
  set cfg_pins {}
  set cfg_inputs {}
  set cfg_outputs {}
  foreach inst [all_registers -clock cfg_clk -cells] {
    lappend cfg_pins [clock_pin $inst]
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
  set core_mean [dict get [report_group "crossing" core_clk [dict values $partners]] mean]
  set cfg_mean [dict get [report_group "crossing" cfg_clk $cfg_pins] mean]
  set offset [expr {$cfg_mean - $core_mean}]
  puts [format "%s: crossing offset %+.1f ps, so cfg_clk reaches its crossing registers %.1f to %.1f ps after core_clk with the 0 to 50 ps window at its pin" \
    $corner $offset $offset [expr {$offset + 50}]]

  # Tree insertion
  # Each figure runs from the clock port to the register and register file clock pins. A pin behind
  # an odd number of inverters sees its first rise from the falling source edge, so the earlier of
  # its rise and fall arrivals is taken.
  puts "== tree insertion"
  foreach clock {core_clk cfg_clk} {
    set port_arrival [mean_arrival [sta::find_pin $clock]]
    set values {}
    dict for {name entry} $tree {
      lassign $entry tree_clock kind
      if {$tree_clock ne $clock || $kind ni {register "register file"}} continue
      set pin [get_pins $name]
      set arrival [tcl::mathfunc::min [mean_arrival $pin rise] [mean_arrival $pin fall]]
      lappend values [expr {$arrival - $port_arrival}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s: tree %-8s %5d sinks, insertion %6.1f / %6.1f / %6.1f ps from the port (min / mean / max)" \
      $corner $clock [llength $values] $low $mean $high]
  }

  # Port register skew limits
  # Each is the specification's port skew, 5% of the group's clock period, rounded down.
  puts "== limits"
  set skew_limits {core_clk 45.0 cfg_clk 90.0}
  foreach {label clock skew} $port_skews {
    set skew_max [dict get $skew_limits $clock]
    check_limit [format "%s skew %.1f ps, at most %.0f ps" $label $skew $skew_max] [expr {$skew <= $skew_max}]
  }

  # Crossing offset limit
  # cfg_clk reaches its pin 0 to 50 ps after core_clk. An offset within 15 ps keeps that window
  # within 15 ps of itself at the crossing registers, at -15 to 65 ps at the worst.
  set offset_limit 15.0
  check_limit [format "crossing offset %+.1f ps, within +/-%.0f ps" $offset $offset_limit] \
    [expr {abs($offset) <= $offset_limit}]
}

# Read the clock slew limits
# write_sdc gives each clock one line, or a -rise and a -fall line where the two differ, and drops
# -clock_path where the data path has the same limit. The lower of a pair is kept.
puts "== clock slew"
set written [file join [file dirname $::env(DB_IN)] clock_report_${mode}_$corner.sdc]
write_sdc $written
set source [open $written]
set limits {}
foreach line [split [read $source] \n] {
  if {![regexp {^set_max_transition (?:-clock_path )?(?:-rise |-fall )?([0-9.]+) \[get_clocks \{?([^\}\] ]+)} $line -> value clock]} continue
  if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
    dict set limits $clock $value
  }
}
close $source

# Read the slew at every tree pin
set counts {}
set slews {}
dict for {name entry} $tree {
  lassign $entry clock kind driver
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    error "$name has no slew"
  }
  set over [expr {[dict exists $limits $clock] && $slew > [dict get $limits $clock]}]
  dict incr counts "$clock $kind"
  lappend slews [list $slew $name $clock $kind $driver $over]
}
set slews [lsort -real -decreasing -index 0 $slews]

# Print the pins read by kind
# core_clk carries the clock gates and the register files, so a walk that finds no pin of one of
# these kinds has lost part of a tree and stops the report.
set totals {}
foreach clock {core_clk cfg_clk} {
  set read {}
  foreach {kind label} {buffer "buffer and inverter" gate "clock gate" register register "register file" "register file" other "other cell"} {
    set count [expr {[dict exists $counts "$clock $kind"] ? [dict get $counts "$clock $kind"] : 0}]
    dict incr totals $kind $count
    lappend read "$count $label"
  }
  puts "$corner: clock tree $clock pins read: [join $read {, }]"
}
foreach kind {buffer gate register "register file"} {
  if {![dict get $totals $kind]} {
    error "no $kind pins found on the clock trees"
  }
}

# Print the worst pins
# Pins are grouped by the cell that drives their net, and the ten nets with the highest slew are
# listed with their worst pin, so that each cell to resize is named once.
set nets {}
foreach entry $slews {
  dict lappend nets [lindex $entry 4] $entry
}
foreach driver [lrange [dict keys $nets] 0 9] {
  set pins [dict get $nets $driver]
  lassign [lindex $pins 0] slew name clock kind
  set over [llength [lsearch -all -exact -index 5 $pins 1]]
  puts [format "%s: clock slew %.1f ps at %s (%s %s), worst of %d pins driven by %s, %d over the limit" \
    $corner $slew $name $clock $kind [llength $pins] $driver $over]
}

# Clock slew limits
# Each tree is held to the SDC's set_max_transition on its clock paths. The specification requires
# one, so a tree without it fails.
foreach clock {core_clk cfg_clk} {
  set pins [lsearch -all -inline -exact -index 2 $slews $clock]
  lassign [lindex $pins 0] worst name - - driver
  set text [format "%s clock slew worst %.1f ps at %s from %s" $clock $worst $name $driver]
  if {![dict exists $limits $clock]} {
    check_limit "$text, no limit on its clock paths in the SDC" 0
    continue
  }
  set over [llength [lsearch -all -exact -index 5 $pins 1]]
  check_limit [format "%s, at most %g ps, %d of %d pins over" $text [dict get $limits $clock] $over [llength $pins]] \
    [expr {$over == 0}]
}

# Scan enable tree
# In shift mode scan_en is timed as an input, so its tree has arrivals. The walk runs from the
# port through buffers to the SE pins. Insertion counts from the pin with the derates applied,
# early for the minimum and late for the maximum, and is held to the targets of the
# specification (section "Floorplan and clocking", "Scan enable").
if {$mode eq "shift"} {
  puts "== scan enable tree"
  set insertion_min [dict get {ss 170.0 tt 150.0 ff 130.0} $corner]
  set insertion_max 1000.0
  set slew_max 120.0
  proc enable_arrival {pin early} {
    set values {}
    foreach edge {rise fall} {
      set value [get_property $pin arrival_[expr {$early ? "min" : "max"}]_$edge]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend values $value
      }
    }
    if {![llength $values]} {
      error "[get_full_name $pin] has no scan_en arrival"
    }
    return [expr {$early ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
  }

  # Report the worst setup and hold paths from the pin
  # This also runs the timing search that gives the tree's pins their arrivals.
  report_checks -from [get_ports scan_en] -path_delay min_max -digits 1

  # Count from the pins on the port's net
  # OpenSTA gives the port itself no arrival here, and the cells beside the pin are a few um of
  # wire away from it.
  set first_pins {}
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend first_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $first_pins]} {
    error "scan_en drives nothing"
  }
  set port_early [tcl::mathfunc::min {*}[lmap pin $first_pins {enable_arrival $pin 1}]]
  set port_late [tcl::mathfunc::max {*}[lmap pin $first_pins {enable_arrival $pin 0}]]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set sinks {}
  set slew_pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend slew_pins $name
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        incr buffers
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $name
      }
    }
  }
  if {![llength $sinks]} {
    error "scan_en reaches no pin"
  }
  set earliest {1e9 none}
  set latest {-1e9 none}
  foreach name $sinks {
    set pin [get_pins $name]
    set early [expr {[enable_arrival $pin 1] - $port_early}]
    set late [expr {[enable_arrival $pin 0] - $port_late}]
    if {$early < [lindex $earliest 0]} {
      set earliest [list $early $name]
    }
    if {$late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
  }
  set worst {0 none}
  foreach name $slew_pins {
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
      error "$name has no slew"
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
  }
  puts [format "%s: scan enable tree %d buffers, %d sinks, insertion %.1f ps at %s to %.1f ps at %s" \
    $corner $buffers [llength $sinks] {*}$earliest {*}$latest]
  check_limit [format "scan enable insertion earliest %.1f ps, at least %.0f ps" [lindex $earliest 0] $insertion_min] \
    [expr {[lindex $earliest 0] >= $insertion_min}]
  check_limit [format "scan enable insertion latest %.1f ps, at most %.0f ps" [lindex $latest 0] $insertion_max] \
    [expr {[lindex $latest 0] <= $insertion_max}]
  check_limit [format "scan enable slew worst %.1f ps at %s, at most %.0f ps" {*}$worst $slew_max] \
    [expr {[lindex $worst 0] <= $slew_max}]
}

# Fail on a missed limit once every figure is out
if {$missed} {
  puts "clock report: done, $missed limits missed"
  error "$missed clock limits missed in $mode mode at $corner"
}
puts "clock report: done"
