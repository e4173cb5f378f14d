Gossan-DEMOD lane integration notes
===================================

``demod_lane`` is a hard macro of 313.200 x 78.300 um that demodulates one
lane of the receiver: samples from the channelizer come in on the west
edge, and soft symbols for the LDPC decoder and the AXI4-Lite slave leave
on the east edge. The receiver uses four copies of it, one for each
carrier and polarization, stacked north to south. These notes tell you how
to place the lanes, feed them power and clocks, reset and test them, and
what the hand-off views contain. Ports and registers are tabulated in
*Gossan-DEMOD lane interface*, and the function is specified in
*Gossan-DEMOD lane specification*. The floorplan, power grid, clock trees
and scan chains inside the lane are derived in *Gossan-DEMOD lane
specification*, section "Floorplan and clocking", and these notes do not
repeat them.

These notes describe release 2.0, the lane that you integrate. Every
figure comes from run V1 unless another run is named. Run V1 built
release 2.0 from a clean checkout of commit 83d9e38 with ``make signoff
RECORD=1 NUM_CORES=8``, which runs the flow to the hand-off views, then
the sign-off command and the project's own checks. Each figure that the
views give is printed again by ``make views-check`` (see `Views read
back`_), so you can take the same figures from a later build with that
one command.

Release 2.0
-----------

Release 2.0 has the function and the registers of release 1.3,
SPECTRUM_INVERT included, and was implemented again from the RTL to draw
less power at the same clock. Its ports, pin shapes, pin order and
outline are those of release 1.3. The sign-off configuration checks them
in a frozen table against release 1.3's final database, so release 2.0
takes the place of release 1.3 in all four lane positions with no change
to your floorplan, pin routing or supply straps. Its views are in
``build/flow/``, where release 1.3's were in ``build/eco/flow/``.

Everything behind the pins was built again, so replace every view of
release 1.3 with release 2.0's:

- The lane was synthesized, placed and routed again with new clock trees,
  and every timing arc has changed. The Liberty views come from the same
  writer as release 1.3's, for function and scan shift modes at SS, TT
  and FF (see `Port timing`_ and `Views`_).
- The power and the static drop are new (see `Power`_).
- Each clock pin of the two sample-delay register files has a clock gate
  of its own, so that a file is clocked only in the cycles in which it is
  written or read. Below the unit gates, 21 more gates stop the clock of
  register groups that seldom change, and the ``scan_en`` tree reaches the
  test enable of every gate.
- Every link of a scan chain passes an AND2 gate whose other input is
  ``scan_en``. The chains were stitched again on the new placement, so
  their lengths, first and last flops and inversion have changed, and
  test patterns of release 1.3 do not fit release 2.0 (see `Scan`_).
- The crossing offset between the two clock trees is trimmed on the
  routed lane at SS, TT and FF by a stage of the flow (see `Clocks`_).

=================================== ===================== ======================
figure                              release 1.3 (run E6)  release 2.0 (run V1)
=================================== ===================== ======================
power at TT, workload run           92.20 mW              (V1)
static drop on VDD                  1.27%                 (V1)
static drop on VSS                  1.28%                 (V1)
setup slack at SS, function         8.7 ps                (V1)
hold slack at FF                    3.3 ps                (V1)
scan flops                          8,813                 8,902
``core_clk`` chains                 10 of 582 flops and   9 of 588 flops and
                                    5 of 581              6 of 587
``cfg_clk`` chain                   88 flops              88 flops
clock gates                         12                    (V1)
routed cells                        100,664               (V1)
=================================== ===================== ======================

Placement
---------

Outline
~~~~~~~

================================ ============================================
item                             run V1
================================ ============================================
die                              313.200 x 78.300 um, aspect 4.0000
core                             304.560 x 76.140 um, from (4.320, 1.080) um
rows                             282 rows of 0.27 um
margins                          1.080 um north and south, 4.320 um east and
                                 west
signal pins                      101 on the west edge, 154 on the east edge,
                                 all on (V1), none on the north or south edge
supply pins                      (V1) VDD and (V1) VSS stripes on M9
================================ ============================================

Positions and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~

The four lanes (two carriers, two polarizations) are identical, so the
chip decides which lane takes which position through the channelizer's
and the decoder's wiring. Place them in one column, north to south, each
lane's south edge on the north edge of the lane below. The column is
313.200 x 313.200 um.

The two positions of the second carrier receive the spectrum inverted,
and your software must write SPECTRUM_INVERT = 1 in those two lanes and 0
in the other two before each start. The lane cannot tell: with the wrong
setting it still locks and counts markers, but every data symbol reaches
the decoder mirrored (*Gossan-DEMOD lane specification*, section
"Spectrum inversion"). A driver that must also serve release 1.2 can read
0x30 first, which gives SLVERR on release 1.2 and OKAY on releases 1.3
and 2.0.

