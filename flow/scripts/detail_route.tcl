# Detailed routing
source flow/scripts/common.tcl
read_db $::env(DB_IN)

# Route on the guides
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter 64 \
  -output_drc $::env(REPORTS)/5_3_route_drc.rpt -output_maze $::env(REPORTS)/5_3_maze.log \
  -drc_report_iter_step 10 -verbose 1

# Count violations
set report [open $::env(REPORTS)/5_3_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "routing: $violations violations after detailed routing"

# Check antennas
utl::teeStringBegin
check_antennas -report_file $::env(REPORTS)/5_3_antennas.rpt
set messages [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $messages -> antenna_nets] || $antenna_nets} {
  error "antenna check is not clean:\n$messages"
}

# Check every net is routed
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "$open nets have no wire"
}
puts "routing: every signal net has a wire"
report_design_area

write_db $::env(DB_OUT)
