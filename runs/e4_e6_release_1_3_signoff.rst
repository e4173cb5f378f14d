E4 to E6: release 1.3 closed, balanced chains and one clean-checkout sign-off
=============================================================================

Run E3 signed the ECO'd lane off on its own configuration, but the
floorplan check failed on it: every new flop had joined the chain of the
register beside it, and the ``core_clk`` chains held 581 to 588 flops. The
functional stage now joins each new flop to the shortest chain of its
clock, at the link where it adds the least scan wire (*Gossan-DEMOD lane
specification*, section "Release 1.3 ECO"). Runs E4 and E5 tried the
ECO's stages and its sign-off on release 1.2's database of run R10, in a
working clone, at 8 threads. Run E6 is the clean-checkout run.

Run E4, commit 481c253
----------------------

The stage walked the 16 chains of the release from their ports and put
the ten new ``core_clk`` flops into ten different chains::

    eco: 16 chains of the release walked from their ports
    eco: u_timing/u_unit_control/settings_out\[34\]$_DFF_P_ joins chain 4 between u_frame_sync/tilt_data_q\[42\]$_DFF_P_ and u_frame_sync/tilt_data_q\[44\]$_DFF_P_, 33.48 um of scan wire added
    eco: 11 flops stitched, 146.66 um of scan wire added in all
    eco: 15 core_clk chains of 581 to 582 flops
    eco: 1 cfg_clk chains of 88 to 88 flops

The floorplan check then passed (``core_clk 581 582, cfg_clk 88 flops
each``), and the scan shift passed through all 16 chains. The ten chains
with a new flop no longer invert from ``scan_in`` to ``scan_out``. The
ECO's sign-off passed 28 checks and failed ``drc`` and ``lvs``::

    fail gds/wires: 7501 wires, vias or pins of the database are missing from the GDS
    fail gds/cells: 27 cells differ between the GDS and the database

The clone reused E3's build, and the release's GDS rule counts the ECO's
final database as old (``make -o``), so E3's GDS was kept. A clean build
has no GDS to keep, but a rerun of the ECO in a used build would hand off
a stale one. The ECO's final stage now removes the GDS and the layout
picture of an earlier run. The clock report failed at SS in scan shift::

    ss: limit scan enable slew worst 120.5 ps at u_sample_delay/u_unit_control/settings_out\[34\]$_DFF_P_/SE, at most 120 ps, FAIL

All ten new settings flops had taken the ``scan_en`` leaf of their
siblings (``scan_en_1_284``, a BUFx6f), which then drove 37 SE pins, and
legalization had spread the new flops over 17.0 x 34.6 um of the east end.
Each new flop now takes its SE pin from the leaf buffer nearest to it
after legalization. The other figures of E4 were close to E3's (setup
+3.3 ps at SS, hold +3.1 ps at FF, 290 cells added, 583 nets rerouted).

A clean clone of 481c253 had started ``make signoff RECORD=1 NUM_CORES=8``
beside E4. It was stopped when E4 showed the scan enable miss, after its
release stages: its final database, DEF and netlist were byte for byte
those of run R10, and its SPEF differed only in the date line.

Run E5, commit 978d4af
----------------------

The new flops took scan enable from eight leaves, each within 8 um::

    eco: u_farrow/u_unit_control/settings_out\[34\]$_DFF_P_ takes scan enable from scan_en_1_286, 1.1 um away, which drove 32 SE pins
    eco: 264 cells added, 73 removed, 0 moved, 452 nets rerouted, listed in build/eco/flow/reports/eco_1_changes.rpt

The repair stage added 27 cells (the repeaters of the conjugation select
and 17 hold buffers) in its first round and found nothing in its second::

    eco: before, func ss setup worst -573.3 ps, TNS -20591.9 ps, hold worst -22.0 ps, TNS -24.5 ps
    eco: after, func ss setup worst 7.2 ps, TNS 0.0 ps, hold worst 22.0 ps, TNS 0.0 ps
    eco: after, func ff setup worst 342.2 ps, TNS 0.0 ps, hold worst 3.3 ps, TNS 0.0 ps

The trim changed the same four delay buffers to SLVT as in E3::

    trim: ss offset +14.0 ps before, -0.8 ps after

The ECO's sign-off passed (``SIGNOFF PASS demod_lane_invert: 30 passed``),
with 291 cells added, 73 removed, none moved and 587 nets rerouted. Every
project check of the ECO'd lane passed. The worst ``scan_en`` transition
is release 1.2's again::

    ss: limit scan enable slew worst 109.1 ps at u_farrow/product3_q\[183\]$_DFF_P_/SE, at most 120 ps, met
    check-floorplan: 8 passed, 0 failed
    scan shift: 16 chains, longest 582 flops, 742 shifts of 10 ns

Worst setup path
----------------

The worst setup path at SS is still the copied read decode of
``u_control``, from ``s_axil_araddr[5]`` to ``s_axil_rdata[0]`` (+9.9 ps
in the worst-paths report of E5, +8.7 ps in sign-off)::

    setup ss 1: slack +9.9 ps, cfg_clk, logic depth 15, buffers and inverters 9, 653.7 ps from launch to capture pin
      stage 1 u_control/spectrum_eco_23 (OR5x1_ASAP7_75t_R, RVT), 95.9 ps: cell 95.2 ps, wire 0.7 ps over 13.1 um, fanout 1
      stage 2 u_control/spectrum_eco_25 (OR3x1_ASAP7_75t_R, RVT), 65.1 ps: cell 64.8 ps, wire 0.3 ps over 5.2 um, fanout 1
      stage 3 u_control/_1591_ (INVx1_ASAP7_75t_R, RVT), 51.4 ps: cell 50.6 ps, wire 0.8 ps over 2.6 um, fanout 7