Use R0 or MX for every lane. Both keep the sample input and the clocks on
the west edge, the symbol output and AXI4-Lite on the east edge, and the
M9 supply stripes on the same x positions, so the stripes line up through
the column. MX mirrors the order of the pins along each edge. R0 in every
position is the simplest choice, because the channelizer then meets the
same pin pattern every 78.300 um.

=========== ==================================================================
orientation effect
=========== ==================================================================
R0          reference placement
MX          pins stay on their edges in mirrored order, stripes stay in line
MY, R180    west and east pins change sides, against the data flow, and the
            VDD and VSS stripes move (V1) and (V1) um off the R0
            stripes, so they no longer line up with the other lanes
=========== ==================================================================

The core has an even number of rows (282), so the same rail runs along
both long edges of the core. In run V1 that rail is VSS at the south and
at the north edge. In R0 and in MX, a lane's edge rail therefore faces a
VSS rail of its neighbour, and no VDD rail ever meets a VSS rail across an
abutment.

Edges
~~~~~

The LEF blocks every layer from M1 to M9 over the full width from
y = (V1) to (V1) um. Between two lanes abutted in R0 this leaves a band of
(V1) um ((V1) um of the lower lane and (V1) um of the upper one) with no
lane geometry in it.

====== ====================================== =====================================
edge   what is on it                          what may sit next to it
====== ====================================== =====================================
north  no pins, VSS rail inside the margin    another lane, abutted, or any block
                                              that keeps its own spacing to the
                                              obstruction at y = (V1) um
south  no pins, VSS rail inside the margin    as north, with the obstruction from
                                              y = (V1) um
west   sample input, ``core_clk``,            the channelizer, abutted, with its
       ``cfg_clk``, ``core_rst_n``,           outputs on the lane's pin tracks
       ``scan_en``, ``scan_in``
east   symbol output, AXI4-Lite,              the decoder and the AXI4-Lite
       ``cfg_rst_n``, ``scan_out``            fabric
====== ====================================== =====================================

Power
-----

The lane takes power only through its M9 stripes, which run north to
south across the block.

====== ======= ========= ========= =============== =======================
net    stripes width     pitch     first stripe    extent
====== ======= ========= ========= =============== =======================
VDD    (V1)    (V1) um   (V1) um   x = (V1) um     y = (V1) to (V1) um
VSS    (V1)    (V1) um   (V1) um   x = (V1) um     y = (V1) to (V1) um
====== ======= ========= ========= =============== =======================

Run your M9 straps north to south on exactly these x positions over the
whole column, so that each strap lands on one stripe of every lane. The
stripes of two abutted lanes end (V1) um apart, and your strap bridges
that gap. M8 and M9 are obstructed everywhere else, so the stripes are the
only way in.

The static drop was computed by sign-off at TT (0.7 V) with the workload
run's activity and ideal supplies at the stripes. It is (V1)% on VDD
((V1) mV), at (V1), and (V1)% on VSS ((V1) mV), at (V1), against the
specification's 2% per rail. The lane's drop adds to the drop in your
mesh, so the lane uses (V1)% of the 2% on VDD and (V1)% on VSS. Your mesh
may drop at most (V1)% ((V1) mV) on VDD and (V1)% ((V1) mV) on VSS between
the bumps and the lane's stripes. The lane draws (V1) mW at TT on the
workload run, about (V1) mA.

The drop counts each register file at the power of its Liberty plus the
specification's 3 mW, so the drop and the power are estimates. The grid
behind the stripes and its drop budget are derived in *Gossan-DEMOD lane
specification*, section "Floorplan and clocking".

Clocks
------

``core_clk`` (909 ps) enters on (V1) at y = (V1) um of the west edge and
``cfg_clk`` (1818 ps) at y = (V1) um. ``cfg_clk`` is ``core_clk`` divided
by two outside the lane. Your divider must deliver it at the lane's pin 0
to 50 ps after ``core_clk``, because every constraint mode of the lane
times the transfers between the two clocks across exactly that window.
The flow trims the ``cfg_clk`` delay buffers on the routed lane, and in
run V1 the two trees then reach their crossing registers with ``cfg_clk``
(V1) to (V1) ps after ``core_clk`` at SS, (V1) to (V1) ps at TT and (V1)
to (V1) ps at FF.

