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
figure comes from run V5 unless another run is named. Run V7 rebuilt
release 2.0 with one ``make signoff RECORD=1 NUM_CORES=8`` from a clean
clone of commit 46e8afa and gave the same figures, so they hold for both
runs (*Run V7: release 2.0 rebuilt by one make from a clean checkout*).
Run V5 built the lane from a clean clone of commit 1fff36a up to the
crossing trim stage (``5_5_trim``) and went on in the same build folder
at commit ba5e82c, whose flow inputs for those stages are the same, with
``make signoff``. Its run is described in *Runs V3 to V5: release 2.0
with the search floor and the scan enable stage*. Each figure that the
views give is printed again by
``make views-check`` (see `Views read back`_), so you can take the same
figures from a later build with that one command.

Release 2.0
-----------

Release 2.0 has the function and the registers of release 1.3,
SPECTRUM_INVERT included, and was implemented again from the RTL to draw
less power at the same clock. One function differs: a marker search needs
at least 24 matches whatever MARKER_THRESHOLD holds (*Gossan-DEMOD lane
interface*, section Registers), so a lane that release 1.3 locked early
on the marker's sidelobe at a threshold of 21 or less now locks on the
marker's end. Its ports, pin shapes, pin order and
outline are those of release 1.3, so release 2.0 takes the place of
release 1.3 in all four lane positions with no change to your floorplan,
pin routing or supply straps. The sign-off configuration checks them in
a frozen table against release 1.3's die, ports and pins. In run V5 that
check passes with no change to the ports, pins, pin order or outline.
Its views are in ``build/flow/``, where release 1.3's were in
``build/eco/flow/``.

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
- A stage of the flow can trim the crossing offset between the two clock
  trees on the routed lane at SS, TT and FF. In run V5 it left the trees
  as they were (see `Clocks`_).
- The LEF's full-width obstruction now runs from y = 0.796 to 77.504 um,
  where release 1.3's ran from 0.877 to 77.351 um. A block other than a
  lane that keeps its own spacing to the north or south edge must check
  it again (see `Edges`_).

=================================== ===================== ======================
figure                              release 1.3 (run E6)  release 2.0 (run V5)
=================================== ===================== ======================
power at TT, workload run           92.20 mW              82.37 mW
static drop on VDD                  1.27%                 1.27%
static drop on VSS                  1.28%                 1.25%
setup slack at SS, function         8.7 ps                7.3 ps
hold slack at FF                    3.3 ps                8.6 ps
scan flops                          8,813                 8,904
``core_clk`` chains                 10 of 582 flops and   11 of 588 flops and
                                    5 of 581              4 of 587
``cfg_clk`` chain                   88 flops              88 flops
clock gates                         12                    37
routed cells                        100,664               107,112
=================================== ===================== ======================

Placement
---------

Outline
~~~~~~~

================================ ============================================
item                             run V5
================================ ============================================
die                              313.200 x 78.300 um, aspect 4.0000
core                             304.560 x 76.140 um, from (4.320, 1.080) um
rows                             282 rows of 0.27 um
margins                          1.080 um north and south, 4.320 um east and
                                 west
signal pins                      101 on the west edge, 154 on the east edge,
                                 all on M4, none on the north or south edge
supply pins                      14 VDD and 14 VSS stripes on M9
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
in the other two before each start. The lane cannot tell the difference.
With the wrong setting it still locks and counts markers, but every data
symbol reaches the decoder mirrored (*Gossan-DEMOD lane specification*,
section "Spectrum inversion"). A driver that must also serve release 1.2
can read 0x30 first, which gives SLVERR on release 1.2 and OKAY on
releases 1.3 and 2.0.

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
            VDD and VSS stripes move 14.160 and 18.360 um off the R0
            stripes, so they no longer line up with the other lanes
=========== ==================================================================

The core has an even number of rows (282), so the same rail runs along
both long edges of the core. In run V5 that rail is VSS at the south and
at the north edge. In R0 and in MX, a lane's edge rail therefore faces a
VSS rail of its neighbour, and no VDD rail ever meets a VSS rail across an
abutment.

