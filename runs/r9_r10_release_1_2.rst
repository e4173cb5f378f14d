R9 and R10: release 1.2
=======================

Release 1.2 keeps the RTL, the constraints and the checks of release 1.1
and changes two flow stages. Global placement takes out the synthesis
buffers before it starts, and the tree stage trims the crossing offset by
changing the flavour of ``cfg_clk`` delay buffers. Run R9 judged both on a
copy of run R8's build up to global route. Run R10 is the release run,
``make signoff RECORD=1 NUM_CORES=8`` on a clean clone of commit 354b26f.

Cause
-----

CI took 28 to 31 minutes against its 20-minute aim, and global placement
took 21.6 of them at 8 threads in run R8. Record G1 traced the time to the
placer's first timing-driven pass, which takes apart the 5,905 buffers
that synthesis leaves and buffers every net again on one thread. The
stock flow runs ``remove_buffers`` ahead of timing-driven placement for
this reason. A trial of that in G1 was not taken, since it left ports
without a buffer and needed a full run to judge.

The crossing offset of run R8 ended at -14.3 ps at SS against the clock
report's 15 ps, because the delay loop of the tree stage works in steps of
about 25 ps and routing moved the offset by -6.9 ps after it (design
review R33).

R9: stage by stage on run R8's synthesis
----------------------------------------

R9 copied R8's build and reran stages 2_1 to 5_1 with the new scripts at
8 threads. Its first attempt, with a plain ``remove_buffers``, stopped in
the scan stitch::

    Error: scan_stitch.tcl, 474 the old net scan_out[0] still has other pins

Synthesis drives each of the 16 ``scan_out`` ports from one tie cell
through a buffer of its own. With the buffers gone, one net joined the tie
cell to all 16 ports. A probe session on the same database counted 38 output ports
sharing a net with another port and 34 driven straight by a tie cell. The
stage now keeps every buffer that has a port net on one of its pins (42 of
5,905), and the probe then counted none of either. ``remove_buffers``
takes instance names: given OpenSTA objects, it matched none and took out
every buffer, so the stage checks that exactly the port buffers are left.

======================================== ================= =================
figure (SS unless named)                 R8                R9
======================================== ================= =================
global placement, 8 threads              21 min 39 s       3 min 10 s
GPL-0106, second timing-driven pass      +29.5 ps          +4.3 ps
crossing offset once legal               -7.4 ps           -5.0 ps
crossing offset after the trim           (no trim)         +2.5 ps
setup after repair                       +6.0 ps           +7.3 ps
hold after repair, FF                    +20.6 ps          +20.6 ps
setup at global route                    -2.8 ps           +4.1 ps
hold at global route, FF                 +24.3 ps          +22.8 ps
global route overflow                    0                 0
cells after global route                 100,669           100,434
======================================== ================= =================

The placer's own slack estimate fell, but repair closed more than it lost,
and every figure at global route met or beat R8's within 1.5 ps of hold.
R9 was stopped there, and both changes went into commit 354b26f.

R10: release run from a clean clone
-----------------------------------

Run R10 cloned commit 354b26f into an empty folder, with the locked limits
beside it, and ran ``make signoff RECORD=1 NUM_CORES=8``. It took 134
minutes and exited 0. A CI run of the same commit shared the machine for
the first 13 minutes. Its stages up to global route repeated R9's figures
exactly. Detailed routing took 31 minutes (23 in R8).

