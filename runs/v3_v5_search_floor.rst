Runs V3 to V5: release 2.0 with the search floor and the scan enable stage
==========================================================================

Run V2 left release 2.0 short of sign-off on hold in scan shift (-8.1 ps at
SS from ``scan_en`` to 33 SE pins of ``u_timing``'s settings registers)
and on the ``scan_en`` transition at one clock gate (161.0 ps against
120 ps). Before the next run the frame sync's search changed too: a search
hit now needs at least 24 matches, so that a search cannot lock on the
marker's own sidelobe (*Gossan-DEMOD lane specification*, section Marker).
V3, V4 and V5 are the runs that followed, all on 8 threads from clean
clones of ``main``.

V3
--

V3 built commit b8a321f, the first form of the marker change (the
register clamped to 24 to 32, later replaced), through ``4_2_repair``, and
went on from there at commit dcc9e91, which added the stage
``4_3_scan_enable``. Its flow inputs from ``4_3`` on equal V4's except the
routed ECO's ``scan_en`` timing. It ran to the final database and the
flow's own shift timing and was stopped there, since the RTL had changed
under it. It is a test of the new stage through routing, not a sign-off
run.

The new stage found both of V2's faults on V3's repaired database. The
tree builder had moved nine clock gates up to 130 um from the ``scan_en``
leaf that the enable tree gave them at placement, and registers behind two
gates were clocked later than the tree's minimum insertion allows::

    scan enable: before, 638 buffers, 17825 sinks, 42 under the hold margin
    scan enable: before, worst hold slack -21.0 ps at u_timing/u_unit_control/settings_out\[13\]$_DFF_P_/SE, worst slew 165.8 ps at u_sample_delay/u_unit_control/u_settings_gate/u_icg/SE
    scan enable: u_sample_delay/u_unit_control/u_settings_gate/u_icg/SE moved from scan_en_1_241_net (130.5 um) to scan_en_1_508_net (7.2 um)
    scan enable: 9 far sinks moved to a nearer leaf
    scan enable: 3 rounds of delay buffers
    scan enable: after, 680 buffers, 17825 sinks, 0 under the hold margin
    scan enable: after, worst hold slack 25.6 ps at u_timing/u_unit_control/settings_out\[2\]$_DFF_P_/SE, worst slew 80.8 ps at u_derotator/u_unit_control/u_clock_gate/u_icg/SE

A first form of the stage gave each net with slow sinks a buffer at their
centroid. On the gate 130 um from its leaf that made the slew worse
(199.7 ps), because the long wire stayed on the leaf and a weaker buffer
drove the gate, so far sinks now move to the nearest leaf first.

On V3's final database with its extraction, shift mode (``flow/sdc/shift.sdc``,
both corners in one session) gave the worst ``scan_en`` hold at
``u_timing/u_unit_control/settings_out[2]`` SE, +29.4 ps at FF, so the
stage's 25 ps margin on placement estimates held through routing. The
flow's own shift report read hold +37.3 ps at SS and +6.7 ps at FF, on
other paths.

V4
--

V4 is the release run of this change. It built commit 1fff36a from a clean
clone through the crossing trim (``5_5_trim``), with the search floor in
the RTL, the stage ``4_3_scan_enable`` and the routed ECO timing
``scan_en`` for hold as shift mode does. Its make was stopped once, by
mistake, at the start of ``5_1_global_route`` and run again from that
stage's input. The stage ``4_3_scan_enable`` did on V4 what it did on V3
(39 sinks under the margin, worst -32.0 ps before and +25.1 ps after, 46
buffers added, worst transition 79.1 ps).

The routed ECO ended with setup at -2.1 ps at SS on the extraction, on
the AXI4-Lite read decode from ``s_axil_araddr[7]`` to
``u_control/s_axil_rdata[11]``, although its last round had read +0.7 ps
on its estimates. That path carries nine hold buffers (about 330 ps),
which the repair may not take out, and the trim was not kept because it
took setup to -1.2 ps. The flow's final timing and sign-off agreed to
the picosecond in run V2, so the miss would have reached sign-off. The
stage ``5_6_setup_swap`` (commit 04207af) was added and run on V4's
trimmed database: four cells of the decode went to their SLVT twins, and
setup went from -2.1 to +7.4 ps with hold unchanged::

    swap: before, func ss setup worst -2.1 ps, hold worst 34.6 ps
    swap: u_control/_1584_ OA22x2_ASAP7_75t_R to OA22x2_ASAP7_75t_SL
    swap: u_control/_1569_ OA22x2_ASAP7_75t_R to OA22x2_ASAP7_75t_SL
    swap: u_control/_1563_ OA22x2_ASAP7_75t_R to OA22x2_ASAP7_75t_SL
    swap: u_control/_1565_ OAI22x1_ASAP7_75t_R to OAI22x1_ASAP7_75t_SL
    swap: after, func ss setup worst 7.4 ps, hold worst 34.6 ps

