Run V7: release 2.0 rebuilt by one make from a clean checkout
=============================================================

Run V5 signed off release 2.0 on a build that was put together from two
commits, with the sign-off command run a second time after a stale pending
row was removed (*Runs V3 to V5: release 2.0 with the search floor and the
scan enable stage*). Run V7 is the run that the specification asks for:
one uninterrupted ``make signoff RECORD=1 NUM_CORES=8`` from a clean clone
of commit 46e8afa, with an empty home folder, only the tool paths in the
environment and the lock beside the clone. Commit 46e8afa holds V5's RTL
and flow, the testbench case ``floor_after_loss`` and later documents. It
ran on a newly installed machine with 15 cores, from 20:21 to 00:19 UTC,
with other jobs (the CI run of the same commit, a bench timing and the DRC
draws below) beside it for part of the time.

V6, the same make of commit 5517b60 on the previous machine, reached the
sign-off command after 2 h 45 min. Its stage databases from ``4_2_repair``
to ``6_final``, its final netlist and its SS Liberty view were compared
with V5's at that point and were equal byte for byte. The SPEF differed
only in its date line, and KLayout's layout comparison found the GDS
files equal. The machine was then shut down, so V6 has no verdict, and its
logs went with the machine.

Result
------

The sign-off command gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 361 s
    PASS  gatesim      24 of 24 items passed, 967 s
    PASS  drc          3 of 3 items passed, 1049 s
            note: 49564 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1172 s
    figures: ... power_mw=82.367 period_ns=0.909 setup_slack_ns=0.00726 hold_slack_ns=0.008635 ...
    SIGNOFF PASS demod_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``runs/signoff.csv`` that it wrote equals the one written by V5 in
every one of its 17 figures, so git found no change in the file. The
project's checks of the same make passed:

::

    check-floorplan: 8 passed, 0 failed
    slices: 3672 sliced registers, 0 off their sites, 0 not in the table
    vt: SLVT share 18.61%, limit 28%, met
    ss: limit crossing offset +11.3 ps, within +/-15 ps, met
    ss: limit core_clk clock slew worst 77.4 ps at core_clk_trunk_2/A from u_timing/u_unit_control/u_settings_gate/u_icg, at most 90 ps, 0 of 11326 pins over, met
    ss: limit scan enable insertion earliest 269.2 ps, at least 170 ps, met
    ss: limit scan enable slew worst 87.4 ps at scan_gate_10_276/B, at most 120 ps, met
    clock report: PASS, every section and limit at ss, tt and ff
    worst paths: ss setup worst +7.4 ps, s_axil_araddr[7] to u_control/s_axil_rdata[9]$_SDFFE_PP0P_
    worst paths: ff hold worst +8.4 ps, scan_in[15] to u_control/frame_length_q[2]$_SDFFE_PP0P_
    worst paths: PASS
    four-state: PASS (RTL, synthesized and final netlists)
    scan shift: 16 chains, longest 588 flops, 748 shifts of 10 ns
    scan shift: PASS
    views check: 31 sessions in 1653 s
    views check: PASS, every view read back clean

Every figure of the lane above equals V5's, and so does the default DRC
draw (49,564 stock markers in 20 rules). The read-back took 1,653 s
against V5's 1,144 s, with the DRC draws below running beside it. The
bench, with ``floor_after_loss``, passed on the RTL and on the
synthesized and final netlists (``gatesim``, 24 of 24), which V5 had not
run with that case.

=========================== ============ ============
stage                       seconds      threads
=========================== ============ ============
synthesis                   about 360    1
``4_1_cts``                 290          8
``4_2_repair``              298          8
``4_3_scan_enable``         223          8
``5_1_global_route``        912          8
``5_3_detail_route``        2,256        8
``5_4_eco``                 2,866        8
``5_5_trim``                369          8
``6_final``                 164          8
views                       1,286        3 sessions
sign-off command            about 1,180  8
=========================== ============ ============

Other DRC draws
---------------

The sign-off command checks DRC on 52 of the die's 256 windows, drawn by
``--seed``. ``signoff run signoff/demod_lane.toml --only drc --seed N -j 2``
ran on V7's GDS for seeds 1 to 11, two to five at a time, each with its own
``--out``:

======== ================== ======== ========
draw     stock markers      rules    seconds
======== ================== ======== ========
default  49,564             20       in ``make signoff``
seed 1   51,316             18       1,414
seed 2   52,313             19       1,374
seed 3   49,487             19       1,573
seed 4   49,136             19       1,693
seed 5   50,550             19       1,659
seed 6   50,560             19       1,623
seed 7   50,261             19       1,693
seed 8   52,819             18       1,692
seed 9   49,156             19       1,654
seed 10  50,616             18       1,687
seed 11  51,673             19       1,670
======== ================== ======== ========

Every draw passed with no marker beyond the rules that stock blocks break
too. The draws overlap: the positions of their clipped windows, read from
each draw's window files with KLayout by a scratch script that is not
kept, give 219 different windows of the 256 over the twelve draws. The
other 37 windows were not checked. The same seeds 1 and 2 had given the
same marker counts on V5's GDS.

``make views-check-broken`` then ran on V7's views and passed, since the
comparison failed on the one point that it moved::

    break: s_axis_tdata[0] rise setup to core_clk at point 2,3 moved from -184.64 to -204.64 ps
    views: FAIL, liberty func ss table: 1 of 35280 points optimistic against the flat lane by more than 1% or 0.5 ps, worst s_axis_tdata[0] rise setup to core_clk at 2,3 by 20.00 ps
    views-check-broken: PASS, the check failed on the moved point

Not run on V7: the mutant draws with other seeds, which ran on the same
RTL before (*Gossan-DEMOD lane verification*, section Coverage and
mutants).