Flow figures::

    synthesis: 91787 cells
    buffers: 5863 synthesis buffers taken out, 42 on port nets kept
    scan enable: 340 buffers over 8814 sinks
    crossing: core_clk tree 434.7 ps, cfg_clk tree 429.7 ps, offset -5.0 ps once legal
    crossing: core_clk tree 434.7 ps, cfg_clk tree 437.2 ps, offset +2.5 ps with cfg_clk_delay_06367 as BUFx4_ASAP7_75t_R
    clock: 1070 tree buffers
    timing: func ss setup worst 7.3 ps, TNS 0.0 ps, hold worst 40.7 ps, TNS 0.0 ps    (after repair)
    routing: global route overflow 0
    routing: 0 violations after detailed routing
    eco: before, 69 transition, 0 capacitance and 0 fanout violators
    eco: before, clock slew 108.6 ps at clkbuf_leaf_56_core_clk_regs/A, at most 90 ps
    eco: clkbuf_eco17226 takes 2 loads east of clknet_3_3_0_core_clk_regs at (203.9, 50.7)
    eco: 3 cells changed (3 added, 0 resized, 0 moved, 0 removed), 6 nets rerouted
    eco: nothing violated, 0 cells changed, 0 nets rerouted, build/flow/5_4_eco.odb kept    (round 2)
    timing: func ss setup worst 23.6 ps, TNS 0.0 ps, hold worst 39.3 ps, TNS 0.0 ps
    timing: func ff setup worst 342.0 ps, TNS 0.0 ps, hold worst 9.7 ps, TNS 0.0 ps
    timing: shift ss setup worst 5213.0 ps, TNS 0.0 ps, hold worst 39.3 ps, TNS 0.0 ps
    cells: 100437, 19984 SLVT (19.9%)

Unlike R8, the ECO stage had work. Two leaf buffer inputs of ``core_clk``
were over the 90 ps clock transition limit after routing, and the stage
moved two loads of their driver to a new tree buffer. It also cleared 69
transition violators with two repair buffers. The second round found
nothing.

Sign-off and the project checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 289 s
    PASS  clocks       16 of 16 items passed, 579 s
    PASS  ir           2 of 2 items passed, 885 s
    PASS  mutants      2 of 2 items passed, 1027 s
    SIGNOFF PASS demod_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check-floorplan: 8 passed, 0 failed
    slices: 3672 sliced registers, 0 off their sites, 0 not in the table
    vt: SLVT share 19.90%, limit 28%, met
    ss: limit crossing offset +12.6 ps, within +/-15 ps, met
    ss: limit scan enable slew worst 109.1 ps at u_farrow/product3_q\[183\]$_DFF_P_/SE, at most 120 ps, met
    clock report: PASS, every section and limit at ss, tt and ff
    worst paths: PASS
    four-state: PASS      (RTL, synthesized and final netlist)
    scan shift: 16 chains, longest 581 flops, 741 shifts of 10 ns
    views check: PASS, every view read back clean

Every Liberty arc at SS, TT and FF equals the flat lane within 0.01 ps.
The figures that R10 wrote are the new ``runs/signoff.csv``. R10 is
release 1.2.

.. image:: r10_routed.png

Crossing offset
---------------

The trim centred the offset on the placement estimate, and routing then
moved it by +10.1 ps at SS, the largest shift yet (R6 +8.6 ps, R8
-6.9 ps). The routed offset is +12.6 ps at SS, +10.0 ps at TT and
+6.7 ps at FF. Without the trim it would have been about 7.4 ps lower at
SS, so in this run the trim moved it towards the limit. The step figures
were measured on R8's routed lane by changing one delay buffer at a time
in an OpenROAD session with the extracted parasitics. That probe is not
part of the flow. The shifts after routing have both signs, so the fix is
a trim on the routed lane, which design review R37 keeps open.

Hold at FF
----------

Hold at FF fell from +15.7 to +9.7 ps on the same kind of path, from
``scan_in[15]`` at the west edge to an SI pin of ``u_control`` at the east
end, behind three BUFx12f repeaters over 321 um. The capture clock carries
the 50 ps late source latency of ``cfg_clk``. Hold at FF after repair was
+20.6 ps in both runs, so the loss came with routing and extraction,
11 ps in R10 against 5 ps in R8. The next four paths are +14.1 to +18.1 ps. A hold margin for this
one input in the ECO stage was not tried.

Worst paths
-----------

