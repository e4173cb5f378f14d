# Gossan-DEMOD lane

`demod_lane` is one lane of a feedforward PSK demodulator, hardened as a
flat block on ASAP7 for 1.1 GHz. It takes four complex 10-bit samples per
cycle at two samples per symbol, recovers symbol timing with a square-law
spectral-line estimator and a cubic Farrow interpolator, recovers the
carrier phase of QPSK or 8PSK with a Viterbi-and-Viterbi estimator, resolves
the phase ambiguity and the frames with a 32-symbol sync marker, and
delivers two 8-bit soft symbols per cycle. The same block fills all four
lane positions of the receiver.

![Routed lane, run R10](runs/r10_routed.png)

This is **release 1.2** of the lane, and it is **signed off**: a clean
checkout of commit 354b26f rebuilt with `make signoff RECORD=1
NUM_CORES=8` (run R10, 134 minutes) ends in SIGNOFF PASS, with every
check passed in both modes at every corner, the lock compared (2 of 2),
nothing pending, and every project check passing, the views read-back
included. Commit 354b26f holds the release's RTL, flow, constraints and
checks. The commits after it change documents and run records, and the
clock slew case of `make check-broken-final`, which `make signoff` does
not run. The
figures below come from run R10 (`runs/r9_r10_release_1_2.rst`). The RTL
is that of release 1.0.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 2.0 symbols per cycle sustained | 2.0 (workload run) | R10, bench `test=workload` | met |
| function | bit-exact to the model | every bench run passes on RTL, synthesized and final netlists; final netlist proved equal to synthesized (8,802 of 8,802 registers) and to the RTL (13 of 26,749 points on random cycles) | R10 | met |
| coverage | 90% lines and branches | 100% of 1,141 lines, 100% of 366 branches | R10 | met |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% (default draw); seeds 1, 2, 3: 93.3%, 86.7%, 93.3% | R10; seeds on the bench of commit cc5989f | met |
| setup at SS, 909 ps, 5% OCV, 27 ps | slack >= 0 every mode | +23.6 ps (function), +5,213.0 ps (scan shift) | R10 | met |
| hold at SS, TT and FF | slack >= 0 | +9.7 ps at FF, +24.4 ps at TT, +39.3 ps at SS | R10 | met |
| port budgets and skew | 364 ps in, 410 ps out, 1.0 ns AXI4-Lite, skew 5% of the period | worst port register 26.9 ps from the mean arrival on core_clk (limit 45.45 ps) | R10 | met |
| `scan_en` in scan shift | 40% of 10 ns outside; tree targets of the specification (Floorplan and clocking, Scan enable) | setup +5,262.8 ps at SS, hold +77.8 ps at FF; insertion 260.3 to 374.4 ps at SS (at least 170, at most 1,000), 167.2 ps earliest at FF (at least 130), transition 109.1 ps (at most 120) | R10 (`make clock-report`) | met |
| clock slew at register pins | 60 ps at TT | 32.1 ps | R10 | met |
| clock transition on every tree pin | 90 ps at SS (specification, Floorplan and clocking) | 75.6 ps at SS, 70.1 at TT, 68.3 at FF | R10 (`make clock-report`) | met |
| crossing offset | within +/-15 ps (specification, Floorplan and clocking) | +12.6 ps at SS, +10.0 at TT, +6.7 at FF | R10 (`make clock-report`) | met, 2.4 ps to spare |
| Liberty views | optimistic on no arc by more than 1% or 0.5 ps | every arc of the three views within 0.01 ps of the flat lane; clock tree arcs within 0.7 ps | R10 (`make views-check`) | met |
| static IR drop | 2% per rail | 1.27% VDD, 1.28% VSS | R10 | met |
| DRC | no class of error beyond a stock block's | none on the 52 windows drawn | R10 | met |
| LVS | pins and ports on their nets | 7 of 7 items pass | R10 | met |
| layers | signals M1 to M7, M8 and M9 power | routing check passes | R10 | met |
| power | estimate at TT | 92.09 mW on the workload run | R10 | reported |
| SLVT share | at most 28% of cells | 19.90% | R10 (`make check-vt`) | met |
| cells | about 92,000 synthesized and 100,000 routed planned (corrected from 50,000 after run S1), 100,000 synthesized ceiling | 91,787 synthesized (sign-off counts 91,783), 100,437 routed | R10 | met |
| starting utilization | 54% | 54.14% at the floorplan | R10 | met |
| outline | 4:1 die, long axis east-west, fixed at RTL freeze | 313.200 x 78.300 um (24,524 um2), 4.0000 | R10 | met |
| no unknown control output after reset | four-state simulation | passes on RTL, synthesized and final netlists | R10 (`make four-state-final`) | met |
| CI time | aim of 20 minutes | 771 s (12.9 minutes) on a clean clone of commit 354b26f with an empty HOME | CI run beside R10 | met |

