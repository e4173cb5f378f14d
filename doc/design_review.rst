Design review
=============

The plan of the lane was reviewed before design work by reviewers who had
only the requirements and the plan, and each finding was worked as a
concrete failing case. The plan was then fixed. A second reading of the
plan, and a review of the changed plan against the requirements, added the
findings from R17 on. The review of the rewritten section "Floorplan and
clocking" of the specification, with the timed scan enable and its tree and
the rebuilt clock roots, added the findings from R32 on. The review of the
offset trim by delay buffer flavour in the tree stage added the findings
from R37 on. The review of the spectrum inversion setting of release 1.3,
against the requirements and the changed specification, added the findings
from R42 on. The review of release 2.0's changes for lower power (the
packed sample delay, the clock gates below the unit gates, the leaf
buffers, the scan link gates, the power estimates and the trim as a flow
stage) added the findings from R47 on. The review of the marker search
floor and of the scan enable stage after the clock tree added the findings
from R56 on. The table gives each finding, its severity, the fix
or the reason for none, and the test or run that covers it. Where the
covering test has not run yet, the table says so.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The symbol delay advanced per valid pair while the estimate pipeline
       ran per cycle, so one empty cycle paired about L symbols with their
       neighbour's estimate.
     - serious
     - The symbol delay is read on the valid of the estimate stream,
       issued two cycles ahead.
     - bench run ``test=R1`` (input gaps and forward slips at an empty
       buffer), bit-exact against the model
   * - R2
     - QPSK points at odd multiples of 45 degrees give a fourth power with
       an extra half turn, so derotation left the points on the axes.
     - serious
     - The estimate is offset by half a turn before the divide when
       M = 4.
     - model test of the phase estimate over the full range for both M;
       bench run ``test=R2`` (QPSK and 8PSK at 0.01 turn)
   * - R3
     - A marker fix-up that rotated a fixed count of symbols rotated some
       twice when an empty cycle fell inside the count.
     - minor
     - Superseded: the ambiguity rotation is now applied at the output and
       selected by the symbol's position after the marker (R20), which
       empty cycles cannot disturb.
     - bench run ``test=frame`` with an empty cycle right after the markers
   * - R4
     - N = 17 puts the leaving terms 8.5 words back, N = 18 or 19 centres
       between words, and N = 0 or 128 makes the power memory read the word
       it writes.
     - minor
     - Every N from 16 to 64 is supported with the held previous word, and
       writes outside the range are clamped.
     - bench run ``test=window`` at N = 16, 17, 18, 19 and 64, with writes
       of 0 and 100
   * - R5
     - After an odd number of slips the two symbols of a cycle straddle a
       block boundary, and a wrap there had no consistent rule.
     - serious
     - A block's estimate and slip apply from the first cycle whose window
       position lies in the block.
     - bench run ``test=R5`` (a backward slip followed by a wrap at the
       next block, three times)
   * - R6
     - At power-up the configuration reset disables the lane, so the
       enable clock gates stayed closed through the core reset.
     - serious
     - Reset stages run on the ungated clock and each unit's gate opens
       while its reset stage is asserted.
     - four-state reset simulation; bench runs ``test=R6`` and
       ``test=resets`` from random starts
   * - R7
     - Disabling mid-stream froze ``m_axis_tvalid`` high and let stale
       pairs out after the next enable.
     - serious
     - A stop clears every valid bit before the gates close, and the
       output valid is an ungated register.
     - bench run ``test=R7`` (disable and re-enable with M changed, twice)
   * - R8
     - ``cfg_clk`` arrives tens of picoseconds after ``core_clk``, which
       breaks hold on core-to-configuration paths.
     - serious
     - A 0 to 50 ps arrival window is applied as source latency in every
       mode.
     - sign-off timing in both modes at SS, TT and FF, run R1 (hold
       +2.9 ps at worst, crossing registers measured by the clock report)
   * - R9
     - A one-cycle core pulse is seen by ``cfg_clk`` only on every other
       edge, so a counter in ``cfg_clk`` misses events.
     - minor
     - Counters are kept in ``core_clk`` registers and read as levels.
     - bench run ``test=slips`` reads the counters after known slips
   * - R10
     - The first block after a reset was unwrapped against a cleared
       offset, so a first offset of 1.5 samples gave a false slip.
     - minor
     - The first estimate after a start is taken as it is.
     - bench run ``test=slips`` starts with an offset of 1.5 samples
   * - R11
     - Subtract, wrap, two additions and the marker add in series inside
       the unwrap loop took about 920 ps at SS.
     - serious
     - Each wrap is decided against the previous raw estimate ahead of the
       loop, and the loop holds only the integer k.
     - placed and signed-off timing at SS (runs P1 and R1); bench run
       ``test=R11`` with phase wraps both ways and a wrap in a marker's
       last pair
   * - R12
     - The limits set 100,000 cells, twice the planned 50,000.
     - none
     - Kept as a ceiling. The count is held near 50,000 through
       ``PHASE_ESTIMATES``.
     - cell counts at the first synthesis in the run records
   * - R13
     - A 4:1 core with a 1 um margin gives a 3.91 die, and 62.5 um is not
       a whole number of rows.
     - minor
     - The die is 4:1, the east and west margins are four times the north
       and south ones, and the core height is an even row count.
     - the floorplan check in CI and the outline goal at sign-off
   * - R14
     - The two 1.0 ns budgets leave no time for an AXI4-Lite input to
       output path.
     - minor
     - Every ``s_axil_*`` output comes from a flip-flop.
     - sign-off port budgets; *Gossan-DEMOD lane interface*
   * - R15
     - The floorplan used 28 um for the sample-delay macros, which are
       33.6 um tall.
     - minor
     - Band widths are derived from the macros' LEF sizes.
     - the floorplan check in CI
   * - R16
     - ``cfg_rst_n`` on the west edge was about 190 um from every
       ``cfg_clk`` register.
     - minor
     - ``cfg_rst_n`` enters on the east edge beside the AXI4-Lite ports.
     - the pin-side check in CI

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - A 12-bit reference accumulated the rounded differences. With M = 8
       and raw estimates alternating 0, 4, 0, the first term rounds +0.5
       up to 1 and the second -0.5 up to 0, so the reference gains one LSB
       a cycle and reaches the 8PSK decision boundary after 256 cycles,
       which a marker correction in steps of 45 degrees cannot remove.
     - serious
     - Only the integer multiple k of 1/M is accumulated, and each phase
       is its own rounded theta'/M plus k/M.
     - model test of the unwrap with alternating estimates; bench run
       ``test=R11``
   * - R18
     - A sample delay fixed in cycles released block n's first word 100
       cycles after it was written, while 40 idle cycles inside the block
       delayed its last word to cycle 103, so the word was interpolated
       with the previous block's estimate.
     - serious
     - D counts accepted words: the read pointer advances only when a word
       is written, and the last D words wait for further input.
     - bench run ``test=R1`` with 64 idle cycles inside one block
   * - R19
     - The plan did not say whether marker symbols reach the decoder. If
       they are removed the rate is 2 x 968/1000 = 1.936 symbols a cycle
       for a 1,000-symbol frame, below the specification's 2.0, and if
       they are kept a decoder that takes every kept symbol as data loses
       its codeword alignment.
     - serious
     - Marker symbols in lock are delivered with keep set, the frame
       length includes the marker, and the decoder takes F - 32 data
       symbols after each frame start.
     - bench run ``test=frame`` checks keep and frame start on every
       symbol; ``test=workload`` measures 2.0 symbols a cycle
   * - R20
     - With the correction entering the phase loop and an epoch bit
       selecting the symbols to fix up, whether a symbol's estimate
       already carried the correction depended on the cycles between the
       frame sync and the loop. The same input with different gaps then
       gave different output bits, and an 8PSK symbol corrected in both
       places was rotated by 45 degrees twice with two roundings.
     - serious
     - The rotation taken at a marker is applied at the output to every
       symbol after the marker's end, selected by position. The phase loop
       is not touched, so the output is the same for any gap pattern.
     - bench runs ``test=frame``, ``test=R1`` and ``test=R2``, bit-exact
       against the gap-free model

