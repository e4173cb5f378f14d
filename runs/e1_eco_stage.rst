E1: ECO stage on run R4's routed lane
=====================================

The flow now has a stage ``5_4_eco`` between detailed routing and the
final stage, and ``6_final`` reads ``5_4_eco.odb``. The stage extracts the
routed database, reads the SPEF at SS and FF, and reports setup and hold
at both corners, hold with ``scan_en`` free (so that shift paths show),
the transition, capacitance and fanout violators, and the slew at every
input pin of both clock trees against the SDC's clock-path transition
limit. If nothing is violated it copies the routed database unchanged.
Otherwise it removes the fill, splits clock nets that are over the limit,
runs ``repair_design``, setup repair in functional mode and hold repair at
both corners with ``scan_en`` free (2 ps margin), legalizes only the new
and resized cells, removes the wires of every changed net, routes them
again, puts the fill back, checks antennas and opens, writes the database
and reports again on a new extraction. Each round runs as a session of
its own, and a second round follows a round that changed cells.

Two behaviours of the tools shaped the stage:

- ``extract_parasitics`` rewrites the wires that it reads (OpenROAD issue
  11471 shows a DRC-clean route coming back with shorts), so the
  extraction runs in a separate session and the database is written
  before the final extraction, as the final stage already does.
- STA does not apply a ``-clock_path`` transition limit to propagated
  clock pins. ``report_check_types`` listed no violator on run R4 with
  the 90 ps limit in the SDC, so the stage reads the slew at each clock
  pin itself.

Both runs below were made by hand from the repository root with
``openroad -threads 4``, the environment that ``run_stage`` gives, and
``DB_IN`` set to run R4's ``5_3_detail_route.odb``.

Run R4 as signed off
--------------------

With run R4's constraints (the SDC of commit fc5a2a9, which sets no clock
transition limit) the stage finds nothing to repair and copies the
routed database. The copy is byte-identical to the input, and the slice
check passes on it. The stage took 203 s::

    eco: before, func ss setup worst 19.5 ps, TNS 0.0 ps, hold worst 20.5 ps, TNS 0.0 ps
    eco: before, func ff setup worst 315.8 ps, TNS 0.0 ps, hold worst 7.2 ps, TNS 0.0 ps
    eco: before, scan_en free, hold worst 7.2 ps
    eco: before, 0 transition, 0 capacitance and 0 fanout violators
    eco: before, no clock transition limit in the SDC
    eco: nothing violated, 0 cells changed, 0 nets rerouted, .../5_3_detail_route.odb kept
    slices: 3672 sliced registers, 0 off their sites, 0 not in the table

The figures equal run R4's final report, so the SPEF that the stage reads
matches the one that the final stage writes.

Clock slew under the new limit
------------------------------

The SDC now sets ``set_max_transition 90 -clock_path [all_clocks]``. Run
R4's tree was built without a limit, and 28 clock pins were over it at
SS. Each of the two level-1 buffers of the ``core_clk`` register tree
drives 16 leaf buffers across half the lane. ``clknet_1_1_0_core_clk_regs``
runs from x = 209 um to x = 303 um with 26 fF of wire, and
``clknet_1_0_0_core_clk_regs`` from x = 43 um to x = 205 um with 44.5 fF.
The ``core_clk`` port net runs 82 um from the west-edge pin to the root
buffer ``wire4697``, driven by the SDC's BUFx2 driving cell::

    eco: before, 28 clock pins over their transition limit
    eco: before, clock slew 187.4 ps at clkbuf_leaf_6_core_clk_regs/A, at most 90 ps

These nets are limited by their wires. Sizing ``clkbuf_1_1_0_core_clk_regs``
up from BUFx12 to BUFx24 took the worst pin only from 187.4 ps to
183.7 ps. The stage therefore gives the loads that are over the limit on
each side of their driver a buffer of the tree's own type (BUFx12 at
LVT), placed at the centroid of those loads and the driver::

    eco: clkbuf_eco15654 takes 7 loads west of clknet_1_0_0_core_clk_regs at (62.5, 35.2)
    eco: clkbuf_eco15655 takes 6 loads east of clknet_1_0_0_core_clk_regs at (171.2, 39.3)
    eco: clkbuf_eco15656 takes 14 loads east of clknet_1_1_0_core_clk_regs at (289.2, 51.0)
    eco: clkbuf_eco15657 takes 1 loads east of core_clk at (41.2, 33.6)
    [INFO RSZ-0032] Inserted 13 hold buffers.
    routing: 0 violations after the ECO route
    eco: after, 0 clock pins over their transition limit
    eco: after, func ff setup worst 315.8 ps, TNS 0.0 ps, hold worst -8.0 ps, TNS -216.1 ps