The ``core_clk`` pin loads its driver with (V1) fF, and ``cfg_clk`` with
(V1) fF (SS Liberty view). With the specification's ``BUFx2_ASAP7_75t_L``
at the pin, the driver adds (V1) to (V1) ps on ``core_clk`` at SS, early
and late (flat timing of the views read-back).

Insertion delay
~~~~~~~~~~~~~~~

For your clock balancing, the insertion delay runs from each clock pin to
every register and register-file clock pin in function mode (project
clock report with extracted parasitics). Each pin's arrival is taken
midway between its early and late arrival with 5% on-chip variation. The
figures count from the port, so the driver delay above is included.

====== ========== ============== ============== ============ ==============
corner clock      min (ps)       mean (ps)      max (ps)     clock pins
====== ========== ============== ============== ============ ==============
SS     core_clk   (V1)           (V1)           (V1)         (V1)
SS     cfg_clk    (V1)           (V1)           (V1)         (V1)
TT     core_clk   (V1)           (V1)           (V1)         (V1)
TT     cfg_clk    (V1)           (V1)           (V1)         (V1)
FF     core_clk   (V1)           (V1)           (V1)         (V1)
FF     cfg_clk    (V1)           (V1)           (V1)         (V1)
====== ========== ============== ============== ============ ==============

With the early and late arrivals kept apart, the rising edge reaches the
registers (V1) to (V1) ps after the pin on ``core_clk`` and (V1) to (V1)
ps on ``cfg_clk`` at SS, with the specification's driver's transition at
the pin (flat timing of the views read-back). The Liberty views carry
each tree as clock tree path arcs indexed by the transition at the clock
pin, within (V1) ps of these figures.

Clock transition
~~~~~~~~~~~~~~~~

The lane's constraints limit the transition on every clock path to 90 ps
at SS, in both modes. The specification derives this limit in its section
"Floorplan and clocking" from sign-off's 60 ps at the register clock pins
at TT and from a tenth of the ``core_clk`` period. The trees are built to
meet it at SS. Drive both clock pins so that the transition at the pin
stays within it.

In the final layout of run V1 the worst pin of either tree reads (V1) ps
at SS and (V1) ps at TT, and (V1) pins are over the limit at any corner
in either mode (project clock report).

Scan shift
~~~~~~~~~~

In scan shift both clocks run at 100 MHz (10 ns), and every port budget
is 40% of the period. The shift constraints time ``scan_en`` as an input
instead of holding it at 1, so both clocks pass the clock gates, and the SI
and D paths of every scan flop are timed at 10 ns. The section `Scan`_
gives the ``scan_en`` budget and tree.

Resets
------

Both resets are active low and synchronous to their own clock. Your reset
controller must synchronize them.

============== ============= ================================================
reset          minimum       what it does alone
============== ============= ================================================
``core_rst_n`` 18 core_clk   drops the sample stream, clears every valid bit,
               cycles        the estimators, the counters and STATUS, and
                             holds ``m_axis_tvalid`` low. The register file
                             and the AXI4-Lite slave keep running. When it
                             ends with ENABLE set, the lane starts and takes
                             its first sample 22 edges after ``core_rst_n``
                             is first sampled high.
``cfg_rst_n``  3 cfg_clk     returns the register file to its reset values
               cycles        and resets the AXI4-Lite slave. ENABLE is then
                             0, so the core stops once the cleared enable
                             reaches it. The core keeps running until then.
============== ============= ================================================

You may assert the resets in any order or together, and release them in
any order. At power-up, hold both for at least their minimum lengths. The
lane then stays stopped until software writes ENABLE = 1.

No port accepts a transfer while the logic behind it is in reset. The
AXI4-Lite READY and VALID outputs are low from the second ``cfg_clk`` edge
after ``cfg_rst_n`` is first sampled low until the second edge after it is
first sampled high. READY can still be high in the first two cycles of a
configuration reset, so your fabric must not start an access while it
asserts the reset. Samples presented in the first cycles of a core reset
may be accepted, and the reset then discards them. The budget of each
reset input is 40% of its clock period.

Port timing
-----------

Every budget below counts from the mean clock arrival at the lane's own
registers. The lane assumes that your clock reaches the registers of the
channelizer, the decoder and the fabric at the same time as its own port
registers (mean insertion (V1) ps on ``core_clk`` at SS).

================== ========= ============ ================================================
interface          clock     budget       what the neighbour must meet
================== ========= ============ ================================================
``s_axis_*``       core_clk  364 ps in    the channelizer's clock-to-output and wire
                                          delay within 364 ps of its clock edge
``m_axis_*``       core_clk  410 ps out   the decoder's wire delay and setup within
                                          410 ps before its next clock edge
