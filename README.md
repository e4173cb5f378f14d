# Gossan-DEMOD lane

`demod_lane` is one lane of a feedforward PSK demodulator, hardened as a
flat block on ASAP7 for 1.1 GHz. It takes four complex 10-bit samples per
cycle at two samples per symbol, recovers symbol timing with a square-law
spectral-line estimator and a cubic Farrow interpolator, recovers the
carrier phase of QPSK or 8PSK with a Viterbi-and-Viterbi estimator, resolves
the phase ambiguity and the frames with a 32-symbol sync marker, and
delivers two 8-bit soft symbols per cycle. The same block fills all four
lane positions of the receiver.

![ECO'd lane of release 1.3, run E3, with the ECO's 264 cells in red](runs/e3_eco_layout.png)

This is **release 1.3** of the lane: release 1.2's routed lane with a
spectrum inversion setting (SPECTRUM_INVERT, register 0x30), made as an
ECO on release 1.2's final database. Release 1.2 (commit 354b26f, run R10)
is its start and stays signed off: its RTL, bench and flow scripts are
unchanged, and `make signoff` still rebuilds it and signs it off with
`signoff/demod_lane.toml`. The ECO is the scripted stages in `eco/` on
that database, with its own sign-off configuration,
`signoff/demod_lane_invert.toml`. Run E3 ends in SIGNOFF PASS on that
configuration (29 checks, the frozen start and the ECO's goals among
them), and release 1.2 passes again on its own (run E2). One project
check misses on the ECO'd lane: `make check-floorplan` finds the
`core_clk` scan chains unequal (581 to 588 flops), which stands in
`signoff/pending`. Release 1.3 is
therefore **not yet signed off** as a whole, and no single clean-checkout
run has built both releases (see Open items).

The figures below come from run E3 (`runs/e2_e3_release_1_3.rst`) unless
a row names another run. E3 ran the ECO's stages and sign-off on commit
6daac11, from release 1.2's database of run R10, which a clean clone of
commit 354b26f built with the same release sources.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 2.0 symbols per cycle sustained | 2.0 (workload run) | E3, bench `test=workload` | met |
| function | bit-exact to the model | every bench run passes on the patched RTL and on the synthesized and final netlists; final netlist proved equal to the patched synthesis, and to the patched RTL but 14 of 26,779 points on random cycles | E3 | met |
| coverage | 90% lines and branches | 100% of lines and branches of the patched RTL | E3 | met |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% (default draw); seed 1: 93.3%, 75% | E3; seed 1 on commit c97bd46 | met |
| setup at SS, 909 ps, 5% OCV, 27 ps | slack >= 0 every mode | +12.4 ps (function, release 1.2: +23.6), +5,194.4 ps (scan shift) | E3 | met |
| hold at SS, TT and FF | slack >= 0 | +10.6 ps at FF (release 1.2: +9.7), +21.4 ps at TT, +38.5 ps at SS | E3 | met |
| port budgets and skew | 364 ps in, 410 ps out, 1.0 ns AXI4-Lite, skew 5% of the period | worst port register 27.6 ps from the mean arrival on core_clk (limit 45.45 ps) | E3 | met |
| `scan_en` tree in scan shift | tree targets of the specification (Floorplan and clocking, Scan enable) | insertion 262.2 to 377.3 ps at SS (at least 170, at most 1,000), 168.5 ps earliest at FF (at least 130), transition 111.6 ps (at most 120) | E3 (`make clock-report`) | met |
| clock slew at register pins | 60 ps at TT | 32.1 ps | E3 | met |
| clock transition on every tree pin | 90 ps at SS (specification, Floorplan and clocking) | 75.6 ps at SS, 70.1 at TT, 68.4 at FF | E3 (`make clock-report`) | met |
| crossing offset | within +/-15 ps (specification, Floorplan and clocking) | -1.6 ps at SS, +2.2 at TT, +3.5 at FF after the ECO's trim (+13.2, +10.4, +7.0 before it; release 1.2: +12.6, +10.0, +6.7) | E3 (`make clock-report`) | met |
| ECO: cells added, removed, moved | at most 300, at most 73, none (specification, Release 1.3 ECO) | 286, 73, 0 (4 delay buffers changed flavour by the trim) | E3 (sign-off `frozen`) | met |
| ECO: nets rerouted | at most 600 (specification, Release 1.3 ECO) | 574 | E3 (sign-off `frozen`) | met |
| ECO: frozen start | ports, pins, pin order, outline and placement of release 1.2 kept | frozen check passes with the 73 removed cells excepted | E3 | met |
| Liberty views | optimistic on no arc by more than 1% or 0.5 ps | every arc of the three views of the ECO'd lane within 0.01 ps of the flat lane; clock tree arcs within 0.2 ps | E3 (`make views-check`) | met |
| static IR drop | 2% per rail | 1.27% VDD, 1.28% VSS | E3 | met |
| DRC | no class of error beyond a stock block's | none on the 52 windows drawn | E3 | met |
| LVS | pins and ports on their nets | 7 of 7 items pass | E3 | met |
| layers | signals M1 to M7, M8 and M9 power | routing check passes | E3 | met |
| power | estimate at TT | 92.20 mW on the workload run (release 1.2: 92.09) | E3 | reported |
| SLVT share | at most 28% of cells | 19.93% | E3 (`make check-vt`) | met |
| cells | about 92,000 synthesized and 100,000 routed planned, 100,000 synthesized ceiling | 91,953 synthesized (sign-off counts 91,949), 100,650 routed | E3 | met |
| starting utilization | 54% | 54.14% at the floorplan of release 1.2 | R10 | met |
| outline | 4:1 die, long axis east-west, fixed at RTL freeze | 313.200 x 78.300 um (24,524 um2), 4.0000 | E3 | met |
| scan chains | equal lengths (specification, Scan chains) | 581 to 588 flops on `core_clk`: the ECO put its new flops into two chains | E3 (`make check-floorplan` on the final database) | not met |
| no unknown control output after reset | four-state simulation | passes on the patched RTL, its synthesized netlist and the ECO's final netlist | E3 | met |
| CI time | aim of 20 minutes | 976 s (16.3 minutes) on a clean clone of commit 3e641b5 with an empty HOME, the patched bench and its mutants included | CI run of 3e641b5 | met |

