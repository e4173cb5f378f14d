E2 and E3: release 1.3, the spectrum inversion ECO
==================================================

Release 1.3 adds SPECTRUM_INVERT to the routed lane of release 1.2 as an
ECO (*Gossan-DEMOD lane specification*, sections "Spectrum inversion" and
"Release 1.3 ECO"). Both runs start from release 1.2's final database of
run R10, which a clean clone of commit 354b26f built. Release 1.2's
sources are unchanged since that commit, so the stamps of every release
stage matched and ``make`` rebuilt none of them. Run E2 is ``make signoff
RECORD=1 NUM_CORES=8`` on commit c97bd46 in the working checkout with a
copy of R10's build folder. Run E3 repeats the ECO stages and the ECO's
sign-off on commit 6daac11 in a clone, with the same copy of the release
and the patched synthesis of E2.

Run E2
------

Resynthesis of the patched RTL gave 91,953 cells (91,787 for release 1.2).
The netlist patch then read both netlists::

    netlist patch: 688 endpoints differ in structure
    netlist patch: 43 endpoints changed in function, 645 proved equal by z3
    netlist patch: changed by unit: u_control 3, u_sample_delay 40
    netlist patch: 11 flops, 253 gates and 54 endpoints written to build/eco/flow/eco_0_patch.tcl, 59 gate outputs of the release netlist reused

The functional stage added the 264 cells, removed 73 that drove nothing,
moved no cell of release 1.2, and routed the 447 changed nets without a
violation in 20 minutes. Before repair the lane missed setup by 591.6 ps
at SS: the select of the 40 conjugation muxes comes from the bit-34 stage
of ``u_sample_delay``, which sits with the other settings stages at the
east end (x = 293.8 um), 265 um from the muxes, and the synthesized
netlist drives its 63 loads with one INVx1 (1,433 ps of transition). The
copied read decode of ``u_control`` missed hold by 50.6 ps at SS and
63.1 ps at FF, since its hold buffers went with the replaced cones. The
release's repair stage then added 26 cells (five BUFx6f repeaters along
the select, four BUFx16f at its loads, 17 hold buffers) in one round and
found nothing in the second::

    eco: after, func ss setup worst 17.5 ps, TNS 0.0 ps, hold worst 38.5 ps, TNS 0.0 ps
    eco: after, func ff setup worst 342.1 ps, TNS 0.0 ps, hold worst 9.8 ps, TNS 0.0 ps

The trim measured the crossing offset at +14.8, +11.7 and +8.1 ps at SS,
TT and FF, changed 5 of the 7 ``cfg_clk`` delay buffers from LVT to SLVT
and measured -3.7, +1.4 and +3.7 ps. A rerun of the stage with a target of
1 ps failed as it should::

    Error: trim.tcl, 167 trim not kept: ss offset -3.7 ps, tt offset +1.4 ps, ff offset +3.7 ps

Release 1.2's sign-off passed again (28 checks, the figures of R10). The
ECO's sign-off failed on three items, and 26 checks passed::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: s_axil_araddr[2], s_axil_araddr[4], s_axil_araddr[5], s_axil_araddr[6], s_axil_araddr[7]
    fail listed: 1 frozen.except names that match no change: FILLER_*
    fail nets_rerouted: 580 (at most 500)

