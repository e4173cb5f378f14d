# Global placement
source flow/scripts/common.tcl
read_db $::env(DB_IN)
read_corners
set_parasitics
read_constraints $::env(FUNC_SDC)

# Place
global_placement -timing_driven -routability_driven -density $place_density

# Connect the placer's buffers
global_connect

# Check the placed design
check_macros
check_supplies 0
check_endpoints 0
report_design_area

write_db $::env(DB_OUT)