Findings of the review of the changed plan
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - The window position is ``4k + 4 - 2E``, so at E = 3 a cycle with
       ``d[10] = 1`` needs sample ``4k - 2`` and at E = 4 sample ``4k - 5``,
       while the strobe was said to keep only samples ``4k - 1`` on. A
       rate just above nominal reaches E = 3 at its first backward slip.
     - serious
     - The strobe control keeps 17 samples, from the last sample of word
       ``k - 2`` to word ``k + 2``.
     - bench run ``test=slips`` drives the buffer to both limits
   * - R22
     - With the lock defined against any earlier loss, a frame that locked
       again after one loss of lock never set keep or frame start again.
     - serious
     - Lock is defined against the latest locking hit.
     - bench run ``test=frame`` loses and regains the lock
   * - R23
     - At 9 dB below nominal a clean 8PSK symbol gives power terms that
       round to zero (u = 45, sq = 32, p4 = 16, p8 = 0), so the window sum
       is zero and the estimate is lost.
     - serious
     - Not changed in this revision: the input level range is stated (3 dB
       for 8PSK, 6 dB for QPSK) and the channelizer's gain control must
       hold it. A per-symbol power-of-two normalization ahead of the
       squaring would widen it.
     - open; no run covers a faded input
   * - R24
     - A reset stage after the pin register lets a port accept a transfer
       in the first two cycles of a reset, and READY returns two cycles
       after the pin is released.
     - minor
     - The interface gives the port outcomes counted from the pin, with
       the stage delays.
     - bench run ``test=resets`` accesses in the first cycle after each
       reset
   * - R25
     - A settings write right after ENABLE could reach some units before
       their stage started and others after, mixing M between units.
     - minor
     - The settings are copied once, at the edge that takes ENABLE into
       the core, and travel with the enable stages.
     - bench run ``test=R7`` changes M between segments
   * - R26
     - Clamping the merged 32-bit word made a WINDOW write of 0x80 read
       back 64 or 16 depending on the reading.
     - minor
     - The clamp works on the field after strobe merging, and the
       interface tells software to write a setting in one access.
     - bench run ``test=window`` writes out-of-range values
   * - R27
     - The first data symbol after the locking hit was not clearly a frame
       start, and a hit ignored in lock might have changed the rotation.
     - minor
     - The symbol after a locking hit is a frame start, and only hits that
       the state machine acts on change the rotation.
     - bench run ``test=frame``
   * - R28
     - The reset lengths and enable delays were left open, so the minimum
       length tests could not be written from the specification.
     - minor
     - The figures are derived from the stages and given in the interface.
     - bench run ``test=resets``
   * - R29
     - A read of address 0x01 gave CTRL or SLVERR depending on the decode,
       and AWREADY after a taken address was not defined.
     - minor
     - Registers are decoded on address bits [7:2], and AWREADY and WREADY
       drop when their channel is taken until the response is taken.
     - bench run ``test=axil``
   * - R30
     - Rounding to 8 bits saturated at 127 and -128, so opposite symbols of
       equal size reached the decoder as 127 and -128.
     - minor
     - The output saturates symmetrically to -127 to 127.
     - bench runs, bit-exact against the model
   * - R31
     - The interface said that every input goes first to a flip-flop,
       which cannot hold for ``scan_en``.
     - minor
     - ``scan_en`` and the clocks are named as the exceptions.
     - none needed