Edges
~~~~~

The LEF blocks every layer from M1 to M9 over the full width from
y = 0.796 to 77.504 um. Between two lanes abutted in R0 this leaves a band
of 1.592 um (0.796 um of each lane) with no lane geometry in it.

====== ====================================== =====================================
edge   what is on it                          what may sit next to it
====== ====================================== =====================================
north  no pins, VSS rail inside the margin    another lane, abutted, or any block
                                              that keeps its own spacing to the
                                              obstruction at y = 77.504 um
south  no pins, VSS rail inside the margin    as north, with the obstruction from
                                              y = 0.796 um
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
VDD    14      1.600 um  21.600 um x = 8.320 um    y = 1.071 to 77.229 um
VSS    14      1.600 um  21.600 um x = 6.220 um    y = 1.071 to 77.229 um
====== ======= ========= ========= =============== =======================

Run your M9 straps north to south on exactly these x positions over the
whole column, so that each strap lands on one stripe of every lane. The
stripes of two abutted lanes end 2.142 um apart, and your strap bridges
that gap. M8 and M9 are obstructed everywhere else, so the stripes are the
only way in.

The static drop was computed by sign-off at TT (0.7 V) with the workload
run's activity and ideal supplies at the 28 stripes. It is 1.27% on VDD
(8.87 mV) and 1.25% on VSS (8.76 mV), both at the power-term register
file ``u_phase/u_power_ram`` at (147.604, 63.072) um, against the
specification's 2% per rail. The lane's drop adds to the drop in your
mesh, so the lane uses 63% of the 2% on each rail. Your mesh may drop at
most 0.73% (5.1 mV) on VDD and 0.75% (5.2 mV) on VSS between the bumps
and the lane's stripes. The lane draws 82.37 mW at TT on the workload
run, about 118 mA.

The drop counts each register file at the power of its Liberty plus the
specification's 3 mW, so the drop and the power are estimates. The grid
behind the stripes and its drop budget are derived in *Gossan-DEMOD lane
specification*, section "Floorplan and clocking".

Clocks
------

``core_clk`` (909 ps) enters on M4 at y = 33.072 um of the west edge and
``cfg_clk`` (1818 ps) at y = 33.840 um. ``cfg_clk`` is ``core_clk`` divided
by two outside the lane. Your divider must deliver it at the lane's pin 0
to 50 ps after ``core_clk``, because every constraint mode of the lane
times the transfers between the two clocks across exactly that window.
In run V5 the two trees reach their crossing registers with ``cfg_clk``
11.3 to 61.3 ps after ``core_clk`` at SS, 11.0 to 61.0 ps at TT and 7.9 to
57.9 ps at FF (project clock report). The flow's trim stage can change
the flavour of the ``cfg_clk`` delay buffers on the routed lane to bring
the offset closer to 0. In run V5 it kept no change. Its one swap, the
first ``cfg_clk`` delay buffer from RVT to LVT, moved the offsets from
+3.7, +6.6 and +5.6 ps to -3.6, +2.6 and +3.4 ps at SS, TT and FF, but
setup at SS was -1.2 ps after it, and the untrimmed offsets already lay
within 15 ps. The port skew stage after the trim clocks the counters of
``u_control``, which are also crossing registers, about 10 ps earlier,
and so raised the offsets to the figures above.

The ``core_clk`` pin loads its driver with 1.6 fF, and ``cfg_clk`` with
1.1 fF (SS Liberty view). The delay that the specification's
``BUFx2_ASAP7_75t_L`` adds at the pin was not measured in V5.

Insertion delay
~~~~~~~~~~~~~~~

For your clock balancing, the insertion delay runs from each clock pin to
every register and register-file clock pin in function mode (project
clock report with extracted parasitics). Each pin's arrival is taken
midway between its early and late arrival with 5% on-chip variation. The
figures count from the port with the specification's driver in front of
it, so the driver's delay is included.

