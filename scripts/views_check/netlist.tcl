# Netlist and parasitics read back
source $::env(SYNTH_VARS)
set folder $::env(VIEWS_DIR)
set out $::env(VIEWS_OUT)

# Read the slow corner and the register files
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Read and link the netlist
# Warnings from the kit's own Liberty files are left out; any other warning is a finding.
sta::redirect_string_begin
read_verilog $folder/6_final.v
set linked [link_design demod_lane]
set messages [sta::redirect_string_end]
puts $messages
set warnings [regexp -all -inline -line {^.*(Warning|WARNING|Error|ERROR).*$} $messages]
if {!$linked || [llength $warnings]} {
  puts "views: FAIL, netlist: 6_final.v does not link cleanly ([llength $warnings] messages)"
}
puts "views: netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# Find open and floating instance pins
# A pin is open when no net reaches it, and floating when its net has neither a driving pin nor an
# input port.
set connected [dict create]
set floating {}
set net_sink [open $out/netlist_nets.txt w]
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  puts $net_sink "[string map {\\ {}} [get_full_name $net]]\t[expr {[llength $pins] + [llength $ports]}]"
  set driven [llength [get_ports -quiet -of_objects $net -filter "direction==input"]]
  foreach pin $pins {
    dict set connected [get_full_name $pin] 1
    if {[get_property $pin direction] ne "input"} {
      set driven 1
    }
  }
  if {$driven} continue
  foreach pin $pins {
    lappend floating "[get_full_name $pin] input [get_property [get_cells -of_objects $pin] ref_name]"
  }
}
close $net_sink
set open {}
foreach pin [get_pins *] {
  set name [get_full_name $pin]
  if {![dict exists $connected $name]} {
    lappend open "$name [get_property $pin direction] [get_property [get_cells -of_objects $pin] ref_name]"
  }
}

# Sort the open pins
# Two kinds are expected: the internal pins that the kit's Liberty gives its scan flops and clock
# gates, and the outputs of the dummy loads (clkload*) that the clock tree adds to balance its
# branches. Any other open or floating pin is a finding.
set sink [open $out/netlist_pins.txt w]
set listed [dict create]
set unlisted {}
foreach entry $open {
  lassign $entry name direction cell
  puts $sink "open $entry"
  if {$direction eq "internal"} {
    dict incr listed "internal pins of [regsub {_ASAP7_75t_[A-Z]+$} $cell {}]"
  } elseif {$direction eq "output" && [regexp {^clkload[0-9]+/} $name]} {
    dict incr listed "outputs of clock tree dummy loads"
  } else {
    lappend unlisted "open $entry"
  }
}
foreach entry $floating {
  puts $sink "floating $entry"
  lappend unlisted "floating $entry"
}
close $sink
puts "views: netlist: [llength $open] open instance pins, [llength $floating] inputs on undriven nets"
dict for {kind count} $listed {
  puts "views: netlist: listed, $count $kind"
}
foreach entry [lrange $unlisted 0 19] {
  puts "views: netlist: unlisted $entry"
}
if {[llength $unlisted]} {
  puts "views: FAIL, netlist: [llength $unlisted] open or floating pins beyond the listed kinds"
}

# Read the parasitics
sta::redirect_string_begin
read_spef $folder/6_final.spef
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(Warning|WARNING|Error|ERROR).*$} $messages]
foreach line [lrange $warnings 0 9] {
  puts "views: spef: $line"
}
if {[llength $warnings]} {
  puts "views: FAIL, spef: [llength $warnings] messages while reading 6_final.spef"
} else {
  puts "views: spef: 6_final.spef read with no message"
}
puts "views: netlist done"