Findings of the review of the floorplan and clocking section
------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R32
     - The specification's own drop bound at the north end of
       ``u_power_ram`` is 12.72 + 0.69 + 2.87 = 16.28 mV, over the 14.0 mV
       budget, because the VDD straps on M6 and M7 end 4.9 um below the
       core's north edge and the top three supply bars of the macro hang on
       its M5 straps alone.
     - minor
     - None in the grid. The bound takes every level to carry its current
       alone. The drop analysis counts each register file at its Liberty
       power plus the 3 mW of the specification and measures 1.27% on VDD
       at that macro. The specification states the gap and names the place.
     - sign-off ``ir`` at TT, every run
   * - R33
     - A ``cfg_clk`` delay buffer adds about 26 ps, wider than the 24 ps of
       the +/-12 ps balancing window, so one placement can step from -13 ps
       to +13 ps. The offset also moved by +8.6 ps from the placement
       estimate to the routed lane in run R6, so a tree that ends near
       +12 ps could miss the clock report's 15 ps after routing.
     - minor
     - The tree stage fails with its figures when the offset is outside
       the window after legalization, so the case cannot pass unseen. In
       run R8 the offset moved the other way, from -7.4 ps after
       legalization to -14.3 ps at SS on the routed lane, 0.7 ps inside the
       clock report's limit. The tree stage now trims the offset to within
       4 ps at SS by changing delay buffers to RVT or SLVT (R37 to R41).
       In run R10 it trimmed -5.0 ps to +2.5 ps, and routing then moved
       the offset to +12.6 ps at SS. A trim on the routed lane stays open
       (R37).
     - tree stage log; clock report crossing offset at SS, TT and FF
   * - R34
     - The hold bound on the ``scan_en`` tree took the SE hold time of
       SDFHx1 alone (22 and 15 ps at TT and FF, against 25.0 and 16.9 ps for
       SDFHx2) and had no row for the ``cfg_clk`` flops, whose latest clock
       carries the 50 ps late source latency. Their FF bound is about
       128 ps, over the 115 ps target.
     - minor
     - The derivation takes the largest LVT SE hold of any size and adds
       ``cfg_clk`` rows. The minimum insertion targets are 170, 150 and
       130 ps at SS, TT and FF, and the clock report holds the routed tree
       to them.
     - clock report, shift mode, at SS, TT and FF
   * - R35
     - The drop estimate subtracted the register files at 9.06 mW each from
       the measured 92.09 mW, which holds them at their Liberty 6.06 mW. The
       cells draw 96.9 mA, not 79.8 mA, so the cell bound is 2.73 mV, not
       2.24 mV.
     - minor
     - The figures are corrected. No budget changes from pass to fail.
     - none needed
   * - R36
     - The chain end rule said that the last flop drives no port, while
       chain 5 ends on ``u_output/m_axis_tuser[1]``, which drives the
       ``m_axis_tuser[1]`` output through its buffer.
     - minor
     - The rule is stated as the stitch applies it: the last flop's output
       net is not a port net, and it may feed an output's buffer. Its value
       after reset is known either way.
     - scan shift simulation through every chain; four-state run on the
       final netlist
   * - R37
     - The trim is steered at SS on the placement estimate. A step moves
       the offset about half as much at TT and a third or less at FF, and
       each step's direction comes from the sign at SS. A loop that stops
       at -12 ps and takes two RVT steps reaches +2.8 ps at SS but only
       -7.6 ps at FF if the corners started equal, and a routing shift of
       -6.9 ps (run R8) then leaves 0.5 ps to the clock report's 15 ps.
       From +12 ps, three SLVT steps leave FF near +8.7 ps, and a shift of
       +8.6 ps (run R6) fails.
     - serious
     - None in this release. In run R10 the corners did not start equal:
       the routed offset was +12.6 ps at SS, +10.0 ps at TT and +6.7 ps at
       FF, after a routing shift of +10.1 ps at SS from the trimmed
       +2.5 ps. The fix is a trim on the routed, extracted lane that reads
       all three corners and takes the flavour change that lowers the
       worst of them. Since a flavour change keeps the footprint and every
       net, it needs no routing. With the steps measured on run R8, the
       RVT buffer of run R10 back to LVT and one more buffer to SLVT would
       give about +1.5, +4.0 and +3.7 ps. Release 1.2 keeps it open.
       Release 1.3 trims on the routed lane at all three corners (the
       specification's section on the release 1.3 ECO): in run E2 five
       delay buffers went to SLVT and the offset moved from +14.8, +11.7
       and +8.1 ps to -3.7, +1.4 and +3.7 ps at SS, TT and FF.
     - clock report crossing offset at SS, TT and FF on every routed lane;
       the ECO's trim stage and clock report (runs E2 and E3)
   * - R38
     - A delay buffer step of up to 25.3 ps is wider than the 24 ps window
       of the delay loop, so an offset of -12.4 ps becomes about +12.4 ps
       with one more buffer. The text gave the loop a window that it does
       not always meet, and "half a delay buffer" is 12.65 ps, not 12.
     - minor
     - The loop only adds buffers and stops at the first count at -12 ps
       or above. Past +12 ps the stage fails with its figures, and the
       specification now says so. Letting the trim take that case is not
       done.
     - tree stage log
   * - R39
     - With too few delay buffers the trim cannot reach its window: two
       buffers at +12 ps reach only +4.6 ps after both change to SLVT, and
       with none an offset of up to 12 ps stays as it is.
     - minor
     - The stage keeps the offset that it reached and fails only beyond
       12 ps, and the specification says so. The clock report still holds
       the routed offset to 15 ps.
     - tree stage log; clock report
   * - R40
     - The trim had been shown only up to legal placement (run R9), and
       the 4 ps window with run R6's +8.6 ps shift leaves 2.4 ps.
     - minor
     - Run R10 routed and signed off the trimmed lane. The routed offset
       was +12.6 ps at SS, so the trim moved it towards the limit in that
       run (without it, about +5.2 ps by run R8's step), and R37 stays
       open.
     - run R10, clock report
   * - R41
     - The step figures of the trim lacked the typical and fast corners
       and a run.
     - minor
     - The specification gives both steps at SS, TT and FF from run R8's
       routed lane, and the delay buffer step from run R8's tree stage.
     - none needed

Findings of the spectrum inversion review
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R42
     - The specification said that the timing estimates of a signal and
       its conjugate are the same and that only symbols with a saturated
       tap can differ. The estimator reads the received word, so a sample
       with Q = -512 is -512 there and +511 at the interpolator. In 8PSK
       at 3 dB above nominal (roll-off 0.35), one such sample in block 2
       moved ``d_2`` from 1434 to 1433, and 66 of the block's 128 symbols
       differed. Q reaches -512 from about 3.6 dB above nominal in QPSK
       and 1.4 dB in 8PSK, inside the allowed range, so "only in
       overdriven input" was wrong too. The same fault was found while
       the model was written (block 0 of ``invert_saturate`` at offset
       787 against 786).
     - serious
     - The specification states the result from the received input: for
       an input with no Q of -512 the lane at 1 delivers exactly the lane
       at 0 for the input with Q negated, and otherwise any later output
       of the run can differ. Such input is compared with the model only.
       No RTL change.
     - model test of the saturation rule; bench case ``invert_saturate``
       against the model
   * - R43
     - The specification said that the lane never locks on a conjugated
       signal without the setting. The marker uses only points 0 and M/2,
       and their conjugate is the same pair in another rotation (QPSK 0
       and 2 become 3 and 1, 8PSK 0 and 4 stay), so the lane locks at
       either setting, and a wrong setting mirrors every data symbol
       while LOCKED and MARKERS look normal. A bench case written from
       the old text would fail on correct RTL.
     - serious
     - The specification says that the lane locks at either setting and
       that software must write the setting from the lane's position. The
       integration notes say the same. A driver can tell the releases
       apart by the response at 0x30 (SLVERR in 1.2, OKAY in 1.3).
     - bench cases ``invert_pending`` (conjugated input at 0, checked
       bit-exact against the model) and ``invert_qpsk`` (the same input
       at 1)
   * - R44
     - The new flops change the scan chains and the register counts that
       the documents give (87 ``cfg_clk`` registers, chains of 581), so
       patterns made for release 1.2 no longer fit.
     - minor
     - Each new flop joins its sibling's chain just ahead of it, no chain
       is cut again, and the ECO writes the new chain report. The
       specification gives release 1.3's chain lengths and counts. The
       ``u_timing`` stage of the new bit is kept, like that unit's other
       34 unread stages, because the settings word is one width in every
       unit. The floorplan check's rule of equal chains then fails (581 to
       588 flops in run E3), because all ten new ``core_clk`` flops sit
       in the bands of chains 9 and 10. The stage now joins each new flop
       to the shortest chain of its clock, at the link where it adds the
       least scan wire, so the ten new ``core_clk`` flops go to ten chains
       (582 and 581 flops) and no chain's ends change.
     - scan shift simulation on the ECO'd netlist and floorplan check on
       the ECO's final database (both pass in runs E5 and E6; the check
       failed in run E3); ``make eco-broken`` (a stage left with chains
       more than one flop apart stops)
   * - R45
     - The trim of the crossing offset on the routed lane, the fix of
       R37, was not in the specification: no order of the stages, no
       target and no figures.
     - minor
     - The specification's section on the ECO gives the trim's place
       (after the repair rounds, on the lane extracted again), its target
       and its figures at SS, TT and FF. R37 closes with the ECO run's
       clock report.
     - ECO run, trim stage log and clock report at SS, TT and FF
   * - R46
     - The steps of the ECO as first written had no setup, hold or slew
       repair, so the new nets (the select of 40 conjugation muxes, the
       bit-34 stages, the new crossing bit) rested on sign-off alone.
     - minor
     - The release's repair stage runs on the changed lane before the
       trim, in rounds, with its hold margin.
     - ECO run, repair stage log

