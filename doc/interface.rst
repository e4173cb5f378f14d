Gossan-DEMOD lane interface
===========================

This document gives what is seen at the ports and registers of
``demod_lane``. The function behind them is in *Gossan-DEMOD lane
specification*.

Ports
-----

============================ ===== ====== ========= ==========================================
port                         dir   width  clock     edge and use
============================ ===== ====== ========= ==========================================
``core_clk``                 in    1                west, 909 ps
``cfg_clk``                  in    1                west, 1818 ps, divided from ``core_clk``
``core_rst_n``               in    1      core_clk  west, active low, synchronous
``cfg_rst_n``                in    1      cfg_clk   east, active low, synchronous
``s_axis_tdata``             in    80     core_clk  west, four samples, sample k in [20k+19:20k]
``s_axis_tvalid``            in    1      core_clk  west
``m_axis_tdata``             out   32     core_clk  east, two symbols, symbol j in [16j+15:16j]
``m_axis_tkeep``             out   4      core_clk  east, one pair of bits per symbol
``m_axis_tuser``             out   2      core_clk  east, bit j marks the first data symbol
``m_axis_tvalid``            out   1      core_clk  east
``s_axil_awaddr``            in    8      cfg_clk   east, byte address
``s_axil_awvalid``           in    1      cfg_clk   east
``s_axil_awready``           out   1      cfg_clk   east
``s_axil_wdata``             in    32     cfg_clk   east
``s_axil_wstrb``             in    4      cfg_clk   east
``s_axil_wvalid``            in    1      cfg_clk   east
``s_axil_wready``            out   1      cfg_clk   east
``s_axil_bresp``             out   2      cfg_clk   east
``s_axil_bvalid``            out   1      cfg_clk   east
``s_axil_bready``            in    1      cfg_clk   east
``s_axil_araddr``            in    8      cfg_clk   east, byte address
``s_axil_arvalid``           in    1      cfg_clk   east
``s_axil_arready``           out   1      cfg_clk   east
``s_axil_rdata``             out   32     cfg_clk   east
``s_axil_rresp``             out   2      cfg_clk   east
``s_axil_rvalid``            out   1      cfg_clk   east
``s_axil_rready``            in    1      cfg_clk   east
``scan_en``                  in    1      both      west, 0 in function
``scan_in``                  in    16     both      west, chains 0 to 14 on core_clk, 15 on cfg_clk
``scan_out``                 out   16     both      east
============================ ===== ====== ========= ==========================================

A symbol pair is transferred in each cycle with ``m_axis_tvalid`` high,
and the stream has no backpressure. ``m_axis_tdata`` can hold any value
while ``m_axis_tvalid`` is low, as AXI4-Stream allows. ``m_axis_tkeep``
and ``m_axis_tuser`` are known from the first cycle after reset, but they
too carry meaning only with ``m_axis_tvalid`` high.

Every ``s_axil_*`` output comes straight from a flip-flop, because the
1.0 ns budgets outside leave no time for a path from an input port to an
output port. Every data and control input reaches a flip-flop through a
buffer at its port and the logic of at most one cycle, and every output
leaves from a flip-flop. The clocks and ``scan_en`` are the exceptions:
``scan_en`` drives, through a buffer tree of its own, the scan select of
every flip-flop, the test enable of every clock gate and one input of the
AND gate on every scan link between two flip-flops.

Registers
---------

The registers are 32 bits wide at word-aligned byte addresses. An address
whose bits [1:0] are not zero is outside the table. Bits not listed
read as zero and ignore writes.

======= ================== ====== ========== ======= ===============================================
address name               access bits       reset   meaning
======= ================== ====== ========== ======= ===============================================
0x00    CTRL               RW     [0]        0       ENABLE: the lane runs while set
0x04    MODULATION         RW     [0]        0       0: QPSK (M = 4), 1: 8PSK (M = 8)
0x08    WINDOW             RW     [6:0]      32      window length N, 16 to 64
0x0C    MARKER_THRESHOLD   RW     [5:0]      28      marker hit threshold T, 1 to 32
0x10    FRAME_LENGTH       RW     [15:0]     1024    frame length F in symbols, marker included,
                                                     64 to 65535
