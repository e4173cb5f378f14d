# Placed timing
source flow/scripts/common.tcl
read_db $::env(DB_IN)
read_corners
set_parasitics
set mode $::env(MODE)
read_constraints $::env(SDC)
estimate_parasitics -placement

utl::teeFileBegin $::env(REPORTS)/3_4_timing_$mode.rpt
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

# Report endpoints
puts "== check_setup"
check_setup -verbose
utl::teeFileEnd