The first round cleared the clock slew, but hold at FF missed by 8.0 ps
once the new clock nets were routed and extracted. Hold had been repaired
against Steiner estimates of those nets (a trial of the same round read
+2.1 ps at FF before routing). This is why the stage runs a second round
on the extraction of the first. Each round's detailed routing took about
15 minutes and up to 15.5 GB.

The second round was run as the stage on the first round's database,
with the same SDC. Its own extraction gave the same hold (-8.0 ps at FF)
and 4 ps less setup at FF than the first round's closing report (311.8
against 315.8 ps). It found 81 endpoints and inserted 68 hold buffers
(BUFx2 at RVT), all in the west part of the lane, and the route was
clean again::

    [INFO RSZ-0046] Found 81 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 68 hold buffers.
    routing: 0 violations after the ECO route
    eco: after, func ff setup worst 311.8 ps, TNS 0.0 ps, hold worst 2.1 ps, TNS 0.0 ps
    eco: after, scan_en free, hold worst 2.1 ps
    eco: after, 0 clock pins over their transition limit, worst 70.4 ps at u_farrow/u_unit_control/u_clock_gate/u_icg/CLK

Hold at FF ends at +2.1 ps, the 2 ps margin that the stage repairs to,
against +7.2 ps on run R4 without the limit. The 4 to 6 ps that flat
timing inside the receiver can take from a block's hold is therefore not
covered.

The round after it read a fresh extraction of that database, found the
same figures and nothing violated, and ended the stage. The slice check
passes on the result (3672 sliced registers, 0 off their sites). The two
rounds were run as two calls of the stage, because the loop over rounds
was added after the first. One call of the stage from run R4's database,
with both rounds in it, was not run.

.. list-table::
   :header-rows: 1

   * - figure
     - before (R4 routed)
     - after round 1
     - after round 2
   * - setup at SS (ps)
     - +19.5
     - +19.5
     - +19.5
   * - hold at SS (ps)
     - +20.5
     - +13.2
     - +19.4
   * - setup at FF (ps)
     - +315.8
     - +315.8
     - +311.8
   * - hold at FF (ps)
     - +7.2
     - -8.0 (TNS -216.1)
     - +2.1
   * - hold with ``scan_en`` free (ps)
     - +7.2
     - -8.0
     - +2.1
   * - transition, capacitance, fanout violators
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - clock pins over 90 ps
     - 28 (worst 187.4)
     - 0
     - 0 (worst 70.4)
   * - cells added, resized, moved, removed
     - n/a
     - 17 (4 clock, 13 hold buffers), 0, 0, 0
     - 68 hold buffers, 0, 0, 0
   * - nets rerouted
     - n/a
     - 33
     - 133
   * - run time
     - n/a
     - 2047 s
     - about 1,890 s

What was not checked
--------------------

- Shift-mode timing was not run with the shift SDC. Shift paths were
  timed only as functional hold with ``scan_en`` free.
- The clock report (skew, insertion, the crossing offset between
  ``core_clk`` and ``cfg_clk``, and clock slew at TT) was not run on the
  ECO database. The buffers on the ``core_clk`` port net and the level-1
  nets change the ``core_clk`` insertion delay.
- Sign-off, the DRC deck and LVS were not run on the ECO database.
- The retry after a pin without access (DRT-1231) was never triggered.
- A round with hold misses alone, where every net still has a wire and
  ``repair_timing`` turns to the router's estimate, was run in a trial
  only up to global routing (19 hold buffers, with the hold uncertainty
  raised to 18 ps in a copy of the SDC).
- The stage was not run through ``make``, because the RTL has changed
  since run R4 and ``make`` would start again from synthesis. The wiring
  was seen with ``make -n``.