The five worst setup paths at SS again lie in the squarers of ``u_phase``
at 51% to 68% of the die length, between +23.6 and +26.8 ps
(``make worst-paths``)::

    setup ss 1: slack +23.6 ps, core_clk, logic depth 22, buffers and inverters 2, 817.0 ps from launch to capture pin
      start u_phase/u_square8_1/difference_low[3]$_DFF_P_/CLK at (177.7, 41.2) um, 56.7% of the die length
      end   u_phase/u_square8_1/product_q[74]$_DFF_P_/D at (180.5, 65.5) um, 57.6% of the die length
    hold ff 1: slack +9.7 ps, cfg_clk, logic depth 3, buffers and inverters 3, 89.5 ps from launch to capture pin
      start scan_in[15] at (0.1, 76.8) um, 0.0% of the die length
      end   u_control/threshold_q[2]$_SDFFE_PP1P_/SI at (298.3, 52.2) um, 95.2% of the die length

The report counts 235 drivers without parasitics (228 in R8). A session
on R8's final database listed them: the 18 unread AXI4-Lite inputs, the
103 dummy loads of the tree builder, 64 unused register file outputs and
43 inverters, all of which drive nothing. The 43 inverters sit on
settings bits that ``u_timing`` (34), ``u_frame_sync`` (8) and
``u_symbol_delay`` (1) do not read, and synthesis kept them because it
keeps the units' boundaries. They serve no function and are listed open
in the README.

Before and after
----------------

============================================ ================== ==================
figure                                       R8 (release 1.1)   R10 (release 1.2)
============================================ ================== ==================
setup, SS (sign-off)                         +18.6 ps           +23.6 ps
hold, FF (sign-off)                          +15.7 ps           +9.7 ps
hold, TT (sign-off)                          +27.6 ps           +24.4 ps
hold, SS (sign-off)                          +41.4 ps           +39.3 ps
setup in scan shift, SS                      +5,213.7 ps        +5,213.0 ps
port skew, ``core_clk`` (sign-off, SS)       31.2 ps            26.9 ps (limit 45.45)
clock slew at register pins, TT              41.5 ps            32.1 ps (limit 60)
worst clock tree pin slew, SS                76.0 ps            75.6 ps (limit 90)
crossing offset, SS / TT / FF                -14.3 / -10.5 /    +12.6 / +10.0 /
                                             -10.3 ps           +6.7 ps
``scan_en`` tree buffers                     342                340
``scan_en`` insertion, SS                    258.0 to 382.6 ps  260.3 to 374.4 ps
``scan_en`` worst transition, SS             110.8 ps           109.1 ps (limit 120)
``scan_en`` setup, SS / hold, FF             +5,299 / +87.8 ps  +5,262.8 / +77.8 ps
static drop, VDD / VSS                       1.27% / 1.25%      1.27% / 1.28%
power, TT, workload                          92.11 mW           92.09 mW
wire length                                  348,859 um         345,992 um
cells routed (flow)                          100,669            100,437
sign-off cell area                           13,016 um2         13,000 um2
SLVT share                                   19.91%             19.90%
global placement, 8 threads                  21.6 minutes       3.2 minutes
run time of ``make signoff``                 117 minutes        134 minutes
CI on a clean clone                          1,737 s            771 s
============================================ ================== ==================

Setup at SS gained 5 ps and the port and clock skews fell, while hold at
FF lost 6 ps on one input path. The CI figure is that of commit 354b26f,
run on a clean clone with an empty HOME while R10 used 8 of the 15 cores.

Not checked
-----------

The DRC deck ran on the default draw of 52 of the 256 windows only, and
the 49,421 markers in rules that stock blocks also break are not judged.
``make check-broken-final`` caught six of its seven cases on R10's final
database. Its clock slew break no longer broke the limit there, and a
later commit changed the break to the widest ``core_clk`` tree net, which
was then caught (*Gossan-DEMOD lane verification*, "Own checks"). The
mutants ran on the default draw only. The trim's step
figures come from R8's lane and were not measured again on R10's.
