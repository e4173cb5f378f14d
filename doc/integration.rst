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

Every figure here comes from run R10 unless another run is named. Run R10
is the release 1.2 run, built from a clean checkout of commit 354b26f by
``make signoff RECORD=1 NUM_CORES=8``. After routing, 69 pins were over
their transition limit and two clock pins over the clock limit (see `Clock
transition`_). The ECO stage added one clock buffer and two repair buffers
(``u_strobe/wire17228`` and ``u_frame_sync/load_slew17227``) and rerouted
six nets without a routing violation, and its second round found nothing
more to repair. Each figure that the views give is printed again by ``make
views-check`` (see `Views read back`_), so you can take the same figures
from a later build with that one command.

Release 1.3
-----------

Release 1.3 is release 1.2's lane with the SPECTRUM_INVERT register, made
as an ECO on release 1.2's routed database (run E3), and its views are in
``build/eco/flow/``. Its outline, pins, supply stripes, macros and every
cell of release 1.2 stay where they were, so the placement, edges and power
sections below hold for both releases. These figures change:

================================ ===================== =====================
item                             release 1.2 (R10)     release 1.3 (E3)
================================ ===================== =====================
registers (``core_clk``,         8,715 and 87          8,725 and 88
``cfg_clk``)
scan chains                      15 of 581, 1 of 87    581 to 588, 1 of 88
                                                       (chains 9, 10, 15
                                                       longer)
crossing offset at SS, TT, FF    +12.6, +10.0, +6.7 ps -1.6, +2.2, +3.5 ps
``cfg_clk`` insertion at SS,     431.2, 326.1,         418.1, 319.2,
TT, FF (mean)                    264.6 ps              262.1 ps
``core_clk`` insertion at SS,    419.2, 316.9,         420.0, 317.5,
TT, FF (mean)                    258.7 ps              259.1 ps
routed cells                     100,437               100,650
power at TT, workload            92.09 mW              92.20 mW
static drop                      1.27% VDD, 1.28% VSS  1.27% VDD, 1.28% VSS
================================ ===================== =====================

The other clock and insertion figures below are release 1.2's. For release
1.3, ``make eco-checks`` prints them again from its own layout.

Placement
---------

Outline
~~~~~~~

================================ ============================================
item                             run R10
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
and the decoder's wiring. The two positions of the second carrier receive
the spectrum inverted, and in release 1.3 your software must write
SPECTRUM_INVERT = 1 in those two lanes and 0 in the other two before each
start. The lane cannot tell: with the wrong setting it still locks and
counts markers, but every data symbol reaches the decoder mirrored
(*Gossan-DEMOD lane specification*, section "Spectrum inversion"). A
driver that serves both releases can read 0x30 first, which gives SLVERR
on release 1.2 and OKAY on release 1.3. Place them in one column, north to south, each
lane's south edge on the north edge of the lane below. The column is
313.200 x 313.200 um.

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
both long edges of the core. In run R10 that rail is VSS at the south and
at the north edge. In R0 and in MX, a lane's edge rail therefore faces a
VSS rail of its neighbour, and no VDD rail ever meets a VSS rail across an
abutment.

Edges
~~~~~

The LEF blocks every layer from M1 to M9 over the full width from
y = 0.877 to 77.351 um. Between two lanes abutted in R0 this leaves a band
of 1.826 um (0.949 um of the lower lane and 0.877 um of the upper one) with
no lane geometry in it.

====== ====================================== =====================================
edge   what is on it                          what may sit next to it
====== ====================================== =====================================
north  no pins, VSS rail inside the margin    another lane, abutted, or any block
                                              that keeps its own spacing to the
                                              obstruction at y = 77.351 um
south  no pins, VSS rail inside the margin    as north, with the obstruction from
                                              y = 0.877 um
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

The static drop of run R10 was computed by sign-off at TT (0.7 V) with the
workload run's activity and ideal supplies at the 28 stripes. It is 1.27%
on VDD (8.89 mV), at the power-term register file ``u_phase/u_power_ram``
at (147.604, 63.072) um, and 1.28% on VSS (8.97 mV), at its clock buffer
``clkbuf_regfile_0`` at (157.356, 75.060) um, against the specification's
2% per rail. The lane's drop adds to the drop in your mesh, so the lane
uses 63% of the 2% on VDD and 64% on VSS. Your mesh may drop at most 0.73%
(5.1 mV) on VDD and 0.72% (5.0 mV) on VSS between the bumps and the lane's
stripes. The lane draws 92.09 mW at TT on the workload run, about 132 mA.

