# Gossan-DEMOD lane

`demod_lane` is one lane of a feedforward PSK demodulator, hardened as a
flat block on ASAP7 for 1.1 GHz. It takes four complex 10-bit samples per
cycle at two samples per symbol, recovers symbol timing with a square-law
spectral-line estimator and a cubic Farrow interpolator, recovers the
carrier phase of QPSK or 8PSK with a Viterbi-and-Viterbi estimator, resolves
the phase ambiguity and the frames with a 32-symbol sync marker, and
delivers two 8-bit soft symbols per cycle. The same block fills all four
lane positions of the receiver.

![Routed lane of release 2.0, run V2](runs/v2_routed.png)

This is **release 2.0** of the lane: release 1.3's function, implemented
again from the RTL for lower power, with release 1.3's pins, pin shapes,
pin order and outline, so that it replaces release 1.3 in all four lane
positions. Its figures come from run V2, one clean-checkout run of `make
signoff RECORD=1 NUM_CORES=8` on commit d746e2a with the specification's
limits beside it (`runs/v1_v2_release_2_0.rst`).

Release 2.0 is **not signed off**. Run V2 (commit d746e2a) met the power
goal, 82.35 mW against 83.0 mW, 10.7% below release 1.3, and the command
passed 28 checks and failed one: hold in scan shift misses by 8.1 ps at
SS from `scan_en` to the SE pins of 33 settings registers of `u_timing`
(see Open items). Run V1 (commit 83d9e38) came first and failed on a
port buffer, its frozen start and power (83.30 mW); the run record gives
both. The table gives V2's figures, against release 1.3's of run E6.

| target | specification | release 2.0, run V2 | release 1.3, run E6 | state |
|---|---|---|---|---|
| power at TT, workload run | at most 83.0 mW (10% below release 1.3: 82.98) | 82.35 mW | 92.20 mW | met |
| throughput | 2.0 symbols per cycle sustained | 2.0 (workload run) | 2.0 | met |
| function | locked bench passes on RTL, synthesized and final netlists; equivalence | bench 15 of 15; gate simulation, equivalence and RTL checks pass | passes | met |
| coverage | 90% lines and branches | 100.0% lines, 99.5% branches | 100%, 100% | met |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% (default draw); seed 1: 93.3%, 70%; seed 2: 86.7%, 95% | 96.7%, 90% | met |
| setup at SS, 909 ps, 5% OCV, 27 ps | slack >= 0 every mode | +9.0 ps (function), +5008.2 ps (scan shift) | +8.7 ps, +5,190.7 ps | met |
| hold at SS, TT and FF | slack >= 0 every mode; 6 ps at FF for flat timing in the receiver (specification, Hold margins) | function: +7.8 ps at FF, +22.5 ps at TT, +39.2 ps at SS; scan shift: -8.1 ps at SS, -5.1 ps at FF (scan_en to 33 SE pins) | +3.3, +9.0, +22.0 ps | missed in scan shift |
| port skew | 5% of the period | port registers within 16.6 ps on core_clk outputs at SS, 5.4 ps on inputs | 9.2 ps, 2.5 ps | met |
| `scan_en` tree in scan shift | insertion at least 170/150/130 ps, at most 1,000 ps; transition at most 120 ps | insertion 275.8 ps to 411.8 ps at SS, transition 161.0 ps at SS | 261.4 to 376.5 ps, 109.1 ps | missed |
| clock transition on every tree pin | 90 ps at SS | 79.7 ps at SS | 75.6 ps | met |
| crossing offset | within +/-15 ps | -3.3 ps at SS, +1.7 ps at TT, +2.6 ps at FF | -0.8, +2.8, +4.0 ps | met |
| scan chains | equal lengths, one clock each | 16 chains (core_clk 587 588, cfg_clk 88 flops each), one clock each, 8886 links gated by scan_en | 582 and 581, 88 | met |
| drop-in | release 1.3's ports, pins, pin order, outline (frozen start) | frozen check pass | n/a | met |
| static IR drop | 2% per rail | 1.27% | 1.28% | met |
| DRC | no class of error beyond a stock block's | 0 beyond stock (49,173 stock markers) | 0 | met |
| LVS | pins and ports on their nets | pass | pass | met |
| SLVT share | at most 28% of cells | 18.56% | 19.93% | met |
| cells | 100,000 synthesized ceiling | 92,680 synthesized, 106,973 placed | 91,949, 100,664 | met |
| utilization at the floorplan | 54% +/- 1 | 54.56% | 54.14% | met |
| outline | 313.200 x 78.300 um, 4:1 | 313.200 x 78.300 um | same | met |
| four-state reset check | no unknown control output after reset | passes on RTL, synthesized and final netlists | passes | met |
| scan shift | every chain shifts | passes | passes | met |
| Liberty views | read back within 1% or 0.5 ps at every point | every point of the six views read back clean (`make views-check`) | passes | met |

