# Gossan-DEMOD lane

`demod_lane` is one lane of a feedforward PSK demodulator, hardened as a
flat block on ASAP7 for 1.1 GHz. It takes four complex 10-bit samples per
cycle at two samples per symbol, recovers symbol timing with a square-law
spectral-line estimator and a cubic Farrow interpolator, recovers the
carrier phase of QPSK or 8PSK with a Viterbi-and-Viterbi estimator, resolves
the phase ambiguity and the frames with a 32-symbol sync marker, and
delivers two 8-bit soft symbols per cycle. The same block fills all four
lane positions of the receiver.

![Routed lane of release 2.0, run V7](runs/v7_routed.png)

This is **release 2.0** of the lane: release 1.3's function with a floor
of 24 matches on the marker search, implemented again from the RTL for
lower power, with release 1.3's pins, pin shapes, pin order and outline,
so that it replaces release 1.3 in all four lane positions. Its figures
come from run V7 (`runs/v7_clean_rebuild.rst`): one `make signoff
RECORD=1 NUM_CORES=8` from a clean clone of commit 46e8afa. The commits
after 46e8afa change only documents. Every figure of V7 equals that of
run V5 (`runs/v3_v5_search_floor.rst`), which first signed off this
release on a build put together from two commits.

Release 2.0 is **signed off** on run V7: `signoff run` gave SIGNOFF
PASS (29 checks passed, none failed; antenna, rebuilt, levels, faults and
record not applicable), and the project's checks of `make signoff` passed
(the views read back clean in 31 sessions). Power is 82.37 mW against the goal of
83.0 mW, 10.7% below release 1.3's 92.20 mW. Runs V1 to V4 and their
failures are in the run records.

| target | specification | release 2.0, run V7 | release 1.3, run E6 | state |
|---|---|---|---|---|
| power at TT, workload run | at most 83.0 mW (10% below release 1.3: 82.98) | 82.37 mW | 92.20 mW | met |
| throughput | 2.0 symbols per cycle sustained | 2.0 (workload run) | 2.0 | met |
| function | bench passes on RTL, synthesized and final netlists; equivalence | bench 16 of 16 with the case `floor_after_loss`; gate simulation (24 of 24), equivalence and RTL checks pass | passes | met |
| coverage | 90% lines and branches | 100.0% lines, 99.5% branches | 100%, 100% | met |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% (default draw; seeds 1 to 3 at or above the bars) | 96.7%, 90% | met |
| setup at SS, 909 ps, 5% OCV, 27 ps | slack >= 0 every mode | +7.3 ps (function), +4,955.2 ps (scan shift) | +8.7 ps, +5,190.7 ps | met |
| hold at SS, TT and FF | slack >= 0 every mode; 6 ps at FF for flat timing in the receiver (specification, Hold margins) | +8.6 ps at FF, +21.9 ps at TT, +34.6 ps at SS, in both modes | +3.3, +9.0, +22.0 ps | met |
| port skew | 5% of the period | 40.4 ps on core_clk port registers at SS (limit 45.45), 1.0 ps on cfg_clk | 9.2 ps, 2.5 ps | met |
| `scan_en` tree in scan shift | insertion at least 170/150/130 ps, at most 1,000 ps; transition at most 120 ps | insertion 269.2 to 462.3 ps at SS, transition 87.4 ps at SS (66.9 ps at FF) | 261.4 to 376.5 ps, 109.1 ps | met |
| clock transition on every tree pin | 90 ps at SS | 77.4 ps at SS | 75.6 ps | met |
| crossing offset | within +/-15 ps | +11.3 ps at SS, +11.0 ps at TT, +7.9 ps at FF | -0.8, +2.8, +4.0 ps | met |
| scan chains | equal lengths, one clock each | 16 chains (core_clk 587 and 588, cfg_clk 88 flops each), one clock each, 8,888 links gated by scan_en | 582 and 581, 88 | met |
| four-state reset check | no unknown control output after reset | passes on RTL, synthesized and final netlists | passes | met |
| scan shift | every chain shifts | 16 chains, longest 588 flops, 748 shifts: passes | passes | met |
| Liberty views | read back within 1% or 0.5 ps at every point | every point of the six views read back clean (`make views-check`, 31 sessions, 1,653 s) | passes | met |
| SLVT share | at most 28% of cells | 18.61% | 19.93% | met |
| drop-in | release 1.3's ports, pins, pin order, outline (frozen start) | frozen check pass (4 of 4) | n/a | met |
| static IR drop | 2% per rail | 1.27% VDD, 1.25% VSS | 1.28% | met |
| DRC | no class of error beyond a stock block's | 0 beyond stock (49,564 stock markers, 52 of 256 windows); also 0 on the draws `--seed 1` to `--seed 11`, 219 of 256 windows in all | 0 | met |
| LVS | pins and ports on their nets | pass | pass | met |
| cells | 100,000 synthesized ceiling | 92,574 synthesized, 107,112 placed | 91,949, 100,664 | met |
| utilization at the floorplan | 54% +/- 1 | 54.51% | 54.14% | met |
| outline | 313.200 x 78.300 um, 4:1 | 313.200 x 78.300 um | same | met |

