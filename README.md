# Gossan-DEMOD lane

`demod_lane` is one lane of a feedforward PSK demodulator, hardened as a
flat block on ASAP7 for 1.1 GHz. It takes four complex 10-bit samples per
cycle at two samples per symbol, recovers symbol timing with a square-law
spectral-line estimator and a cubic Farrow interpolator, recovers the
carrier phase of QPSK or 8PSK with a Viterbi-and-Viterbi estimator, resolves
the phase ambiguity and the frames with a 32-symbol sync marker, and
delivers two 8-bit soft symbols per cycle. The same block fills all four
lane positions of the receiver.

![Routed lane, run R6](runs/r6_routed.png)

This is **release 1.0** of the lane, and it is **signed off**: a clean
checkout of commit ab06c88 rebuilt with `make signoff RECORD=1
NUM_CORES=8` (run R6, 111 minutes) ends in SIGNOFF PASS, with every
check passed in both modes at every corner, nothing pending, and every
project check passing. Commit ab06c88 holds the release's RTL, flow,
constraints and checks; the commits after it change only documents and
run records. The figures below come from run R6 unless the row names
another run. Run R5 built the same commit stage by stage and gave the same
figures (`runs/r5_closure_rebuild.rst`). The clone had no locked limits
beside it, so its lock check had nothing to compare; in this checkout the
lock check passes.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 2.0 symbols per cycle sustained | 2.0 (workload run) | R6, bench `test=workload` | met |
| function | bit-exact to the model | every bench run passes on RTL, synthesized and final netlists; final netlist equal to synthesized and to the RTL (14 of 26,749 points on random cycles) | R6 | met |
| coverage | 90% lines and branches | 100% of 1,141 lines, 100% of 366 branches | R6 | met |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% (default draw); seeds 1, 2, 3: 93.3%, 86.7%, 93.3% | R6; seeds on the bench of commit cc5989f | met |
| setup at SS, 909 ps, 5% OCV, 27 ps | slack >= 0 every mode | +18.9 ps | R6 | met |
| hold at SS, TT and FF | slack >= 0 | +14.4 ps at FF, +23.7 ps at TT | R6 | met |
| port budgets and skew | 364 ps in, 410 ps out, 1.0 ns AXI4-Lite, skew 5% of the period | worst port register 29.7 ps from the mean arrival on core_clk (limit 45.45 ps) | R6 | met |
| clock slew at register pins | 60 ps at TT | 57.0 ps | R6 | met |
| clock transition on every tree pin | 90 ps at SS (specification, Floorplan and clocking) | 75.8 ps at SS, 69.3 at TT, 67.5 at FF | R6 (`make clock-report`) | met |
| static IR drop | 2% per rail | 1.27% VDD, 1.25% VSS | R6 | met |
| DRC | no class of error beyond a stock block's | none on the 52 windows drawn | R6 | met |
| LVS | pins and ports on their nets | 7 of 7 items pass | R6 | met |
| layers | signals M1 to M7, M8 and M9 power | routing check passes | R6 | met |
| power | estimate at TT | 92.09 mW on the workload run | R6 | reported |
| SLVT share | at most 28% of cells | 19.80% | R6 (`make check-vt`) | met |
| cells | about 92,000 synthesized and 100,000 routed planned (corrected from 50,000 after run S1), 100,000 synthesized ceiling | 91,787 synthesized (sign-off counts 91,783), 101,020 routed | R6 | met |
| starting utilization | 54% | 54.14% at the floorplan (54.11% for the netlist frozen in R4) | R6 | met |
| outline | 4:1 die, long axis east-west, fixed at RTL freeze | 313.200 x 78.300 um (24,524 um2), 4.0000 | R6 | met |
| no unknown control output after reset | four-state simulation | passes on RTL, synthesized and final netlists | R6 (`make four-state-final`) | met |

## Release 1.0

Changes since run R4:

- The timing estimator's block sums and serial arg clear on reset, so a
  gate-level simulation of the final netlist shows no unknown stream
  output after reset (specification, RTL freeze). The four-state run on
  the synthesized and final netlists is part of `make signoff`.