## Release 1.3

- SPECTRUM_INVERT (0x30, bit 0, reset 0) conjugates every sample at the
  sample delay's input register, behind the timing estimator, so that the
  lanes in the two positions of the receiver's second carrier, which
  receive the spectrum inverted, deliver what the others do. It is copied
  at a start with the other settings and travels with the enable stages
  (bit 34 of the settings word). The specification says where the step
  sits, why there, and which outputs can differ where Q is -512. Note
  that the lane locks on an inverted signal at either setting, so your
  software must write the setting from the lane's position.
- The change is an ECO: `make` applies the RTL and bench patches of
  `eco/` to a copy, synthesizes it with the release's settings, and
  `eco/netlist_patch.py` keeps only the endpoints whose function changed
  (43; 645 restructured cones proved equal by z3). The functional stage
  adds 11 scan flops and 253 gates to the routed lane near their drivers
  and loads, removes 73 cells that then drive nothing (the 43 unread
  settings inverters of release 1.2 among them), stitches each new flop
  into its sibling's chain and routes incrementally. The release's repair
  stage follows, then a trim of the crossing offset on the routed,
  extracted lane at SS, TT and FF by delay buffer flavour (design review
  R37), then the release's final stage.
- The bench gains the invert tests and a clipped input, in eleven runs
  (`+test` takes a list). CI also runs the patched bench and mutants.
- The ECO was reviewed against the requirements (design review R42 to
  R46).

## Release 1.2

Release 1.2 is commit 354b26f, signed off by run R10 from a clean
checkout (SIGNOFF PASS, every project check passing). Its changes since
release 1.1 (commit b96cd8a, run R8):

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

