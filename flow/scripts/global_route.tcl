# Global routing
source flow/scripts/common.tcl
read_db $::env(DB_IN)
read_corners
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Route
# Signals stay on M2 to M7, and M8 and M9 carry only the supply mesh.
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
utl::teeFileBegin $::env(REPORTS)/5_1_global_route.rpt
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -verbose
utl::teeFileEnd

# Read the overflow from the router's final table
set report [open $::env(REPORTS)/5_1_global_route.rpt]
set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} [read $report]]
close $report
if {![llength $totals]} {
  error "no overflow total in the global router's report"
}
set overflow [lindex $totals end]
puts "routing: global route overflow $overflow"
if {$overflow} {
  error "global route left $overflow overflow"
}

# Repair on routed parasitics
# Incremental routing follows every change, so the guides stay complete for the detailed router.
# Hold lost about 12 ps from here to the extracted layout, which the margin covers.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
set setup_margin 5
set hold_margin 25
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]

# Check the placement
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if {[regexp {DPL-[0-9]+} $messages]} {
  error "placement is not legal:\n$messages"
}
global_connect
check_supplies 1

# Check antennas
# The kit's technology LEF carries no antenna rules, so this finds nothing unless the kit changes.
utl::teeStringBegin
check_antennas -report_file $::env(REPORTS)/5_1_antennas.rpt
set messages [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $messages -> antenna_nets] || $antenna_nets} {
  error "antenna check is not clean:\n$messages"
}

# Report
estimate_parasitics -global_routing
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
