S1: first synthesis, both PHASE_ESTIMATES values
================================================

The whole lane was synthesized with the flow's synthesis settings
(``flow/config.mk``: slow corner, LVT then RVT then SLVT, no adder map,
hierarchy kept) twice, with ``PHASE_ESTIMATES`` at 2 and at 1. The RTL was
that of commit 13d17c4, before ``u_output`` cleared keep and frame start
with the valid (six flip-flops). Command: ``make synth`` into two build
folders, the second with ``VERILOG_TOP_PARAMS="PHASE_ESTIMATES 1"``.

=============================== ============ ============
unit                            P = 2 cells  P = 1 cells
=============================== ============ ============
u_timing (with its serial arg)  12,473       12,451
u_strobe                        3,268        3,268
u_farrow                        19,602       19,602
u_phase (squares, args, sums)   35,302       29,985
u_derotator                     14,433       14,040
u_frame_sync                    9,516        10,995
u_control, u_output, delays     1,745        1,745
whole lane                      97,532       91,884
=============================== ============ ============

From ``synth_stat.txt``::

    97532 1.33E+04 cells      (P = 2, chip area 13,281.8 um2 with 1,009.0 um2 of macros)
    91884 1.25E+04 cells      (P = 1, chip area 12,527.4 um2 with 1,009.0 um2 of macros)

Both counts lie far above the plan's estimate of about 50,000. The
squaring stages of the power terms (19,300 cells for both symbols), the
arg pipelines (6,300 to 6,500 each) and the Farrow's Horner stages took
most of it, mapped for speed at 909 ps with a large SLVT share. One fewer
arg pipeline saves 5,600 cells, so ``PHASE_ESTIMATES`` is set to 1, the
value nearest 50,000. Throughput stays two symbols per cycle. The count is
below the specification's ceiling of 100,000 cells.

Not checked in this run: timing (the netlist was not placed), and the SLVT
share (to be measured after repair, where it is judged).
