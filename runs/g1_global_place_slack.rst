G1: the global placer's worst slack
===================================

Timing-driven global placement (stage ``3_1_global_place``) of run R4
printed the same worst slack at both of its timing-driven passes, while
the database that it wrote reads +14.0 ps at SS with
``estimate_parasitics -placement`` and no failing endpoint::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 205, overflow: 0.632, keep resizer changes at: 1, HPWL: 214730445
        final |     -2.6% |    5780 |     1534 |         0
    [INFO GPL-0106] Timing-driven: worst slack -1.05e-09
    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    [INFO GPL-0106] Timing-driven: worst slack -1.05e-09

Cause
-----

The placer asks the resizer for a slack on every net, which is the slack
at the net's driver pin, and prints the smallest. The placer's own steps
were run by hand on a copy of R4's ``2_6_slices.odb`` (one timing-driven
pass at an overflow of 0.64, stopped at 0.55), and the driver slacks of
the resulting database were listed. The 18 unread AXI4-Lite inputs
(``s_axil_wdata[31:16]``, ``s_axil_wstrb[3:2]``) come first at exactly
-1050.0 ps. That is their arrival, 1000 ps of input delay and the 50 ps
late source latency of ``cfg_clk``, because these ports drive no pin and
so have no required time. The scan inputs, open until the chains are
stitched, follow at -777.2 ps (``scan_in[15]``) and -363.6 ps (the 15
``core_clk`` chains). The worst endpoint of the same database was
-43.7 ps. The -1.05 ns figure is therefore an artifact of STA at ports
without a load, and no path lies behind it.

The other suspects were ruled out on the same run. The placer's debug
listing of its net weights puts the worst loaded net at +16.9 ps
(``u_phase/u_square8_1``), so neither the fractional interval nor the
register file outputs are near -1 ns after the buffers are removed and
inserted. The printed value is not a stale variable either, since it
equals the port figure to the picosecond.

The figure was not harmless. The placer spreads its net weights between
the worst slack and the slack at its net percentile, so the real worst
nets at +16.9 ps got a weight of only 1.28, near the bottom of a ramp
that the ports had stretched to 1.05 ns.

Fix
---

``flow/scripts/global_place.tcl`` now finds every input port that drives
no pin and holds it at 0 with ``set_case_analysis`` for this stage only.
The resizer leaves constant drivers out of its slacks, and no timing path
changes because these ports reach nothing. Removing the input delays of
those ports was tried first and dropped, because ``check_setup`` then
reports 34 input ports missing ``set_input_delay``, which the stage's
endpoint check would count as faults. With the fix, ``rsz::find_resize_slacks``
on the same placed database gives +20.7 ps on the worst net
(``u_phase/u_square8_1``).

Results
-------

The run after the fix is the stage as CI ran it from a clean clone, with
4 threads on a machine that other flows kept at a load of 8 to 27. Two
such CI runs printed the same GPL-0106 figures, and the slacks below were
read on the database of the first. The clone rebuilt a
``2_6_slices.odb`` identical to R4's, byte for byte, so both runs start
from the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - after the fix
   * - GPL-0106, first pass
     - -1050 ps
     - +16.9 ps
   * - GPL-0106, second pass
     - -1050 ps
     - +24.0 ps
   * - worst setup slack at SS, ``estimate_parasitics -placement``
     - +14.0 ps
     - +23.0 ps
   * - TNS at SS
     - 0.0 ps
     - 0.0 ps
   * - worst setup slack at FF
     - +384.3 ps
     - +389.1 ps
   * - placed cell area (GPL-1014)
     - 11,545.7 um2
     - 11,531.8 um2
   * - stage run time
     - 14 min 27 s (8 threads)
     - 20 min 16 s (4 threads, second CI run)

Run time is set by the resizer's full rebuffering in each timing-driven
pass, which runs on one thread. On the synthesized netlist, whose 5,780
buffers it takes apart, the first pass took about 16 of the 21 minutes
of the first CI run. The second pass, on trees that it had built itself,
took about 3.5 minutes. The stage run alone at 8 threads was still in its
first pass after 18 minutes, so more threads do not shorten it. The fix
does not change this.

A faster stage was measured and not adopted. Running ``remove_buffers``
ahead of ``global_placement`` on the same database brought placement down
to 193 s at 8 threads, but the placed worst slack at SS fell to +9.0 ps
(``u_phase/u_square2_1/operand_q[41]``), and 36 more ports were left
without a buffer on their net. Neither can be judged without a full run to
sign-off, so the stage keeps the synthesis buffers.

Not checked
-----------

The stages after global placement and sign-off were not run on the new
placement, so its effect on routed timing is not known. The clock gate
outputs (``u_derotator/gclk`` and others) also show large negative driver
slacks, but the resizer leaves clock nets out, and they were not looked
into further.

Later
-----

Release 1.2 takes the synthesis buffers out ahead of placement, keeping
those on port nets. Global placement then took 3 minutes at 8 threads,
and the lane closed with +23.6 ps of setup at SS (record *R9 and R10:
release 1.2*).