``s_axil_*`` in    cfg_clk   1.0 ns in    the fabric's outputs valid within 1.0 ns of
                                          its ``cfg_clk`` edge
``s_axil_*`` out   cfg_clk   1.0 ns out   the fabric's wire delay and setup within
                                          1.0 ns
``core_rst_n``     core_clk  364 ps in    40% of the period
``cfg_rst_n``      cfg_clk   727 ps in    40% of the period
``scan_in``        own chain 40% in,      0 to 14 on core_clk, 15 on cfg_clk, in
                             45% out      function mode
``scan_en``        both      4.0 ns in    scan shift only, 40% of the 10 ns period
                                          against each clock, held at 0 in function
================== ========= ============ ================================================

The lane's own budgets assume ``BUFx2_ASAP7_75t_L`` driving every input,
4 fF on every output and 8 fF on the AXI4-Lite outputs, which go further.
The Liberty views do not depend on these assumptions. You can time the
lane with any driver and load in the ranges below.

Every input goes first to a flip-flop, through hold buffers where the lane
needs them. Every output comes straight from a flip-flop through one
inverter or buffer, because the kit's scan flop has only an inverted
output. This holds for ``m_axis_*``, every ``s_axil_*`` output and
``scan_out``, so no path runs from an input port to an output port.

The Liberty views give setup and hold at the inputs, and clock-to-output
delay and output transition at the outputs, counted from the clock at the
lane's pin. Every arc already carries the lane's 5% on-chip variation (10%
on the register files), so your derates must not be applied to it again:
set ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on the
``demod_lane`` library cell. Each output has a late clock-to-output arc and
an early arc for each edge, and your timer takes the late one for setup
and the early one for hold. Clock uncertainty and the arrival of your
clocks at the pins are not in the arcs.

Every arc is a table, and each of its points is the lane's own flat
figure (``6_final.odb`` with ``6_final.spef``, that corner's libraries,
the mode's constraints as sign-off reads them with their derates, source
latency 0 and no clock uncertainty) with that transition set at the port by
``set_input_transition``, or that load set by ``set_load``, and every
other port at the specification's driver or load. Your timer therefore
reads the lane's own figure at every point and interpolates between
points.

================== =============================== ===============================
arc                first index                     second index
================== =============================== ===============================
setup, hold        transition at the clock pin     transition at the data pin
clock-to-output    transition at the clock pin     load on the output
output transition  transition at the clock pin     load on the output
clock tree         transition at the clock pin
================== =============================== ===============================

The clock pin's transition is an index because it moves the arcs far more
than the 1% or 0.5 ps that the read-back allows. Over the range below, it
moves them by up to the following figures against their value at the
specification's driver (both modes):

====== ========== ========== ========== ========== ================================
corner setup (ps) hold (ps)  late (ps)  early (ps) largest move
====== ========== ========== ========== ========== ================================
SS     (V1)       (V1)       (V1)       (V1)       (V1)
TT     (V1)       (V1)       (V1)       (V1)       (V1)
FF     (V1)       (V1)       (V1)       (V1)       (V1)
====== ========== ========== ========== ========== ================================

The move comes from the clock trees' first stages, whose delay follows the
transition at the pin, and it reaches every register of that clock.

Index ranges
~~~~~~~~~~~~

The ranges are derived per corner from the kit's own buffers, the 36
``BUFx*`` cells of the corner's LVT, RVT and SLVT libraries, each timed
by the flat lane at every input pin with its real pin wire. The wires
outside the lane are taken at the kit's signal wire capacitance,
0.1733 fF/um:

* The channelizer abuts the west edge, so a sample input (``s_axis_*``)
  gets a driver 10 um away (1.73 fF).
* Every other input comes from the chip: the AXI4-Lite fabric, the reset
  controller and the test controller. Its driver is taken at the far end
  of the four-lane stack, 4 x 78.3 = 313.2 um away (54.28 fF).
* Each range runs from the fastest buffer at the pin alone to the slowest
  buffer with the interface's wire. The far range ends at the kit's
  ``default_max_transition`` of 320 ps, because a slower input breaks
  the limit of the lane's own input cells and your chip must buffer the
  wire.
* The clock range runs from the fastest buffer at the pin alone to the
  lane's clock transition limit of 90 ps (see `Clock transition`_), at
  every corner, so that any tree that meets the limit is inside it.
* The load range runs from the smallest buffer input alone to the far
  wire with the largest buffer input, and holds 4 fF and 8 fF.

====== ============== ================ ================= ============= =============
corner edge           ``s_axis_*``     other inputs      clock pins    loads
                      (ps)             (ps)              (ps)          (fF)
