# Gossan-DEMOD lane

`demod_lane` is one lane of a feedforward PSK demodulator, hardened as a
flat block on ASAP7 for 1.1 GHz. It takes four complex 10-bit samples per
cycle at two samples per symbol, recovers symbol timing with a square-law
spectral-line estimator and a cubic Farrow interpolator, recovers the
carrier phase of QPSK or 8PSK with a Viterbi-and-Viterbi estimator, resolves
the phase ambiguity and the frames with a 32-symbol sync marker, and
delivers two 8-bit soft symbols per cycle. The same block fills all four
lane positions of the receiver.

![ECO'd lane of release 1.3, run E6, with the ECO's cells in red](runs/e6_eco_layout.png)

This is **release 1.3** of the lane: release 1.2's routed lane with a
spectrum inversion setting (SPECTRUM_INVERT, register 0x30), made as an
ECO on release 1.2's final database. Release 1.2 (commit 354b26f, run R10)
is its start: its RTL, bench and flow scripts are unchanged, and `make
signoff` rebuilds it and signs it off with `signoff/demod_lane.toml`. The
ECO is the scripted stages in `eco/` on that database, with its own
sign-off configuration, `signoff/demod_lane_invert.toml`.

Release 1.3 is **signed off by run E6**: one clean-checkout run of `make
signoff RECORD=1 NUM_CORES=8` on commit 978d4af, with the specification's
limits beside it. It rebuilt release 1.2 from its sources (byte for byte
run R10's database), applied the ECO, and ended in SIGNOFF PASS on both
configurations with every project check passing on both lanes and
nothing in `signoff/pending`. The run took 199 minutes and exited 0. The Liberty writer and its
read-back were replaced after E6 started (commit e27fefb, tables in both
modes): their views and read-back were run on release 1.2's database of
run R10 and on the ECO'd lane of run E5, which are byte for byte E6's
databases, and passed.

The figures below come from run E6 (`runs/e4_e6_release_1_3_signoff.rst`)
unless a row names another run.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 2.0 symbols per cycle sustained | 2.0 (workload run) | E6, bench `test=workload` | met |
| function | bit-exact to the model | every bench run passes on the patched RTL and on the synthesized and final netlists; final netlist proved equal to the patched synthesis, and to the patched RTL but 15 of 26,779 points on random cycles | E6 | met |
| coverage | 90% lines and branches | 100% of lines and branches of the patched RTL | E6 | met |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% (default draw); seed 1: 93.3%, 75%; seed 2: 86.7%, 95% | E6; seeds 1 and 2 on the patched RTL of commits c97bd46 and 481c253 | met |
| setup at SS, 909 ps, 5% OCV, 27 ps | slack >= 0 every mode | +8.7 ps (function; release 1.2: +23.6), +5,190.7 ps (scan shift) | E6 | met |
| hold at SS, TT and FF | slack >= 0 | +3.3 ps at FF (release 1.2: +9.7), +9.0 ps at TT, +22.0 ps at SS | E6 | met |
| port budgets and skew | 364 ps in, 410 ps out, 1.0 ns AXI4-Lite, skew 5% of the period | port registers within 9.2 ps on `core_clk` (limit 45 ps) and 2.5 ps on `cfg_clk` | E6 (`make clock-report`) | met |
| `scan_en` tree in scan shift | tree targets of the specification (Floorplan and clocking, Scan enable) | insertion 261.4 to 376.5 ps at SS (at least 170, at most 1,000), 168.0 ps earliest at FF (at least 130), transition 109.1 ps (at most 120) | E6 (`make clock-report`) | met |
| clock slew at register pins | 60 ps at TT | 32.1 ps | E6 | met |
| clock transition on every tree pin | 90 ps at SS (specification, Floorplan and clocking) | 75.6 ps at SS, 70.1 at TT | E6 (`make clock-report`) | met |
| crossing offset | within +/-15 ps (specification, Floorplan and clocking) | -0.8 ps at SS, +2.8 at TT, +4.0 at FF after the ECO's trim (+14.0, +11.1, +7.5 before it) | E6 (`make clock-report`) | met |
| scan chains | equal lengths (specification, Scan chains) | `core_clk` chains of 582 and 581 flops, `cfg_clk` chain of 88; every chain's ends kept | E6 (`make check-floorplan` on the ECO's final database) | met |
| ECO: cells added, removed, moved | at most 300, at most 73, none (specification, Release 1.3 ECO) | 291, 73, 0 (4 delay buffers changed flavour by the trim) | E6 (sign-off `frozen`) | met |
| ECO: nets rerouted | at most 600 (specification, Release 1.3 ECO) | 587 | E6 (sign-off `frozen`) | met |
| ECO: frozen start | ports, pins, pin order, outline and placement of release 1.2 kept | frozen check passes with the 73 removed cells excepted | E6 | met |
| Liberty views | optimistic at no table point by more than 1% or 0.5 ps | every point of the six views (function and scan shift, SS, TT, FF) within 0.01 ps of the flat lane, both releases | R10 and E5 databases with commit e27fefb (`make views-check`) | met |
| static IR drop | 2% per rail | 1.27% VDD, 1.28% VSS | E6 | met |
| DRC | no class of error beyond a stock block's | none on the 52 windows of each sign-off run, nor on 52 other windows of the ECO'd lane drawn with `--seed 3` | E6 | met |
| LVS | pins and ports on their nets | 7 of 7 items pass | E6 | met |
| layers | signals M1 to M7, M8 and M9 power | routing check passes | E6 | met |
| power | estimate at TT | 92.20 mW on the workload run (release 1.2: 92.09) | E6 | reported |
| SLVT share | at most 28% of cells | 19.93% | E6 (`make check-vt`) | met |
| cells | about 92,000 synthesized and 100,000 routed planned, 100,000 synthesized ceiling | 91,953 synthesized (sign-off counts 91,949), 100,664 routed | E6 | met |
| starting utilization | 54% | 54.14% at the floorplan of release 1.2 | E6 | met |
| outline | 4:1 die, long axis east-west, fixed at RTL freeze | 313.200 x 78.300 um (24,524 um2), 4.0000 | E6 | met |
| no unknown control output after reset | four-state simulation | passes on the patched RTL, its synthesized netlist and the ECO's final netlist | E6 | met |
| CI time | aim of 20 minutes | 921 s (15.4 minutes) on a clean clone of commit 0b3e057 with an empty HOME, the patched bench and its mutants included (927 s on e27fefb beside run E6) | CI runs of 0b3e057 and e27fefb | met |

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
  settings inverters of release 1.2 among them), joins each new flop to
  the shortest chain of its clock at the link nearest it, takes its scan
  enable from the nearest leaf of the `scan_en` tree, and routes
  incrementally. The release's repair stage follows, then a trim of the
  crossing offset on the routed, extracted lane at SS, TT and FF by delay
  buffer flavour (design review R37), then the release's final stage.
  `make eco-broken` feeds the functional stage five broken inputs and
  sees it stop on each.
