# Liberty view timed at the lane's ports
source $::env(SYNTH_VARS)
source scripts/views_check/ports.tcl
set folder $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# Read the corner's kit and the view
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
sta::redirect_string_begin
set status [catch {read_liberty $folder/demod_lane_$corner.lib} error]
set messages [sta::redirect_string_end]
puts $messages
if {$status || [regexp {Warning|Error} $messages]} {
  puts "views: FAIL, model $corner: demod_lane_$corner.lib does not read cleanly: $error"
}

# Take the ports from the netlist's module header
set source [open $folder/6_final.v]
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
if {![llength $names]} {
  puts "views: FAIL, model $corner: no port declarations in 6_final.v"
}

# Wrap the view
# The wrapper has the lane's ports and nothing but the view between them, so the chip's own
# drivers and loads are the ones that the constraints set.
set connections {}
foreach name $names {
  lappend connections "    .$name\($name\)"
}
set wrapper $out/model_$corner.v
set sink [open $wrapper w]
puts $sink "module lane_top ([join $names {, }]);"
puts $sink [join $declarations \n]
puts $sink "  demod_lane u_lane (\n[join $connections ,\n]\n  );"
puts $sink "endmodule"
close $sink
sta::redirect_string_begin
read_verilog $wrapper
set linked [link_design lane_top]
set messages [sta::redirect_string_end]
puts $messages
if {!$linked || [regexp {Warning|Error} $messages]} {
  puts "views: FAIL, model $corner: the view does not link to the netlist's ports"
}

# Constrain the wrapper as the lane
# The view carries the lane's derates in its arcs, so the derates stay off its own cell.
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_clock_latency -source 0 [get_clocks cfg_clk]
set_timing_derate -cell_delay -early 1.0 [get_lib_cells demod_lane_$corner/demod_lane]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells demod_lane_$corner/demod_lane]
puts "views: model $corner: demod_lane_$corner.lib wrapped in [llength $names] ports, func.sdc read"

# Read the supply voltages of the corner's kit
set sink [open $out/voltages_$corner.tsv w]
set voltages {}
foreach lib $::env($libraries) {
  set source [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $source
  }
  set header [read $source 20000]
  close $source
  foreach {match name value} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([-+.\deE]+)\s*\)} $header] {
    if {![dict exists $voltages $name]} {
      puts $sink "$name\t$value"
    } elseif {[dict get $voltages $name] != $value} {
      puts "views: FAIL, model $corner: the kit libraries give $name both [dict get $voltages $name] and $value V"
    }
    dict set voltages $name $value
  }
}
close $sink
if {![dict size $voltages]} {
  puts "views: FAIL, model $corner: no kit library of the corner has a voltage_map"
}
puts "views: model $corner: kit voltage_map [join [lmap {name value} $voltages {format "%s %s V" $name $value}] {, }]"

# Measure each port
set measured [measure_ports $out/model_$corner.tsv]
puts "views: model $corner: $measured ports measured"
puts "views: model $corner done"
