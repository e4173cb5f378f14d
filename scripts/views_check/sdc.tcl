# Constraints read back on the final netlist
source $::env(SYNTH_VARS)
set folder $::env(VIEWS_DIR)
set sdc $::env(VIEWS_SDC)

# Read the slow corner and the routed netlist
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $folder/6_final.v
link_design demod_lane
read_spef $folder/6_final.spef

# Read the constraints as sign-off does, with the clock tree built
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts $messages
if {$status} {
  puts "views: FAIL, sdc: [file tail $sdc] stops with: $error"
}
set warnings [regexp -all -inline -line {^.*(Warning|WARNING|Error|ERROR).*$} $messages]
foreach line [lrange $warnings 0 9] {
  puts "views: sdc: $line"
}
if {[llength $warnings]} {
  puts "views: FAIL, sdc: [file tail $sdc] gives [llength $warnings] messages"
}

# Count what the constraints set
set clocks {}
foreach clock [all_clocks] {
  lappend clocks "[get_name $clock] [get_property $clock period] ps"
}
puts "views: sdc: [file tail $sdc] clocks [join $clocks {, }]"

# Check what the constraints leave open
sta::redirect_string_begin
check_setup -verbose
set messages [string trim [sta::redirect_string_end]]
if {$messages eq ""} {
  puts "views: sdc: [file tail $sdc] check_setup clean"
} else {
  puts $messages
  puts "views: FAIL, sdc: check_setup finds faults with [file tail $sdc]"
}
puts "views: sdc done"
