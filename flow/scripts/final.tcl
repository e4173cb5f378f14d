# Final database and timing
source flow/scripts/common.tcl
read_db $::env(DB_IN)
read_corners
set_parasitics
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Write the final database and its netlist
# The database and DEF are written before extraction, which drops the router's patches.
if {$::env(DB_OUT) ne ""} {
  set base [file rootname $::env(DB_OUT)]
  global_connect
  write_db $::env(DB_OUT)
  write_def $base.def

  # Leave fill and taps out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $base.v
  write_abstract_lef -bloat_occupied_layers $base.lef

  # Extract
  # The kit has one set of extraction rules, so both corners read the same SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $base.spef
  puts "final: $base.odb, .def, .v, .lef and .spef written"
} else {
  set base [file rootname $::env(DB_IN)]
}
foreach corner {ss ff} {
  read_spef -corner $corner $base.spef
}

utl::teeFileBegin $::env(REPORTS)/6_final_$mode.rpt
puts "== $mode mode"

# Report paths at each corner
foreach corner {ss ff} {
  puts "== $corner setup"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1
  puts "== $corner hold"
  report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1
}

# Summarize slack
puts "== summary"
foreach corner {ss ff} {
  puts [format "timing: %s %s setup worst %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" $mode $corner \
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
utl::teeFileEnd

# Write the constraints as read
if {$::env(DB_OUT) ne ""} {
  write_sdc $base.sdc
}