====== ========== ============== ============== ============ ==============
corner clock      min (ps)       mean (ps)      max (ps)     clock pins
====== ========== ============== ============== ============ ==============
SS     core_clk   395.5          428.2          642.6        8,824
SS     cfg_clk    481.6          482.6          483.6        88
TT     core_clk   297.2          322.9          483.7        8,824
TT     cfg_clk    363.4          364.4          365.4        88
FF     core_clk   241.4          263.4          394.3        8,824
FF     cfg_clk    293.9          295.0          296.0        88
====== ========== ============== ============== ============ ==============

The latest pins are the settings registers of ``u_timing``
(``u_timing/u_unit_control/settings_out``) behind their own clock gate.
They load only at a start, and no port register is among them: the
``core_clk`` port registers lie between 405.0 and 450.8 ps at SS.

With the early and late arrivals kept apart, the rising edge reaches the
registers 364.2 to 678.1 ps after the pin on ``core_clk`` and 450.1 to
510.0 ps on ``cfg_clk`` at SS, with the specification's driver's
transition at the pin (flat timing of the views read-back). The Liberty
views carry each tree as clock tree path arcs indexed by the transition
at the clock pin, within 0.01 ps of these figures.

Clock transition
~~~~~~~~~~~~~~~~

The lane's constraints limit the transition on every clock path to 90 ps
at SS, in both modes. The specification derives this limit in its section
"Floorplan and clocking" from sign-off's 60 ps at the register clock pins
at TT and from a tenth of the ``core_clk`` period. The trees are built to
meet it at SS. Drive both clock pins so that the transition at the pin
stays within it.

In the final layout of run V5 no pin of either tree is over the limit,
at any corner in either mode (project clock report). The worst is
77.4 ps at SS, at the input of ``core_clk_trunk_2``, which the settings
gate of ``u_timing`` drives, and 59.5 ps at TT, at the input of
``clkbuf_2_0_0_core_clk_regs``. After routing, the four clock pins of the
sample-delay register files were at up to 122.0 ps, and the flow's repair
on the routed lane put a BUFx12 in front of each of them.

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

At power-up, assert both resets, the configuration reset no later than the
release of the core reset, and hold each for at least its minimum length.
You may then release them in any order. The lane stays stopped until
software writes ENABLE = 1. After that you may assert the resets in any
order or together, and release them in any order.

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
registers (mean insertion 428.2 ps on ``core_clk`` at SS).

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

Every input ends at a flip-flop inside the lane, through hold buffers
where the lane needs them, and some AXI4-Lite inputs pass decode logic on
the way. Every output is driven from a flip-flop through inverters and
buffers only, because the kit's scan flop has only an inverted output,
and the unused response and data bits come from tie cells. No path runs
from an input port to an output port, and the Liberty views have no
combinational arc.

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
specification's driver (both modes, views of run V5):

====== ========== ========== ========== ========== ================================
corner setup (ps) hold (ps)  late (ps)  early (ps) largest move
====== ========== ========== ========== ========== ================================
SS     25.7       28.4       28.4       25.7       ``s_axil_araddr[0]`` hold, fall
TT     22.3       24.6       24.6       22.3       ``s_axil_araddr[0]`` hold, fall
FF     17.3       19.2       19.2       17.3       ``s_axil_araddr[0]`` hold, fall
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
SS     rise           6.4 to 22.2      5.2 to 320.0      6.6 to 90.0   0.51 to 56.63
SS     fall           7.1 to 19.0      6.1 to 285.2      7.2 to 90.0
TT     rise           4.7 to 14.1      3.7 to 251.5      4.8 to 90.0   0.53 to 56.83
TT     fall           4.8 to 12.4      4.1 to 193.9      4.9 to 90.0
FF     rise           3.8 to 10.1      3.0 to 172.6      3.9 to 90.0   0.58 to 57.12
FF     fall           3.7 to 9.0       3.0 to 143.5      3.9 to 90.0
====== ============== ================ ================= ============= =============

