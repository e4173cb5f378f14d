# Gossan-DEMOD lane sign-off, release 1.3 with spectrum inversion
include = "signoff/demod_lane.limits.toml"
design = "eco/design.json"

# Build folder, so that a run can judge another build of the same sources
[vars]
build = "build"

# Clocks
# cfg_clk is core_clk divided by two outside the block, so their edges keep a fixed phase and
# every transfer between them is an ordinary synchronous path.
related_clocks = [["cfg_clk", "core_clk"]]

# Transfers between the clocks
# Each is a single-cycle synchronous path, timed across the 0 to 50 ps cfg_clk arrival window.
[[crossing]]
scheme = "other"
from = ["u_control.frame_length_q", "u_control.lock_misses_q", "u_control.psk8_q", "u_control.spectrum_invert_q", "u_control.threshold_q", "u_control.window_q"]
to = ["u_control.u_unit_control.settings_out"]
reason = "settings copied into core_clk from cfg_clk, which is core_clk divided by two; a synchronous path timed in both directions"

[[crossing]]
scheme = "other"
from = ["u_control.enable_q"]
to = ["u_control.u_unit_control.en_out"]
reason = "ENABLE copied into core_clk from cfg_clk, which is core_clk divided by two; a synchronous path timed in both directions"

[[crossing]]
scheme = "other"
from = ["u_control.backward_slips_q", "u_control.empty_drops_q", "u_control.forward_slips_q", "u_control.full_drops_q", "u_control.markers_q", "u_control.status_q"]
to = ["u_control.s_axil_rdata"]
reason = "core_clk counters and status read as levels by the cfg_clk read register; the clocks are synchronous and the path is timed"

# Unused register bits
[[allow]]
what = "constant_output"
names = ["s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[22]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "no register has bits above 15, and the slave answers only OKAY (00) or SLVERR (10)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has bits above 15, so the upper data lanes and their strobes are not stored"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Register files, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement; scan_en is held low in function"

# Throughput window of the workload run
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Flow outputs
# The layout is the ECO'd lane, and the synthesized netlist is the patched RTL's.
[files]
synth = "$build/eco/orfs/results/asap7/demod_lane/base/1_2_yosys.v"
odb = "$build/eco/flow/6_final.odb"
gds = "$build/eco/flow/6_final.gds"

# Start of the ECO
# The 43 inverters drove nothing: they
# invert settings bits that u_timing, u_frame_sync and u_symbol_delay do not read. The other 30
# cells, gates and hold buffers, fed only bit 0 of the read data and the write and read responses
# of u_control, whose logic the patch replaces.
[frozen]
start = "$build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_frame_sync/_14611_", "u_frame_sync/_14612_", "u_frame_sync/_14623_", "u_frame_sync/_14624_",
  "u_frame_sync/_14635_", "u_frame_sync/_14636_", "u_frame_sync/_14647_", "u_frame_sync/_14648_",
  "u_symbol_delay/_207_", "u_timing/u_unit_control/_39_", "u_timing/u_unit_control/_40_",
  "u_timing/u_unit_control/_41_", "u_timing/u_unit_control/_42_", "u_timing/u_unit_control/_43_",
  "u_timing/u_unit_control/_44_", "u_timing/u_unit_control/_45_", "u_timing/u_unit_control/_46_",
  "u_timing/u_unit_control/_47_", "u_timing/u_unit_control/_48_", "u_timing/u_unit_control/_49_",
  "u_timing/u_unit_control/_50_", "u_timing/u_unit_control/_51_", "u_timing/u_unit_control/_52_",
  "u_timing/u_unit_control/_53_", "u_timing/u_unit_control/_54_", "u_timing/u_unit_control/_55_",
  "u_timing/u_unit_control/_56_", "u_timing/u_unit_control/_57_", "u_timing/u_unit_control/_58_",
  "u_timing/u_unit_control/_59_", "u_timing/u_unit_control/_60_", "u_timing/u_unit_control/_61_",
  "u_timing/u_unit_control/_62_", "u_timing/u_unit_control/_63_", "u_timing/u_unit_control/_64_",
  "u_timing/u_unit_control/_65_", "u_timing/u_unit_control/_66_", "u_timing/u_unit_control/_67_",
  "u_timing/u_unit_control/_68_", "u_timing/u_unit_control/_69_", "u_timing/u_unit_control/_78_",
  "u_timing/u_unit_control/_79_", "u_timing/u_unit_control/_80_",
  "u_control/_1780_", "u_control/_1827_", "hold8497", "hold15323", "u_control/_1778_",
  "u_control/_1779_", "hold6668", "hold15322", "u_control/_1777_", "u_control/_1776_",
  "u_control/hold6667", "u_control/hold15321", "u_control/_1765_", "u_control/_1775_",
  "u_control/_1763_", "u_control/_1764_", "u_control/_1768_", "u_control/_1774_",
  "u_control/hold15320", "u_control/_1760_", "u_control/_1762_", "u_control/_1767_",
  "u_control/_1770_", "u_control/_1773_", "u_control/_1759_", "u_control/_1761_",
  "u_control/_1766_", "u_control/_1769_", "u_control/_1771_", "u_control/_1772_"
]
reason = "43 inverters drove nothing; 30 cells fed only logic that the patch replaces"

# ECO targets, derived in the specification's section on release 1.3
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 73

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
