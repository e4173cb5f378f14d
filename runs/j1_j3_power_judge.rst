Runs J1 to J3: power measures judged at global route
===================================================

Before the first full run of release 2.0, each power measure was taken to
global route and read with ``make power-estimate``, which times the stage
at TT with estimated wires and takes the activity of a sign-off workload
run by pin name (*Gossan-DEMOD lane specification*, section Stage
estimate). On release 1.2's globally routed lane of run E6 the script
gives 93.95 mW, against 92.09 mW at that lane's sign-off in E6.

J1 and J2 took release 1.2's placed database of run E6 (the same netlist,
so nearly every pin takes the workload's activity) through the new clock
tree stage and the repair stage to global route. J3 took release 2.0's
RTL of commit 6e7b922, with the first packing of the sample
delay (eight words into five memory words), through the whole flow to
global route. All three ran at 8 threads.

Results
-------

==== ============================================ ========= ======= ========== ======== ========== =========
run  measures                                     estimate  clock   registers  reg.     setup SS   hold FF
                                                  (mW)      (mW)    (mW)       files    after      after
                                                                               (mW)     repair     repair
==== ============================================ ========= ======= ========== ======== ========== =========
E6   release 1.2, reference                       93.95     12.2    18.8       24.2     +7.3 ps    +20.6 ps
J1   BUFx6f leaves, power recovery                91.08     9.5     18.8       24.2     -4.9 ps    +13.8 ps
J2   BUFx6f leaves                                91.26     9.5     18.8       24.2     +7.1 ps    +23.9 ps
J3   release 2.0 RTL, leaves, scan link gates     86.36     9.3     18.5       19.8     +13.1 ps   +24.8 ps
==== ============================================ ========= ======= ========== ======== ========== =========

The register files' fixed 12.00 mW is in every estimate. The leaf swap
took 2.7 mW from the clock group, as the swap on E6's final layout had
predicted (2.66 mW). ``repair_timing -recover_power`` with a guard band of
30 ps resized 3,613 cells, nearly all to a slower flavour, and saved
0.18 mW, while setup after repair fell by 12 ps, so it is not in the flow.

In J3 the packing took 4.4 mW from the register files, and the clock
group lost another 0.2 mW to the gates. Only 235,500 of its 371,212 pins
have a namesake in E6's netlist, so its logic group (26.8 mW against
26.7) is partly propagated and is not read as a measure. The AND gate on
each scan link adds delay on the hold side, and hold repair put in 5,656
buffers against 10,686 in J2. At global route J3 had setup +5.6 ps at SS,
hold +24.7 ps at FF and no overflow, with 107,140 cells.

::

    estimate: 235500 of 371212 pins take the workload's activity, 8930 of 9203 register, register file and clock gate outputs
    estimate: internal 51.20 mW, switching 22.40 mW, leakage 0.77 mW, register files fixed 12.00 mW, total 86.36 mW
    scan: 8893 links gated by scan_en through AND2x2_ASAP7_75t_R
    scan enable: 17839 sinks, insertion 191.8 ps earliest at scan_gate_6_127/B, 395.8 ps latest at u_symbol_delay/wr_data_q[2]$_DFF_P_/SE
    [INFO RSZ-0032] Inserted 5656 hold buffers.

Faults met
----------

- J3's synthesis put the lane at 55.34% utilization on the frozen
  outline, outside the specification's 54% +/- 1: the first packing's
  muxes took 211 um2. The quad packing replaced it before the full run,
  and the full run's floorplan read 54.56%.
- The first tree stage of J3 stopped with ODB-0373: the tree builder
  copied the settings gate of ``u_timing`` to split its sinks and tried to
  join the copy's SE pin to a ``scan_en`` net that the scan enable tree
  marks dont_touch. The stage now lifts the marks around the builder and
  sets them again after it.
- Read with E6's activity at J3's 2.0% excess, the lane would sign off
  near 84.6 mW, above the goal of 83.0 mW. The quad packing has fewer
  cells than J3's packing, so the full run decides.

Not checked here: routing beyond global route, extraction, and the
project's checks, which the full run makes.