0x14    LOCK_MISSES        RW     [3:0]      3       missed markers L that lose the lock, 1 to 15
0x18    STATUS             RO     [0]        0       RUNNING: the lane has started and runs
                                  [1]        0       LOCKED: the frame is in lock
                                  [4:2]      2       elastic buffer level E
0x1C    FORWARD_SLIPS      RO     [15:0]     0       forward slips, modulo 65536
0x20    BACKWARD_SLIPS     RO     [15:0]     0       backward slips, modulo 65536
0x24    EMPTY_DROPS        RO     [15:0]     0       symbols dropped at a forward slip with an
                                                     empty buffer, modulo 65536
0x28    FULL_DROPS         RO     [15:0]     0       symbols lost at a backward slip with a full
                                                     buffer, modulo 65536
0x2C    MARKERS            RO     [15:0]     0       marker hits (in search, and at the expected
                                                     end in lock), modulo 65536
0x30    SPECTRUM_INVERT    RW     [0]        0       1: conjugate every sample before the
                                                     interpolator (from release 1.3)
======= ================== ====== ========== ======= ===============================================

A write outside a setting's range is clamped to the nearest end, and the
register reads back the clamped value (a WINDOW write of 0 reads back 16,
one of 100 reads back 64). The clamp applies to the field (the listed bits
only) after the byte strobes have merged the written bytes into the old
value, so a write of 0x80 to WINDOW gives a field of 0 and reads back 16.
Write a multi-byte setting in one access with all its strobes set: a
byte-wise write is clamped at each step.

A search for the marker needs at least 24 matches, whatever
MARKER_THRESHOLD holds, because a lower count can lock on the marker's own
sidelobe, one or more symbols before its end (*Gossan-DEMOD lane
specification*, section Marker). A threshold below 24 applies only to the
test at the expected end in lock.

The settings MODULATION, WINDOW, MARKER_THRESHOLD, FRAME_LENGTH,
LOCK_MISSES and SPECTRUM_INVERT take effect at the next start. They are copied once, at the
``core_clk`` edge that takes ENABLE = 1 into the core, and travel to the
units with the enable stages, so every unit uses the same copy. A write
completed after that edge misses the copy: it changes the register at once
and the lane at the next start.

The counters and STATUS bits live in ``core_clk`` registers. They are
cleared by a core reset and at every start, and read across as levels. A
stop returns STATUS to its reset value, and the counters keep their values
until the next start.

Access responses
~~~~~~~~~~~~~~~~

A read or write of an address in the table gives OKAY. In release 1.2,
which has no SPECTRUM_INVERT, 0x30 is outside the table. A write to a
read-only register is ignored and gives OKAY. An address outside the table
gives SLVERR; a read of it returns zero and a write changes nothing.

The write address and data channels are independent, and either may come
first. The slave accepts one write at a time. AWREADY drops at the edge
that takes the address and WREADY at the edge that takes the data, and
both stay low until the write's response has been taken. RVALID rises at
the edge that accepts the read address, and BVALID at edge W, the edge at
which the write changes the register (see `Enable`_).

Where requests meet
-------------------

================================================== ==========================================
case                                               outcome
================================================== ==========================================
write and read of one register at the same edge    the read returns the value before the write
                                                   (a read samples the registers at the edge
                                                   that accepts its address)
write of a setting while the lane runs             the register changes at once, the lane at
                                                   the next start
write of ENABLE = 0 while the lane runs            intake stops and the lane clears its state
                                                   but keeps the counters (see `Enable`_)
AXI4-Lite access during a configuration reset      not accepted (all READY and VALID outputs low)
AXI4-Lite access in the first cycle after a        accepted as usual
configuration reset ends
AXI4-Lite access during a core reset               accepted as usual, with counters and STATUS
                                                   cleared as given in `Resets`_