Findings of the release 2.0 review
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R47
     - The measures did not add up to the goal once the specification's
       own figures were applied consistently: the gate estimate took 1.38
       uW for a clock pin where the breakdown measured 1.10 uW, the leaf
       swap and the gates both counted the leaf buffers of the gated
       registers, and the first packing's cells cost more than the
       deduction. Corrected, the lane lands at about 83.1 to 83.4 mW.
     - serious
     - The specification corrects the sum (about 9.09 mW with the quad
       packing, about 83.1 mW) and says plainly that the estimates fall
       just short of 10%. Every measure that the breakdown supports is
       taken.
     - the power check of the sign-off run of release 2.0
   * - R48
     - 10% below 92.20 mW is 82.98 mW, and the goal is written as 83.0
       mW.
     - minor
     - The goal stays at the 83.0 mW that the release asks for. The
       specification gives both figures, and the run record reports the
       measured power to two decimals against both.
     - the power check and the run record
   * - R49
     - The counter gate of ``u_control`` was taken to open only for a
       counter clear or an event, so a core reset would not reach the
       five event counters, and chains ending on counter bits would leave
       ``scan_out`` unknown after reset.
     - not a fault
     - The gate's enable includes the core reset: ``counter_clear`` is
       the core reset or a clear at a start. The gate table names it.
     - four-state reset check on the RTL, the synthesized and the final
       netlist; bench run ``test=resets``
   * - R50
     - In a gate-level four-state run a gate whose enable compares
       registers with their inputs could keep the Farrow's mu stages
       unknown for the whole run, because an unknown clock edge keeps an
       unknown flop unknown in the cell model.
     - serious
     - The comparison enables of ``u_mu_gate`` and ``u_valid_gate`` carry
       a term that is known after reset (the first stage's valid low, or
       ``clear``), so the gates open in reset and the registers load
       known values. A first version without it kept ``m_axis_tvalid``
       unknown in a gate-level four-state run and was changed.
     - four-state reset check on the synthesized and the final netlist of
       the release 2.0 sign-off run
   * - R51
     - The trim moves ``cfg_clk`` after the routed ECO's last hold repair
       and accepted any hold slack of 0 or more, while the specification
       needs 6 ps at FF. A step of 3 to 3.5 ps at FF takes a crossing
       path repaired to 6 ps to 2.5 to 3 ps.
     - serious
     - The trim is kept only if setup stays at or above 0 and hold at or
       above 6 ps at every corner. Otherwise the lane goes on untrimmed
       where the untrimmed offsets lie within the clock report's 15 ps,
       and the stage fails where they do not.
     - trim stage log and the sign-off hold at FF of the release 2.0 run
   * - R52
     - The sample-delay register files are clocked one clock gate delay
       after the flops that write them, so hold repair puts buffers on
       write data nets that switch in every cycle, which no estimate
       charges.
     - minor
     - Accepted: the gates are sinks of the register tree like every
       other gate. The run record counts the hold buffers on the register
       files' input nets and their power.
     - release 2.0 sign-off run, instance table
   * - R53
     - ``u_mu_gate`` delays the launch clock of the fractional interval,
       which fans out to every interpolator bit, for a saving of about 39
       uW.
     - minor
     - Kept. The run record gives setup at SS of the paths from
       ``sample_mu_q`` and ``window_mu_q`` against release 1.3.
     - release 2.0 sign-off run, worst setup paths
   * - R54
     - The scan link gates add about 770 um2 and about 8,800 ``scan_en``
       loads with no figure in the specification, and the Scan enable
       section still gives 8,814 pins and 12 clock gates.
     - minor
     - The ``scan_en`` tree is built in the detailed placement stage,
       after the link gates exist, so it drives them. The specification
       takes the area, utilization and ``scan_en`` figures from the
       release 2.0 run.
     - floorplan and scan check in CI; clock report's ``scan_en``
       insertion and transition of the release 2.0 run
   * - R55
     - The stage estimate's calibration named its sign-off figure as that
       of run E6, which gives 92.20 mW for release 1.3, while 92.09 mW is
       the figure of release 1.2's lane in the same run.
     - minor
     - The specification names release 1.2's lane of run E6 and its own
       figure.
     - specification, section Stage estimate