The drop counts each register file at the power of its Liberty plus the
specification's 3 mW, so the drop and the power are estimates. The grid
behind the stripes and its drop budget are derived in *Gossan-DEMOD lane
specification*, section "Floorplan and clocking".

Clocks
------

``core_clk`` (909 ps) enters on M4 at y = 33.072 um of the west edge and
``cfg_clk`` (1818 ps) at y = 33.840 um. ``cfg_clk`` is ``core_clk``
divided by two outside the lane. Your divider must deliver it at the lane's
pin 0 to 50 ps after ``core_clk``, because every constraint mode of the
lane times the transfers between the two clocks across exactly that
window. In run R10 the two trees then reach their crossing registers with
``cfg_clk`` 12.6 to 62.6 ps after ``core_clk`` at SS, 10.0 to 60.0 ps at
TT and 6.7 to 56.7 ps at FF.

The ``core_clk`` pin loads its driver with 1.7 fF, and ``cfg_clk`` with
1.0 fF (SS Liberty view). With the specification's ``BUFx2_ASAP7_75t_L``
at the pin, the driver adds 4.1 to 5.5 ps on ``core_clk`` at SS, early
and late (flat timing of the views read-back).

Insertion delay
~~~~~~~~~~~~~~~

For your clock balancing, the insertion delay runs from each clock pin to
every register and register-file clock pin in function mode (project
clock report with extracted parasitics). Each pin's arrival is
taken midway between its early and late arrival with 5% on-chip
variation. The figures count from the port, so the driver delay above is
included.

====== ========== ============== ============== ============ ==============
corner clock      min (ps)       mean (ps)      max (ps)     clock pins
====== ========== ============== ============== ============ ==============
SS     core_clk   394.6          419.2          494.0        8,723
SS     cfg_clk    430.1          431.2          432.4        87
TT     core_clk   297.0          316.9          376.7        8,723
TT     cfg_clk    325.1          326.1          327.3        87
FF     core_clk   240.9          258.7          310.2        8,723
FF     cfg_clk    263.6          264.6          265.8        87
====== ========== ============== ============== ============ ==============

With the early and late arrivals kept apart, the spread at SS is 363.7 to
519.8 ps on ``core_clk`` and 400.9 to 456.1 ps on ``cfg_clk``, counted
after the driver (flat timing of the views read-back). The Liberty views
carry each tree as clock tree path arcs with the same derates, counted
from the pin after the driver (SS: 363.0 to 520.0 ps on ``core_clk``,
400.6 to 456.2 ps on ``cfg_clk``).

Clock transition
~~~~~~~~~~~~~~~~

The lane's constraints limit the transition on every clock path to 90 ps
at SS, in both modes. The specification derives this limit in its section
"Floorplan and clocking" from sign-off's 60 ps at the register clock pins
at TT and from a tenth of the ``core_clk`` period. The trees are built to
meet it at SS. Drive both clock pins so that the transition at the pin
stays within it.

After routing in run R10, two ``core_clk`` pins were over the limit
(108.6 ps at ``clkbuf_leaf_56_core_clk_regs/A`` and 100.3 ps at
``clkbuf_leaf_16_core_clk_regs/A``). The ECO stage added the clock buffer
``clkbuf_eco17226`` (``BUFx12_ASAP7_75t_L``), which takes two loads of
``clknet_3_3_0_core_clk_regs``. In the final layout no pin of either tree
is over the limit, at any corner in either mode (75.6 ps at worst, at
SS). The worst pins lie inside the lane and are given with the tree
figures in the same section of the specification.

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
registers (mean insertion 419.2 ps on ``core_clk`` at SS).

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

The lane assumes ``BUFx2_ASAP7_75t_L`` driving every input, 4 fF on every
output and 8 fF on the AXI4-Lite outputs, which go further.

Every input goes first to a flip-flop, through hold buffers where the lane
needs them. Every output comes straight from a flip-flop through one
inverter or buffer, because the kit's scan flop has only an inverted
output. This holds for ``m_axis_*``, every ``s_axil_*`` output and
``scan_out``, so no path runs from an input port to an output port.