The path has 15 levels within 12 um of the east edge, so wire does not
limit it. The copied gates are the patched synthesis's, mostly RVT, with
an OR5 and an OR3 in series at 161 ps, and the read address still passes
the release's hold buffers that an input with a 1.0 ns budget needs at
FF. The repair stage fixes violations only, so it leaves positive slack
as it finds it. Moving those RVT gates to the LVT or SLVT flavour of the same
footprint would recover time without moving a cell or a wire, as the trim
does for the delay buffers, but it was not tried, so the gain is not
known. The path meets its budget as it is.

Run E6, clean checkout of 978d4af
---------------------------------

A clean clone of commit 978d4af, with the specification's limits beside
it, ran ``make signoff RECORD=1 NUM_CORES=8`` (199 minutes, exit 0). Release 1.2's
final database, DEF and netlist came out byte for byte those of run R10,
and its sign-off passed again with R10's figures::

    SIGNOFF PASS demod_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's final database and DEF came out byte for byte those of run E5,
so every figure of E5 above holds for E6. Its sign-off passed with the
same figures, and every project check of both lanes passed::

    SIGNOFF PASS demod_lane_invert: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ok   scan: 16 chains (core_clk 581 582, cfg_clk 88 flops each), one clock each
    check-floorplan: 8 passed, 0 failed
    clock report: PASS, every section and limit at ss, tt and ff
    scan shift: 16 chains, longest 582 flops, 742 shifts of 10 ns
    views check: PASS, every view read back clean

The Liberty writer and the views read-back were replaced after E6
started (commit e27fefb). Their views and read-back were run on release
1.2's database of R10 and on the ECO'd lane of E5, which are E6's
databases byte for byte, and passed: every point of the six views of
each lane agreed with the flat lane within 0.01 ps on the optimistic
side. ``make views-check-broken`` failed the check on a view with one
point moved, as it should::

    views: FAIL, liberty func ss table: 1 of 35280 points optimistic against the flat lane by more than 1% or 0.5 ps, worst s_axis_tdata[0] rise setup to core_clk at 2,3 by 20.00 ps
    views-check-broken: PASS, the check failed on the moved point

On the same patched RTL, the mutant draw ``--seed 2`` caught 86.7% over
all modules and 95% in control logic, and its five survivors were
compared port by port without a checkable difference (*Gossan-DEMOD lane
verification*, Release 1.3). Sign-off's DRC with another draw of windows
(``--seed 3``) on the ECO'd lane of E5 found no marker in a class that
a stock block does not have::

    PASS  drc          3 of 3 items passed, 555 s
            note: the deck ran on 52 of the die's 256 windows; --seed draws others
            note: 48925 markers lie in 19 rules that stock blocks break too, and are not judged

The ECO's cells, marked red on the routed lane of E6:

.. image:: e6_eco_layout.png

Figures
-------

==================================== ================== ================== ==================
figure                               R10 (release 1.2)  E3                 E6 (release 1.3)
==================================== ================== ================== ==================
setup at SS, function (sign-off)     +23.6 ps           +12.4 ps           +8.7 ps
setup at TT, function (sign-off)     +255.9 ps          +247.4 ps          +245.0 ps
hold at FF (sign-off)                +9.7 ps            +10.6 ps           +3.3 ps
hold at TT (sign-off)                +24.4 ps           +21.4 ps           +9.0 ps
hold at SS (sign-off)                +39.3 ps           +38.5 ps           +22.0 ps
crossing offset after the trim       +12.6 / +10.0 /    -1.6 / +2.2 /      -0.8 / +2.8 /
(SS / TT / FF)                       +6.7 ps (no trim)  +3.5 ps            +4.0 ps
``core_clk`` chains                  15 of 581          581 to 588         ten of 582, five of
                                                                           581
``scan_en`` transition at SS         109.1 ps           111.6 ps           109.1 ps
cells added, removed, moved          n/a                286, 73, 0         291, 73, 0
nets rerouted                        n/a                574                587
routed cells (flow)                  100,437            100,650            100,664
registers                            8,802              8,813              8,813
power at TT, workload                92.09 mW           92.20 mW           92.20 mW
static drop VDD / VSS                1.27% / 1.28%      1.27% / 1.28%      1.27% / 1.28%
SLVT share                           19.90%             19.93%             19.93%
==================================== ================== ================== ==================

Hold at FF fell from +10.6 to +3.3 ps. In E3 every new flop sat just
ahead of its sibling, so each new scan link ran between two settings
stages. Now seven new links end on ``u_frame_sync`` registers, and the
repair's hold buffers leave the worst of them, from ``u_timing``'s bit-34
stage to ``u_frame_sync/tilt_data_q[44]``, at +3.3 ps. That is above
zero but below the 4 to 6 ps that flat timing in a receiver can take,
and it stays an open item.

What did not run or was not checked
-----------------------------------

- The views of E6's own build folders were written by the replaced
  writer; the new views were built on byte-identical databases outside
  E6, as stated above.
- The mutant draws other than the default one ran on the patched RTL
  outside E6 (the RTL is the same file content).
- DRC is judged on sampled windows only.
