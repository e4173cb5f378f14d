# Clocks, drivers, loads and derates for every mode
# Each mode file sets core_period and cfg_period, in ps, before sourcing this one.

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Configuration clock
# cfg_clk is divided from core_clk outside the block, so both start at 0 and stay related.
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# The outside divider delivers cfg_clk 0 to 50 ps after core_clk. Apply the window as source
# latency so that every crossing is timed at both ends of it.
set_clock_latency -source -early 0 [get_clocks cfg_clk]
set_clock_latency -source -late 50 [get_clocks cfg_clk]

# Clock transition
# 90 ps at the slow corner keeps the register clock pins within sign-off's 60 ps at the typical
# corner, and is a tenth of the core period (see the specification, Floorplan and clocking).
set_max_transition 90 -clock_path [all_clocks]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drive every input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Load every output
set_load 4 [all_outputs]
set_load 8 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
