Runs V1 and V2: release 2.0 from clean checkouts
================================================

Each run is one clean clone of ``main`` built with ``make signoff RECORD=1
NUM_CORES=8``, with the specification's limits beside it. V1 built commit
83d9e38, the first release 2.0 with every measure of *Gossan-DEMOD lane
specification*, section Power. V2 built commit d746e2a, with the fixes
that V1's failures and its power figure called for.

V1
--

V1 ran 137 minutes to the end of the project's checks (make exited 2), and the
command gave SIGNOFF FAIL with 26 checks passing:

::

    FAIL  electrical   12 of 13 items passed, 209 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_araddr[2]
    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 83.299 (at most 83)
    SIGNOFF FAIL demod_lane (not signed off): 26 passed; failed: frozen, electrical, goals
    clock report: missed shift ss, scan enable slew worst 192.1 ps at u_timing/u_unit_control/u_settings_gate/u_icg/SE, at most 120 ps, FAIL
    worst paths: FAIL, setup session at ss exited with 1

The causes and the fixes that went into V2:

- ``s_axil_araddr[2]``: hold repair had buffered only part of its loads
  and left an inverter on the port, where every earlier release had a
  hold buffer on each AXI4-Lite input by chance. The repair stage now
  puts a BUFx2 on every sample and AXI4-Lite input that reaches logic
  (138 on V1's tree database), ahead of the timing repair.
- The frozen check stopped on its start, a DEF with release 1.3's die,
  ports and pins and no cell (``start.v holds no cell in demod_lane``).
  With the rows, which give the core outline, and the four register
  files kept in the DEF, the check passes on V1's final database (4 of 4
  items).
- The tree builder copied the settings gate of ``u_timing`` to split its
  sinks (``clone_1_u_timing/u_unit_control/u_settings_gate/u_icg``). Its
  SE pin joined a ``scan_en`` leaf far from it, whose slew rose to
  192.1 ps at SS against the tree's 120 ps, and its name, which carries
  the hierarchy, is not found by a timing read of the SPEF, so the worst
  path report stopped. The tree stage now folds such copies back into
  their gates.
- Power was 83.30 mW, 0.30 mW over the goal, close to the corrected
  estimate of about 83.1 mW. Two measures followed. Leaf buffers are
  BUFx4f where the farthest clock pin stays within 55 ps at SS on the
  tree stage's estimate: on V1's routed lane, 790 of 795 leaves could
  take BUFx4f with every clock pin within 40 ps at TT, for 0.84 mW
  (BUFx4f on all 795 took a pin to 59.3 ps, at the 60 ps limit). Hold
  repair first runs with the nets into the scan link gates held, so
  that its buffers go behind the gates, where they do not switch in
  function; in a test build none was left ahead of a gate, against 711
  with one pass (about 0.15 mW).
- The routed ECO stage took hold at FF of 5.8 ps as met because it
  counted only negative slack; it now counts slack under its 6 ps margin.
  The crossing trim then found the same 5.8 ps after its swaps, dropped
  its trim as designed, and left the untrimmed offsets of +5.3, +6.8 and
  +5.5 ps at SS, TT and FF, within 15 ps.

Everything else passed: the bench, coverage (lines 100%, branches 99.5%),
mutants (96.7%, 95%), equivalence, crossings, setup and hold in both
modes at every corner, routing, drop, DRC and LVS, and the project's
floorplan, slice, SLVT, four-state (RTL, synthesized and final) and scan
shift checks.

Power of V1 against release 1.3
-------------------------------

============================ ============ ============ ===========
kind                         E6 (mW)      V1 (mW)      change
============================ ============ ============ ===========
register files, Liberty      24.25        19.83        -4.42
register files, fixed        12.00        12.00        0
registers                    18.67        18.10        -0.57
logic                        18.64        18.72        +0.08
clock tree buffers           11.57        8.82         -2.75
other buffers and inverters  4.12         4.29         +0.17
hold buffers                 2.91         1.48         -1.43
clock gates                  0.03         0.06         +0.02
total                        92.20        83.30        -8.90
============================ ============ ============ ===========

========================== ============ ============
unit                       E6 (mW)      V1 (mW)
========================== ============ ============
``u_phase``                19.01        18.42
``u_sample_delay``         13.06        9.12
``u_farrow``               12.87        12.20
``u_derotator``            7.58         7.49
``u_frame_sync``           6.73         6.37
``u_symbol_delay``         6.67         6.70
``u_timing``               6.53         6.00
top level                  4.25         1.96
``u_strobe``               2.78         2.53
``u_output``               0.41         0.37
``u_control``              0.32         0.14
========================== ============ ============

=========================== ============= ==================================================
measure                     estimate (mW) measured in V1
=========================== ============= ==================================================
sample delay packing        4.15          4.42 from the register files, less the packing's
                                          registers and cells (in ``u_sample_delay``, 9.12
                                          mW against 13.06)
BUFx6f leaf buffers         2.66          clock tree 2.75 lower, with the gates' share
scan link gates             1.31          hold buffers 1.43 lower (5,714 against 10,810)
fine-grain clock gates      1.35          registers 0.57 lower with 89 more of them
=========================== ============= ==================================================

The logic group holds the 8,886 scan link gates (1.3 uW in all, since
they do not switch) and the packing's cells; it moved by 0.08 mW.
``u_symbol_delay`` and the top level changed by less than the shares of
tree buffers that the breakdown attributes to units.