V4 then ran ``make signoff RECORD=1 NUM_CORES=8`` at commit 9fd7386, whose
flow inputs up to ``5_5_trim`` equal those of 1fff36a, so make went on
from the trim. The command gave SIGNOFF FAIL with 26 checks passing::

    FAIL  slack        36 of 37 items passed, 244 s
            fail pending/hold/shift/*: nothing fails under the pending row demod_lane:slack:hold/shift/*: remove the row
    FAIL  clocks       15 of 16 items passed, 562 s
            fail port_skew/func/SS/core_clk: 0.05028 ns (at most 0.04545), u_control/forward_slips_q[6]$_SDFF_PP0_/CLK at 0.4785, mean 0.4283; 5 of 133 port registers over
    figures: ... power_mw=82.364 period_ns=0.909 setup_slack_ns=0.00726 hold_slack_ns=0.008635 ...
    SIGNOFF FAIL demod_lane (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

Hold in scan shift passed, so V2's pending row was stale and failed as
such. The new miss is port skew: the five scan chain ends ``scan_out[7]``
to ``scan_out[11]`` are counters of ``u_control`` behind its counter gate
(``u_counter_gate``), whose clock passes a leaf buffer of the main tree,
a balancing delay buffer, the gate, a BUFx16f and a BUFx12, and arrives
50.3 ps after the mean at SS against 45.45 ps. V2's chains ended on other
registers. The lock check was not applicable in V4's clone, which had no
lock beside it; ``signoff run --only lock`` on the same clone with the
lock beside it passed (3 of 3). V4's make was stopped during the project's
checks to free the build for V5.

V5
--

V5 is V4's build continued at commit ba5e82c, which adds the stage
``5_7_port_skew`` and dates the trim stage's untrimmed copy (the copy kept
the ECO database's date, so make ran the trim again on every call). Make
ran the trim again (the same untrimmed result), kept ``5_6_setup_swap``,
and ran ``5_7_port_skew``, the final stages, the views, the sign-off
command and the project's checks. On V4's database the new stage swapped
six clock buffers to SLVT in three rounds (the counter gate's delay buffer,
its BUFx16f and four BUFx12), which took the five registers from over
40 ps late arrival (derated) to none, with setup and hold unchanged.

The make of V5 ended its sign-off with SIGNOFF FAIL on one item, because
``signoff/pending`` in that checkout still held V2's row for hold in scan
shift, which nothing fails under any more::

    FAIL  slack        36 of 37 items passed, 344 s
            fail pending/hold/shift/*: nothing fails under the pending row demod_lane:slack:hold/shift/*: remove the row
    PASS  clocks       16 of 16 items passed, 889 s
    figures: ... power_mw=82.367 period_ns=0.909 setup_slack_ns=0.00726 hold_slack_ns=0.008635 ...
    SIGNOFF FAIL demod_lane (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The row was removed (commit 05dd7c6) and ``signoff run
signoff/demod_lane.toml -j 8 --record`` ran again on the same build, with
the lock beside it:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  clocks       16 of 16 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 1027 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS demod_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures.

The project's checks of the same make:

::

    check-floorplan: 8 passed, 0 failed
    vt: SLVT share 18.61%, limit 28%, met
    ss: limit crossing offset +11.3 ps, within +/-15 ps, met
    ss: limit scan enable insertion earliest 269.2 ps, at least 170 ps, met
    ss: limit scan enable slew worst 87.4 ps at scan_gate_10_276/B, at most 120 ps, met
    ss: limit core_clk clock slew worst 77.4 ps at core_clk_trunk_2/A from u_timing/u_unit_control/u_settings_gate/u_icg, at most 90 ps, 0 of 11326 pins over, met
    clock report: PASS, every section and limit at ss, tt and ff
    worst paths: PASS
    four-state: PASS (RTL, synthesized and final netlists)
    scan shift: 16 chains, longest 588 flops, 748 shifts of 10 ns
    scan shift: PASS
    views check: 31 sessions in 1144 s
    views check: PASS, every view read back clean

================================== ============ ============ ============
figure                             V2           V4           V5
================================== ============ ============ ============
setup at SS, function              +9.0 ps      +7.3 ps      +7.3 ps
hold at FF                         +7.8 ps      +8.6 ps      +8.6 ps
hold in scan shift at SS           -8.1 ps      met          +34.6 ps
port skew, core_clk at SS          passed       50.3 ps      40.4 ps
crossing offset at SS              -3.3 ps      (not read)   +11.3 ps
``scan_en`` transition at SS       161.0 ps     (not read)   87.4 ps
power at TT                        82.35 mW     82.36 mW     82.37 mW
placed cells                       106,973      107,112      107,112
SLVT share                         18.56%       (not read)   18.61%
================================== ============ ============ ============

The port skew swap moved the counters of ``u_control``, which are also
crossing registers, about 10 ps earlier, so the crossing offset rose from
+3.7 ps (untrimmed, before the swap) to +11.3 ps at SS, inside its 15 ps.
Not run on V5: the DRC deck with another ``--seed``, the draws of mutants
with seeds 1 and 2, and an uninterrupted clean-checkout run of the final
commit.
