R7 and R8: release 1.1
======================

Release 1.1 keeps the RTL of release 1.0 and changes the flow, the
constraints and the checks: a designed buffer tree for ``scan_en``, timed
in scan shift instead of held at 1, clock roots built as trunks with no
resizer buffer in either tree, Liberty views that carry the lane's own
derated timing, and a report of the worst paths. Run R7 built these
changes stage by stage on the placed database of run R6. Run R8 is the
release run: ``make signoff RECORD=1 NUM_CORES=8`` on a clean clone.

R7: one name for a wire and a cell
----------------------------------

R7 reran stages 3_1 to 6_final with the scripts of commit f9baf7b on a
copy of run R6's build, at eight threads, and then the views, sign-off and
the project's checks with the scripts of the commits that followed, up to
the Liberty views and the worst path report. The layout closed as well as
R6 did: setup +18.6 ps at SS and hold +15.6 ps at FF in the flow, no global route overflow, no
detailed route violation, and an ECO stage with nothing to repair. Shift
mode, now with ``scan_en`` timed, gave +5,213.7 ps of setup at SS and
+12.9 ps of hold at FF. The new Liberty views agreed with the flat lane
within 0.01 ps at every arc and corner, and the clock report found no
resizer buffer in either tree.

Sign-off still failed. Its equivalence, RTL, structure, crossing, power,
drop and gate-level simulation checks could not read the final netlist,
and its parasitics check reported warnings on the SPEF. The project's
scan shift and final four-state runs did not compile the netlist, and the
clock report's scan enable section, the worst path report and the views
read-back all stopped on SPEF warnings. The record check failed too, as
expected after the timing changes (exceptions 1 against 2, and 44,704
timed endpoints against 35,890).

The scan enable tree stage named each buffer's output net after the
buffer itself (``scan_en_1_7`` for both, for example). OpenROAD keeps
instances and nets apart, but a Verilog module cannot declare a wire and
a cell of one name, so every reader of ``6_final.v`` stopped on the 342
tree buffers, and the SPEF's name map no longer matched the netlist. The
stage now names each net after its buffer with the suffix ``_net``.

The tree was measured on R7's layout with the nets renamed and the
parasitics extracted again. Every figure met its limit:

===================================== ============= ============= =============
figure                                SS            TT            FF
===================================== ============= ============= =============
insertion, first to last SE pin (ps)  258.0 - 382.6 200.1 - 298.8 165.8 - 252.2
target, minimum insertion (ps)        170           150           130
worst transition (ps)                 110.8         not read      not read
hold slack, core_clk / cfg_clk (ps)   134.2 / 188.4 104.3 / 132.1 87.8 / 100.7
===================================== ============= ============= =============

Setup of ``scan_en`` against the 4.0 ns budget was 5,300 to 5,600 ps.
The R7 build was then left, and the release run starts from a clean clone
with the fix in place.

R8: release run from a clean clone
----------------------------------

Run R8 cloned commit b96cd8a into an empty folder, with the locked limits
beside it, and ran ``make signoff RECORD=1 NUM_CORES=8`` there. It took 117
minutes from synthesis to the last project check, with a CI run and the
probes below sharing the machine, and exited 0.

Flow figures::

    synthesis: 91787 cells
    scan enable: level 1, 298 BUFx6f_ASAP7_75t_L ... trunk, 4 BUFx16f_ASAP7_75t_L
    scan enable: 342 buffers over 8814 sinks
    scan enable: 8814 sinks, insertion 181.6 ps earliest ..., 403.6 ps latest ...
    clock: 6 resizer buffers taken out of the trees
    clock: core_clk trunk of 2 buffers on clknet_core_clk_root
    clock: cfg_clk trunk of 4 buffers on clknet_cfg_clk_root
    crossing: core_clk tree 435.4 ps, cfg_clk tree 433.5 ps, offset -1.9 ps after 7 root buffers
    crossing: core_clk tree 435.4 ps, cfg_clk tree 428.0 ps, offset -7.4 ps once legal
    clock: 1068 tree buffers
    timing: func ss setup worst 6.0 ps, TNS 0.0 ps, hold worst 47.8 ps, TNS 0.0 ps    (after repair)
    routing: global route overflow 0
    routing: 0 violations after detailed routing
    runtime: 5_3_detail_route took 1399 s
    eco: nothing violated, 0 cells changed, 0 nets rerouted, build/flow/5_3_detail_route.odb kept
    timing: func ss setup worst 18.6 ps, TNS 0.0 ps, hold worst 41.4 ps, TNS 0.0 ps
    timing: func ff setup worst 311.7 ps, TNS 0.0 ps, hold worst 15.6 ps, TNS 0.0 ps
    timing: shift ss setup worst 5213.7 ps, TNS 0.0 ps, hold worst 41.4 ps, TNS 0.0 ps
    timing: shift ff setup worst 5539.0 ps, TNS 0.0 ps, hold worst 15.6 ps, TNS 0.0 ps
    cells: 100669, 20046 SLVT (19.9%)