====== ============== ================ ================= ============= =============
SS     rise           (V1)             (V1)              (V1)          (V1)
SS     fall           (V1)             (V1)              (V1)
TT     rise           (V1)             (V1)              (V1)          (V1)
TT     fall           (V1)             (V1)              (V1)
FF     rise           (V1)             (V1)              (V1)          (V1)
FF     fall           (V1)             (V1)              (V1)
====== ============== ================ ================= ============= =============

The fastest buffer at the pin alone is (V1) at SS, (V1) at TT and (V1) at
FF. The slowest with the wire is (V1), which at SS gives (V1) ps on the
slowest far input before the range is cut at 320 ps.

Each input has an index of its own with 6 points for each edge: the low
end, its own transition under the specification's driver, and four
geometric steps up to the high end of its interface. Under the
specification's driver the inputs see (V1) to (V1) ps (``s_axis_*``) and
(V1) to (V1) ps (the others) rising at SS. Each clock pin has 5 points in
the same way ((V1) ps on ``cfg_clk`` and (V1) ps on ``core_clk`` rising at
SS). Every output shares one load index of 6 points, (V1) fF at SS.
Outside a range your timer extrapolates, so keep your drivers, loads and
clock tree inside it.

The worst arc of each group at the specification's transitions and loads:

======= ================ ========== ========== ==========
arc     ports            SS (ps)    TT (ps)    FF (ps)
======= ================ ========== ========== ==========
setup   ``s_axis_*``     (V1)       (V1)       (V1)
setup   ``s_axil_*``     (V1)       (V1)       (V1)
setup   resets           (V1)       (V1)       (V1)
setup   ``scan_in``      (V1)       (V1)       (V1)
setup   ``scan_en``      (V1)       (V1)       (V1)
hold    ``s_axis_*``     (V1)       (V1)       (V1)
hold    ``s_axil_*``     (V1)       (V1)       (V1)
hold    resets           (V1)       (V1)       (V1)
hold    ``scan_in``      (V1)       (V1)       (V1)
hold    ``scan_en``      (V1)       (V1)       (V1)
late    ``m_axis_*``     (V1)       (V1)       (V1)
late    ``s_axil_*``     (V1)       (V1)       (V1)
late    ``scan_out``     (V1)       (V1)       (V1)
early   ``m_axis_*``     (V1)       (V1)       (V1)
early   ``s_axil_*``     (V1)       (V1)       (V1)
early   ``scan_out``     (V1)       (V1)       (V1)
======= ================ ========== ========== ==========

Setup and hold are the largest of the group and the output delays the
largest late and smallest early delay. The ``scan_en`` rows come from the
scan shift views and hold against either clock. The other rows are the
same in both modes, because every arc counts from the clock edge at the
pin. The clock driver is not in these figures, so they are (V1) to (V1)
ps below those of a timer that puts ``BUFx2_ASAP7_75t_L`` on the clock
pins.

The output pins have no capacitance, so your timer reads each load table
at your own load. The input pins carry the capacitance of their net inside
the lane. A timer loads your driver with all of it, while in the flat lane
the pin wire shields part of it from the driver, so at a pin with a long
wire your timer gives a slightly slower transition and a different driver
delay. With ``BUFx2_ASAP7_75t_L`` on every input, this makes the views
optimistic against the flat lane by up to (V1) ps, on (V1), and by up to
(V1) ps elsewhere (see `Views read back`_).

If a gate inside the lane reads an output's port net, the lane's flat
timing takes the worst slew at that gate over all its inputs, so the
setup of an input behind it moves a little with the load on that output.
The tables hold the outputs at the specification's loads, and a view
cannot carry such coupling between ports. In release 2.0, (V1).

Scan
----

The lane has 16 scan chains, and the register files are not in them.
Chains 0 to 14 shift on ``core_clk``, nine of them with 588 flops and six
with 587, and chain 15 shifts on ``cfg_clk`` with 88 flops, so the lane
has 8,902 scan flops (8,814 and 88). The flop names below are the
netlist's, without the suffix that synthesis appends. The stitch orders
flops by location, so another build can change the first and last flops.

