# Gossan-DEMOD lane: the specification's limits
kind = "block"
kit = "asap7"

# planned 50,000 cells, about 92,000 at the first synthesis with PHASE_ESTIMATES = 1
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets, functional mode
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.364]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["s_axil_*"]
load_ff = 8.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Sustained throughput from the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

# Outline 4:1, long axis east-west
[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 3.96
max = 4.04

# Outline fixed at RTL freeze: 313.200 x 78.300 um, 282 rows at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 24520.0
max = 24530.0
