R5 and R6: closure rebuild and release 1.0
===========================================

Run R5 rebuilt the lane with every change made after run R4: the cleared
block sums and serial arg of the timing estimator (specification, RTL
freeze), the 90 ps clock transition limit and the tree set-up that meets
it, the global placement fix of record G1 and the ECO stage of record E1.
It was built stage by stage from a snapshot of the working tree that
commit ab06c88 holds unchanged (``make route``, then ``make final views``,
``NUM_CORES=8``), judged by ``signoff run signoff/demod_lane.toml -D
build=<R5 folder> -j 6`` and by the project's checks (``make -k
check-floorplan check-slices-final check-vt clock-report four-state
four-state-synth four-state-final scan-shift``). Run R6 is the release
run: ``make signoff RECORD=1 NUM_CORES=8`` on a clean clone of commit
ab06c88, see below.

Clock transition
----------------

R4's tree, read against the new limit, had 28 pins over 90 ps at SS. Two
buffers of the ungated register tree (``clkbuf_1_0_0_core_clk_regs`` and
``clkbuf_1_1_0_core_clk_regs``) each drove 16 or 17 leaf buffers spread
over half the die, because the tree builder stops dividing a region at 15
sinks. Their slew came from the wire: a BUFx24 in place of the BUFx12 moved
the worst pin only from 187 to 184 ps (record E1). The root net of
``core_clk`` also ran 61 um from the pin to the first buffer, behind the
specification's BUFx2 driver, for 102 ps.

Trials of the tree stage on R4's placed lane, read with the M5 clock wire
estimate at SS:

=============================================== ============ ============
tree stage                                      worst pin    tree buffers
=============================================== ============ ============
R4 set-up                                       194 ps       412
R4 set-up, ``-num_static_layers 2`` or 3        194 ps       411
R4 set-up, ``-sink_clustering_levels 2``        194 ps       412
copies of each slow driver at the middle of     149 ps       418
a group of its loads, 3 rounds
the same, 6 rounds (the copies load the net     373 ps       447
above, and it ran away)
upper buffers centred on their loads, BUFx16f   152 ps       412
as above, ``-distance_between_buffers 40``      152 ps       408
as above, ``-sink_clustering_size 6``           107 ps       1,685
as above, ``-sink_clustering_size 10``          74 ps        1,037
=============================================== ============ ============

The flow takes the last line, with a BUFx12 beside the ``core_clk`` pin.
Clusters of at most 10 sinks give the ungated tree enough leaves for two
more levels.

Flow figures
------------

::

    synthesis: 91787 cells
    [INFO GPL-0106] Timing-driven: worst slack 1.7328111e-11
    [INFO GPL-0106] Timing-driven: worst slack 2.946121e-11
    timing: func ss setup worst 14.4 ps, TNS 0.0 ps, hold worst -40.1 ps   (placed, not repaired)
    crossing: core_clk tree 397.3 ps, cfg_clk tree 385.3 ps, offset -12.0 ps after 8 root buffers
    clock: 1037 tree buffers
    timing: func ss setup worst 5.5 ps, TNS 0.0 ps, hold worst 48.5 ps    (after repair)
    timing: func ff setup worst 307.0 ps, TNS 0.0 ps, hold worst 22.9 ps
    routing: global route overflow 0
    routing: 0 violations after detailed routing
    runtime: 5_3_detail_route took 1508 s
    eco: before, func ss setup worst 18.9 ps, TNS 0.0 ps, hold worst 42.5 ps, TNS 0.0 ps
    eco: before, func ff setup worst 318.6 ps, TNS 0.0 ps, hold worst 14.4 ps, TNS 0.0 ps
    eco: before, 0 transition, 0 capacitance and 0 fanout violators
    eco: before, 0 clock pins over their transition limit, worst 75.8 ps at clkbuf_leaf_2_core_clk_regs/A
    eco: nothing violated, 0 cells changed, 0 nets rerouted
    timing: shift ff setup worst 5586.0 ps, TNS 0.0 ps, hold worst 20.7 ps, TNS 0.0 ps
    cells: 101020, 20006 SLVT (19.8%)

The ECO stage found nothing to repair on R5, so the final database is the
routed one. Record E1 shows the stage on a database with violations.