====== ========= ====== ============================================ ============================================
chain  clock     flops  first flop                                   last flop
====== ========= ====== ============================================ ============================================
0      core_clk  587    ``u_timing/word_data[9]``                    ``u_output/m_axis_tvalid``
1      core_clk  588    ``u_timing/word_data[10]``                   ``u_symbol_delay/read_valid_q[1]``
2      core_clk  587    ``u_timing/word_data[18]``                   ``u_frame_sync/history_q[9][6]``
3      core_clk  588    ``u_timing/abs_pair_i_q[2][7]``              ``u_output/tkeep_q[0]``
4      core_clk  588    ``u_timing/word_data[30]``                   ``u_frame_sync/history_q[28][0]``
5      core_clk  587    ``u_timing/word_data[37]``                   ``u_frame_sync/history_q[32][0]``
6      core_clk  588    ``u_timing/word_data[40]``                   ``u_output/tkeep_q[1]``
7      core_clk  587    ``u_timing/word_data[43]``                   ``u_control/empty_drops_q[0]``
8      core_clk  588    ``u_timing/word_data[50]``                   ``u_control/forward_slips_q[4]``
9      core_clk  588    ``u_timing/word_data[55]``                   ``u_control/forward_slips_q[6]``
10     core_clk  587    ``u_timing/word_data[63]``                   ``u_control/forward_slips_q[9]``
11     core_clk  588    ``u_timing/word_data[69]``                   ``u_control/forward_slips_q[15]``
12     core_clk  587    ``u_timing/word_data[73]``                   ``u_frame_sync/history_q[32][3]``
13     core_clk  588    ``u_timing/word_data[77]``                   ``u_frame_sync/history_q[30][1]``
14     core_clk  588    ``u_timing/square_q_q[1][18]``               ``u_phase/u_arg1/valid_q[12]``
15     cfg_clk   88     ``u_control/threshold_q[5]``                 ``u_control/s_axil_rresp[1]``
====== ========= ====== ============================================ ============================================

Every link from one flop of a chain to the next passes an AND2 gate
(``scan_gate_<chain>_<stage>``, 8,886 in all) whose other input is
``scan_en``. With ``scan_en`` low the gate holds the SI pin at 0, and with
it the hold buffers that repair puts between the gate and SI, which would
otherwise follow the data of the flop before in function mode. With
``scan_en`` high the gate passes the chain. The link from a ``scan_in``
port to a chain's first flop has no gate, and neither has a ``scan_out``
buffer.

``scan_in[0]`` to ``scan_in[15]`` sit in chain order, south to north, at
the north end of the west edge (y = (V1) to (V1) um). ``scan_out[0]`` to
``scan_out[15]`` sit in chain order on the east edge (y = (V1) to (V1)
um). Every ``scan_out`` is known from the first cycle after the minimum
resets (see `Gate-level simulation`_), and each has its own buffer. The
kit's scan flop has only an inverted output and the link gates do not
invert, so a chain inverts from ``scan_in`` to ``scan_out`` when it has an
odd number of inverting stages. In release 2.0, chains (V1) invert and
chains (V1) do not. Generate your patterns from release 2.0's netlist,
because patterns made for release 1.3 do not fit.

``scan_en`` is held at 0 in function mode. In scan shift it is timed as
an input against both clocks, with 40% of the 10 ns period (4.0 ns)
outside the lane, counted from the mean clock arrival at the lane's
registers. Drive it from a register of your test controller so that it
changes between 0 and 4.0 ns after that clock edge. A buffer tree of (V1)
cells from the pin takes it to (V1) pins: the SE pins of the 8,902 scan
flops and of the (V1) clock gates, and the 8,886 link gates
(*Gossan-DEMOD lane specification*, section "Floorplan and clocking").
The tree reaches its pins (V1) to (V1) ps after the pin at SS, (V1) to
(V1) ps at TT and (V1) to (V1) ps at FF, with at most (V1) ps of
transition at SS (project clock report).

Gate-level simulation
---------------------

Simulate the netlist ``6_final.v`` with these models:

- the kit's cell models, written for the cells that a netlist uses by
  ``scripts/scan_shift/cell_models.py``. It takes the kit's RVT Verilog
  model for every threshold flavour, strips the timing checks and gives
  flop and latch outputs a delay of 10 ps.
- ``tb/models/ICGx2_ASAP7_75t_L.v`` for the clock gate.
- ``tb/models/fakeregfile_128x64.sv`` and ``fakeregfile_64x64.sv`` for the
  register files. The kit ships no usable simulation model for them, so
  the project wrote its own.

``make signoff`` runs both gate-level checks of the project on the final
netlist:

====================================== ===================================================
check                                  result in run V1
====================================== ===================================================
``scripts/scan_shift/run.sh``          (V1)
``tests/four_state/run.sh --netlist``  (V1)
====================================== ===================================================

The four-state check runs Icarus from an unknown start with both resets
at their minimum lengths. In run V1 it also ran on the RTL and on the
synthesized netlist, with (V1). It was added after the final netlist of
run R4 turned ``m_axis_tvalid``, ``m_axis_tkeep``, ``m_axis_tuser`` and
``scan_out`` unknown from cycle 624, and since then the timing
estimator's block sums and serial arg clear on reset (*Gossan-DEMOD lane
specification*, section "RTL freeze").

