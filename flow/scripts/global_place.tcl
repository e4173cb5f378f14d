# Global placement
source flow/scripts/common.tcl
read_db $::env(DB_IN)
read_corners
set_parasitics
read_constraints $::env(FUNC_SDC)

# Hold the inputs that drive nothing
# STA gives an input port with no load a slack of minus its arrival (-1050 ps on the unread
# s_axil_wdata[31:16]), and the timing-driven placer would take that as its worst slack and as the
# floor of its net weights. The placer leaves constant drivers out. No path changes, since these
# ports reach no pin. The scan inputs are among them until the chains are stitched.
set block [ord::get_db_block]
set open_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 0} {
    lappend open_inputs [$bterm getName]
  }
}
if {[llength $open_inputs]} {
  set_case_analysis 0 [get_ports $open_inputs]
}
puts "constraints: [llength $open_inputs] inputs drive nothing and are held at 0 for placement"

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