- The Liberty views of both releases are tables: setup and hold by clock
  and data transition, output delay and transition by clock transition
  and load, over ranges derived from the kit's buffers, and scan shift
  views beside the function views (*Gossan-DEMOD lane integration notes*,
  Port timing and Views). `make views-check` compares every table point
  with the flat lane.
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
| Liberty at SS, TT, FF, function mode | `demod_lane_ss.lib`, `demod_lane_tt.lib`, `demod_lane_ff.lib` | `make eco-views` |
| Liberty at SS, TT, FF, scan shift | `demod_lane_shift_ss.lib`, `demod_lane_shift_tt.lib`, `demod_lane_shift_ff.lib` | `make eco-views` |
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
it to fail), `make eco-broken` (feed the ECO's functional stage five
broken inputs and expect it to stop) and `make views-check-broken` (move
one table point of a view and expect the read-back to fail on it). The
vectors are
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

- Hold at FF is +3.3 ps, on the new scan link from `u_timing`'s bit-34
  settings stage to `u_frame_sync/tilt_data_q[44]`, where the repair
  stage stopped after its hold buffers. Flat timing in a receiver can
  take 4 to 6 ps of a block's hold, so release 1.2's margin (+9.7 ps on
  `scan_in[15]`) is not kept. A hold margin in the ECO's repair would
  restore it.
- The worst setup path (+8.7 ps at SS) is the copied read decode of
  `u_control`, from `s_axil_araddr[5]` to `s_axil_rdata[0]`: 15 levels
  of mostly RVT gates as the patched synthesis mapped them, within 12 um
  of the east edge. The repair stage leaves positive slack as it finds
  it; a move of those gates to a faster flavour of the same footprint
  would recover it (run record E4 to E6).
- The select of the 40 conjugation muxes comes from the settings stage of
  `u_sample_delay`, which release 1.2 placed with the other settings
  stages at the east end, so it crosses 265 um through five repeaters.
  It meets timing, but a stage near the sample delay would be shorter.
- The Liberty views hold every other port at the specification's driver
  or load. A few gates of the read decode also read AXI4-Lite output
  port nets, so with those outputs loaded far above 8 fF flat timing of
  the lane gives up to 17.4 ps more setup on slow AXI4-Lite inputs than
  the views. At the specification's drivers a timer that reads the views
  finds up to 5.3 ps more hold slack on `scan_in[15]` than flat timing,
  because it loads the driver with the whole pin capacitance. The views
  were read only by OpenSTA.
- Mutant survivors stay listed with their reasons in
  *Gossan-DEMOD lane verification*, compared port by port and argued
  from the RTL, not proved.
- The DRC deck is judged on sampled windows. Markers in the rules that
  stock blocks also break (49,446 on the ECO'd lane) are not judged.
- The 8PSK power terms round to zero for inputs 9 dB below nominal, so the
  input level range is stated in the specification (design review R23).
- The register files' power is 6.06 mW each in their Liberty on the
  workload run; sign-off adds the specification's 3 mW each for the drop
  analysis, so power and drop are estimates.

Closed by release 1.3: the crossing offset trim on the routed lane at
all three corners (design review R37), the 43 inverters that drove
nothing, the balance of the scan chains (design review R44), the
Liberty views' tables and scan shift views, and one clean-checkout run
that builds and signs off both releases.
