Runs
====

One row per run that decided something. Times are at the SS corner with
5% derate and 27 ps setup uncertainty unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - std-cell area (um2)
   * - S1
     - `First synthesis, both PHASE_ESTIMATES values <s1_first_synthesis.rst>`_
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 97,532 (P = 2), 91,884 (P = 1)
     - 12,273 (P = 2), 11,518 (P = 1)
   * - P1
     - `Trial netlist placed at 909 ps <p1_trial_placement.rst>`_
     - detailed placement
     - +11.5
     - 0.0
     - -40.6 (not repaired)
     - n/a
     - n/a
     - 91,662
     - 11,493 (54.00%)
   * - R1
     - `First routed lane and first full sign-off run <r1_first_routed_lane.rst>`_
     - GDS, sign-off FAIL
     - +17.0 (sign-off and flow)
     - 0.0
     - +2.9 (sign-off figure)
     - 0
     - 0 router; 218 deck markers in 2 rules
     - 96,046 (22.0% SLVT)
     - 13,869 (60%)
   * - R2
     - `Lane rebuilt with the fixed scan stitch <r2_rebuilt_lane.rst>`_
     - GDS, sign-off FAIL (ir) and OPEN items
     - +17.3 (flow)
     - 0.0
     - +6.0 FF (flow)
     - 0
     - 0 router; 218 deck markers in 2 rules
     - 101,082 (20.6% SLVT)
     - see record
   * - R3
     - `Registers moved off upper clock nets <r3_clock_moves.rst>`_
     - GDS, sign-off FAIL (rtl) and OPEN items
     - +18.6 (sign-off and flow)
     - 0.0
     - +3.2 FF (sign-off figure)
     - 0
     - 0 router; 218 deck markers in 2 rules
     - 100,597 (20.7% SLVT)
     - see record
   * - R4
     - `Frozen RTL, new grid and stitch, first SIGNOFF PASS <r4_signed_off_lane.rst>`_
     - GDS, SIGNOFF PASS
     - +19.5 (sign-off and flow)
     - 0.0
     - +7.2 FF (sign-off and flow)
     - 0
     - 0 router; none beyond a stock block's
     - 100,519 (20.1% SLVT)
     - 13,021 (sign-off cell area)
   * - G1
     - `The global placer's -1.05 ns <g1_global_place_slack.rst>`_
     - global placement (R4's placed database, then a clean clone)
     - +23.0 (placement estimate)
     - 0.0
     - not repaired
     - n/a
     - n/a
     - n/a
     - 11,532 (placed)
   * - E1
     - `ECO stage on run R4's routed lane <e1_eco_stage.rst>`_
     - ECO on R4's routed database under the 90 ps clock limit, two rounds
     - +19.5 (flow)
     - 0.0
     - +2.1 FF (flow)
     - n/a
     - 0 router
     - 100,604 (R4 plus 85 buffers)
     - not measured
   * - R5
     - `Closure rebuild and release 1.0 <r5_closure_rebuild.rst>`_
     - GDS, sign-off FAIL (record only, against R4's figures); every project check passes
     - +18.9 (sign-off and flow)
     - 0.0
     - +14.4 FF (sign-off and flow)
     - 0
     - 0 router; none beyond a stock block's
     - 101,020 (19.8% SLVT)
     - 13,164 (sign-off cell area)
   * - R6
     - `Closure rebuild and release 1.0 <r5_closure_rebuild.rst>`_ (release run)
     - clean clone of ab06c88, ``make signoff RECORD=1``: SIGNOFF PASS, every project check passes, 111 minutes
     - +18.9 (sign-off and flow)
     - 0.0
     - +14.4 FF (sign-off and flow)
     - 0
     - 0 router; none beyond a stock block's
     - 101,020 (19.8% SLVT)
     - 13,164 (sign-off cell area)
   * - R7
     - `Release 1.1 <r7_r8_release_1_1.rst>`_ (stage-wise build)
     - stages 3_1 to 6_final on R6's placed database; sign-off FAIL, since no reader took the final netlist (a wire and a cell of one name)
     - +18.6 (flow)
     - 0.0
     - +15.6 FF (flow)
     - 0
     - 0 router; deck not judged
     - 100,669 (19.9% SLVT)
     - not measured
   * - R8
     - `Release 1.1 <r7_r8_release_1_1.rst>`_ (release run)
     - clean clone of b96cd8a, ``make signoff RECORD=1``: SIGNOFF PASS, lock 2 of 2, every project check passes, 117 minutes
     - +18.6 (sign-off and flow)
     - 0.0
     - +15.7 FF (sign-off)
     - 0
     - 0 router; none beyond a stock block's
     - 100,669 (19.9% SLVT)
     - 13,016 (sign-off cell area)
   * - R9
     - `Release 1.2 <r9_r10_release_1_2.rst>`_ (stage-wise trial)
     - stages 2_1 to 5_1 on a copy of R8's build with the buffer removal and the offset trim; stopped at global route
     - +4.1 (flow, global route)
     - 0.0
     - +22.8 FF (flow, global route)
     - 0
     - not routed
     - 100,434 (19.9% SLVT)
     - not measured
   * - R10
     - `Release 1.2 <r9_r10_release_1_2.rst>`_ (release run)
     - clean clone of 354b26f, ``make signoff RECORD=1``: SIGNOFF PASS, lock 2 of 2, every project check passes, 134 minutes
     - +23.6 (sign-off and flow)
     - 0.0
     - +9.7 FF (sign-off and flow)
     - 0
     - 0 router; none beyond a stock block's
     - 100,437 (19.9% SLVT)
     - 13,000 (sign-off cell area)
   * - E2
     - `Release 1.3, the spectrum inversion ECO <e2_e3_release_1_3.rst>`_ (first run)
     - c97bd46, ``make signoff RECORD=1`` on R10's release database: release 1.2 SIGNOFF PASS again; ECO'd lane to GDS and views, SIGNOFF FAIL on port_buffers, a frozen exception and the nets-rerouted goal (26 checks passed); project checks not run (recipe fault)
     - +19.5 (sign-off)
     - 0.0
     - +10.6 FF (sign-off)
     - 0
     - 0 router; none beyond a stock block's (49,447 stock markers)
     - 100,654 (19.9% SLVT); 290 added, 73 removed, 0 moved
     - 13,026 (sign-off cell area)
   * - E3
     - `Release 1.3, the spectrum inversion ECO <e2_e3_release_1_3.rst>`_ (ECO run)
     - 6daac11 in a clone, ``make eco-views``, ``signoff run signoff/demod_lane_invert.toml --record`` and ``make eco-checks`` on R10's release database: SIGNOFF PASS (29 checks); every project check passes but the floorplan check's chain balance (581 to 588 flops)
     - +12.4 (sign-off)
     - 0.0
     - +10.6 FF (sign-off)
     - 0
     - 0 router; none beyond a stock block's (49,446 stock markers)
     - 100,650 (19.9% SLVT); 286 added, 73 removed, 0 moved
     - 13,026 (sign-off cell area)
   * - E4
     - `Release 1.3 closed <e4_e6_release_1_3_signoff.rst>`_ (balanced chains)
     - 481c253 in a clone, ECO stages and ``make eco-checks`` on R10's release database: chains of 581 to 582 flops; SIGNOFF FAIL on drc and lvs (E3's GDS kept by the ECO's make rules), clock report FAIL on ``scan_en`` transition (120.5 ps at SS, target 120)
     - +3.3 (sign-off)
     - 0.0
     - +3.1 FF (sign-off)
     - 0
     - not judged (stale GDS)
     - 100,663 (19.9% SLVT); 290 added, 73 removed, 0 moved
     - 13,026 (sign-off cell area)
   * - E5
     - `Release 1.3 closed <e4_e6_release_1_3_signoff.rst>`_ (scan enable from the nearest leaf)
     - 978d4af in a clone, ECO stages, sign-off and ``make eco-checks`` on R10's release database: SIGNOFF PASS (30 checks), every project check passes
     - +8.7 (sign-off)
     - 0.0
     - +3.3 FF (sign-off)
     - 0
     - 0 router; none beyond a stock block's (49,446 stock markers)
     - 100,664 (19.9% SLVT); 291 added, 73 removed, 0 moved
     - 13,026 (sign-off cell area)
   * - E6
     - `Release 1.3 closed <e4_e6_release_1_3_signoff.rst>`_ (clean checkout)
     - 978d4af, clean clone, ``make signoff RECORD=1 NUM_CORES=8``: release 1.2 rebuilt byte for byte as R10 and SIGNOFF PASS (28 checks); ECO'd lane byte for byte as E5, SIGNOFF PASS (29 checks); every project check passes on both lanes; 199 minutes
     - +8.7 (sign-off)
     - 0.0
     - +3.3 FF (sign-off)
     - 0
     - 0 router; none beyond a stock block's
     - 100,664 (19.9% SLVT); 291 added, 73 removed, 0 moved
     - 13,026 (sign-off cell area)
   * - J1
     - `Power measures judged at global route <j1_j3_power_judge.rst>`_ (BUFx6f leaves, power recovery)
     - release 1.2's placed database of E6, clock tree to global route; estimate 91.08 mW (93.95 for E6 by the same script)
     - +4.6 (global route)
     - 0.0
     - +24.9 FF (global route)
     - 0
     - n/a
     - 100,226 (17.8% SLVT)
     - not read
   * - J2
     - `Power measures judged at global route <j1_j3_power_judge.rst>`_ (BUFx6f leaves)
     - as J1 without power recovery; estimate 91.26 mW
     - +7.1 (repair)
     - 0.0
     - +23.9 FF (repair)
     - 0
     - n/a
     - 100,271 (19.9% SLVT)
     - not read
   * - J3
     - `Power measures judged at global route <j1_j3_power_judge.rst>`_ (release 2.0 RTL with the first packing, every flow measure)
     - RTL of 6e7b922 to global route; estimate 86.36 mW; 55.34% utilization at the floorplan, outside 54% +/- 1
     - +5.6 (global route)
     - 0.0
     - +24.7 FF (global route)
     - 0
     - n/a
     - 107,140 (19.9% SLVT)
     - 12,811 (synthesis)
   * - V1
     - `Release 2.0 from a clean checkout <v1_v2_release_2_0.rst>`_
     - 83d9e38, clean clone, ``make signoff RECORD=1 NUM_CORES=8``: SIGNOFF FAIL (26 passed; electrical port buffer, frozen start, power 83.30 mW); clock report and worst paths fail on a gate copy; 137 minutes
     - +12.6 (sign-off)
     - 0.0
     - +5.8 FF (sign-off)
     - 0
     - 0 router; none beyond a stock block's (49,108 stock markers)
     - 105,813 (18.8% SLVT)
     - 13,539 (sign-off cell area, 63.2%)
   * - V2
     - `Release 2.0 from a clean checkout <v1_v2_release_2_0.rst>`_
     - d746e2a, clean clone, ``make signoff RECORD=1 NUM_CORES=8``: SIGNOFF FAIL (28 passed; hold in scan shift, scan_en to 33 SE pins of u_timing's settings registers); power 82.35 mW, goal met
     - +9.0 (sign-off)
     - 0.0
     - +7.8 FF function, -8.1 SS shift (sign-off)
     - 0
     - 0 router; none beyond a stock block's (49,173 stock markers)
     - 106,973 (18.6% SLVT)
     - 13,601 (sign-off cell area, 63.5%)
   * - V3
     - `Release 2.0 with the search floor and the scan enable stage <v3_v5_search_floor.rst>`_
     - b8a321f to 4_2, dcc9e91 from 4_3 (first form of the marker change); final database and the flow's shift timing, no sign-off
     - +1.8 (flow, after ECO)
     - 0.0
     - +6.7 FF (flow); scan_en sinks +29.4 FF
     - 0
     - 0 router
     - 107,090 (18.6% SLVT)
     - not read
   * - V4
     - `Release 2.0 with the search floor and the scan enable stage <v3_v5_search_floor.rst>`_
     - 1fff36a to 5_5, 9fd7386 from 5_6, ``make signoff RECORD=1 NUM_CORES=8``: SIGNOFF FAIL (26 passed; port skew 50.3 ps at 5 scan chain ends, and the stale pending row of shift hold); power 82.36 mW
     - +7.3 (sign-off)
     - 0.0
     - +8.6 FF (sign-off); shift hold met
     - 0
     - 0 router
     - 107,108 (18.6% SLVT, global route)
     - 13,606 (sign-off cell area)
   * - V5
     - `Release 2.0 with the search floor and the scan enable stage <v3_v5_search_floor.rst>`_
     - V4's build continued at ba5e82c (stage 5_7_port_skew), ``make signoff RECORD=1 NUM_CORES=8``, then ``signoff run --record`` at 05dd7c6: SIGNOFF PASS (29 passed); project checks pass; power 82.37 mW
     - +7.3 (sign-off)
     - 0.0
     - +8.6 FF (sign-off), +34.6 SS; shift the same
     - 0
     - 0 router; none beyond a stock block's (49,564 stock markers)
     - 107,112 (18.61% SLVT)
     - 13,606 (sign-off cell area, 63%)

   * - V6
     - `Release 2.0 rebuilt by one make from a clean checkout <v7_clean_rebuild.rst>`_
     - 5517b60, clean clone, ``make signoff RECORD=1 NUM_CORES=8``: reached the sign-off command, then cut off by the machine's shutdown; no verdict, logs lost
     - not read
     - not read
     - not read
     - 0
     - not run
     - stage databases equal to V5's byte for byte
     - same as V5
   * - V7
     - `Release 2.0 rebuilt by one make from a clean checkout <v7_clean_rebuild.rst>`_
     - 46e8afa, clean clone, one ``make signoff RECORD=1 NUM_CORES=8``: SIGNOFF PASS (29 passed); project checks pass; power 82.37 mW; every figure equal to V5's
     - +7.3 (sign-off)
     - 0.0
     - +8.6 FF (sign-off), +34.6 SS; shift the same
     - 0
     - 0 router; none beyond a stock block's (49,564 stock markers); seeds 1 to 11 also none
     - 107,112 (18.61% SLVT)
     - 13,606 (sign-off cell area, 63%)
