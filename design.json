{
  "top": "demod_lane",
  "files": [
    "tb/models/fakeregfile_128x64.sv",
    "tb/models/fakeregfile_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/unit_control.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/timing_arg.sv",
    "rtl/phase_arg.sv",
    "rtl/power_square.sv",
    "rtl/u_timing.sv",
    "rtl/u_sample_delay.sv",
    "rtl/u_strobe.sv",
    "rtl/u_farrow.sv",
    "rtl/u_phase.sv",
    "rtl/u_symbol_delay.sv",
    "rtl/u_derotator.sv",
    "rtl/u_frame_sync.sv",
    "rtl/u_output.sv",
    "rtl/u_control.sv",
    "rtl/demod_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "cfg_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "demod_lane_tb",
    "files": ["tb/demod_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=R2",
      "+test=window",
      "+test=slips",
      "+test=frame",
      "+test=sidelobe",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+17",
      "+test=axil",
      "+test=R1 +seed=3",
      "+test=R5,R7,R11",
      "+test=R6 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=invert_qpsk,invert_psk8,invert_running,invert_reset,invert_register,invert_saturate",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/demod_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