Views
-----

``make final views`` writes every view into ``build/flow/``.
``flow/scripts/final.tcl`` writes the database, DEF, netlist, LEF, SPEF and
SDC at the end of the flow, ``flow/backend.mk`` streams the GDS, and
``flow/scripts/views.tcl`` and ``flow/scripts/views_liberty.tcl`` write
the Liberty views.

====================================== ===================== =====================================
view                                   corner                how it was made
====================================== ===================== =====================================
``6_final.gds``                        none                  KLayout streams ``6_final.def`` with
                                                             the kit's cell layouts. The register
                                                             files have no layout and stay empty
                                                             cells.
``6_final.lef``                        none                  ``write_abstract_lef
                                                             -bloat_occupied_layers``, pins and
                                                             full-width obstructions
``6_final.v``                          none                  ``write_verilog`` without fill and
                                                             tap cells, one flat module
``6_final.spef``                       one set of RC rules   ``extract_parasitics`` with the kit's
                                       for every corner      single rule file
``6_final.sdc``                        SS and FF loaded      the functional constraints as read,
                                                             written by ``write_sdc``
``demod_lane_{ss,tt,ff}.lib``          SS, TT, FF            function mode, from
                                                             ``flow/sdc/func.sdc``
``demod_lane_shift_{ss,tt,ff}.lib``    SS, TT, FF            scan shift mode, from
                                                             ``flow/sdc/shift.sdc``
====================================== ===================== =====================================

Read the view of the mode that you time:

============= =================================== =====================================
chip mode     Liberty view                        what it holds
============= =================================== =====================================
function      ``demod_lane_{ss,tt,ff}.lib``       every port but ``scan_en``, which the
                                                  lane holds at 0 in function mode
scan shift    ``demod_lane_shift_{ss,tt,ff}.lib`` every port, with ``scan_en`` against
                                                  both clocks
============= =================================== =====================================

Both libraries name their cell ``demod_lane`` (libraries
``demod_lane_ss`` and ``demod_lane_shift_ss`` at SS), so you link the one
that your mode needs.

Each corner first has a session that derives the index points from the
kit's buffers (see `Index ranges`_). Then each corner and mode has a
session that times the flat lane at every point of every table and writes
the timing model, and a second one that writes the view. Each session
reads one corner only, because with several corners loaded the fast view
takes the slow corner's clock-to-output, which hides hold misses at the
receiver level.

The tables are measured in two passes. The inputs and outputs never meet
on a path, so one timing update sets one point of every input's
transition together, and only a clock point times the whole lane again.
For the outputs each load is set once, and the clock points then change
only the arrivals up to the outputs. OpenSTA keeps a driver's reduced
parasitics from its first delay calculation and does not reduce them again
when ``set_load`` changes the port's load, which makes the delays at later
loads too early. The session therefore reads the output nets' parasitics
again after each load.

The table sessions read the mode's own constraint file on the final
database, as sign-off does.

``write_timing_model`` sets every ``set_timing_derate`` aside while it
writes, so its arcs carry no on-chip variation, and it counts the clock
pin's driver into every arc. The flow therefore takes only the ports,
buses and input capacitances from it, and writes every arc from the lane's
own tables. ``VDD`` and ``VSS`` are supply pins (``primary_power`` and
``primary_ground``), and their ``voltage_map`` takes the voltages of that
corner's kit libraries: 0.63 V at SS, 0.70 V at TT and 0.77 V at FF, and
0 V on ``VSS``. The cell's area is the die's, (V1) um2, read from the
database. The view is read back in OpenSTA as the session's last step.

The Liberty rules rerun when the content of the final database, its SDC,
SPEF or netlist, the constraint files or the view scripts changes. The
views run side by side, ``VIEWS_JOBS`` sessions of one thread at a time
(3 by default). In run V1 with 3 sessions, ``make views`` took (V1) s:
(V1) s for each corner's index session, (V1) to (V1) s for each table
session and (V1) s for each view.

The register files have a typical view only. The lane's sign-off derates
them by 10% at every corner, so every path to or from them, the power and
the drop are estimates. No arc of the Liberty views passes through a
register file, but the clock tree arcs include the register files' clock
pins, and the SS and FF views rest on the same typical figures inside.

Views read back
---------------

``scripts/views_check/run.sh FLOW_FOLDER`` (``make views-check`` for the
current build) reads each view of a build in a fresh tool session and
prints what it finds. It fails on any finding, and on a session that
stops early. The sessions run side by side, ``VIEWS_JOBS`` of one thread
at a time. The table below is from run V1.