Findings of the review of the search floor and the scan enable stage
--------------------------------------------------------------------

The first form of the change clamped MARKER_THRESHOLD to 24 to 32. The
review found R56 to R59 in it, and the register went back to 1 to 32 with
the floor on the search only.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R56
     - A floor of 24 bounds the marker's sidelobe, not random data. Clean
       QPSK at T = 24 locks falsely in about 1 search of 900 at F = 65,535
       (pure data windows, 1.7e-8 each), and a worked case with 23 data
       symbols equal to the marker's head at F = 256 gave frame starts 23
       symbols early until three misses.
     - serious
     - The specification gives the chance of a false lock per search
       against M, T and F, and advises a threshold of 27 or more for QPSK
       frames above about 8,192 symbols. Confirming a hit one frame later
       before the lock would change every locked case's output and is not
       done.
     - specification, section Marker (computed); run ``sidelobe``
   * - R57
     - The stated chances assumed a search that starts in data. After a
       loss of lock the search also passes the 31 windows after the last
       marker: 9.2e-6 for 6e-6 at F = 256 (QPSK, T = 24).
     - minor
     - The table gives the figures of a search after a loss.
     - specification, section Marker
   * - R58
     - "Three symbol errors cannot lift the sidelobe to a hit" is wrong:
       the window one symbol early counts 21 with a matching data symbol,
       and three errors make 24.
     - minor
     - The text says two.
     - specification, section Marker
   * - R59
     - The clamp to 24 to 32 broke software of release 1.3: a write of 1
       to 23 read back 24, and the floor also applied to the test at the
       expected end, where at 1 dB Es/N0 QPSK the miss rate rose from 0.14
       at T = 22 to 0.38 at 24.
     - serious
     - The register accepts 1 to 32 again. The floor of 24 applies to a
       search hit only, and the test in lock uses T as written.
     - run ``window`` (writes of 0, 1, 23, 24, 25 read back);
       run ``sidelobe``; ``clamp_low`` at threshold 1
   * - R60
     - No stage after ``4_3_scan_enable`` timed ``scan_en`` in shift. The
       functional SDC gives it no input delay, so the routed ECO's hold
       read and repair could not see a ``scan_en`` hold miss, and routing,
       the ECO and the trim all change clock arrival after the stage.
     - serious
     - The routed ECO gives ``scan_en`` shift mode's minimum input delay,
       counts its hold in the ECO's trigger, and repairs it with the tree's
       dont_touch marks lifted for that repair.
     - release 2.0 sign-off run, hold in scan shift
   * - R61
     - ``4_3_scan_enable`` never failed: it printed what stayed under the
       margin, did not time the sinks again after a split, and did not
       read the tree buffers' input transitions.
     - minor
     - The stage times the whole tree again after legalization and stops
       on negative hold at a sink or a transition over 120 ps at any tree
       pin.
     - stage log of the release 2.0 sign-off run
   * - R62
     - The specification's section Scan enable still said that no stage
       repairs ``scan_en`` hold and that every sink passes the same number
       of cells.
     - minor
     - The section "Scan enable after the clock tree" describes the stage,
       its margin and its limits.
     - specification, section Scan enable after the clock tree
