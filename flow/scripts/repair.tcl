# Timing repair after the tree
source flow/scripts/common.tcl
read_db $::env(DB_IN)
read_corners
set_parasitics
set_wire_rc -clock -layer M5

# Read the constraints on the built tree
# With the tree in place the SDC propagates the clocks and counts the port budgets from the
# registers' mean clock arrival, so it is read only now.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# Report before repair
foreach corner {ss ff} {
  puts [format "timing: before repair, func %s setup worst %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

# Free the scan enable
# The functional SDC holds scan_en low, which hides every shift path from the hold repair.
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold at both corners
# The hold margin covers the gap between these estimates and the extracted layout, and the flat
# timing of the lane inside the receiver.
set setup_margin 5
set hold_margin 25

# Buffer the data input ports
# Every switching input must meet a buffer before its logic. Hold repair used to put one there on
# every AXI4-Lite input, but in run V1 it buffered only part of s_axil_araddr[2]'s loads and left
# an inverter on the port. Each sample and AXI4-Lite input whose net reaches anything but a single
# buffer gets a BUFx2 of its own here, ahead of the timing repair. The unread data bits above 15
# get none.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match s_axi* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set net [get_nets [[$bterm getNet] getName]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -buffer_name port_buffer_$port_buffers
  incr port_buffers
}
puts "repair: $port_buffers input ports buffered"
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Keep hold buffers behind the scan gates
# Hold repair buffers a path at its first driver with a failing load, which on a scan link is the
# flop's QN, ahead of the gate, where the buffer follows the data in function. The nets into the
# gates are held for a first pass, so it buffers behind the gates, and a second pass takes what
# that left.
set gate_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_gate_* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend gate_inputs $net
    }
  }
}
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
foreach net $gate_inputs {
  $net setDoNotTouch 0
}
puts "hold: [llength $gate_inputs] scan gate inputs held for the first hold pass"
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# Legalize
detailed_placement
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if {[regexp {DPL-[0-9]+} $messages]} {
  error "placement is not legal:\n$messages"
}
global_connect
check_supplies 1

# Report
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
foreach corner {ss ff} {
  puts [format "timing: func %s setup worst %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Count cells and SLVT
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells: %d, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $::env(DB_OUT)
