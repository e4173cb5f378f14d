# Power estimate of a placed or routed stage
source flow/scripts/common.tcl
read_db $::env(DB_IN)

# Read the typical corner
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set_parasitics
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
read_constraints $::env(FUNC_SDC)

# Estimate the wires
# A globally routed stage has guides, which give better wire lengths than the placement.
if {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  puts "estimate: parasitics from placement"
} else {
  puts "estimate: parasitics from global routing"
}

# Take activity from a sign-off workload run
# The sign-off run annotates every pin of its own netlist. Every pin here that has a namesake
# there takes its activity, and the power tool propagates the rest from them. Cells that stage
# after stage keep their names (synthesized gates, registers, tree buffers) are then counted
# from the workload, and the buffers that repair adds in between follow their drivers.
namespace eval ::so {}
set stream [open $::env(ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set ::so::activity([string map {\\ {}} $name]) [list $density $duty]
  }
}
close $stream
set matched 0
set pins 0
set sources 0
set source_matched 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  set full [string map {\\ {}} [get_full_name $pin]]
  set name [string map {/ .} $full]
  set known [info exists ::so::activity($name)]

  # Leave the clock network to propagation
  # A register behind a new clock gate keeps its name, but its clock pin no longer toggles in
  # every cycle, so clock pins and tree buffers take their activity from the clocks and gates.
  if {[regexp {/(CLK|rclk|wclk)$} $full] || [regexp {(^|/)(clkbuf_|clkload|delaybuf_|core_clk_|cfg_clk_)} $full]} {
    set known 0
  }
  if {$known} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr matched
  }
  if {[get_property $pin direction] eq "output" &&
      [regexp {^(SDFH|DFF|ICG|fakeregfile)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr sources
    incr source_matched $known
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts [format "estimate: %d of %d pins take the workload's activity, %d of %d register, register file and clock gate outputs" \
  $matched $pins $source_matched $sources]

# Set the activity of new clock gates
# A gate that the workload run did not have gets the duty that the specification estimates for
# its enable, as pairs of instance name and duty in GATE_DUTY.
if {[info exists ::env(GATE_DUTY)] && $::env(GATE_DUTY) ne ""} {
  set stream [open $::env(GATE_DUTY)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line pattern duty
    set gates [get_cells -quiet -hierarchical $pattern]
    if {![llength $gates]} {
      error "GATE_DUTY: $pattern matches no cell"
    }
    foreach gate $gates {
      set pin [get_pins [get_full_name $gate]/GCLK]
      sta::set_power_pin_activity $pin [expr {2.0 * $duty / ([get_property [get_clocks core_clk] period] * 1e-12)}] [expr {$duty / 2.0}]
    }
  }
  close $stream
}

# Report
# The limits' fixed figure of 3 mW for each register file is added, as sign-off adds it.
report_power
set power [sta::design_power [sta::cmd_scene]]
set fixed [expr {3.0 * [llength [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*" *]]}]
puts [format "estimate: internal %.2f mW, switching %.2f mW, leakage %.2f mW, register files fixed %.2f mW, total %.2f mW" \
  [expr {[lindex $power 0] * 1e3}] [expr {[lindex $power 1] * 1e3}] [expr {[lindex $power 2] * 1e3}] $fixed \
  [expr {[lindex $power 3] * 1e3 + $fixed}]]