The fastest buffer at the pin alone is ``BUFx12f_ASAP7_75t_SL`` at SS
and TT and ``BUFx12f_ASAP7_75t_L`` at FF. The slowest with the wire is
``BUFx2_ASAP7_75t_R`` at every corner, which at SS gives 405.3 ps on the
slowest far input before the range is cut at 320 ps.

Each input has an index of its own with 6 points for each edge: the low
end, its own transition under the specification's driver, and four
geometric steps up to the high end of its interface. Under the
specification's driver the inputs see 10.2 to 15.8 ps (``s_axis_*``) and
6.0 to 58.1 ps (the others, ``scan_in[15]`` slowest, with its long pin
wire) rising at SS. Each clock pin has 5 points in the same way (11.6 ps
on ``cfg_clk`` and 14.9 ps on ``core_clk`` rising at SS). Every output
shares one load index of 6 points, 0.51, 4, 8, 15.36, 29.49 and 56.63 fF
at SS. Outside a range your timer extrapolates, so keep your drivers,
loads and clock tree inside it.

The worst arc of each group at the specification's transitions and loads,
in the views of run V5:

======= ================ ========== ========== ==========
arc     ports            SS (ps)    TT (ps)    FF (ps)
======= ================ ========== ========== ==========
setup   ``s_axis_*``     -162.0     -142.7     -127.9
setup   ``s_axil_*``     221.6      121.2      71.3
setup   resets           -117.1     -120.1     -117.3
setup   ``scan_in``      -159.4     -141.8     -129.6
setup   ``scan_en``      452.2      283.7      191.3
hold    ``s_axis_*``     286.5      231.1      200.3
hold    ``s_axil_*``     260.1      216.4      191.3
hold    resets           263.3      219.9      194.9
hold    ``scan_in``      365.0      268.0      214.7
hold    ``scan_en``      324.6      244.8      198.7
late    ``m_axis_*``     705.9      507.3      394.8
late    ``s_axil_*``     816.3      587.2      455.6
late    ``scan_out``     712.7      520.8      410.2
early   ``m_axis_*``     506.7      376.5      302.7
early   ``s_axil_*``     622.9      458.9      363.5
early   ``scan_out``     500.5      368.8      293.8
======= ================ ========== ========== ==========

Setup and hold are the largest of the group and the output delays the
largest late and smallest early delay. The ``scan_en`` rows come from the
scan shift views and hold against either clock. The other rows are those
of the function views, and the scan shift views differ from them by at
most 5.0 ps (the setup of ``s_axis_*`` at SS). The clock driver is not in
these figures, so a timer that puts ``BUFx2_ASAP7_75t_L`` on the clock
pins adds its delay to every row.

The output pins have no capacitance, so your timer reads each load table
at your own load. The input pins carry the capacitance of their net inside
the lane. A timer loads your driver with all of it, while in the flat lane
the pin wire shields part of it from the driver, so at a pin with a long
wire your timer gives a slightly slower transition and a different driver
delay. With ``BUFx2_ASAP7_75t_L`` on every input, this makes the views
optimistic against the flat lane by up to 4.9 ps, on the hold of
``scan_in[15]`` at SS, and by up to 2.6 ps elsewhere (see `Views read
back`_).

Some output port nets are also read inside the lane. In the final
netlist of run V5 one gate reads ``s_axil_rresp[1]``, and
``m_axis_tkeep[1]`` and ``m_axis_tkeep[3]`` are buffered from the port
nets of ``m_axis_tkeep[0]`` and ``m_axis_tkeep[2]``. The load on such an
output therefore moves the delay of ``m_axis_tkeep[1]`` or
``m_axis_tkeep[3]`` and the paths behind that gate. The tables hold every other output at
the specification's load, and a view cannot carry this coupling between
ports. Its size was not measured in V5, so keep these outputs near the
specification's loads, or time the lane flat.

Scan
----

The lane has 16 scan chains, and the register files are not in them.
Chains 0 to 14 shift on ``core_clk``, eleven of them with 588 flops and
four with 587, and chain 15 shifts on ``cfg_clk`` with 88 flops, so the
lane has 8,904 scan flops (8,816 and 88). The flop names below are the
netlist's, without the suffix that synthesis appends. The stitch orders
flops by location, so another build can change the first and last flops.