Setup at SS by release: 1.2 +23.6 ps on the flow's own final timing and
+12.4 ps at sign-off (run R10), 1.3 +8.7 ps (run E6, the copied read
decode of the ECO), 2.0 +7.3 ps (runs V5 and V7, the read decode from
`s_axil_araddr[7]` to `u_control/s_axil_rdata[9]`, after the setup swap
stage took it from -2.1 ps).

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
- A marker search needs at least 24 matches whatever MARKER_THRESHOLD
  holds, so that it locks on the marker's end and not on its sidelobe;
  the register still accepts 1 to 32, and a lower threshold applies to
  the test at the expected end in lock. Release 1.3 locked one or more
  symbols early at a threshold of 21 or less. The testbench's run
  `sidelobe` and the cases `restart_second` and `lock_at_32` are new.
- The flow stage `4_3_scan_enable` times `scan_en` with the shift
  constraints on the built clock trees: it moves sinks far from their
  leaf to the nearest one and delays the sinks under 25 ps of hold. The
  routed ECO gives `scan_en` shift mode's minimum input delay, so its hold
  is judged there too.
- The flow stages `5_6_setup_swap` and `5_7_port_skew` swap logic cells
  on routed paths under 5 ps of setup, and clock buffers above late
  `core_clk` port registers, to their SLVT twins, which need no routing.
- The changes were reviewed against the requirements (design review R47
  to R62).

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

- A marker search at the floor of 24 still locks on random data now and
  then: in QPSK at T = 24, about once in 900 searches at F = 65,535
  (*Gossan-DEMOD lane specification*, section Marker, gives the table).
  Use T of 27 or more for long QPSK frames.
- Mutant survivors that change no output port, or only `m_axis_tdata`
  while `m_axis_tvalid` is low, stay as misses, each with its reason
  (*Gossan-DEMOD lane verification*, section Survivors). The interface
  leaves `m_axis_tdata` free there. The case `floor_after_loss` covers
  QPSK at rotation 0 only.
- Chain 15 (`cfg_clk`) still starts 300 um from its pin `scan_in[15]` on
  the west edge: every `cfg_clk` register sits at the east end, so a
  first flop near the pin needs a scan-only register there or a chain
  that mixes clocks. Neither was made. Five other chains end on counters
  behind `u_control`'s counter gate, whose late clock the stage
  `5_7_port_skew` brings within the port skew limit by SLVT clock
  buffers; ending chains on ungated registers at the stitch would be the
  cleaner fix.
- The Liberty views hold every other port at the specification's driver
  or load, and were read only by OpenSTA. `make views-check-broken` passed on run V7's views.
- The DRC deck is judged on 52 of 256 windows per draw. The default draw
  and the draws `--seed 1` to `--seed 11` on run V7's GDS cover 219 of
  the 256 windows; the others were not checked. The 8PSK input range is
  limited (design review R23). Register-file power rests on the kit's
  Liberty and the specification's fixed 3 mW each, so power and drop are
  estimates.