Sign-off and the project checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 237 s
    PASS  clocks       16 of 16 items passed, 571 s
    PASS  ir           2 of 2 items passed, 854 s
    SIGNOFF PASS demod_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check-floorplan: 8 passed, 0 failed
    slices: 3672 sliced registers, 0 off their sites, 0 not in the table
    vt: SLVT share 19.91%, limit 28%, met
    ss: limit crossing offset -14.3 ps, within +/-15 ps, met
    ss: limit scan enable insertion earliest 258.0 ps, at least 170 ps, met
    ss: limit scan enable slew worst 110.8 ps at u_phase/u_unit_control/u_clock_gate/u_icg/SE, at most 120 ps, met
    clock report: PASS, every section and limit at ss, tt and ff
    worst paths: PASS
    four-state: PASS      (RTL, synthesized and final netlist)
    scan shift: 16 chains, longest 581 flops, 741 shifts of 10 ns
    views: liberty ss: late  m_axis outputs    78 arcs, worst view   705.6 ps, flat   705.6 ps, view minus flat   -0.00 to   +0.00 ps
    views check: PASS, every view read back clean

Every Liberty arc at SS, TT and FF equals the flat lane within 0.01 ps,
and the clock tree path arcs lie within 0.7 ps of the flat insertion. In
scan shift ``scan_en`` has 5,299 ps of setup slack at SS and 87.8 ps of
hold slack at FF, against a ``core_clk`` register. The figures that R8
wrote are the new ``runs/signoff.csv``. Its function-mode flow figures,
its ECO report and its clock figures equal those of R7. Hold at FF does
not: R8 reads +15.7 ps in sign-off and +15.6 ps in shift mode in the
flow, where R7 read +13.0 ps in sign-off (on a SPEF that did not match
its netlist) and +12.9 ps in shift mode in the flow. The cause of the
shift-mode difference was not traced. R8 is release 1.1.

The broken-input cases of ``make check-broken-final``, with two new
cases for the clock roots and the ``scan_en`` tree, were run on R8's
final database from a later commit and all seven were caught.

.. image:: r8_routed.png

Worst paths
-----------

The five worst setup paths at SS in function mode all lie in the
eighth-power squarers of ``u_phase``, at 57% to 69% of the die length,
in the 45% to 72% band of the power stage. Four start at one operand bit
(``make worst-paths``, ``reports/6_final_worst_paths.rpt``)::

    setup ss 1: slack +18.6 ps, core_clk, logic depth 22, buffers and inverters 2, 816.4 ps from launch to capture pin
      start u_phase/u_square8_0/operand_q[57]$_DFF_P_/CLK at (177.8, 34.2) um, 56.8% of the die length
      end   u_phase/u_square8_0/product_q[71]$_DFF_P_/D at (180.5, 26.0) um, 57.6% of the die length
      stage 1 u_phase/u_square8_0/place2556 (BUFx10_ASAP7_75t_L, LVT), 76.7 ps: cell 35.7 ps, wire 41.0 ps over 34.0 um, fanout 23
      stage 2 u_phase/u_square8_0/operand_q[57]$_DFF_P_ (SDFHx1_ASAP7_75t_L, LVT), 69.2 ps: cell 69.1 ps, wire 0.1 ps over 0.7 um, fanout 2
      stage 3 u_phase/u_square8_0/_5011_ (MAJx2_ASAP7_75t_R, RVT), 60.2 ps: cell 59.9 ps, wire 0.3 ps over 1.3 um, fanout 2

=== ====== ============================================ ============================= ===== ===============
#   slack  start                                        end                           depth x span (um)
=== ====== ============================================ ============================= ===== ===============
1   +18.6  ``u_square8_0/operand_q[57]``                ``u_square8_0/product_q[71]`` 22    177.8 to 209.5
2   +18.7  ``u_square8_0/operand_q[57]``                ``u_square8_0/product_q[74]`` 22    177.8 to 209.5
3   +19.1  ``u_square8_0/operand_q[57]``                ``u_square8_0/product_q[99]`` 23    177.8 to 215.4
4   +21.0  ``u_square8_0/operand_q[57]``                ``u_square8_0/product_q[65]`` 20    177.8 to 211.9
5   +21.9  ``u_square8_1/operand_q[55]``                ``u_square8_1/product_q[74]`` 21    177.8 to 201.3
=== ====== ============================================ ============================= ===== ===============

Every slowest stage of the first four is the same: the placement buffer
``place2556`` drives the 23 partial-product gates of ``operand_q[57]``
over 34 to 45 um (about 77 ps, 41 ps of it wire), the launching scan
flop takes 69 ps, and the slowest logic cell is an RVT majority or
inverter cell of 54 to 60 ps.