Hand-off views of release 1.3, built by `make signoff` or `make eco-views`,
in `build/eco/flow/` (release 1.2's are in `build/flow/`):

| view | file | target |
|---|---|---|
| GDS | `6_final.gds` | `make eco` |
| LEF abstract | `6_final.lef` | `make eco-views` |
| Liberty at SS, TT, FF | `demod_lane_ss.lib`, `demod_lane_tt.lib`, `demod_lane_ff.lib` | `make eco-views` |
| netlist | `6_final.v` | `make eco-views` |
| SPEF | `6_final.spef` | `make eco-views` |
| SDC | `6_final.sdc` (functional mode as read), `flow/sdc/func.sdc` and `flow/sdc/shift.sdc` | `make eco-views` |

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
The first half also applies the ECO's patches and runs `signoff run
signoff/demod_lane_invert.toml --only design,bench,mutants` on the
patched RTL. CI fails when either half fails.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, release 1.2 and then the ECO'd lane of release 1.3 from
it, runs `signoff run` in full on `signoff/demod_lane.toml` and
`signoff/demod_lane_invert.toml` (side by side on half the cores each, or
one after the other with `RECORD=1`), then the project's own checks on
each lane (floorplan, slices on the final database, SLVT
share, the clock report with port skew, crossing offset and the
transition at every clock tree pin at SS, TT and FF in both modes, the
root paths and the `scan_en` tree, the five worst paths, the four-state
reset simulation on the RTL and the synthesized and final netlists, scan
shift through every chain, and the read-back of every view), and fails
when one fails. `make signoff RECORD=1` also writes the run's figures to
`runs/signoff.csv`. Other targets: `make synth`, `make place`, `make
route`, `make final`, `make views`, `make eco-src` (the patched RTL and
bench), `make eco` (the ECO'd lane to GDS), `make eco-views`, `make
eco-checks`, `make views-check` (read
every view back), `make worst-paths`, `make check-broken` and `make
check-broken-final` (feed each project check a broken input and expect
it to fail), and `make eco-broken` (feed the ECO's functional stage five
broken inputs and expect it to stop). The vectors are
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
| `flow/` | SDC by mode, synthesis settings and the flow's Tcl stages, the timing ECO stage included |
| `eco/` | release 1.3: the RTL and bench patches, the netlist patch, the functional ECO, trim and picture stages, their make rules and the patched design file |
| `signoff/` | sign-off configuration and the specification's limits |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share, clock report, scan shift, views read back, broken inputs) |
| `doc/` | specification (`plan.rst`), interface, integration notes, verification, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- No single clean-checkout run of `make signoff` has built both releases
  yet. Release 1.2 was built and signed off from a clean clone in run R10,
  and the ECO's runs E2 and E3 started from that database, which the same
  release sources rebuild; the combined run takes about four hours.
- The scan chains of release 1.3 are not of equal length: the ECO stitched
  each new flop ahead of the register that it was placed beside, and all
  ten new `core_clk` flops sit at the east end in the bands of chains 9
  and 10 (588 and 584 flops against 581). `make check-floorplan` on the
  ECO's final database fails on this, while the scan shift simulation
  passes through every chain. The fix is to join each new flop to the
  shortest chain among the registers near it (design review R44).
- Hold at FF is +10.6 ps on one path, from `scan_in[15]` at the west
  edge to an SI pin of `u_control` at the east end, whose capture clock
  carries the 50 ps late arrival of `cfg_clk`. Flat timing in a receiver
  can take some picoseconds of that.
- The `scan_en` tree's worst transition is 111.6 ps at SS against its
  120 ps target, at the SE pin of a new flop of the ECO (109.1 ps in
  release 1.2).
- The select of the 40 conjugation muxes comes from the settings stage of
  `u_sample_delay`, which release 1.2 placed with the other settings
  stages at the east end, so it crosses 265 um through five repeaters.
  It meets timing, but a stage near the sample delay would be shorter.
- The Liberty views are exact at the specification's driver and loads.
  With another driver the setup and hold arcs do not follow the input
  slew, and the output load tables carry no derate. They were read only
  by OpenSTA, and they hold the function mode only.
- Mutant survivors stay listed with their reasons in
  *Gossan-DEMOD lane verification*, argued from the RTL, not proved.
- The DRC deck is judged on sampled windows. Markers in the rules that
  stock blocks also break (49,447 in E2) are not judged.
- The 8PSK power terms round to zero for inputs 9 dB below nominal, so the
  input level range is stated in the specification (design review R23).
- The register files' power is 6.06 mW each in their Liberty on the
  workload run; sign-off adds the specification's 3 mW each for the drop
  analysis, so power and drop are estimates.
- The integration notes give release 1.2's figures of run R10 and list
  what release 1.3 changes; they were not rewritten from run E3 in full.

Closed by release 1.3: the crossing offset trim on the routed lane at
all three corners (design review R37), and the 43 inverters that drove
nothing.