The Liberty views give setup and hold at the inputs and clock-to-output
delay at the outputs, counted from the clock at the lane's pin, for you to
time the lane at the chip level. Every arc already carries the lane's 5%
on-chip variation (10% on the register files), so your derates must not
be applied to it again: set ``set_timing_derate -cell_delay -early 1.0``
and ``-late 1.0`` on the ``demod_lane`` library cell. Each output has a
late clock-to-output arc and an early arc for each edge, and your timer
takes the late one for setup and the early one for hold. Clock
uncertainty and the arrival of your clocks at the pins are not in the
arcs.

The arcs are written for the drivers and loads above. With
``BUFx2_ASAP7_75t_L`` at every input and 4 fF or 8 fF on the outputs, a
timer that reads the views gives the lane's own flat setup, hold and
output delays (``6_final.odb`` with ``6_final.spef``, that corner's
libraries and the functional constraints), as the views read-back
measures at every arc (see `Views read back`_). The worst arc of each
group:

======= ================ ========== ========== ==========
arc     ports            SS (ps)    TT (ps)    FF (ps)
======= ================ ========== ========== ==========
setup   ``s_axis_*``     -145.1     -124.6     -107.9
setup   ``s_axil_*``     279.0      163.4      102.2
setup   resets           -41.6      -57.4      -61.9
setup   ``scan_in``      -163.7     -118.0     -88.2
hold    ``s_axis_*``     319.0      252.2      217.8
hold    ``s_axil_*``     216.3      185.8      167.1
hold    resets           271.4      227.7      201.6
hold    ``scan_in``      324.3      259.5      219.1
late    ``m_axis_*``     657.0      471.6      366.7
late    ``s_axil_*``     734.6      528.8      411.3
late    ``scan_out``     688.5      511.0      409.7
early   ``m_axis_*``     465.0      345.3      276.9
early   ``s_axil_*``     573.8      421.0      332.3
early   ``scan_out``     472.5      350.1      280.3
======= ================ ========== ========== ==========

Setup and hold are the largest of the group and the output delays the
largest late and smallest early delay, read at the specification's load.
The output pins have no capacitance, so your timer reads each load table
at your own load. With another driver or load the views are no longer
exact: the setup and hold arcs do not follow the input slew inside the
lane, and the output tables change with load as the model does, without
the 5% derate.

The Liberty views delivered with release 1.0 (run R6) were written
without the derates and with a single clock-to-output arc. Timed in the
same way they are optimistic by up to 69.6 ps at SS, 46.1 ps at TT and
33.9 ps at FF, so replace them with views that the current flow writes.

Scan
----

The lane has 16 scan chains, and the register files are not in them.
Chains 0 to 14 shift on ``core_clk`` with 581 flops each, and chain 15
shifts on ``cfg_clk`` with 87 flops. The order of the flops, and the first
and last flop of each chain, are given in *Gossan-DEMOD lane
specification*, section "Floorplan and clocking". Another placement can
change the first and last flops but not the lengths.

``scan_in[0]`` to ``scan_in[15]`` sit in chain order, south to north, at
the north end of the west edge (y = 65.520 to 76.800 um). ``scan_out[0]``
to ``scan_out[15]`` sit in chain order on the east edge (y = 20.592 to
27.984 um). Every ``scan_out`` is known from the first cycle after the
minimum resets (see `Gate-level simulation`_), and each has its
own buffer. The kit's scan flop has only an inverted output, and every
chain of run R10 inverts from ``scan_in`` to ``scan_out``, so your patterns
must allow for it.

