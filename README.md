# Gossan-DEMOD lane

`demod_lane` is one lane of a feedforward PSK demodulator, hardened as a
flat block on ASAP7 for 1.1 GHz. It takes four complex 10-bit samples per
cycle at two samples per symbol, recovers symbol timing with a square-law
spectral-line estimator and a cubic Farrow interpolator, recovers the
carrier phase of QPSK or 8PSK with a Viterbi-and-Viterbi estimator, resolves
the phase ambiguity and the frames with a 32-symbol sync marker, and
delivers two 8-bit soft symbols per cycle. The same block fills all four
lane positions of the receiver.

![Routed lane, run R2](runs/r2_routed.png)

The block is **not signed off**. The lane is routed to GDS and judged by
the full sign-off run (run R2, rebuilt with the fixed scan stitch):
timing passes in both modes at every corner, the final netlist is proved
equal to the synthesized one and passes every bench run, and the misses
left are static drop, one clock pin's slew, two grid DRC rules over the
register files and the scan_out port buffers, each in `signoff/pending`.
The figures below come from commit 13b2f4e's flow and configuration and
the runs named.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 2.0 symbols per cycle sustained | 2.0 (workload run) | bench `test=workload` | met |
| function | bit-exact to the model | 12 of 12 runs pass on RTL, synthesized and final netlists; final netlist equal to synthesized; 2 outputs and 190 registers not proved equal to the RTL | R2 | open (rtl proof) |
| coverage | 90% lines and branches | 100% lines, 100% branches | R2 | met |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% (5 survivors listed) | R2 | met |
| setup at SS, 909 ps, 5% OCV, 27 ps | slack >= 0 every mode | +17.3 ps (sign-off figure), 36 of 36 slack items | R2 | met |
| hold at SS and FF | slack >= 0 | +5.0 ps (sign-off figure) | R2 | met |
| port budgets and skew | 364 ps in, 410 ps out, 1.0 ns AXI4-Lite | met (clocks check, port registers) | R2 | met |
| clock slew | 60 ps at TT | 128.8 ps on 1 of 8798 clock pins | R2 | open |
| static IR drop | 2% per rail | 2.32% VDD, 2.34% VSS, at register files | R2 | open |
| DRC | no class of error beyond a stock block's | M6.W.2 (186) and V7.M7.EN.1 (32) at the register-file grid | R2 | open |
| LVS | pins and ports on their nets | 7 of 7 items pass | R2 | met |
| layers | signals M1 to M7, M8 and M9 power | routing check passes | R2 | met |
| SLVT share | at most 28% of cells | 20.6% | R2 | met |
| cells | about 50,000 planned, 100,000 ceiling | 91,884 synthesized, 101,082 routed | S1, R2 | synthesized count within the ceiling, far over the plan |
| starting utilization | 54% | 54.00% | P1 | met |
| outline | 4:1 die, long axis east-west | 313.200 x 78.300 um, 4.0000 | R2 | met (not yet frozen) |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/demod_lane.toml --only lock,design,bench,mutants`,
the model's own tests, the four-state reset simulation, synthesis and the
flow through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database, the floorplan and
scan target check, and the slice check.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC),
runs `signoff run signoff/demod_lane.toml` in full, then the project's own
checks (floorplan, slices on the final database, clock skew and insertion
at every corner, four-state reset simulation, scan shift through every
chain), and fails when one fails. Other targets: `make synth`, `make place`,
`make final`, `make views`, `make check-broken` (feeds each project check a
broken input and expects it to fail). The vectors are regenerated with
`python3 tests/gen_cases.py`.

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

- Static drop, one clock pin's slew, the two grid rules over the register
  files, the scan_out port buffers and runs/signoff.csv stand in
  `signoff/pending` with their figures.
- The proof of the final netlist against the RTL leaves 2 outputs
  (m_axis_tkeep[0] and [3]) and 190 registers, mostly in u_frame_sync,
  unproved, while the netlist is proved equal to the synthesized one and
  passes every bench run (run R2); not yet diagnosed.
- The gate-level four-state run of the routed lane finds scan_out and, in
  one cycle, m_axis_tkeep unknown (run R2); the RTL run passes.
- The cell count is 101,082 routed against a planned 50,000. The power
  terms, arg pipelines and Farrow stages are larger than the plan
  estimated.
- The 8PSK power terms round to zero for inputs 9 dB below nominal, so the
  input level range is stated in the specification (design review R23).
- Five mutants survive (`doc/verification.rst`).
- The RTL is not frozen yet.