## Release 1.2

Changes since release 1.1 (commit b96cd8a, run R8):

- Global placement takes out the 5,863 synthesis buffers that are not on
  a port net before it starts, as the stock flow does. The placer no
  longer takes them apart on one thread in its first timing-driven pass,
  so the stage runs in about 3 minutes instead of 22, and CI in 13
  minutes instead of 29. Setup at SS came out 5 ps better, and hold at FF
  6 ps worse on one input path (see Open items).
- The tree stage trims the crossing offset after the delay loop by
  changing delay buffers between the LVT, RVT and SLVT flavours of
  BUFx4, which share one footprint, until the offset at SS lies within
  4 ps on the placement estimate.

## Release 1.1

Release 1.1 is commit b96cd8a, signed off by run R8. Its changes since
release 1.0 (commit ab06c88, run R6):

- Liberty views carry the lane's own derated timing. The writer's
  arcs left out every derate and counted the clock port's driver, so the
  views of release 1.0 were optimistic by up to 69.6 ps at SS. The flow
  now measures each port flat and writes the arcs to match, with early
  and late output arcs, `VDD` and `VSS` as supply pins and the die's
  area. `make views-check` compares every arc at each corner and is part
  of `make signoff`.
- `scan_en` reaches the 8,802 scan flops and 12 clock gates through a
  designed buffer tree of 342 cells, clustered by placement, with its
  targets derived in the specification. Scan shift times `scan_en`
  instead of holding it at 1, so the shift constraints leave no endpoint
  unconstrained, and the clock report holds the tree to its targets.
- Both clock roots are a buffer beside the pin and a trunk of
  BUFx12 repeaters. No resizer buffer is left in either tree, and the
  clock report lists each root path and fails on such a buffer.
- The specification's section "Floorplan and clocking" derives the bands,
  register files, pins, power grid, clock trees, sliced registers, scan
  chains and the `scan_en` tree as built.
- `make worst-paths` reports the five worst setup paths at SS and hold
  paths at FF, and is part of `make signoff`.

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
root paths and the `scan_en` tree, the five worst paths, the four-state
reset simulation on the RTL and the synthesized and final netlists, scan
shift through every chain, and the read-back of every view), and fails
when one fails. `make signoff RECORD=1` also writes the run's figures to
`runs/signoff.csv`. Other targets: `make synth`, `make place`, `make
route`, `make eco`, `make final`, `make views`, `make views-check` (read
every view back), `make worst-paths`, `make check-broken` and `make
check-broken-final` (feed each project check a broken input and expect
it to fail). The vectors are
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

- The crossing offset is +12.6 ps at SS against the clock report's
  +/-15 ps. The tree stage trims it at SS on the placement estimate
  (+2.5 ps in R10), and routing then moved it by +10.1 ps. Routing has
  shifted it by -6.9 to +10.1 ps over three runs, so the fix is a trim on
  the routed lane that reads all three corners (design review R37).
- Hold at FF is +9.7 ps on one path, from `scan_in[15]` at the west edge
  to an SI pin of `u_control` at the east end, whose capture clock carries
  the 50 ps late arrival of `cfg_clk`. Flat timing in a receiver can take
  some picoseconds of that. The next path has +14.1 ps.
- 43 inverters drive nothing. They sit on settings bits that `u_timing`,
  `u_frame_sync` and `u_symbol_delay` do not read, and synthesis keeps
  them because it keeps the units' boundaries (record R9 and R10).
- The `scan_en` tree's worst transition is 109.1 ps at SS against its
  120 ps target.
- The Liberty views are exact at the specification's driver and loads.
  With another driver the setup and hold arcs do not follow the input
  slew, and the output load tables carry no derate. They were read only
  by OpenSTA, and they hold the function mode only.
- Mutant survivors stay listed with their reasons in
  *Gossan-DEMOD lane verification*: 3 in the default draw and 17 over
  the four draws, argued from the RTL and a port-by-port comparison, not
  proved.
- The DRC deck is judged on sampled windows. Markers in the rules that
  stock blocks also break (49,421 in R10) are not judged.
- The 8PSK power terms round to zero for inputs 9 dB below nominal, so the
  input level range is stated in the specification (design review R23).
- The register files' power is 6.06 mW each in their Liberty on the
  workload run; sign-off adds the specification's 3 mW each for the drop
  analysis, so power and drop are estimates.