The patch names an input port as a leaf by the port, and the stage
connected the copied read decode to the port net, ahead of the port's
buffer. The stage now takes the net behind the buffer. Fill that is taken
out and put back does not count as a change for the frozen check, so its
exception went. The goal of 500 rerouted nets counted the nets of changed
pins only (487 in the two stages' lists), and the detailed router also
rips up and routes again the nets beside them. The goal is now 600, with
that in its derivation. The recipe of ``make signoff`` then stopped on an
unset list of background runs, which only ``RECORD=1`` leaves empty, so the
project checks did not run in E2. That is fixed too.

Run E3
------

E3 took the netlist patch of E2 unchanged (the same 11 flops, 253 gates
and 54 endpoints). With the read decode behind the port buffers, the
functional stage again added 264 cells, removed the same 73 and rerouted
447 nets without a violation (18 minutes). The lane before repair::

    eco: before, func ss setup worst -580.9 ps, TNS -21075.4 ps, hold worst -21.7 ps, TNS -21.7 ps
    eco: before, func ff setup worst 121.7 ps, TNS 0.0 ps, hold worst -49.2 ps, TNS -71.6 ps

The repair stage added 22 cells (five BUFx6f repeaters and four BUFx16f on
the conjugation select, 13 hold buffers) and resized one, and its second
round found nothing. The trim changed 4 delay buffers from LVT to SLVT::

    trim: offset +13.2 / +10.4 / +7.0 ps at SS / TT / FF before the trim
    trim: ss offset +13.2 ps before, -1.6 ps after
    trim: tt offset +10.4 ps before, +2.2 ps after
    trim: ff offset +7.0 ps before, +3.5 ps after

The ECO's sign-off passed::

    PASS  frozen       6 of 6 items passed, 186 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS demod_lane_invert: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path is now the copied read decode, from
``s_axil_araddr[5]`` to ``u_control/s_axil_rdata[0]`` (+13.5 ps in the
worst-paths report, +12.4 ps in sign-off), which the trim's earlier
``cfg_clk`` capture costs a few picoseconds. Hold at FF stays on the path
of release 1.2, ``scan_in[15]`` to an SI pin of ``u_control``.

The project's checks on the ECO'd lane (``make eco-checks``) passed but
one. The clock report passed at SS, TT and FF in both modes (crossing
offset within 15 ps, every tree pin under 90 ps, the ``scan_en`` tree
within its targets at 111.6 ps of transition), and so did the slice check
(3,672 sliced registers on their sites), the SLVT share (19.93%), the worst
paths, the four-state runs on the patched RTL, its synthesized netlist and
the final netlist, the scan shift through all 16 chains (longest 588
flops, 748 shifts) and the read-back of every view (every Liberty arc
within 0.01 ps of the flat lane). The floorplan check failed on the scan
chains::

    FAIL scan: 16 chains (core_clk 581 584 588, cfg_clk 88 flops each), one clock each
         chains on core_clk are unbalanced: 581 581 581 581 581 581 581 581 581 588 584 581 581 581 581 flops

Each new flop joined the chain of the register that it was placed beside,
and every settings stage of release 1.2 lies at the east end in the bands
of chains 9 and 10. Before that, the check failed on the routed chains of
both releases for another reason: hold repair strings up to eight buffers
into a scan path, and its walk stopped at eight. The walk now goes to 24.

The ECO's cells, marked red on the routed lane (``make eco``, E3):

.. image:: e3_eco_layout.png

The 182 cells of the conjugation lie at x = 10.4 to 31.3 um, between the
timing estimator's output word registers and the sample delay's input
registers. The register file's new logic and the bit-34 stages lie at the
east end, where release 1.2 placed every unit's settings stage.

Figures
-------

==================================== ================== ================== ==================
figure                               R10 (release 1.2)  E2                 E3 (release 1.3)
==================================== ================== ================== ==================
setup at SS, function (sign-off)     +23.6 ps           +19.5 ps           +12.4 ps
setup at TT, function (sign-off)     +255.9 ps          +251.2 ps          +247.4 ps
hold at FF (sign-off)                +9.7 ps            +10.6 ps           +10.6 ps
hold at TT (sign-off)                +24.4 ps           +21.4 ps           +21.4 ps
hold at SS (sign-off)                +39.3 ps           +38.5 ps           +38.5 ps
crossing offset before the trim      (no trim)          +14.8 / +11.7 /    +13.2 / +10.4 /
(SS / TT / FF)                                          +8.1 ps            +7.0 ps
crossing offset after the trim       +12.6 / +10.0 /    -3.7 / +1.4 /      -1.6 / +2.2 /
(SS / TT / FF)                       +6.7 ps            +3.7 ps            +3.5 ps
cells added, removed, moved          n/a                290, 73, 0         286, 73, 0
nets rerouted                        n/a                580                574
routed cells (flow)                  100,437            100,654            100,650
registers                            8,802              8,813              8,813
power at TT, workload                92.09 mW           92.20 mW           92.20 mW
static drop VDD / VSS                1.27% / 1.28%      1.27% / 1.28%      1.27% / 1.28%
wire length                          345,992 um         349,722 um         349,715 um
SLVT share                           19.90%             19.93%             19.93%
sign-off of the ECO'd lane           n/a                FAIL (3 items)     PASS (29 checks)
==================================== ================== ================== ==================

Run times at 8 threads in E3: functional stage 18 minutes, repair 21,
trim 5, final 2.

What failed or went unchecked
-----------------------------

- Neither run rebuilt release 1.2 from a clean checkout. R10 did that for
  the same release sources, and E2 and E3 started from its database. A
  clean-checkout run of ``make signoff`` that builds both releases has not
  been made.
- The functional stage's own failure paths (a moved kept cell, a gate
  with no placed neighbour, a flop in no chain) were not provoked on a
  broken input. The trim's was, with a target of 1 ps.
