# Filler and decap
source flow/scripts/common.tcl
read_db $::env(DB_IN)

# Fill every gap in the rows
# Fill goes in ahead of detailed routing, because decap placed after it can break spacing to the
# routed wires. Each flavour gets fill of its own implant.
filler_placement $::env(FILL_CELLS)

# Check the placement
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if {[regexp {DPL-[0-9]+} $messages]} {
  error "placement is not legal:\n$messages"
}
global_connect
check_supplies 1

# Report
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
puts "fill: $fill filler and decap cells"
report_design_area

write_db $::env(DB_OUT)
