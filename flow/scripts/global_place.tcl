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

# Take out the synthesis buffers inside the lane
# The placer's first timing-driven pass takes apart every buffer that synthesis left (about 5,900)
# and buffers the nets again on one thread, which took 16 of the stage's 21 minutes. Taken out
# here, as the stock flow does, the nets are buffered from the placement in that same pass. The
# buffers on port nets stay, so that no two ports share a net and each tied output keeps its own
# tie-off for the scan stitch. remove_buffers takes names, and with none that it knows it would take
# out every buffer, so the count is checked after.
set buffers {}
set port_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set on_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
      set on_port 1
    }
  }
  if {$on_port} {
    incr port_buffers
  } else {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
set left 0
foreach inst [$block getInsts] {
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left != $port_buffers} {
  error "$left buffers left after taking out [llength $buffers], $port_buffers on port nets"
}
puts "buffers: [llength $buffers] synthesis buffers taken out, $port_buffers on port nets kept"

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