Setup at SS by release: 1.2 +23.6 ps on the flow's own final timing and
+12.4 ps at sign-off (run R10), 1.3 +8.7 ps (run E6, the copied read
decode of the ECO), 2.0 +9.0 ps (run V2, the read decode from `s_axil_araddr[7]` through its port buffer to `u_control/s_axil_rdata[15]`).

## Release 2.0

- Power breakdown of release 1.3 (run E6) by kind of cell and by unit
  (`make power-breakdown`), and a power estimate of a placed or routed
  stage (`make power-estimate`), both in *Gossan-DEMOD lane
  specification*, section Power, with each measure's estimate and the
  judge runs J1 to J3 (`runs/j1_j3_power_judge.rst`).
- The sample delay packs the top 16 bits of four words into one word of
  its odd register file, which is then clocked one cycle in four; every
  register-file clock pin of the sample delay has its own clock gate.
- 21 clock gates below the unit gates, for registers that hold their
  value in nearly every cycle (the settings stages of all ten units, the
  event counters, per-block state), each with its enable's duty on the
  workload.
- BUFx6f leaf buffers in the clock tree in place of BUFx12, sized down
  to BUFx4f where the farthest clock pin stays within 55 ps at SS; the
  tree builder's copies of clock gates are folded back into their gates.
- An AND gate with `scan_en` on every scan link, so that in function the
  SI pins and the hold buffers behind the gates stay at 0; it also halved
  the hold buffers (5,656 in run J3 against 10,686 in J2). Hold repair
  runs first with the gates' inputs held, so that its buffers go behind
  the gates.
- Every sample and AXI4-Lite input that reaches logic has a buffer of its
  own at the port, put in by the repair stage.
- The read decode that release 1.3's ECO copied is synthesized with the
  rest, and the conjugation select is the sample delay's own settings
  stage.
- The crossing offset trim of release 1.3's ECO is now flow stage
  `5_5_trim`, after the routed ECO stage, kept only if hold stays at
  6 ps or more; the routed ECO stage repairs hold to 6 ps (release 1.3's
  ECO used 2 ps).
- Release 1.3's RTL and bench patches are part of `rtl/` and `tb/`. The
  ECO scripts are not on this branch: the method of release 1.3's ECO
  is kept at its commit, 0b3e057, for the next ECO to start from.
- The changes were reviewed against the requirements (design review R47
  to R55).

## Earlier releases

| release | commit | signed off by | build it |
|---|---|---|---|
| 1.3 | 0b3e057 | run E6 | `git checkout 0b3e057 && make signoff` (builds release 1.2 and the ECO'd lane; views in `build/eco/flow/`) |
| 1.2 | 354b26f | run R10 | `git checkout 354b26f && make signoff` |
| 1.1 | b96cd8a | run R8 | `git checkout b96cd8a && make signoff` |
| 1.0 | ab06c88 | run R6 | `git checkout ab06c88 && make signoff` |

Release 1.3 was release 1.2's routed lane with SPECTRUM_INVERT (register
0x30) added as an ECO on its final database. Release 1.2 added the
removal of synthesis buffers before global placement and the crossing
offset trim in the tree stage; release 1.1 the lane's own derated
Liberty views, the designed `scan_en` tree and the clock roots.

Hand-off views of release 2.0, built by `make signoff` or `make views`,
in `build/flow/`:

