# Scan shift mode
set core_period 10000
set cfg_period 10000
source flow/sdc/common.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set budget [expr {0.40 * $core_period}]

# Core ports
set core_inputs [get_ports {s_axis_* core_rst_n}]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max $budget $core_inputs
set_output_delay {*}$core -min 0 [get_ports m_axis_*]
set_output_delay {*}$core -max $budget [get_ports m_axis_*]

# Configuration ports
set cfg_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready cfg_rst_n}]
set cfg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_input_delay {*}$cfg -max $budget $cfg_inputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
set_output_delay {*}$cfg -max $budget $cfg_outputs

# Scan chains
# Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$core -max $budget [get_ports $core_scan_in]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core -max $budget [get_ports $core_scan_out]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -max $budget [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -max $budget [get_ports {scan_out[15]}]

# Scan enable
# scan_en is timed as an input, not held at 1, so the clocks pass the clock gates and both the SI and
# the D paths of every scan flop are timed at the shift period. It reaches registers on both clocks,
# so the cfg_clk delays are added to the core_clk ones.
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $budget [get_ports scan_en]
set_input_delay {*}$cfg -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg -max $budget -add_delay [get_ports scan_en]
