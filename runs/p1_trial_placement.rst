P1: trial netlist placed at 909 ps
==================================

The synthesized lane (``PHASE_ESTIMATES = 1``, commit 9b05e66) was taken
through the flow's own stages to detailed placement with
``make place BUILD_DIR=<run folder> NUM_CORES=8`` in 22.6 minutes. The
floorplan script sized the die from the synthesized area::

    floorplan: 91662 cells of 11493.0 um2, 4 macros of 1030.0 um2
    floorplan: core 304.560 x 76.140 um (282 rows), die 313.200 x 78.300 um, aspect 4.0000
    floorplan: margins 1.080 um north and south, 4.320 um east and west
    floorplan: utilization 54.00%

The slice stage fixed 3672 registers (1634 Farrow, 1066 power, 972
derotation), and the slice check found none off its site after scan stitch
and detailed placement. Timing after detailed placement, with ideal clocks
and placement parasitics, 5% derate and 27 ps setup uncertainty::

    timing: func ss setup worst 11.5 ps, TNS 0.0 ps, hold worst -40.6 ps, TNS -832.0 ps
    timing: func ff setup worst 392.1 ps, TNS 0.0 ps, hold worst -51.3 ps, TNS -4416.6 ps
    timing: shift ss setup worst 5517.8 ps, TNS 0.0 ps, hold worst -40.6 ps, TNS -470.5 ps

The worst setup path is the carry chain of the first complex square in
``u_phase`` (``symbols_q`` to ``u_square2_1/operand_q``, 847 ps of arrival
against 858 ps required), so the placed netlist is within the goal of 5%
of the period with no timing repair. Hold is not repaired at this stage:
the misses are inputs against the ideal ``cfg_clk`` latency of 50 ps and
short flop-to-flop paths, which the repair after the clock tree fixes.

Checks on the placed database: the floorplan and scan check passed 8 of 8
(utilization 54.00%, aspect 4.0000, pins 101 west and 154 east, macros MY
against the edges in their bands, 2.0 um halos and 5.0 um pin channels,
routing layers, 16 chains of 580 or 581 core flops and 87 cfg flops), and
``signoff run --early`` passed lock, placement (taps), exceptions,
constrained and sdc.

Not done here: clock tree, timing repair, routing. The synthesized netlist
has 28.8% SLVT cells (26,488 of 91,880), above the 28% target; the share
after repair decides, and is open.

.. image:: p1_placed.png
