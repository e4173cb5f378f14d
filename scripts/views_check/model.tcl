# Liberty view timed at the lane's ports
source $::env(SYNTH_VARS)
source scripts/views_check/ports.tcl
set folder $::env(VIEWS_DIR)
set views $::env(VIEWS_LIBS)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set points_file $::env(VIEWS_POINTS)
set out $::env(VIEWS_OUT)
set drivers [expr {$points_file eq ""}]
set library [expr {$mode eq "func" ? "demod_lane_$corner" : "demod_lane_${mode}_$corner"}]
set label "model $mode $corner [expr {$drivers ? "drivers" : "table"}]"

# Read the corner's kit and the view
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
sta::redirect_string_begin
set status [catch {read_liberty $views/$library.lib} error]
set messages [sta::redirect_string_end]
puts $messages
if {$status || [regexp {Warning|Error} $messages]} {
  puts "views: FAIL, $label: $library.lib does not read cleanly: $error"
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
  puts "views: FAIL, $label: no port declarations in 6_final.v"
}

# Wrap the view
# The wrapper has the lane's ports and nothing but the view between them, so the chip's own
# drivers and loads are the ones that the constraints set.
set connections {}
foreach name $names {
  lappend connections "    .$name\($name\)"
}
set wrapper $out/model_${mode}_${corner}_[expr {$drivers ? "drivers" : "table"}].v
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
  puts "views: FAIL, $label: the view does not link to the netlist's ports"
}

# Constrain the wrapper as the lane
# The view carries the lane's derates in its arcs, so the derates stay off its own cell.
read_mode $mode $drivers
set_clock_latency -source 0 [get_clocks cfg_clk]
set_timing_derate -cell_delay -early 1.0 [get_lib_cells $library/demod_lane]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells $library/demod_lane]
puts "views: $label: $library.lib wrapped in [llength $names] ports, $mode.sdc read"
sort_inputs
sort_outputs

# Read the supply voltages of the corner's kit
set sink [open $out/voltages_${mode}_${corner}_[expr {$drivers ? "drivers" : "table"}].tsv w]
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
      puts "views: FAIL, $label: the kit libraries give $name both [dict get $voltages $name] and $value V"
    }
    dict set voltages $name $value
  }
}
close $sink
if {![dict size $voltages]} {
  puts "views: FAIL, $label: no kit library of the corner has a voltage_map"
}
puts "views: $label: kit voltage_map [join [lmap {name value} $voltages {format "%s %s V" $name $value}] {, }]"

# Measure the specification's drivers and loads, or every point of the view
if {$drivers} {
  set sink [open $out/model_${mode}_${corner}_drivers.tsv w]
  set measured [expr {[measure_inputs $sink drivers] + [measure_outputs $sink drivers]}]
  close $sink
  puts "views: $label: $measured figures"
} else {
  set sink [open $out/model_${mode}_${corner}_table.tsv w]
  lassign [measure_points $sink [read_points $points_file]] measured clock_points data_points
  close $sink
  puts "views: $label: $measured figures at $clock_points x $data_points points"
}
puts "views: $label done"
