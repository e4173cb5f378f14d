R1: first routed lane and first full sign-off run
=================================================

The placed lane of run P1 (commit 9b05e66, ``PHASE_ESTIMATES = 1``) was
taken through the back-end stages of ``flow/backend.mk`` (clock tree,
repair at SS and FF, global route, fill, detailed route, final views and
GDS) on 8 threads, then judged by ``signoff run signoff/demod_lane.toml``
on that build. The back-end scripts are those of commit 5b9808c; the scan
stitch of this build was the earlier one, before the fix in that commit.

Stage figures from the flow's own timing (SS and FF loaded together)::

    crossing: core_clk tree 369.8 ps, cfg_clk tree 368.7 ps, offset -1.1 ps after 7 root buffers
    timing: before repair, func ss setup worst -3.7 ps, TNS -3.7 ps, hold worst -90.5 ps, TNS -15515.8 ps
    timing: func ss setup worst 7.2 ps, TNS 0.0 ps, hold worst 24.7 ps, TNS 0.0 ps      (after repair)
    routing: global route overflow 0
    [INFO DRT-0199]   Number of violations = 0.                                        (detailed route)
    timing: func ss setup worst 17.0 ps, TNS 0.0 ps, hold worst 25.4 ps, TNS 0.0 ps     (final)
    timing: func ff setup worst 367.2 ps, TNS 0.0 ps, hold worst 2.9 ps, TNS 0.0 ps
    cells: 96046, 21098 SLVT (22.0%)
    slices: 3672 sliced registers, 0 off their sites, 0 not in the table

The slice check passed after every stage from the tree to the final
database. The clock report at SS gave 9.2 ps of skew at the sample input
registers, 25.5 ps at the symbol output registers, and ``cfg_clk`` at its
crossing registers 2.4 ps after ``core_clk`` at the mean, so 2.4 to
52.4 ps with the 0 to 50 ps window at its pin.

Sign-off (extracted parasitics, one corner per session)::

    figures: ... period_ns=0.909 setup_slack_ns=0.017021 hold_slack_ns=0.002915 ... outline_aspect=4
    worst hold in the reports: func SS +40.6 ps, func FF +7.8 ps, shift FF +7.8 ps
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement, size, grid, parasitics, corners, sdc, constrained, exceptions, macros, design, bench, coverage
    FAIL  equiv        4 of 80 outputs and 30 registers differ from the synthesised netlist
    FAIL  gatesim      12 of 24 items (every run on the final netlist)
    FAIL  structure    16 scan_out nets with drivers that can fight; unlisted constant outputs and unread inputs
    FAIL  electrical   15 scan_out ports meet logic with no buffer
    FAIL  clocks       slew/func/TT: 109.07 ps (at most 60) on 9 of 8798 pins
    FAIL  drc          M6.W.2 (186), V7.M7.EN.1 (32)
    FAIL  crossings    120 crossings between cfg_clk and core_clk not listed
    ERROR power, ir    the workload fails on the final netlist
    ERROR record       no runs/signoff.csv yet
    PASS  mutants, goals (bench_symbols_per_cycle = 2, outline_aspect = 4)
    SIGNOFF FAIL demod_lane (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
      crossings, power, ir, drc, clocks, electrical, record

Diagnosis
---------

The equivalence, gate simulation, RTL comparison, power and drop failures
have one cause. The scan stitch moved each ``scan_out`` port from its
tie-off net to the last flop of its chain, but left the old net named
``scan_out[i]`` driven by a buffer from the tie-off. The database is
connected correctly, but the written netlist names both nets after the
port, so the last flop of every chain was joined to logic 0. A copy of
the final database with those 16 buffers removed was proved equal to the
synthesized netlist (``equiv``: 6 of 6 items passed). The stitch now
removes the tie-off and its buffers and ends each chain on a flop that a
reset clears; the re-stitched placed lane passes the scan shift
simulation of all 16 chains. The lane has not been rebuilt with it yet.

The crossing failure is fixed in the configuration: the two clocks keep a
fixed phase, so they are now declared related. The unused upper bits of
the AXI4-Lite data and the constant response bits are listed with their
reason. The clock slew, the port buffers on ``scan_out`` and the two grid
rules over the register files are open and stand in ``signoff/pending``.

.. image:: r1_routed.png