- Both modes limit clock transition to 90 ps. The tree stage builds leaf
  clusters of at most 10 sinks, centres the upper tree buffers on their
  loads and buffers the `core_clk` pin. The clock report reads every tree
  pin at SS, TT and FF in both modes.
- An ECO stage (`5_4_eco`) repairs the routed database before the final
  stage. It changed nothing on R5 and R6 (record E1 shows it on a
  violation).
- Global placement no longer sees the unloaded AXI4-Lite inputs as a
  -1.05 ns path (record G1).
- New bench cases catch the survivors of the mutant draws on seeds 1 to 3.
- Integration notes (`doc/integration.rst`) and a read-back of every view
  (`make views-check`).

Hand-off views, built by `make signoff` or by the targets below, in
`build/flow/`:

| view | file | target |
|---|---|---|
| GDS | `6_final.gds` | `make final` |
| LEF abstract | `6_final.lef` | `make views` |
| Liberty at SS, TT, FF | `demod_lane_ss.lib`, `demod_lane_tt.lib`, `demod_lane_ff.lib` | `make views` |
| netlist | `6_final.v` | `make views` |
| SPEF | `6_final.spef` | `make views` |
| SDC | `6_final.sdc` (functional mode as read), `flow/sdc/func.sdc` and `flow/sdc/shift.sdc` | `make views` |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/demod_lane.toml --only
lock,design,bench,coverage,mutants`, the model's own tests and the
four-state reset simulation on one half of the cores, and beside them, on
the other half, synthesis and the flow through global placement (which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the
placed database, the floorplan and scan target check, and the slice check.
CI fails when either half fails.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, runs `signoff run signoff/demod_lane.toml` in full, then
the project's own checks (floorplan, slices on the final database, SLVT
share, the clock report with port skew, crossing offset and the
transition at every clock tree pin at SS, TT and FF in both modes, the
four-state reset simulation on the RTL and the synthesized and final
netlists, scan shift through every chain), and fails when one fails.
`make signoff RECORD=1` also writes the run's figures to
`runs/signoff.csv`. Other targets: `make synth`, `make place`, `make
route`, `make eco`, `make final`, `make views`, `make views-check` (read
every view back), `make check-broken` and `make check-broken-final` (feed
each project check a broken input and expect it to fail). The vectors are
regenerated with `python3 tests/gen_cases.py`.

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
| `flow/` | SDC by mode, synthesis settings and the flow's Tcl stages, the ECO stage included |
| `signoff/` | sign-off configuration and the specification's limits |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share, clock report, scan shift, views read back, broken inputs) |
| `doc/` | specification (`plan.rst`), interface, integration notes, verification, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- The Liberty views are optimistic against the lane's own flat timing:
  `make views-check` fails on 707 arcs at SS and 708 at TT and FF, by 8
  to 34 ps at FF (run R5). The offset grows with the path delay, as the
  5% derate would if the model left it out, but the cause is not traced.
  Until it is, time the lane at the receiver level with margin or from
  flat netlists (*Gossan-DEMOD lane integration notes*).
- CI takes 27 minutes on a clean clone of commit 6184b88 with an empty
  HOME (1,634 s, coverage included), against an aim of 20. Synthesis and
  the first timing-driven placement pass run on one thread and take most
  of it. Removing the synthesis buffers before placement
  cut placement to 3 minutes in a trial, but it left 36 more ports
  unbuffered and lowered the placed slack to +9 ps, and it was not taken
  without a full rebuild to judge it (record G1).
- The register clock pin slew at TT is 57.0 ps against sign-off's 60 ps
  since the tree became deeper.
- Mutant survivors stay listed with their reasons in
  *Gossan-DEMOD lane verification*: 3 in the default draw and 17 over
  the four draws, argued from the RTL and a port-by-port comparison, not
  proved.
- The DRC deck is judged on sampled windows. Markers in the rules that
  stock blocks also break (49,132 in R5) are not judged.
- The 8PSK power terms round to zero for inputs 9 dB below nominal, so the
  input level range is stated in the specification (design review R23).
- The register files' power is 6.06 mW each in their Liberty on the
  workload run; sign-off adds the specification's 3 mW each for the drop
  analysis.