V1's timing at sign-off: setup +12.6 ps at SS in function (E6: +8.7) and
+5,210.1 ps in shift; hold +5.8 ps at FF, +23.3 at TT and +37.2 at SS.
Cells 105,813 placed (92,680 synthesized), utilization 63.2%, SLVT
18.8%, static drop 1.27%, 0 router violations, no DRC marker beyond a
stock block's.

V2
--

V2 built commit d746e2a from a clean clone and ran 163 minutes to the end
of the project's checks (make exited 2). Power met the goal, and every
check of the command passed but one: hold in scan shift. Of the project's
checks, the floorplan, slices, SLVT share, worst paths, four-state (RTL,
synthesized and final), scan shift and the views' read-back (every point
of the six views) passed, and the clock report failed (below).

::

    PASS  power        4 of 4 items passed, 641 s
    FAIL  slack        33 of 36 items passed, 198 s
            fail hold/shift/SS: -0.008103 ns (at least 0), scan_en to u_timing/u_unit_control/settings_out[10]$_DFF_P_/SE; 33 of 27075 endpoints miss, by 0.1607 ns in all
            fail hold/shift/TT: -0.007843 ns (at least 0), scan_en to u_timing/u_unit_control/settings_out[10]$_DFF_P_/SE; 33 of 27075 endpoints miss, by 0.1387 ns in all
            fail hold/shift/FF: -0.005142 ns (at least 0), scan_en to u_timing/u_unit_control/settings_out[10]$_DFF_P_/SE; 24 of 27075 endpoints miss, by 0.045 ns in all

Every failing endpoint is an SE pin of a settings register of
``u_timing``, behind its settings gate and at the far end of the
``core_clk`` tree. The BUFx4f leaves made the ``core_clk`` tree about
32 ps longer, so its latest clock pins arrive later after the mean than
the ``scan_en`` tree's minimum insertion was derived for
(*Gossan-DEMOD lane specification*, section Scan enable, from run R5's
latencies). No stage repairs hold on ``scan_en``, since the functional
constraints hold it low and the flow's repair frees it without an input
delay, so the miss reached sign-off. The fix, not run, is to derive the
minimum insertion again from the longer tree, or to repair ``scan_en``
hold with the shift constraints, and the last 8 ps could be taken by a
delay buffer ahead of those SE pins in an ECO on V2's routed database.

The project's clock report stopped on a BUFx2 that the repair stage had
put on an unread AXI4-Lite input, where it drives nothing (18 such cells,
on ``s_axil_wdata[31:16]`` and ``s_axil_wstrb[3:2]``). The repair stage
now skips inputs with no load, and the report names such a cell instead
of stopping; run again on V2's database with that script, it failed on
one limit:

::

    ss: limit scan enable slew worst 161.0 ps at u_sample_delay/u_unit_control/u_settings_gate/u_icg/SE, at most 120 ps, FAIL

Every other limit of the report was met at SS, TT and FF. The cause of
the slow ``scan_en`` edge at that gate was not found in this release.

The fixes of V1's failures held: the electrical check (13 of 13), the
frozen check against release 1.3's die, ports and pins (4 of 4), and the
worst path report on the folded gate copy (setup worst +9.0 ps at SS,
hold worst +7.8 ps at FF). The routed ECO
stage repaired hold at FF from 1.3 ps in its second round, and the
crossing trim was kept with hold at 7.8 ps at FF after it. The ECO also
buffered the two gated clock pins of each sample-delay register file,
whose transition was 121 ps at SS against 90 ps.

Power, 82.35 mW against the goal of 83.0 mW (and 82.98 mW, 10% below
release 1.3's 92.20 mW):

============================ ============ ============ ============
kind                         E6 (mW)      V1 (mW)      V2 (mW)
============================ ============ ============ ============
register files, Liberty      24.25        19.83        19.83
register files, fixed        12.00        12.00        12.00
registers                    18.67        18.10        18.17
logic                        18.64        18.72        18.71
clock tree buffers           11.57        8.82         7.99
other buffers and inverters  4.12         4.29         4.30
hold buffers                 2.91         1.48         1.30
clock gates                  0.03         0.06         0.05
total                        92.20        83.30        82.35
============================ ============ ============ ============

The BUFx4f leaves took 0.84 mW from the tree, as estimated on V1 (0.84),
and the second hold pass 0.18 mW from the hold buffers (estimate 0.15),
although there were 6,734 of them against 5,714, because the ones
behind the gates do not switch. By unit, V2 gives ``u_phase`` 18.20 mW,
``u_farrow`` 11.99, ``u_sample_delay`` 9.13, ``u_derotator`` 7.34,
``u_symbol_delay`` 6.69, ``u_frame_sync`` 6.14, ``u_timing`` 5.91,
``u_strobe`` 2.39, the top level 2.06, ``u_output`` 0.37 and
``u_control`` 0.14, with the fixed 12.00.

V2's timing at sign-off: setup +9.0 ps at SS in function, on the read
decode from ``s_axil_araddr[7]`` through its port buffer to
``u_control/s_axil_rdata[15]`` (1.2 +12.4 ps at sign-off in R10, 1.3
+8.7 ps in E6, V1 +12.6 ps), and +5,008.2 ps in shift; hold in function
+7.8 ps at FF, +22.5 at TT and +39.2 at SS; hold in shift -8.1 ps at SS
and -5.1 ps at FF. 106,973 placed cells (92,680 synthesized), utilization
63.5%, SLVT 18.6%, static drop 1.27%, 0 router violations, no DRC marker
beyond a stock block's (49,173 stock markers), mutants 96.7% and 95%,
coverage 100% of lines and 99.5% of branches.