Sign-off and project checks
---------------------------

Sign-off passed 28 checks and failed one, ``record``::

    FAIL  record       17 of 19 items passed
            fail power_mw: 92.087, recorded as 87.075 (within 1.74)
            fail wire_length_um: 3.4622e+05, recorded as 3.3467e+05 (within 6.69e+03)

R5 was judged against the figures that R4 recorded. The larger tree adds
5 mW of clock power and 3.5% of wire, as expected from 625 more tree
buffers, so the record is rewritten by the release run (R6). Every
project check passed on R5::

    check-floorplan: 8 passed, 0 failed
    slices: 3672 sliced registers, 0 off their sites, 0 not in the table
    vt: SLVT share 19.80%, limit 28%, met
    ss: limit core_clk clock slew worst 75.8 ps at clkbuf_leaf_2_core_clk_regs/A ... 0 of 10933 pins over, met
    tt: limit core_clk clock slew worst 69.3 ps ... met
    ff: limit core_clk clock slew worst 67.5 ps ... met
    ss: limit crossing offset -3.4 ps, within +/-15 ps, met
    clock report: PASS, every section and limit at ss, tt and ff
    four-state: 1363 core cycles checked, 0 unknown output samples, 402 output beats   (final netlist)
    scan shift: PASS

The views read back (``make views-check``) clean except the Liberty models,
which are optimistic against the lane's own flat timing in 707 arcs at SS
and 708 at TT and at FF, by 8 to 34 ps at FF. The offset grows with the
path delay, as the 5% derate would if the model left it out, but the cause
is not traced. It is listed as open.

Before and after
----------------

================================== ================ ================
figure                             R4               R5
================================== ================ ================
setup, SS (sign-off)               +19.5 ps         +18.9 ps
hold, FF (sign-off)                +7.2 ps          +14.4 ps
hold, TT (sign-off)                not recorded     +23.7 ps
worst clock tree pin slew, SS      184.2 ps         75.8 ps (limit 90)
clock slew at register pins, TT    46.2 ps          57.0 ps (limit 60)
port skew (sign-off)               28.5 ps          29.7 ps (limit 45.45)
crossing offset, SS                -5.7 ps          -3.4 ps
tree buffers                       412              1,037
static drop, VDD / VSS             1.27% / 1.25%    1.27% / 1.25%
power, TT, workload                87.08 mW         92.09 mW
wire length                        334,670 um       346,225 um
cells routed (flow)                100,519          101,020
SLVT share                         20.12%           19.80%
cells synthesized                  91,687           91,787
gate-level four-state, final       fails            passes
placer's GPL-0106 slack            -1050 ps         +17.3 / +29.5 ps
================================== ================ ================

The register clock pin slew at TT rose by 11 ps with the deeper tree and
is 3 ps under sign-off's 60 ps. Hold at FF doubled, because the new tree
moved the worst hold path (now ``u_output/tkeep_q[1]`` to the scan input of
``m_axis_tvalid``'s register).

R6: release run from a clean clone
----------------------------------

Run R6 cloned commit ab06c88 into an empty folder and ran ``make signoff
RECORD=1 NUM_CORES=8`` there. It took 6,664 s (111 minutes) from synthesis
to the last project check, with other runs sharing the machine during its
first hour, and exited 0::

    SIGNOFF PASS demod_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    check-floorplan: 8 passed, 0 failed
    slices: 3672 sliced registers, 0 off their sites, 0 not in the table
    vt: SLVT share 19.80%, limit 28%, met
    clock report: PASS, every section and limit at ss, tt and ff
    four-state: PASS      (RTL, synthesized and final netlist)
    scan shift: PASS

Every flow figure, the ECO stage's report and every sign-off figure equal
run R5's, so the build repeats exactly at eight threads. The clone has no
copy of the locked limits beside it, so its lock check had nothing to
compare; the same check passes in the project's own checkout, whose
``signoff/demod_lane.limits.toml`` equals the lock. The figures it wrote
are the new ``runs/signoff.csv``. R6 is release 1.0.

.. image:: r6_routed.png

Not checked
-----------

The DRC deck ran on the default draw of 52 of the 256 windows only. The
49,132 markers in rules that stock blocks also break are not judged. The
Liberty comparison's residual offset is not traced.