============== ==========================================================================
view           what was read and what it showed (run V1)
============== ==========================================================================
LEF            read by OpenROAD with the technology LEF. (V1)
four lanes     four instances of the LEF's macro in one OpenROAD block, north to south,
               once all in R0 and once alternating R0 and MX. (V1)
GDS            read by KLayout. (V1)
netlist        read and linked by OpenSTA with the SS cell libraries and the register
               files' Liberty. (V1)
SPEF           read by OpenSTA on that netlist. (V1)
SDC            ``flow/sdc/func.sdc``, ``flow/sdc/shift.sdc`` and ``6_final.sdc``, each read
               on the final netlist and parasitics. (V1)
Liberty        the six views. (V1)
============== ==========================================================================

Each Liberty view is compared with the flat lane at every point of every
table. The flat lane is timed in a session of its own with that corner's
libraries and the mode's constraints, each point set by
``set_input_transition`` at the clock and data pins and ``set_load`` at
the outputs, and the view is placed alone in a wrapper with the netlist's
ports, the same constraints and the same settings, with no derate on its
own arcs. Both sides count the clock uncertainty and the constraints'
derates. A setup, hold, late delay or late transition fails when the view
gives less than the flat lane by more than 1% of the flat figure or
0.5 ps, and an early delay or early transition when it gives more. The
clock tree arcs are compared in the same way with the flat lane's earliest
and latest insertion at each clock point.

====== ====== ============ ============ ============================
mode   corner table points clock tree   most optimistic (ps)
                           points
====== ====== ============ ============ ============================
func   SS     (V1)         (V1)         (V1)
func   TT     (V1)         (V1)         (V1)
func   FF     (V1)         (V1)         (V1)
shift  SS     (V1)         (V1)         (V1)
shift  TT     (V1)         (V1)         (V1)
shift  FF     (V1)         (V1)         (V1)
====== ====== ============ ============ ============================

The read-back also times both sides with the specification's drivers and
loads (``set_driving_cell`` and ``set_load`` as the constraints set them)
and prints that comparison without failing on it, because a timer loads a
driver with the whole capacitance of the view's pin (see `Port timing`_).
At the specification's drivers the views are optimistic by up to (V1) ps
at SS, (V1) ps at TT and (V1) ps at FF.

In run V1 the read-back took (V1) s with 3 sessions, and together with
``make views`` (V1) minutes for the lane.

``make views-check-broken`` feeds the comparison a copy of the views in
which one point of one table is moved 20 ps to the optimistic side (the
rise setup of ``s_axis_tdata[0]`` against ``core_clk`` at SS in function
mode). It times that view in its wrapper, compares it with the flat
figures of the last ``make views-check``, and passes only when the
comparison fails on that one point. ``make signoff`` does not run it, and
it was not run on the views of run V1.

What is not signed off
----------------------

Release 2.0 is signed off by run V1 when the sign-off command ends in
SIGNOFF PASS with nothing pending and the project's own checks
(floorplan, slices, SLVT share, clock report, worst paths, four-state
runs, scan shift and the views read-back) pass. Run V1 gave (V1). Setup
slack is (V1) ps at SS. Hold slack is (V1) ps at FF ((V1) ps at SS,
(V1) ps at TT).

These points are weaker than the checks that passed:

- Hold at FF is (V1) ps, on (V1). The flow repairs hold on the routed
  lane to 6 ps, because flat timing inside a receiver took 4 to 6 ps from
  a block's hold elsewhere. Time the lane flat before you close hold at
  the chip level.
- The DRC deck ran on (V1) of the die's 256 windows. Markers in the (V1)
  rules that stock blocks also break ((V1)) are not judged.
- The register files have typical timing only, and their power comes from
  Liberty, so paths that touch them, the power and the drop are estimates.
- The final netlist is proved equal to the synthesized netlist with
  ``scan_en`` at 0 only. The scan path is checked by the scan shift
  simulation.
- Mutants: sign-off runs one draw, 30 over all modules and 20 in control
  logic, and catches (V1)% and (V1)% of them. The draws ``--seed 1`` and
  ``--seed 2`` and their survivors are given in *Gossan-DEMOD lane
  verification*, section "Release 2.0".
- The Liberty views hold every other port at the specification's driver
  or load, so coupling between ports is not in them, and at the
  specification's drivers a timer that reads them finds up to (V1) ps
  more hold slack than the flat lane (see `Port timing`_). They were read
  only by OpenSTA.
- The M9 stripes lie inside the LEF's M8 and M9 obstruction. A chip-level
  route onto them was not tried.