sample input during a core reset or while stopped  ignored
sample input in the first cycle after a start      see `Enable`_
memory read and write of one word                  never happens: every read address trails
                                                   the write address
================================================== ==========================================

Enable
------

The ENABLE bit is copied into ``core_clk`` and then passed through
registered stages, one per unit, from east to west, so every unit runs
before the sample input does. A write changes the register at the
``cfg_clk`` edge after the one that has accepted both its address and its
data, and a read accepted at or before that edge returns the old value.
Counted in ``core_clk`` cycles from that ``cfg_clk`` edge W, the first
sample accepted is the one presented at core edge W + 12 after
ENABLE = 1, and the last one is the one presented at W + 10 after
ENABLE = 0. The table gives these and the other edges after W. For a
transfer it gives the edge at which ``m_axis_tvalid`` is sampled high, and
for a register the first edge at which a read accepted there returns the
new value.

================================================================== ===============
event                                                              core_clk cycles
================================================================== ===============
ENABLE = 1 written to first accepted sample                        12
ENABLE = 1 written to counters read cleared and RUNNING read as 1  4
ENABLE = 0 written to last accepted sample                         10
ENABLE = 0 written to last transfer                                3
ENABLE = 0 written to STATUS read as reset                         4
ENABLE = 0 written to counters read final                          12
================================================================== ===============

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their
own clock. The chip's reset controller synchronizes them. Each is
registered once at its pin and then passed through one registered stage in
each unit, so no reset net spans the block in one cycle. Reset stages run
on the ungated clock, and each unit's clock gate opens while its reset
stage is asserted.

A core reset drops the sample stream, clears every valid bit, the
estimators' state, the counters and STATUS, and holds ``m_axis_tvalid``
low. It leaves the register file and the AXI4-Lite slave untouched. When it
ends with ENABLE set, the lane starts.

A configuration reset returns the register file to its reset values,
which clears ENABLE and so stops the lane, and resets the AXI4-Lite slave.
The core keeps running until the cleared ENABLE reaches it.

The core reset passes ten stages to reach ``u_control``, which holds the
lane enable low while it sees the reset, and the cleared enable then
passes nine stages back to ``u_timing``. A unit runs only after two active
cycles in a row, so a core reset of at least 18 cycles keeps
``u_timing`` from starting briefly between the reset and the real start.
A shorter reset still clears every valid bit, but the lane can then start
twice, and the samples of the short first run are discarded.

Counted from the ``core_clk`` edges L and R at which ``core_rst_n`` is
first sampled low and first sampled high, the last transfer before the
reset can come at edge L + 10. The counters and STATUS are cleared at edge
L + 11, except STATUS.E, which returns to 2 at edge L + 7, so a read
accepted at L + 12 or later returns them all cleared. When
the reset ends with ENABLE set, the first sample is accepted at edge
R + 22. The settings are then copied at R + 11, so a write that changes a
register at R + 11 or later misses the copy, and a read accepted at R + 14
or later returns RUNNING = 1. An ENABLE = 1 written during the reset, or
with W no later than R + 10, starts the lane at these same edges.

The configuration reset reaches the AXI4-Lite slave two ``cfg_clk``
edges after its pin, through the pin register and one stage. The READY and
VALID outputs go low, and the register file returns to its reset values,
at the second edge after ``cfg_rst_n`` is first sampled low. READY returns
at the second edge after it is first sampled high. A reset of three cycles
therefore holds READY low through
the first cycle after ``cfg_rst_n`` rises, so an access offered in that
cycle waits for READY and completes as usual. With a shorter reset the
slave can take an access in that cycle and then lose it to its own
delayed reset. READY can still be high in the first two cycles of a
reset, so a master must not start an access while it asserts the reset. In the same way ``s_axis`` samples presented in the
first cycles of a core reset may be accepted, and they are discarded by
the reset.

================ ================================= ==========================
reset            minimum length                    reason
================ ================================= ==========================
``core_rst_n``   18 ``core_clk`` cycles             reset and enable stages
``cfg_rst_n``    3 ``cfg_clk`` cycles               pin register and one stage
================ ================================= ==========================
