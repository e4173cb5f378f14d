# Gossan-DEMOD lane

`demod_lane` is one lane of a feedforward PSK demodulator, hardened as a
flat block on ASAP7 for 1.1 GHz. It takes four complex 10-bit samples per
cycle at two samples per symbol, recovers symbol timing with a square-law
spectral-line estimator and a cubic Farrow interpolator, recovers the
carrier phase of QPSK or 8PSK with a Viterbi-and-Viterbi estimator, resolves
the phase ambiguity and the frames with a 32-symbol sync marker, and
delivers two 8-bit soft symbols per cycle. The same block fills all four
lane positions of the receiver.

![Placed lane, run P1](runs/p1_placed.png)

The block is **not signed off**. It has been synthesized and placed (run P1);
the clock tree, repair, routing, GDS and the full sign-off run are still to
come. The figures below come from commit 7970b3c and the runs named.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 2.0 symbols per cycle sustained | 2.0 (workload run) | bench `test=workload` | met |
| function | bit-exact to the model | 12 of 12 bench runs pass | `signoff --only lock,design,bench` | met on RTL |
| coverage | 90% lines and branches | 100% lines, 100% branches | `signoff --only coverage,mutants` | met on RTL |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% (5 survivors listed) | same | met on RTL |
| setup at SS, 909 ps, 5% OCV, 27 ps | slack >= 0 | +11.5 ps placed, ideal clocks | P1 | open until routed |
| hold at SS and FF | slack >= 0 | -40.6 ps SS, -51.3 ps FF, not repaired | P1 | open |
| cells | about 50,000 planned, 100,000 ceiling | 91,884 synthesized (PHASE_ESTIMATES = 1) | S1 | within the ceiling, far over the plan |
| starting utilization | 54% | 54.00% | P1 | met |
| outline | 4:1 die, long axis east-west | 313.200 x 78.300 um, 4.0000 | P1 | met (fixed at RTL freeze, not yet frozen) |
| SLVT share | at most 28% of cells | 28.8% at synthesis | S1 | open |
| static IR drop | 2% per rail | not run | | open |
| layers | signals M1 to M7, M8 and M9 power | set in the flow, not routed yet | P1 | open |
| port budgets | 364 ps in, 410 ps out, 1.0 ns AXI4-Lite | constrained; early sign-off passes | P1 | open until routed |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/demod_lane.toml --only lock,design,bench`,
synthesis and the flow through global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database,
the floorplan and scan target check, and the slice check.

Other targets: `make synth`, `make place` (through detailed placement and
timing at SS and FF), `make check-broken` (feeds each project check a
broken input and expects it to fail). The reference model's own tests run
with `python3 tests/test_model.py`, the vectors are regenerated with
`python3 tests/gen_cases.py`, and the four-state reset simulation runs with
`tests/four_state/run.sh`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and Python 3. Only SIGNOFF PASS is signed off.

## Where things are

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `demod_lane` |
| `tb/` | the lane testbench and the register-file simulation models |
| `model/` | the bit-exact reference model and the test-signal synthesizer |
| `tests/` | model tests, the vector generator and its vectors, the four-state simulation |
| `flow/` | SDC by mode, synthesis settings and the flow's Tcl stages |
| `signoff/` | sign-off configuration and the specification's limits |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift) |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Clock tree, repair, routing, GDS, hand-off views and the full sign-off
  run have not been run.
- The cell count is 91,884 against a planned 50,000. The power terms, arg
  pipelines and Farrow stages are larger than the plan estimated.
- The SLVT share at synthesis is 28.8%.
- The 8PSK power terms round to zero for inputs 9 dB below nominal, so the
  input level range is stated in the specification (design review R23).
- Five mutants survive: two in the frame sync's correlation table and frame
  end compare, and three in clock-gate enables, whose effect is on power
  only.