====== ========= ====== ============================================ ============================================
chain  clock     flops  first flop                                   last flop
====== ========= ====== ============================================ ============================================
0      core_clk  587    ``u_timing/word_data[4]``                    ``u_output/tkeep_q[1]``
1      core_clk  588    ``u_timing/word_data[14]``                   ``u_symbol_delay/read_valid_q[1]``
2      core_clk  588    ``u_timing/word_data[17]``                   ``u_frame_sync/history_q[27][7]``
3      core_clk  587    ``u_timing/word_data[26]``                   ``u_output/tkeep_q[0]``
4      core_clk  588    ``u_timing/word_data[32]``                   ``u_frame_sync/history_q[31][5]``
5      core_clk  588    ``u_timing/word_data[37]``                   ``u_frame_sync/history_q[32][3]``
6      core_clk  588    ``u_timing/abs_pair_i_q[3][10]``             ``u_output/m_axis_tuser[0]``
7      core_clk  587    ``u_timing/word_data[45]``                   ``u_control/forward_slips_q[3]``
8      core_clk  588    ``u_timing/word_data[49]``                   ``u_control/markers_q[3]``
9      core_clk  588    ``u_timing/word_data[52]``                   ``u_control/forward_slips_q[6]``
10     core_clk  588    ``u_timing/word_data[61]``                   ``u_control/forward_slips_q[9]``
11     core_clk  587    ``u_timing/word_data[54]``                   ``u_control/forward_slips_q[12]``
12     core_clk  588    ``u_timing/word_data[74]``                   ``u_frame_sync/history_q[32][0]``
13     core_clk  588    ``u_timing/word_data[79]``                   ``u_frame_sync/history_q[29][2]``
14     core_clk  588    ``u_timing/square_q_q[1][16]``               ``u_phase/u_arg1/valid_q[13]``
15     cfg_clk   88     ``u_control/frame_length_q[2]``              ``u_control/s_axil_rresp[1]``
====== ========= ====== ============================================ ============================================

Every link from one flop of a chain to the next passes an AND2 gate
(``scan_gate_<chain>_<stage>``, 8,888 in all) whose other input is
``scan_en``. With ``scan_en`` low the gate holds its output at 0, so that
the SI pin and the hold buffers behind the gate do not follow the data
of the flop before in function mode. With ``scan_en`` high the gate
passes the chain. The link from a ``scan_in``
port to a chain's first flop has no gate, and neither has a ``scan_out``
buffer.

``scan_in[0]`` to ``scan_in[15]`` sit in chain order, south to north, at
the north end of the west edge (y = 65.520 to 76.800 um). ``scan_out[0]``
to ``scan_out[15]`` sit in chain order on the east edge (y = 20.592 to
27.984 um). Every ``scan_out`` is known from the first cycle after the
minimum resets (see `Gate-level simulation`_), and each has its own
buffer. The kit's scan flop has only an inverted output and the link
gates do not invert, so a chain inverts from ``scan_in`` to ``scan_out``
when it has an odd number of inverting stages. In release 2.0, chains 0,
3, 7 and 11 (587 flops each) invert and the other twelve do not.
Generate your patterns from release 2.0's netlist, because patterns made
for release 1.3 do not fit.

