# Electrical repair and detailed placement
source flow/scripts/common.tcl
read_db $::env(DB_IN)
read_corners
set_parasitics
read_constraints $::env(FUNC_SDC)

# Build the scan enable tree
# The mode constraints hold scan_en constant, which leaves it without arrival times. It is freed here
# so that the tree can be timed, and the tree's own cells are then kept from repair.
unset_case_analysis [get_ports scan_en]
source flow/scripts/scan_enable_tree.tcl

# Buffer long and heavily loaded nets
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

# Check the scan enable tree on legal sites
check_scan_enable_tree

# Connect the new buffers
global_connect
check_macros
check_supplies 1
report_design_area

write_db $::env(DB_OUT)
