R2: lane rebuilt with the fixed scan stitch
===========================================

The placed lane of run P1 was re-stitched with the stitch of commit
5b9808c and taken again through detailed placement and the back end with
``make final views NUM_CORES=8`` (49 minutes), then judged by
``signoff run signoff/demod_lane.toml`` on that build (commit 13b2f4e
configuration, without the crossing entries added after it).

Flow figures (SS and FF loaded together)::

    crossing: core_clk tree 371.6 ps, cfg_clk tree 368.7 ps, offset -2.9 ps after 7 root buffers
    timing: func ss setup worst 6.8 ps, TNS 0.0 ps, hold worst 29.1 ps, TNS 0.0 ps       (after repair)
    [INFO DRT-0199]   Number of violations = 0.                                         (detailed route, 1300 s)
    timing: func ss setup worst 17.3 ps, TNS 0.0 ps, hold worst 29.4 ps, TNS 0.0 ps      (final)
    timing: func ff setup worst 336.7 ps, TNS 0.0 ps, hold worst 6.0 ps, TNS 0.0 ps
    timing: shift ss setup worst 5205.7 ps, TNS 0.0 ps, hold worst 40.5 ps, TNS 0.0 ps
    cells: 101082, 20841 SLVT (20.6%)
    slices: 3672 sliced registers, 0 off their sites, 0 not in the table

Against run R1, the stitch fix cleared equivalence with the synthesized
netlist, the driver fault, the gate simulations of every run on the final
netlist, and the power run::

    PASS  equiv, structure (drivers), gatesim (final netlist), power
    PASS  slack 36 of 36, routing, lvs, placement, grid, macros, parasitics, corners, sdc,
          constrained, exceptions, bench, coverage, mutants, design, size, lock
    FAIL  ir           drop/VDD: 2.3151 % (at most 2), 16.2 mV at u_symbol_delay/u_ram/u_macro
                       drop/VSS: 2.3366 % (at most 2), 16.4 mV at u_phase/u_power_ram/u_macro
    OPEN  clocks       slew/func/TT: 128.78 ps (at most 60), u_phase/u_unit_control/rst_out$_DFF_P_/CLK; 1 of 8798 pins over
    OPEN  drc          M6.W.2 (186), V7.M7.EN.1 (32)
    OPEN  electrical   14 scan_out ports meet logic with no buffer
    OPEN  rtl          2 of 80 outputs (m_axis_tkeep[0], [3]) and 190 registers, mostly in u_frame_sync,
                       not proved equal to the RTL; the gate-level bench passes; not yet diagnosed
    figures: ... power_mw=87.489 period_ns=0.909 setup_slack_ns=0.017264 hold_slack_ns=0.005006 ... outline_aspect=4
    SIGNOFF FAIL demod_lane (not signed off): 18 passed; failed: gatesim, equiv, structure, crossings,
      power, ir; open: rtl, drc, clocks, electrical, record
      (gatesim, equiv, structure and power failed only on pending rows that the fix had cleared;
      those rows are removed)
    FAIL  crossings    120 crossings between cfg_clk and core_clk not listed; with the entries
                       added after the run, a crossings-only run on this build passed 5 of 5

The project's own checks on the same build: the scan shift simulation
passes on the final netlist (all 16 chains, 776 shifts). The gate-level
four-state run fails: ``scan_out`` bits are unknown after reset, and
``m_axis_tkeep`` reads ``xx00`` in one stream cycle. The RTL four-state run
passes; the gate-level finding is open and not yet diagnosed. The clock
report script needs the synthesis variables that ``make clock-report``
gives it and was not run by hand here.

The static drop is the new miss: both peaks sit at register files, each
counted at 3 mW. The grid over the macros is the one with the two DRC
rules, so both are work on the macro grid.

.. image:: r2_routed.png
