# Electrical repair and detailed placement
source flow/scripts/common.tcl
read_db $::env(DB_IN)
read_corners
set_parasitics
read_constraints $::env(FUNC_SDC)

# Buffer long and heavily loaded nets
# The mode constraints hold scan_en constant, which would hide its fanout to every flop from the
# repair. Free it here so that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if {[regexp {DPL-[0-9]+} $messages]} {
  error "placement is not legal:\n$messages"
}

# Connect the new buffers
global_connect
check_macros
check_supplies 1
report_design_area

write_db $::env(DB_OUT)