The five worst hold paths at FF are +14.9 ps (sign-off reads +15.7 ps on
the same path) from ``scan_in[15]`` across
the die to the SI pin of ``u_control/threshold_q[1]`` (three BUFx12f
repeaters, 324.5 um of wire), +19.3 ps from ``u_control/threshold_q[3]``
to the core-side settings copy, two of +19.4 ps from the ``u_timing``
input words to ``u_sample_delay/in_data_q``, and +19.5 ps from the read
data register of ``u_ram_odd`` to ``u_strobe/word_data_q[78]``. The
first lies at both ends of the die, since ``scan_in[15]`` enters at the
west edge and chain 15 is the ``cfg_clk`` chain at the east end. The
others span at most 40 um.

What would be tried next on the worst setup path was measured on R8's
final database in an OpenROAD session at SS with its SPEF, by swapping
cells on the path to the next faster flavour one at a time, in path
order, and reading the slack again. This trial is not part of the flow.

================================================== ====================
change on the path                                 endpoint slack
================================================== ====================
none                                               +18.6 ps
launching flop ``operand_q[57]`` LVT to SLVT       +33.0 ps
``place2556`` LVT to SLVT                          +34.4 ps
the three RVT logic cells to LVT                   +37.8 ps
capturing flop ``product_q[71]`` LVT to SLVT       +46.4 ps
================================================== ====================

Fifteen of the 22 logic cells are already SLVT, so flavour swaps in the
logic gain little. After all seven swaps the lane's worst setup slack is
+21.9 ps, on ``u_square8_1``, because the squarers hold most of the tight
endpoints: 9 endpoints lie under 30 ps, 7 of them in ``u_square8_0`` and
``u_square8_1``, and 29 under 40 ps. The clocks of the two flops are 1.6
ps apart, the capturing flop has +272 ps on the paths that it launches,
and the launching flop +368 ps on the paths into it, so both ends have
room for useful skew. The next steps would be, in order: split the 23
loads of each high-fanout operand bit between two copies of its register
placed beside the partial-product columns, which removes most of the
41 ps of wire; swap the squarers' operand and product registers to SLVT
(about 23 ps on the worst endpoint, well within the 28% share, which
stands at 19.91%); and delay the product registers'
leaf clocks by about 20 ps. Each would be judged on the routed database
by the ECO stage before a rebuild.

Before and after
----------------

============================================ ================== ==================
figure                                       R6 (release 1.0)   R8 (release 1.1)
============================================ ================== ==================
setup, SS (sign-off)                         +18.9 ps           +18.6 ps
hold, FF (sign-off)                          +14.4 ps           +15.7 ps
hold, TT (sign-off)                          +23.7 ps           +27.6 ps
port skew, ``core_clk`` (sign-off)           29.7 ps            31.2 ps (limit 45.45)
clock slew at register pins, TT              57.0 ps            41.5 ps (limit 60)
worst clock tree pin slew, SS                75.8 ps            76.0 ps (limit 90)
crossing offset, SS                          -3.4 ps            -14.3 ps (limit +/-15)
resizer buffers in the clock trees           6                  0
tree buffers (tree stage)                    1,037              1,068
``scan_en`` distribution                     673 repair buffers 342 tree buffers
``scan_en`` last SE pin, SS                  3,924 ps           382.6 ps
``scan_en`` timed in scan shift              no                 setup +5,299 ps,
                                                                hold +87.8 ps (FF)
unconstrained endpoints in shift (OpenSTA)   14,915             0
timed endpoints (sign-off)                   35,890             44,704
exceptions counted by sign-off               2                  1
Liberty views, most optimistic arc, SS       69.6 ps            0.00 ps
Liberty supply pins and area                 signal pins,       supply pins,
                                             14,176.0 um2       24,523.56 um2
static drop, VDD / VSS                       1.27% / 1.25%      1.27% / 1.25%
power, TT, workload                          92.09 mW           92.11 mW
wire length                                  346,225 um         348,859 um
cells routed (flow)                          101,020            100,669
SLVT share                                   19.80%             19.91%
run time of ``make signoff``                 111 minutes        117 minutes
============================================ ================== ==================

The register clock pins' slew at TT fell by 15.5 ps, since the trunks
took the long root wires off the builder's upper buffers. The crossing
offset moved from -3.4 to -14.3 ps. The tree stage balanced it to -7.4 ps
on the placement estimate, and routing added -6.9 ps, so it passes the
clock report's limit by 0.7 ps (design review R33). The sign-off cell area
fell from 13,164 to 13,016 um2 with the repair chain of ``scan_en``
replaced by the tree.

Not checked
-----------

The DRC deck ran on the default draw of 52 of the 256 windows only, and
the 49,121 markers in rules that stock blocks also break are not judged.
The ``scan_en`` tree is not read in function mode, where it is held at
0. The Liberty views were
read only by OpenSTA, at the specification's driver and loads. The
flavour swaps above are a trial on one path and were not routed.
