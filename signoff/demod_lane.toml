# Gossan-DEMOD lane sign-off, release 2.0
include = "signoff/demod_lane.limits.toml"
design = "design.json"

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
[files]
synth = "$build/orfs/results/asap7/demod_lane/base/1_2_yosys.v"
odb = "$build/flow/6_final.odb"
gds = "$build/flow/6_final.gds"

# Drop-in for release 1.3
# The die, ports and pin shapes of release 1.3's final database are kept in a DEF of their own.
[frozen]
start = "signoff/release_1_3_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.3 in every lane position, so its outline, ports and pins must be the same"

# Power on the workload, 10% below release 1.3's 92.20 mW of run E6
[[goal]]
figure = "power_mw"
max = 83.0