``scan_en`` is held at 0 in function mode. In scan shift it is timed as
an input against both clocks, with 40% of the 10 ns period (4.0 ns)
outside the lane, counted from the mean clock arrival at the lane's
registers. Drive it from a register of your test controller so that it
changes between 0 and 4.0 ns after that clock edge. In run V5 a buffer
tree of 688 cells from the pin takes it to 17,829 pins: the SE pins of
the scan flops and of the clock gates, and the 8,888 link gates
(*Gossan-DEMOD lane specification*, sections "Scan enable" and "Scan
enable after the clock tree"). The tree reaches its pins 269.2 to
462.3 ps after the pin at SS, 206.7 to 344.5 ps at TT and 172.0 to
278.4 ps at FF, and its worst transition is 87.4 ps at SS (project clock
report).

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
check                                  result in run V5
====================================== ===================================================
``scripts/scan_shift/run.sh``          passes: all 16 chains traced and shifted (748
                                       shifts of 10 ns), every compared bit right and none
                                       unknown, chains 0, 3, 7 and 11 inverting and the
                                       others not
``tests/four_state/run.sh --netlist``  passes: 1,363 ``core_clk`` cycles checked from the
                                       end of the resets, through 400 idle cycles and a
                                       stream of 512 words, with no unknown sample on any
                                       control output or ``scan_out``, and 402 output
                                       beats as on the RTL
====================================== ===================================================

The four-state check runs Icarus from an unknown start with both resets
at their minimum lengths. In run V5 it also passed on the RTL and on the
synthesized netlist. On the final netlist of run R4 it once failed, with
``m_axis_tvalid``, ``m_axis_tkeep``, ``m_axis_tuser`` and ``scan_out``
unknown from cycle 624, and since then the timing estimator's block sums
and serial arg clear on reset (*Gossan-DEMOD lane specification*, section
"RTL freeze").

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
0 V on ``VSS``. The cell's area is the die's, 24,523.56 um2, read from the
database. The view is read back in OpenSTA as the session's last step.

The Liberty rules rerun when the content of the final database, its SDC,
SPEF or netlist, the constraint files or the view scripts changes. The
views run side by side, ``VIEWS_JOBS`` sessions of one thread at a time
(3 by default). In run V5 with 3 sessions, ``make views`` took 848 s:
32 to 35 s for each corner's index session, 285 to 510 s for each table
session and at most 1 s for each view.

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
at a time. The table below is from run V5.

============== ==========================================================================
view           what was read and what it showed (run V5)
============== ==========================================================================
LEF            read by OpenROAD with the technology LEF. 313.200 x 78.300 um, equal to the
               die. 101 signal pins on the west edge and 154 on the east edge, none on the
               north or south edge. VDD and VSS on M9 only, 14 stripes each at one pitch.
               M1 to M7 blocked over every row.
four lanes     four instances of the LEF's macro in one OpenROAD block, north to south,
               once all in R0 and once alternating R0 and MX. In both stacks the lanes abut
               without overlap over 313.200 x 313.200 um, no signal pin lies on an
               abutting edge, and the VDD and VSS stripes of all four lanes share their
               x positions.
GDS            read by KLayout. One top cell, ``demod_lane``, spanning the die exactly.
               The only empty cells are the two register-file masters, with four
               instances.
netlist        read and linked by OpenSTA with the SS cell libraries and the register
               files' Liberty, with no message. 107,124 instances, 107,373 nets, 255
               ports. No input floats. The 18,007 open pins are all of the listed kinds:
               17,845 internal pins of scan flops and clock gates, and the outputs of the
               162 dummy loads (``clkload*``) that the clock tree adds.
SPEF           read by OpenSTA on that netlist with no message. It holds 107,295 nets.
               Every netlist net is in it except 78 nets with a single connection, which
               need no wire.
SDC            ``flow/sdc/func.sdc``, ``flow/sdc/shift.sdc`` and ``6_final.sdc``, each read
               on the final netlist and parasitics. ``check_setup`` is clean for all three
               files.
Liberty        the six views. ``VDD`` and ``VSS`` are supply pins with the kit's voltages,
               and the area is the die's. There is an arc at every port but the 36 unused
               bits that the sign-off configuration lists, and in function mode
               ``scan_en`` (held by case analysis).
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
func   SS     35,280       40           0.000
func   TT     35,280       40           0.000
func   FF     35,280       40           0.001
shift  SS     35,520       40           0.001
shift  TT     35,520       40           0.001
shift  FF     35,520       40           0.001
====== ====== ============ ============ ============================

Every table point of all six views therefore agrees with the flat lane
within 0.01 ps on the optimistic side, and the read-back passes. Where a
view gives more than the flat lane, the difference stays under 0.3 ps
(0.231 ps at SS).

The read-back also times both sides with the specification's drivers and
loads (``set_driving_cell`` and ``set_load`` as the constraints set them)
and prints that comparison without failing on it, because a timer loads a
driver with the whole capacitance of the view's pin (see `Port timing`_).
At the specification's drivers the views are optimistic by up to 4.9 ps
at SS, 4.0 ps at TT and 3.6 ps at FF, all on the hold of ``scan_in[15]``
(8 of 1,176 points over the limit at SS in function mode, 11 of 1,184 in
shift mode, 2 or 3 at TT and FF). Elsewhere they are optimistic by up to
2.6 ps, on the hold of ``scan_en`` at SS. The output delays agree within
1.4 ps there.

In run V5 the read-back took 1,144 s in 31 sessions, 3 at a time, and
together with ``make views`` 1,992 s (33 minutes) for the lane.

``make views-check-broken`` feeds the comparison a copy of the views in
which one point of one table is moved 20 ps to the optimistic side (the
rise setup of ``s_axis_tdata[0]`` against ``core_clk`` at SS in function
mode). It times that view in its wrapper, compares it with the flat
figures of the last ``make views-check``, and passes only when the
comparison fails on that one point. ``make signoff`` does not run it. On
the views of run V7, whose figures equal V5's, it passed in 19 s.

Sign-off state
--------------

Release 2.0 is signed off on run V7, one make from a clean checkout: the
sign-off command gave SIGNOFF PASS, and the project's own checks passed,
with the same figures as run V5. Setup slack is
7.3 ps at SS (4,955.2 ps in scan shift), on the AXI4-Lite read decode.
Hold slack is 8.6 ps at FF and 21.9 ps at TT, from ``scan_in[15]`` to
the SI pin of ``u_control/frame_length_q[2]``, and 34.6 ps at SS, from
``u_farrow/sym_data[9]`` to ``u_phase/symbols_q[9]``, the same in both
modes. Port skew on ``core_clk`` is 40.4 ps at SS against
45.45 ps, at ``core_reset_pin_q``. The earlier builds of release 2.0
did not sign it off. Run V1 failed on a port buffer, its frozen start,
power and a gate copy of the tree builder, and runs V2 to V4 on hold in
scan shift, the read decode's setup and port skew. Each run's record
gives the cause and the fix.

These points are weaker than the checks that passed:

- Hold at FF is 8.6 ps, 2.6 ps above the 6 ps to which the flow repairs
  hold on the routed lane, a margin kept because flat timing inside a
  receiver took 4 to 6 ps from a block's hold elsewhere. Time the lane
  flat before you close hold at the chip level.
- The DRC deck runs on 52 of the die's 256 windows per draw. The
  default draw and the draws ``--seed 1`` to ``--seed 11`` on V7's GDS
  found no marker beyond a stock block's and cover 219 of the 256
  windows. Markers in the rules that stock blocks also break (49,564 in
  20 rules on the default draw) are not judged.
- The register files have typical timing only, and their power comes from
  Liberty, so paths that touch them, the power and the drop are estimates.
- The final netlist is proved equal to the synthesized netlist with
  ``scan_en`` at 0 only, and in the comparison with the RTL 9 of its
  26,912 compare points rest on 20,000 random cycles instead of a proof.
  The scan path is checked by the scan shift simulation.
- Mutants: sign-off runs one draw, 30 over all modules and 20 in control
  logic, and catches 96.7% and 90% of them (V5 and V7). The draws
  ``--seed 1`` to ``--seed 3`` and every survivor are given in
  *Gossan-DEMOD lane verification*, sections "Coverage and mutants" and
  "Survivors".
- The Liberty views hold every other port at the specification's driver
  or load, so the coupling between ports described in `Port timing`_ is
  not in them, and at the specification's drivers a timer that reads them
  finds up to 4.9 ps more hold slack on ``scan_in[15]`` than the flat
  lane. They were read only by OpenSTA. ``make views-check-broken``
  passed on the views of run V7.
- The M9 stripes lie inside the LEF's M8 and M9 obstruction. A chip-level
  route onto them was not tried.