``scan_en`` is held at 0 in function mode. In scan shift it is timed as
an input against both clocks, with 40% of the 10 ns period (4.0 ns)
outside the lane, counted from the mean clock arrival at the lane's
registers. Drive it from a register of your test controller so that it
changes between 0 and 4.0 ns after that clock edge. A buffer tree of 340
cells from the pin takes it to the 8,802 scan flops and the SE pins of the
12 clock gates (*Gossan-DEMOD lane specification*, section "Floorplan and
clocking"). It reaches them 260.3 to 374.4 ps after the pin at SS, 201.3
to 291.2 ps at TT and 167.2 to 245.6 ps at FF, with at most 109.1 ps of
transition at SS. Within that budget the lane leaves 5,263 ps of setup
slack at SS and 77.8 ps of hold slack at FF (95.6 ps at TT, 125.7 ps at
SS).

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
check                                  result on run R10
====================================== ===================================================
``scripts/scan_shift/run.sh``          passes: all 16 chains traced and shifted (741
                                       shifts of 10 ns), every compared bit right and none
                                       unknown, every chain inverting
``tests/four_state/run.sh --netlist``  passes: 1,363 ``core_clk`` cycles checked from the
                                       end of the resets, through 400 idle cycles and a
                                       stream of 512 words, with no unknown sample on any
                                       control output or ``scan_out``, and 402 output
                                       beats as on the RTL
====================================== ===================================================

The four-state check runs Icarus from an unknown start with both resets
at their minimum lengths. It passes on run R10's synthesized netlist as
well. On the final netlist of run R4 it failed: from cycle 624,
``m_axis_tvalid``, ``m_axis_tkeep``, ``m_axis_tuser`` and ``scan_out``
turned unknown, and the run delivered 57 output beats. Runs R5 to R8 and
R10 were built from the RTL in which the timing estimator's block sums and
serial arg clear on reset (*Gossan-DEMOD lane specification*, section "RTL
freeze").

Views
-----

``make final views`` writes every view into the build's ``flow`` folder.
``flow/scripts/final.tcl`` writes the database, DEF, netlist, LEF, SPEF and
SDC at the end of the flow, ``flow/backend.mk`` streams the GDS, and
``flow/scripts/views.tcl`` and ``flow/scripts/views_liberty.tcl`` write
the Liberty views, two sessions for each corner.

================================= ======================= =====================================
view                              corner                  how it was made
================================= ======================= =====================================
``6_final.gds``                   none                    KLayout streams ``6_final.def`` with the
                                                          kit's cell layouts. The register files
                                                          have no layout and stay empty cells.
``6_final.lef``                   none                    ``write_abstract_lef
                                                          -bloat_occupied_layers``, pins and
                                                          full-width obstructions
``6_final.v``                     none                    ``write_verilog`` without fill and tap
                                                          cells, one flat module
``6_final.spef``                  one set of RC rules     ``extract_parasitics`` with the kit's
                                  for every corner        single rule file
``6_final.sdc``                   SS and FF loaded        the functional constraints as read,
                                                          written by ``write_sdc``
``demod_lane_{ss,tt,ff}.lib``     SS, TT, FF              ``write_timing_model`` for the ports,
                                                          input capacitances and load tables.
                                                          Every arc is the lane's own derated
                                                          timing at the specification's drivers
                                                          and loads.
================================= ======================= =====================================

The Liberty views hold the functional mode only. ``scan_en`` has no arc in
them, and the scan shift timing is not modelled. ``VDD`` and ``VSS`` are
supply pins (``primary_power`` and ``primary_ground``), and their
``voltage_map`` takes the voltages of that corner's kit libraries: 0.63 V
at SS, 0.70 V at TT and 0.77 V at FF, and 0 V on ``VSS``. The cell's area
is the die's, 24,523.56 um2, read from the database.

``write_timing_model`` sets every ``set_timing_derate`` aside while it
writes, so its arcs carry no on-chip variation. Run as the first timing
search of a session, it also writes clock-to-output arcs 10 to 50 ps
early at SS. The flow therefore takes only the ports, the input
capacitances and the output load tables from it. The first session times
the lane flat with ``6_final.sdc`` and ``6_final.spef``, derates and
drivers included, and records each port's setup, hold and late and early
clock-to-output delay and the insertion delay of each tree. The second
session places the model alone in a wrapper with the netlist's ports,
measures what the driver adds at each pin, and writes every arc so that
the wrapper gives the lane's own figure. Each output's load table is
moved as a whole onto the lane's delay at the specification's load.

The register files have a typical view only. The lane's sign-off derates
them by 10% at every corner, so every path to or from them, the power and
the drop are estimates. No arc of the Liberty views passes through a
register file, but the insertion delays above include the register files'
clock pins, and the SS and FF views rest on the same typical figures
inside.

Views read back
---------------

``scripts/views_check/run.sh FLOW_FOLDER`` (``make views-check`` for the
current build) reads each view of a build in a fresh tool session and
prints what it finds. It fails on any finding, and on a session that
stops early. It was run on the build folder of run R10, in ``make
signoff``.

============== ==========================================================================
view           what was read and what it showed (run R10)
============== ==========================================================================
LEF            read by OpenROAD with the technology LEF. 313.200 x 78.300 um, equal to the
               die. 101 signal pins on the west edge and 154 on the east edge, each on the
               edge that *Gossan-DEMOD lane interface* gives it, none on the north or south
               edge. VDD and VSS on M9 only, 14 stripes each at one pitch. M1 to M7 blocked
               over every row.
four lanes     four instances of the LEF's macro in one OpenROAD block, north to south,
               once all in R0 and once alternating R0 and MX. In both stacks the lanes abut
               without overlap over 313.200 x 313.200 um, no signal pin lies on an
               abutting edge, and the VDD and VSS stripes of all four lanes share their
               x positions. Each placed pin was checked against the database's own pin box.
GDS            read by KLayout. One top cell, ``demod_lane``, spanning the die exactly.
               The only empty cells are the two register-file masters, with four
               instances.
netlist        read and linked by OpenSTA with the SS cell libraries and the register
               files' Liberty, with no message. 100,450 instances, 100,751 nets, 255
               ports. No input floats. The 17,726 open pins are all of the listed kinds:
               17,616 internal pins of scan flops and clock gates, and the outputs of the
               110 dummy loads (``clkload*``) that the clock tree adds.
SPEF           read by OpenSTA on that netlist with no message. It holds 100,626 nets.
               Every netlist net is in it except 125 nets with a single connection (unread
               inputs, unused register-file read bits and cell outputs that drive nothing),
               which need no wire. No SPEF net is missing from the netlist.
SDC            ``flow/sdc/func.sdc``, ``flow/sdc/shift.sdc`` and ``6_final.sdc``, each read
               on the final netlist and parasitics, with no message. ``check_setup`` is
               clean for all three files. In shift mode ``scan_en`` is timed instead of
               held at 1, so the clocks pass the clock gates and no endpoint is left
               unconstrained.
Liberty        the three views. ``VDD`` and
               ``VSS`` are supply pins with the kit's voltages, and the area is the die's.
               There is an arc at every port but the 36 unused bits that the sign-off
               configuration lists and ``scan_en`` (held by case analysis). Each view was
               placed alone in a wrapper with the netlist's ports and the functional
               constraints, with no derate on its own arcs, and timed port by port as the
               flat lane is. An arc fails when it is optimistic by more than 1% of its value
               or 0.5 ps. At each corner the 864 setup, hold and late and early output
               figures agree with the flat lane within 0.01 ps, and the four clock tree
               arcs lie within 0.7 ps of the flat insertion delays.
============== ==========================================================================

The read-back therefore passes. Fed the Liberty views of release 1.0 next
to the other views of run R6, the release 1.0 run, it fails at every corner: ``VDD`` and
``VSS`` are signal pins without a ``voltage_map``, the area is 14,176.0
um2, and 866 of the 868 figures at SS (all 868 at TT and FF) are
optimistic by more than the limit, by up to 69.6 ps at SS
(``m_axis_tkeep[1]``, late). Fed a copy of run R4's LEF with
``s_axis_tvalid`` moved to the north edge, the check also fails on the
LEF (the pin on the north edge, and the pin on an abutting edge in all
eight stacked lanes).

What is not signed off
----------------------

The lane is signed off. Run R10, a clean checkout of commit 354b26f
rebuilt with ``make signoff RECORD=1``, ends in SIGNOFF PASS with nothing
pending, and the project's own checks (floorplan, slices, SLVT share,
clock report, worst paths, four-state runs, scan shift and the views
read-back) pass in it. Setup slack is 23.6 ps at SS. Hold slack is 9.7
ps at FF (39.3 ps at SS, 24.4 ps at TT), which leaves room for the 4 to 6
ps that flat timing inside the receiver can take from a block's hold.

These points are weaker than the checks that passed:

- The DRC deck ran on 52 of the die's 256 windows. Markers in the 19 rules
  that stock blocks also break (49,421 in run R10) are not judged.
- The register files have typical timing only, and their power comes from
  Liberty, so paths that touch them, the power and the drop are estimates.
- The final netlist is proved equal to the RTL with ``scan_en`` at 0 only,
  and 13 of its 26,749 compare points rest on 20,000 random cycles instead
  of a proof. The scan path is checked by the scan shift simulation.
- Sign-off runs one draw of mutants, 30 over all modules and 20 in
  control logic. In run R10 it catches 96.7% and 90% of them, and three
  survivors stay listed (*Gossan-DEMOD lane verification*, section
  "Coverage and mutants"). Other draws were not run on run R10.
- The Liberty views are exact at the specification's driver and loads
  only (see `Port timing`_), and they model the functional mode only.
- The M9 stripes lie inside the LEF's M8 and M9 obstruction. A chip-level
  route onto them was not tried.