| view | file | target |
|---|---|---|
| GDS | `6_final.gds` | `make final` |
| LEF abstract | `6_final.lef` | `make views` |
| Liberty at SS, TT, FF, function mode | `demod_lane_ss.lib`, `demod_lane_tt.lib`, `demod_lane_ff.lib` | `make views` |
| Liberty at SS, TT, FF, scan shift | `demod_lane_shift_ss.lib`, `demod_lane_shift_tt.lib`, `demod_lane_shift_ff.lib` | `make views` |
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
hand-off views, runs `signoff run` in full on `signoff/demod_lane.toml`,
then the project's own checks (floorplan and scan, slices on the final
database, SLVT share, the clock report with port skew, crossing offset
and the transition at every clock tree pin at SS, TT and FF in both
modes, the root paths and the `scan_en` tree, the five worst paths, the
four-state reset simulation on the RTL and the synthesized and final
netlists, scan shift through every chain, and the read-back of every
view), and fails when one fails. `make signoff RECORD=1` also writes the
run's figures to `runs/signoff.csv`. Other targets: `make synth`, `make
place`, `make route`, `make final`, `make views`, `make views-check`,
`make worst-paths`, `make power-breakdown`, `make power-estimate
ACTIVITY=...`, `make frozen-pins RELEASE_DB=...` (write release 1.3's
die, ports and pins for the drop-in check), `make check-broken` and `make
check-broken-final` (feed each project check a broken input and expect it
to fail) and `make views-check-broken`. The vectors are regenerated with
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
| `flow/` | SDC by mode, synthesis settings and the flow's Tcl stages, the routed timing ECO and the crossing trim included |
| `signoff/` | sign-off configuration, the specification's limits and release 1.3's die, ports and pins |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share, clock report, scan shift, views read back, broken inputs), the power breakdown and the pin DEF writer |
| `doc/` | specification (`plan.rst`), interface, integration notes, verification, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Hold in scan shift, -8.1 ps at SS and -5.1 ps at FF (run V2), from
  `scan_en` to 33 SE pins of `u_timing`'s settings registers, behind
  their clock gate. The BUFx4f leaf buffers made the `core_clk` tree about
  32 ps longer than the one from which the `scan_en` tree's minimum
  insertion was derived, and no stage repairs `scan_en` hold, since the
  functional constraints hold it low. The fix, not yet run, is to derive
  the minimum insertion again, or to repair hold with the shift
  constraints; the miss stands in `signoff/pending`.
- The `scan_en` transition at the SE pin of `u_sample_delay`'s settings
  gate is 161.0 ps at SS in V2 against the tree's 120 ps, so the
  project's clock report fails there. The cause was not found in this
  release; V1's miss of the same kind was at a gate copy of the tree
  builder, which the tree stage now folds back.
- V2's database has 18 BUFx2 cells that drive nothing, at the unread
  AXI4-Lite data and strobe bits above 15: the repair stage buffered
  ports with no load. The stage now skips them (not yet run), and the
  clock report, which stopped on the first of them in V2, was run again
  on V2's database with the script that names such cells instead.
- Chain 15 (`cfg_clk`) still starts 300 um from its pin `scan_in[15]` on
  the west edge: every `cfg_clk` register sits at the east end, so a
  first flop near the pin needs a scan-only register there or a chain
  that mixes clocks. Neither was made.
- The integration notes give run V2's figures for the clock trees, ports
  and views, with a table of where V2 differs; V2's views were built and
  read back but the notes were not rewritten from them.
- The Liberty views hold every other port at the specification's driver
  or load, and were read only by OpenSTA.
- Mutant survivors of the draws with seeds 1 and 2 on the new RTL are
  listed in *Gossan-DEMOD lane verification*; those outside the new
  enables were not compared port by port. The bench is locked, so none
  was answered by a new test.
- The DRC deck is judged on sampled windows (seed 3 ran on V1's GDS, not
  on V2's). The 8PSK input range is limited (design review R23).
  Register-file power rests on the kit's Liberty and the specification's
  fixed 3 mW each, so power and drop are estimates.

