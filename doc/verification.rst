Verification
============

The lane is verified against the bit-exact reference model
(``model/demod_model.py``). The model works on accepted input words and
returns every transfer that the lane delivers once its pipelines drain, so
input gaps, enables and resets never change the expected bits, only where
a segment is cut.

Testbench
---------

``tb/demod_lane_tb.sv`` was written from the specification and the
interface document. It reads vectors that ``tests/gen_cases.py`` writes
into ``tests/cases/`` from the model and the test-signal synthesizer, and
it compares every transfer bit for bit, the transfer count after the
pipelines drain, the counters and STATUS. A segment cut by a reset or a
stop is compared as a prefix, followed by a check that nothing stale comes
out.

============== ===================================================================
run            what it shows
============== ===================================================================
``R2``         QPSK and 8PSK at a carrier phase of 0.01 turn with 15% random
               gaps, all settings at reset values (R2)
``window``     N = 16, 17, 18, 19 and 64, every clamp, byte strobes, 8PSK near
               full scale with the window sums at their limits (R4, R26)
``slips``      first offset of 1.5 samples, slips to the empty and full limits,
               counters read after known slips, long drifts to 35 empty and
               128 full drops (R9, R10, R21)
``frame``      flywheel, loss and relock, every rotation for both M, an empty
               cycle right after the markers, a marker with one wrong symbol
               at threshold 32, a search hit on symbol 1 one symbol ahead of
               the end expected before a loss, markers with one wrong symbol
               through every rotation and correlator position at thresholds
               32 and 31, two restarts into the last 23 symbols of a marker
               at threshold 24, clean markers at threshold 32 with L = 1, a
               marker of 22 matches at threshold 20 on the end expected after
               each loss (R3, R19, R22, R27)
``sidelobe``   MARKER_THRESHOLD written as 20 and 16, and in clean QPSK and
               8PSK frames of 256 symbols every frame start is the symbol
               right after a marker
``resets``     core and configuration resets alone and together at their
               minimum lengths, mid-traffic, from a random start, an access in
               the first cycle after each, a core reset in each cycle of the
               ENABLE transfer (R24, R28)
``axil``       unmapped and unaligned addresses, write and read at one edge,
               AW before W and W before AW, read-only writes, the enable delay
               (R29)
``R1``         input gaps including 64 idle cycles inside a block, forward
               slips at an empty buffer (R1, R18)
``R5``         a backward slip followed by a wrap at the next block (R5)
``R6``         random start and reset (R6)
``R7``         disable and re-enable mid-stream with M changed (R7, R25)
``R11``        carrier phase wrapping both ways with a wrap in a marker's last
               pair, estimate steps next to both unwrap thresholds (R11, R17)
``workload``   a sustained stream with 12 forward and 13 backward slips;
               prints ``FIGURE symbols_per_cycle`` (2.0)
============== ===================================================================

Run with ``signoff run signoff/demod_lane.toml --only lock,design,bench``.
Every run passes on the release 2.0 RTL. The bench check took 63 s at
``-j 4`` on commit 46e8afa, most of it the build, with a flow run on 8
threads beside it. In run V7 the present bench passed on the RTL and on
the synthesized and final netlists (sign-off's ``bench`` and ``gatesim``
checks).

Coverage and mutants
--------------------

You measure coverage and mutants with::

    signoff run signoff/demod_lane.toml --only bench,coverage,mutants -j 4

CI runs this default draw. ``--seed 1``, ``--seed 2`` and ``--seed 3`` draw
other mutants from the same RTL. The present RTL is that of commit 5517b60,
which the later commits leave as it is. Its four draws gave:

======== ============= ============= ============= =============
draw     all modules,  all modules,  control,      control,
         before        after         before        after
======== ============= ============= ============= =============
default  96.7% (29)    96.7% (29)    90% (18)      90% (18)
seed 1   90.0% (27)    90.0% (27)    65% (13)      70% (14)
seed 2   86.7% (26)    86.7% (26)    95% (19)      95% (19)
seed 3   96.7% (29)    96.7% (29)    100% (20)     100% (20)
======== ============= ============= ============= =============

The counts in parentheses are mutants caught of 30 over all modules and of
20 in control logic. The specification's bars are 85% over all modules and
70% in control logic. "Before" is the bench of commit 5517b60, run with
``--only bench,coverage,mutants -j 2`` and the draw's ``--seed``. "After"
is the bench of commit 8ae2e7e, which adds ``floor_after_loss`` (`New
cases`_), run one draw after the other with::

    signoff run signoff/demod_lane.toml --only lock,design,bench,coverage,mutants -j 4 --seed N

Before the new case, seed 1 fell below the bar of 70% in control logic.
The case catches one more of its mutants and brings it to the bar. Every
other survivor changes no output port, or only ``m_axis_tdata`` while
``m_axis_tvalid`` is low, so it stays a miss with its reason in
`Survivors`_. Every run, before and after, covers 100% of the lines (1,160)
and 99.5% of the branches (367 of 369). The two branches left are those of
`Release 2.0`_, in the 128x64 register file's model.

The new case adds 1,260 simulated cycles to the twelve runs (184,625
before, 185,885 after). The runs' own simulation took 1.48 s to 1.58 s in
the draws before and 1.43 s to 1.74 s in the draws after. In the draws
after, with other jobs on the machine, the bench check took 86 s to 110 s
at ``-j 4``, most of it the build, and the mutant check took 423 s
(default), 598 s (seed 1), 573 s (seed 2) and 442 s (seed 3).

The figures below, and the cases in `New cases`_ down to ``unwrap_edges``,
come from the RTL of commit a29391d, in which the timing estimator's block
sums and serial arg clear on reset. "Before" is the bench of that commit,
run on a working tree on top of commit 25da9b9 whose RTL, bench and
configuration equal those of a29391d. "After" is the bench with those
cases, run on the working tree on top of commit cbd70d5. Every draw, before
and after, covers 100% of the lines (1141) and of the branches (366).

======== ============= ============= ============= =============
draw     all modules,  all modules,  control,      control,
         before        after         before        after
======== ============= ============= ============= =============
default  96.7% (29)    96.7% (29)    90% (18)      90% (18)
seed 1   83.3% (25)    93.3% (28)    70% (14)      75% (15)
seed 2   76.7% (23)    86.7% (26)    90% (18)      95% (19)
seed 3   80.0% (24)    93.3% (28)    100% (20)     100% (20)
======== ============= ============= ============= =============

Before those cases, seeds 1, 2 and 3 fell below the bar over all
modules.

Those cases added 47,438 simulated cycles to the twelve runs (104,735
before, 152,173 after) and took the runs' own simulation time from 0.7 s to
1.4 s. ``signoff run signoff/demod_lane.toml --only bench -j 4`` took 22 s
before and 23 s after, most of it the build.

New cases
~~~~~~~~~

``tests/gen_cases.py`` writes each case from the model and refuses to write
one that does not reach what it is meant to test.

===================== ========== ========================================= =============================
case or check         run        what it shows                             catches
===================== ========== ========================================= =============================
unaligned addresses   ``axil``   every address 4k + 1 to 4k + 3 of the     ``s_axil_awaddr[1]`` stuck at
                                 twelve registers gives SLVERR, reads zero 0 in the alignment test
                                 and changes nothing                       (seed 1)
``full_scale``        ``window`` 8PSK 5.5 dB above nominal with N = 64.    bit 22 of X in stages 7 and 9
                                 Both parts of the eighth powers saturate  of the phase arg (seeds 2
                                 and the window sums reach -2^21, so the   and 3)
                                 arg's X passes 2^22
``slip_empty_long``   ``slips``  35 empty drops, so EMPTY_DROPS reaches    ``empty_drops_q[5]`` stuck at
                                 bit 5. The odd count leaves a lone symbol 0 (seed 2), and the held
                                 held at the end, which must not reach     symbol kept through a start
                                 ``slip_full`` after the restart           (seed 3)
``slip_full_long``    ``slips``  128 full drops (FULL_DROPS bit 7), from   bit 7 of the FULL_DROPS sum
                                 20,441 input words                        stuck at 0 (seed 1)
``marker_sweep``      ``frame``  512 8PSK markers, each with one wrong     a match bit stuck at 1 (seed
                                 symbol, through every rotation,           1), a partial count bit stuck
                                 correlator position and ending symbol,    at 1 (seed 3)
                                 at threshold 32. None may hit.
``marker_sweep_hits`` ``frame``  128 such markers at threshold 31, with    bit 0 of a four-position
                                 the wrong symbol in each group of four    count stuck at 0 (seed 3)
                                 positions. Every one must hit.
``restart_tail``      ``frame``  then ``restart_first``: a restart at      clear-address constants of
                                 threshold 24 after a run of the points 0  ``history_q`` (seeds 1 and 2
                                 and 2. The second run starts with the     at threshold 1, seed 2 at 24,
                                 last 23 symbols of a marker in rotation   `Marker threshold`_)
                                 0, so the window that ends on them counts
                                 23 and misses. A decision of the first
                                 run left in 7 of its 9 older positions
                                 would add a match and give a false hit.
``unwrap_edges``      ``R11``    steps of theta' within 16 of +2048 and    ``previous_prime_q[4]``
                                 -2048, on both sides of each threshold    inverted (seed 2)
``floor_after_loss``  ``frame``  markers every 65 symbols at threshold 20  ``lock_q`` stuck at 1 in
                                 with L = 1, in threes: whole, replaced    ``at_end0`` of
                                 by data, and with 10 symbols inverted     ``u_frame_sync`` (seed 1 of
                                 (22 matches). Each lock is lost at the    commit 5517b60)
                                 second, and the third ends where the lock
                                 would have tested next, on symbol 0 and
                                 symbol 1 in turn. It meets the threshold
                                 but not the search floor, so it must not
                                 lock.
===================== ========== ========================================= =============================

Earlier draws left two survivors that ``frame`` catches:
``u_frame_sync.match[52]`` stuck at 1 (case ``marker_bit_error``) and
``~end1`` stuck at 1 in ``end_now_q``. The reason once given for the
second, that a frame length of 64 or more never lets the counter read 2 at
a frame end, holds only in lock. While searching, the counter runs on from
the lost lock, and a hit on symbol 1 exactly ``F - 1`` symbols after a loss
on symbol 0 finds it at 2 (case ``search_after_loss``, ``F = 64``,
``L = 1``).

The same counter explains the seed 1 survivor of the present RTL that
``floor_after_loss`` answers, ``lock_q`` stuck at 1 in
``at_end0 = lock_q & end_now_q``. After a loss the counter still marks the end that the lock
would have tested next, and the mutant tests it on symbol 0 against the
threshold, as in lock. At a threshold of 24 or more a marker there locks
the search anyway, and no other case loses the lock at a lower threshold.
In ``floor_after_loss`` the marker of 22 matches ends on that end. On the
draw's mutated netlist the run ``frame`` fails::

    ERROR [cycle 7414] floor_after_loss: transfer 178 of 454 differs (cycle 6739)
      expected tdata d7d0d6d6 tkeep 0000 tuser 00 (symbol 0: -42 -42, symbol 1: -48 -41)
      received tdata d7d0d6d6 tkeep 1100 tuser 10 (symbol 0: -42 -42, symbol 1: -48 -41)
    ERROR [cycle 7444] floor_after_loss: MARKERS 7, expected 5

The ends alternate between the symbols of a pair, because F is odd. A
scratch copy of the RTL whose symbol 1 tests that end in search too
(``lock0`` taken as 1 in ``at_end1``) fails the same case at transfer 81,
on the end at symbol 161. The unchanged RTL passes.

Survivors
~~~~~~~~~

Each survivor of the present RTL's draws was simulated with and without
the mutant through all twelve runs of the bench of commit 8ae2e7e, from the
draw's own mutated netlist, and every output port (``m_axis_*``, the
AXI4-Lite outputs and ``scan_out``) was compared in every ``core_clk``
cycle, 185,885 cycles for each mutant. The copy of the testbench that
prints the ports is not kept in the repository. The interface leaves
``m_axis_tdata`` free while ``m_axis_tvalid`` is low, and ``m_axis_tkeep``
carries meaning only with ``m_axis_tvalid`` high, so no run checks them
there. The number after the draw is the mutant's in the draw's
``mutants/mutants.csv``. The rows marked 1.3 are those of release 1.3's
patched RTL, compared as `Release 1.3`_ describes.

=========== ============================================ =============================================
draw        survivor                                     why no run catches it
=========== ============================================ =============================================
default, 4  ``active | active_q`` stuck at 1 in the      The gate stays open while the unit is stopped.
            clock-gate enable of ``u_farrow``            ``clear`` still holds every valid bit at 0, so
                                                         only ``m_axis_tdata`` differs, in 412 cycles
                                                         with ``m_axis_tvalid`` low.
default, 93 ``active_q`` stuck at 0 in the clock-gate    The gate closes one edge early at a stop. The
            enable of ``u_symbol_delay``                 next edge that opens it has ``run`` low and
                                                         clears the same state, and the register file
                                                         rewrites the same word meanwhile. No port
                                                         differs.
default, 95 ``~rst_q`` stuck at 1 in ``active`` of       The unit ignores its own reset stage.
            ``u_symbol_delay``                           ``u_phase`` and ``u_farrow`` take the reset
                                                         earlier, and the lane enable drops in every
                                                         core reset and clears the unit before any
                                                         valid can arrive. No port differs.
seed 1, 10  ``ENA`` stuck at 1 on the clock gate of      The output registers keep loading while the
            ``u_output``                                 lane is stopped. ``clear`` holds the valid,
                                                         keep and frame start bits, so only
                                                         ``m_axis_tdata`` differs, in 4,838 cycles with
                                                         ``m_axis_tvalid`` low.
seed 1, 26  bit 3 of the clear address of entry 24 of    Unobservable. The decision left in entry 24
            ``u_frame_sync.history_q`` inverted, so a    leaves the window after four pairs, with at
            start clears entry 16 twice and leaves 24    most eight new decisions beside it. After a
                                                         start only a search hit of 24 matches can
                                                         lock, so a lower threshold does not help
                                                         (`Decision history at a start`_). No port
                                                         differs.
seed 1, 29  bit 4 of ``OUT_MIN`` inverted in             Unreachable. The first square takes parts of
            ``rounded < OUT_MIN`` of ``u_square2_1``     -512 to 511, so ``2 uI uQ`` is at least
            (-8176 for -8192)                            -523,264 and rounds to at least -8176, and
                                                         ``uI^2 - uQ^2`` rounds to at least -4096.
                                                         Neither compare is ever true. No port differs.
seed 1, 91  ``u_timing.est_valid_q`` inverted            The strobe control then copies the estimate in
                                                         every cycle but one, and a block's estimate
                                                         reaches ``next_offset_q`` one cycle late. It
                                                         is first used at least 19 cycles after it
                                                         arrives. The estimate's latency is fixed, and
                                                         a block starts 38 words after its last word
                                                         at the earliest (E = 0, no gaps), as in
                                                         ``slip_empty``, where the bench measured the
                                                         19 cycles. No port differs.
seed 1, 93  ``active`` stuck at 0 in ``~active``, the    The gate opens in every cycle. While the
            settings-gate enable of ``u_frame_sync``     unit's enable is set, the stage before it
                                                         holds the same settings, so every extra load
                                                         writes the value already held. No port
                                                         differs.
seed 1, 97  ``|event_q2`` stuck at 1 in the enable of    The gate opens in every cycle, and a counter
            the counter gate of ``u_control``            without an event adds zero. Equivalent. No
                                                         port differs.
seed 1, 99  ``ren_in`` stuck at 1 on the power-term      The memory reads in every cycle, at the
            register file's model                        address of the next read, but ``u_phase``
                                                         takes the leaving terms only in the cycle
                                                         after a read. Only ``m_axis_tdata`` differs,
                                                         in 8,248 cycles with ``m_axis_tvalid`` low.
seed 1, 102 bit 14 of the FORWARD_SLIPS sum stuck at 0   It needs 16,384 forward slips. Two blocks in a
                                                         row cannot both slip forward, since each such
                                                         slip lowers the offset by more than 1024 of
                                                         its 2048, so a run would need 2,097,152 input
                                                         words, against 32,768 lines in a case.
seed 1, 111 ``select_valid_q`` stuck at 1 as the load    The window samples load in every cycle, but
            enable of ``u_strobe.fx_samples_q``          the interpolator takes them only with the
                                                         valid of the same edge. Only ``m_axis_tdata``
                                                         differs, in 488 cycles with ``m_axis_tvalid``
                                                         low.
seed 2, 3   ``SE`` stuck at 1 on the clock gate of       The gate stays open. While the unit is
            ``u_sample_delay``                           stopped, only the input word register loads,
                                                         and the register files take its word only
                                                         with ``in_valid_q``, which ``clear`` holds at
                                                         0. No port differs.
seed 2, 4   ``x_shifted[27]`` stuck at 0 in the upper    Unreachable. ``|C_b|`` is at most 2^26 and
            adder of ``y_if_negative`` in                ``|S_b|`` at most 134,086,656, below 2^27. X
            ``timing_arg``                               starts at 2^26 at most, is below 1.5 x 2^27
                                                         after the first step, and the gain keeps it
                                                         below 1.9 x 2^27 after that, when the shift is
                                                         at least 2. The shifted X stays below 0.75 x
                                                         2^27. No port differs.
seed 2, 7   ``rst_q`` inverted in the clock-gate enable  The gate stays open out of reset, and in a
            of ``u_strobe``                              reset it closes once the unit has stopped.
                                                         State held from a random start is cleared at
                                                         the first edge after the reset, before the
                                                         lane can start. Only ``m_axis_tdata``
                                                         differs, in 1 cycle with ``m_axis_tvalid``
                                                         low (random start of ``R6``).
seed 2, 22  bit 2 of a low product in                    Equivalent. The Horner sum adds the low
            ``u_farrow.product2_q`` stuck at 0           product to terms whose bits 0 to 4 are zero,
                                                         so bits 0 to 4 of the low product never carry
                                                         into bit 10. No port differs.
seed 2, 100 ``~rst_q`` stuck at 1 in ``active`` of       The unit runs through its reset stage until
            ``u_farrow``                                 the lane enable drops. ``u_strobe`` is cleared
                                                         one edge earlier, so no window arrives, and
                                                         ``u_phase`` and ``u_symbol_delay``, in reset,
                                                         drop what leaves the pipeline. No port
                                                         differs.
seed 3, 5   ``word_valid_q`` stuck at 1 as the load      The newest word loads in every cycle. Between
            enable of ``u_strobe.word_2_q``              words the sample delay holds the last word
                                                         read, so it loads the same value. Only at a
                                                         start can it take a word of the last run,
                                                         which becomes word -1, and the first window
                                                         reads only its last sample, which the start
                                                         clears. No port differs.
1.3 seed 2  ``SE`` stuck at 1 on the clock gate of       The gate stays open while the unit is stopped.
            ``u_sample_delay``                           The only register that it then loads is the
                                                         input word register, which has no clear and
                                                         no load enable. The memories take that word
                                                         only with ``in_valid_q``, which is set only
                                                         at an edge that the gate passes in both
                                                         designs, so every write stores the same word.
                                                         No port differs.
1.3 seed 2  ``x_shifted[27]`` stuck at 0 in the upper    Unreachable. For any 10-bit input,
            adder of ``y_if_negative`` in                ``|C_b|`` is at most 2^26 (128 samples of
            ``timing_arg``                               ``p = 2^19``) and ``|S_b|`` at most
                                                         134,086,656, below 2^27. X is at most 2^26 at
                                                         the first step and below 1.5 x 2^27 after
                                                         it, so the shifted X stays below
                                                         0.75 x 2^27 at every step (216,650 vectors
                                                         over that range in a bit-exact copy of the
                                                         iteration). No port differs.
1.3 seed 2  ``rst_q`` inverted in the clock-gate enable  The gate stays open out of reset and closes
            of ``u_strobe``                              in a reset once the unit has stopped. Every
                                                         register either clears with ``clear`` or
                                                         loads only behind a valid bit, and the gate
                                                         passes a clearing edge after every stop and
                                                         at the start of a reset of a running unit.
                                                         State held from a random start is cleared at
                                                         the first edge after the reset, seven edges
                                                         before ``u_control`` leaves its own, so the
                                                         counters still read zero. Only
                                                         ``m_axis_tdata`` differs, in 6 cycles with
                                                         ``m_axis_tvalid`` low (random starts 71 and
                                                         89).
1.3 seed 2  bit 2 of a low product in                    Equivalent. The Horner sum adds the low
            ``u_farrow.product2_q`` stuck at 0           product to terms whose bits 0 to 4 are zero
                                                         (the high product shifted by 5, the
                                                         coefficient shifted by 10 and the rounding
                                                         constant 512), so bits 0 to 4 of the low
                                                         product never carry into bit 10. No port
                                                         differs.
1.3 seed 2  ``~rst_q`` stuck at 1 in ``active`` of       The unit runs through its reset stage until
            ``u_farrow``                                 the lane enable drops, 13 edges later.
                                                         ``u_strobe`` is cleared one edge earlier, so
                                                         no window arrives. What leaves the pipeline
                                                         is cleared by ``u_phase`` and
                                                         ``u_symbol_delay``, whose reset stages
                                                         follow, and the enable drop then clears the
                                                         unit as a stop does. After a reset shorter
                                                         than the minimum those symbols can reach the
                                                         short first run, which the lane discards.
                                                         Only ``m_axis_tdata`` differs, in 6 cycles
                                                         with ``m_axis_tvalid`` low (random start
                                                         71).
=========== ============================================ =============================================

The reasons are argued from the RTL and the port comparison, not proved,
so the mutants stay listed as survivors.

Release 2.0
-----------

Release 2.0 runs the bench of release 1.3 with the changes that the
search floor of 24 matches needs (`Marker threshold`_). Every
other file of ``tests/cases/`` equals the lock, and ``design.json`` lists
twelve runs, release 1.3's eleven (the SPECTRUM_INVERT tests among them,
see below) and ``sidelobe``. The bench passes on the release 2.0 RTL
(lock, design 14 of 14, bench 16 of 16). While the bench was locked, the
new logic was also compared with release 1.3's RTL outside it, with
scratch benches that are not part of the repository.

================================== ========================================================================
comparison                         what was run
================================== ========================================================================
lane, every output port in every   120 seeds of 300,000 cycles (34.5 million cycles): chains of twelve cases
``core_clk`` cycle, against        of ``tests/cases`` with 0% to 21% input gaps, register writes while the
release 1.3's RTL                  lane runs, starts, stops, quick restarts, core resets of 1 to 40 cycles
                                   and configuration resets of 1 to 6 cycles; every fifth seed from random
                                   register values. No output differed. Each new gate enable forced to 0
                                   was caught.
sample delay, ``out_valid`` and    8 seeds of 1,000,000 cycles with random gaps, clears, inversion, Q at
``out_data`` in every cycle,       -512 and scan pulses from a random start, one full-rate run of 800,000
against release 1.3's unit         cycles (the odd file written at one word in four), and one four-state
                                   run of 250,000 cycles in Icarus. No difference. Seven broken copies of
                                   the unit (among them the odd read one quad late) all failed it.
four-state reset check             passes on the RTL and on a synthesized netlist; a gate-level run that
                                   also checked ``m_axis_tdata`` on valid beats found none unknown
================================== ========================================================================

Forcing an enable to 1 leaves every output unchanged for the settings
gates, the counter gate and the estimate, next, mu, reload, fill and valid
gates, because such a gate then only loads values that are equal or never
read. A mutant of that kind costs power and no functional test can catch
it. Forced to 1, ``u_timing/u_edge_gate`` and ``u_strobe/u_block_gate``
change the outputs. Reading the odd register file at every word also
gives the same output and only costs power.

Mutants of the release 2.0 RTL, default draw (CI's, on a clean clone of
commit e538a80): 96.7% over all modules (29 of 30, with 2 more proved
equivalent) and 90% in control logic (18 of 20), with release 1.3's three
survivors in ``unit_control`` (`Survivors`_). No mutant of the draw fell
on a new enable. Coverage in the same run: 100% of 1,159 lines and 99.5%
of 369 branches. The two branches left are the ``else`` of the read and
write enables in the 128x64 register file's model, which the gated clock
pins no longer clock with an enable low.

The draws ``--seed 1`` and ``--seed 2`` ran on the release 2.0 RTL of
commit 83d9e38 (``signoff run signoff/demod_lane.toml --only mutants
--seed N -j 2``):

======== ================== ==================
draw     all modules        control logic
======== ================== ==================
seed 1   93.3% (28 of 30)   70% (14 of 20)
seed 2   86.7% (26 of 30)   95% (19 of 20)
======== ================== ==================

Both pass their bars (85% and 70%). The DRC deck ran on another draw of
windows, ``--seed 3``, on run V1's final GDS: 52 of the die's 256 windows,
no marker beyond those in the 18 rules that stock blocks break too. Two survivors of ``--seed 1`` fall on
new enables and only open a gate more often: mutant 93 holds the
settings gate of ``u_frame_sync`` open, and mutant 97 opens the counter
gate of ``u_control`` in every cycle. Each loads values that are equal to
the registers', so no output can differ and no test can catch them. The
other survivors were not compared port by port in this release, and are
listed as misses: ``--seed 1`` mutants 10 (the ``u_output`` unit gate
held open), 29 (a constant bit of the square-law clamp in
``power_square``), 91 (``u_timing/est_valid_q`` inverted), 99 (the power
register file's read enable held at 1 in its model), 102 (bit 14 of the
forward slip counter stuck at 0, which needs 16,384 slips) and 111
(``u_strobe/select_valid_q`` held at 1), and ``--seed 2`` mutants 3
(a test enable held at 1), 4 (one adder input bit of the timing arg), 7
and 101 (reset terms of the unit gates of ``u_strobe`` and ``u_farrow``)
and 23 (one product bit of the Farrow stuck at 0). The bench was locked
at the time, so none of them was answered by a new test. Each of them
survives the present draws too, under the numbers that `Survivors`_ gives
with its reason.

Marker threshold
~~~~~~~~~~~~~~~~

In release 2.0 a search hit needs at least 24 matches whatever
MARKER_THRESHOLD holds, so that a search locks on a marker's last symbol
and not on its sidelobe (*Gossan-DEMOD lane specification*, section
Marker). The register still accepts 1 to 32, and a threshold below 24
applies to the test at the expected end in lock. The bench changed with
it:

- The register checks of ``window`` also write 23, 24 and 25, which read
  back as written.
- ``clamp_low`` runs at threshold 1, so its search is at the floor and
  its test in lock at 1.
- ``restart_first`` shows at threshold 24 that a start clears the marker
  history (`New cases`_).
- The run ``sidelobe`` is new.

``sidelobe`` writes MARKER_THRESHOLD as 20 and as 16, in QPSK and in 8PSK,
with N = 32, F = 256 and L = 3. Each of its four cases is a clean stream
of frames of 256 symbols at two samples per symbol: raised-cosine pulses
with a roll-off of 0.35, symbols of magnitude 256, a constant carrier
phase, and no drift or noise. Data replaces the first marker, so the
search starts in data, and the carrier phase puts the cases in rotations
1, 2, 3 and 6. ``tests/gen_cases.py`` writes a case only if the model
gives a frame start right after every marker sent and nowhere else (16
in each case) and corrects every kept symbol to the point sent. It also
runs the model without the floor, as release 1.3 searched, and requires
every frame start to come early there, by 1 symbol at 20 and by 7 at 16
in these streams.
The testbench compares ``tdata``, ``tkeep`` and ``tuser`` of every
transfer with the model's, and checks that the frame starts lie F
symbols apart.

On a copy of the RTL with release 1.3's frame sync and register file
(no floor), the bench passes 14 of 16 runs. ``sidelobe`` fails in all
four cases, and ``window`` fails in ``clamp_low``, which there starts a
frame on symbol 1::

    ERROR [cycle 2930] sidelobe_qpsk_20: transfer 143 of 2190 differs (cycle 484)
      expected tdata d32b2bd6 tkeep 0000 tuser 00 (symbol 0: -42 43, symbol 1: 43 -45)
      received tdata d5d32bd6 tkeep 1100 tuser 10 (symbol 0: -42 43, symbol 1: -45 -43)
    ERROR [cycle 5930] sidelobe_qpsk_16: transfer 140 of 2190 differs (cycle 3481)
    ERROR [cycle 5960] sidelobe_qpsk_16: MARKERS 15, expected 16
    ERROR [cycle 8933] sidelobe_psk8_20: transfer 143 of 2190 differs (cycle 6487)
    ERROR [cycle 11935] sidelobe_psk8_16: transfer 140 of 2190 differs (cycle 9486)
    ERROR [cycle 11964] sidelobe_psk8_16: MARKERS 12, expected 16
    ERROR [cycle 8514] clamp_low: transfer 0 of 244 differs (cycle 7871)

==================== ============================================ ==========================
case                 release 1.3 search                           release 2.0 RTL
==================== ============================================ ==========================
``sidelobe_qpsk_20`` 16 frame starts, each on a marker's last     all 2190 transfers match,
                     symbol, the first on symbol 287 (transfer    16 frame starts
                     143)
``sidelobe_qpsk_16`` 17 frame starts, each 7 symbols early, the   the same
                     first on symbol 281 (transfer 140), MARKERS
                     15 for 16
``sidelobe_psk8_20`` as ``sidelobe_qpsk_20``                      the same
``sidelobe_psk8_16`` as ``sidelobe_qpsk_16``, MARKERS 12 for 16   the same
==================== ============================================ ==========================

On copies of the release 2.0 RTL whose frame sync leaves its decision
history uncleared at a start, whole or in entry 0 or 8 only, ``frame``
fails in ``restart_first``, and ``sidelobe`` fails as well where the whole
history is left. The stale decisions turn the window that ends on symbol
22, the marker's last, into a hit::

    ERROR [cycle 24694] restart_first: transfer 11 of 194 differs (cycle 24112)
      expected tdata d42cd3d5 tkeep 0000 tuser 00 (symbol 0: -43 -45, symbol 1: 44 -44)
      received tdata d42cd3d5 tkeep 1100 tuser 10 (symbol 0: -43 -45, symbol 1: 44 -44)
    ERROR [cycle 24724] restart_first: MARKERS 6, expected 5

With the search floor (CI on a clean clone of commit a80a0de), coverage is
100% of the lines and 99.5% of the branches, and the default draw of
mutants caught 93.3% over all modules (28 of 30, with 2 more proved
equivalent) and 90% in control logic (18 of 20). Besides release 1.3's
survivors in ``unit_control``, mutant 30 survived: bit 3 of the threshold
stuck at 1 in one symbol's compare for the test at the expected end. Every
threshold in the bench then had bit 3 set, except 32 in cases where the
lock is tested too seldom. The case ``lock_at_32`` in ``frame`` answers it:
clean QPSK markers every 65 symbols at threshold 32 with L = 1, so the
expected ends alternate between the two symbols and one miss loses the
lock. On copies of the RTL with the mutant on symbol 0 and on symbol 1,
``frame`` fails::

    ERROR [cycle 5034] lock_at_32: transfer 48 of 394 differs (cycle 4289)
    ERROR [cycle 5064] lock_at_32: MARKERS 6, expected 12

With ``lock_at_32`` the default draw catches 96.7% over all modules (29 of
30) and 90% in control logic (18 of 20), with release 1.3's three
survivors in ``unit_control`` (``signoff run signoff/demod_lane.toml
--only bench,coverage,mutants -j 3`` on commit f508a9d). Coverage stays at
100% of the lines and 99.5% of the branches.

The draws ``--seed 1`` and ``--seed 2`` were run on the first form of the
change, which clamped the register to 24 to 32 (``--only mutants -j 4``
on the working tree on top of commit b8a321f):

======== ================== ==================
draw     all modules        control logic
======== ================== ==================
seed 1   90.0% (27 of 30)   70% (14 of 20)
seed 2   86.7% (26 of 30)   95% (19 of 20)
======== ================== ==================

Seed 2 keeps its figures, and its clear-address mutant of ``history_q``,
which leaves entry 4 uncleared at a start, now fails in ``restart_first``.
Seed 1 has one survivor more than with the earlier bench, mutant 26,
which leaves entry 24 uncleared (`Survivors`_). The earlier
``restart_first`` caught it at threshold 1, but at 24 no test can. A hit
needs 23 new decisions beside a stale one, and by then only what was left
in entries 0 to 8 is still in the window. ``restart_first`` covers seven
of those nine entries. The other two, entries 2 and 7, hold a decision of
``restart_tail`` that does not match the marker there. Copies of the RTL
that left only entry 2, 7 or 9 uncleared passed that bench. The case
``restart_second`` now covers entries 2 and 7 (`Decision history at a
start`_). `Coverage and mutants`_ gives the draws of the present RTL.

Decision history at a start
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start clears the 33 entries of ``u_frame_sync.history_q``. Entry 0
holds the newest decision, and each pair moves every decision two entries
on. A decision left in one entry adds at most one match, so with a
threshold of 24 or more a window needs 23 new decisions beside it to
hit. The first such window ends on symbol 22 and reads entries 1 to 32,
with the new decisions in entries 1 to 23 and what was left in entries 0
to 8 in entries 24 to 32. Every later window holds more new decisions and
fewer old ones. A decision left in entry 9 or above has therefore moved
out of every window before 23 new decisions arrive, so it can never give
a hit and no test can catch a start that leaves it uncleared.

The bench covers entries 0 to 8 with three runs in a row, all with
F = 64 and N = 16:

==================== ======================================================
case                 stream
==================== ======================================================
``restart_tail``     QPSK of the points 0 and 2 only, at threshold 28
``restart_first``    threshold 24, starting with the last 23 symbols of a
                     marker in rotation 0 and ending with its first 9
``restart_second``   threshold 24, starting with the last 23 symbols of a
                     marker in rotation 0
==================== ======================================================

The window that ends on symbol 22 of ``restart_first`` or
``restart_second`` counts 23 and misses. A decision left from the run
before in entry ``e`` (0 to 8) sits at marker position ``8 - e`` of that
window, and gives a false hit where it equals the marker point there.
``restart_first`` ends on the marker's first nine symbols, so every
decision that it leaves equals the marker point at its position in
``restart_second``. ``tests/gen_cases.py`` works out from the model's
decisions which entries give a false hit in each case, and refuses to
write the cases unless together they cover entries 0 to 8.

===================== ================================ ======================
entry left            ``restart_first``                ``restart_second``
===================== ================================ ======================
0, 1, 3 to 6 and 8    false hit at symbol 22           false hit at symbol 22
2 and 7               no hit, because the decision of  false hit at symbol 22
                      ``restart_tail`` there does not
                      match
9 to 32               not observable                   not observable
===================== ================================ ======================

This was confirmed on scratch copies of the RTL, each of which leaves one
entry uncleared, with the run ``frame`` alone. The unchanged RTL passes.
Each copy for entries 0 to 8 fails, in ``restart_first`` and
``restart_second`` or, for entries 2 and 7, in ``restart_second`` only.
For entry 2 the run gives::

    ERROR [cycle 25694] restart_second: transfer 11 of 194 differs (cycle 25112)
      expected tdata 2cd3d3d4 tkeep 0000 tuser 00 (symbol 0: -44 -45, symbol 1: -45 44)
      received tdata 2cd3d3d4 tkeep 1100 tuser 10 (symbol 0: -44 -45, symbol 1: -45 44)
    ERROR [cycle 25724] restart_second: MARKERS 6, expected 5

The copy that leaves entry 9 uncleared passes, as the count above predicts.
Coverage and mutants were not run again with ``restart_second``.

Release 1.3
-----------

Release 1.3's bench and its runs are those of ``tb/`` and
``design.json``, with the changes of release 2.0 for the marker threshold
(`Marker threshold`_). What follows is the record of their first use, on
the ECO'd lane.


The ECO'd lane of release 1.3 is verified with the patched bench
(``eco/tb.patch``) on the patched RTL, through
``signoff/demod_lane_invert.toml``. The bench's runs are grouped so that
the design file keeps to the command's twelve runs: ``+test`` takes a
comma-separated list, and every test after the first starts from both
resets at their minimum lengths and checks that every setting and counter
reads its reset value. Each test keeps its own checks.

==================== =======================================================================
test                 what it shows
==================== =======================================================================
``invert_qpsk``,     the conjugated stream at SPECTRUM_INVERT = 1 and the plain stream at 0
``invert_psk8``      give the same transfers, counters and STATUS (the 8PSK case with
                     N = 24, T = 30 and L = 2, and the setting written as 0xFFFFFFFF)
``invert_running``   a write of 1 or 0 while the lane runs changes nothing until the next
                     start (``invert_pending``), including a write right after ENABLE
``invert_reset``     a core reset alone keeps the setting, a configuration reset alone and
                     both together return it to 0, read back in the first cycle after
``invert_register``  reset value, bit [0] only, byte strobes, OKAY at 0x30, SLVERR at 0x31
                     to 0x34, no effect on the other registers
``invert_saturate``  the overdriven conjugated stream (161 samples at Q = +511) and the same
                     stream as received (``invert_clipped``, 161 samples at Q = -512); with
                     a negation that wraps -512, the model changes 288 of 290 transfers of
                     the second, and the run failed on a copy of the patched RTL with such
                     a negation
==================== =======================================================================

The existing ``axil`` test took 0x30 as an unmapped address; in the
patched bench it takes 0x34, the nearest address still outside the table.
Every run of the patched bench fails on release 1.2's RTL, which has no
register at 0x30. The grouped runs of the eleven entries take 1.5 s of
simulation (34 s with the build).

Mutants were drawn from the patched RTL as from the release's. The default
draw, which CI runs, caught 96.7% over all modules and 90% in control
logic, with the release's three survivors in ``unit_control``. ``--seed 1``
caught 93.3% and 75% (28 of 30 and 15 of 20), with seven survivors, none in
the new logic (run of commit c97bd46's bench on the working tree). Coverage
of the patched RTL in that run passed its 90% bars.

``--seed 2`` caught 86.7% over all modules and 95% in control logic (26
of 30 and 19 of 20, with two more mutants proved equivalent). It was run
on the patched RTL and bench of commit 481c253 with::

    signoff run signoff/demod_lane_invert.toml --only mutants --seed 2 -j 3

None of its five survivors is in the new logic. Each was simulated with and
without the mutant from the draw's own mutated netlist, and every output
port was compared in every ``core_clk`` cycle, in two sets of runs:

- the eleven runs of the patched bench, 170,201 cycles for each mutant
- 28 further runs, 528,732 cycles for each mutant, with conditions that
  the bench does not reach: core resets of 1 to 17 cycles in mid-traffic
  and of a stopped lane, a core reset of a stopped lane whose counters
  are set, with the counters and STATUS read inside it, ENABLE cleared and
  set again in mid-traffic at 12 offsets, full-scale QPSK and 8PSK
  patterns that take ``|C_b|`` to 2^26 and ``|S_b|`` to 0.998 x 2^27, and
  eight random starts through ``resets``, ``R6`` and a read of every
  counter and STATUS inside a core reset

In the bench runs no port differed for any of the five. In the further
runs only ``m_axis_tdata`` differed, with ``m_axis_tvalid`` low, for two
of them. No test can check a port there, so the bench was left as it is
and the draw's figures stand:

======== ============= ============= ============= =============
draw     all modules,  all modules,  control,      control,
         before        after         before        after
======== ============= ============= ============= =============
seed 2   86.7% (26)    86.7% (26)    95% (19)      95% (19)
======== ============= ============= ============= =============

The same command on commit debada9, whose RTL, bench and configuration
equal those of 481c253, gave the same result and survivors. The rows for
the five survivors are in `Survivors`_.

The netlist patch of the ECO compares the release and patched synthesized
netlists at every endpoint and proves each cone that differs in structure
with z3 over the shared leaves: in run E2, 645 of 688 were proved equal
and 43 changed. The sign-off's ``equiv`` check then compares the ECO'd
final netlist with the patched RTL's synthesis, and ``rtl`` with the
patched RTL.

Own checks
----------

- ``tests/four_state/run.sh``: Icarus from an unknown start, both resets at
  their minimum lengths (18 ``core_clk`` and 3 ``cfg_clk`` cycles), then no
  control output unknown (``m_axis_tvalid``, ``m_axis_tkeep``,
  ``m_axis_tuser``, every AXI4-Lite valid, ready and response, and
  ``scan_out``), idle for 400 cycles and with a stream of 512 words.
  ``make signoff`` runs it on the RTL (``four-state``), on the synthesized
  netlist (``four-state-synth``) and on the final netlist
  (``four-state-final``). A copy of ``u_output`` that holds the valid
  during clear makes the RTL run fail. On the synthesized netlist of run
  R4 it fails: ``m_axis_tkeep`` and ``m_axis_tuser`` are unknown from cycle
  629 and ``m_axis_tvalid`` from cycle 682, with 57 output beats. That
  netlist's timing estimator left its block sums and its serial arg's
  iteration registers without a reset, and the synthesized adders let
  their unknown bits through where the RTL masks them (see the
  specification, RTL freeze). With those registers cleared, the run passes
  on the synthesized netlist of the current RTL: 1,363 cycles checked, no
  unknown sample, 402 output beats. On the final netlist of run R10 it
  passes with the same figures.
- ``scripts/scan_shift/run.sh``: traces and shifts all 16 chains of a
  stitched netlist (in run R10, chains 0 to 14 of 581 flops and chain 15
  of 87, 741 shifts). It passes on the final netlists of runs R2 to R6, R8
  and R10. On run R7 it could not compile the netlist, which held a wire
  and a cell of one name. On the
  placed trial netlist it failed while the stitch left each ``scan_out`` port with a
  second driver from its old tie-off.
- ``scripts/flow_checks/check_vt.tcl``: SLVT share of the standard cells
  at most 28% (19.90% in run R10).
- ``scripts/clock_report``: insertion and skew at the port and crossing
  registers at SS, TT and FF, failing above 5% of the period within a
  port-register group or beyond +/-15 ps of crossing offset (R10: 8.5 ps
  and +12.6 ps at worst). It lists the cells on each clock's root path and
  fails on any tree buffer that the tree stage did not build, named by the
  prefixes that stage uses. It reads the slew at every clock tree pin
  (2,203 buffer and inverter pins, 24 clock gates, 8,715 register and 8
  register file clock pins on ``core_clk``, 136 pins on ``cfg_clk`` in
  R10) at the three corners in both modes, and fails where one is over the
  SDC's clock-path limit or where the SDC sets none (R10: worst 75.6 ps at
  SS against 90 ps). In shift mode it walks the ``scan_en`` tree from
  the pin and holds it to the specification's targets: minimum insertion
  170, 150 and 130 ps at SS, TT and FF, at most 1,000 ps, and 120 ps of
  transition. On run R4's layout, read with the clock-path limit, it
  fails at every corner (184.2 ps at SS, 28 pins over). On run R6's
  layout it fails on the six resizer buffers in the trees
  (``wire4534`` to ``wire4539``) and on the ``scan_en`` repair chain,
  whose last flop is reached 3,924 ps after the pin.
- ``make check-broken-final`` feeds the SLVT check, the clock report and
  the slice check broken copies of the final database (33% SLVT, buffers
  at the ``cfg_clk`` root, buffers ahead of one ``m_axis`` register, the
  ``core_clk`` tree buffer with the widest output net downsized to BUFx2,
  a sliced register off its site, a resizer-named buffer after
  ``core_clk_root``, and one SE pin moved onto the ``scan_en`` port net),
  and expects each to fail. ``make signoff`` does not run it. On run R8's
  final database all seven were caught. On run R10's, six were caught and
  the clock slew case missed, because its break no longer broke the
  limit. It downsized the leaf buffer with the most register clock pins,
  which was a ``cfg_clk`` leaf of 18 pins, and the worst slew stayed at
  71.1 ps. Restricted to ``core_clk``, the leaf that it took (10 pins)
  stayed under 90 ps as well. The case now takes the ``core_clk`` tree
  buffer whose net spans the most die (``clkbuf_3_2_0_core_clk_regs``,
  148.1 um), and on run R10's database the clock report then failed with
  11 pins over the limit (228.8 ps at SS). The SLVT case skips the
  dont_touch ``scan_en`` tree, which the database refuses to resize.
- ``make eco-broken`` runs the ECO's functional stage
  (``eco/functional.tcl``) on five broken inputs, each made from release
  1.2's final database, the netlist patch or the chain report by
  ``eco/break_functional.tcl``, and expects the stage to stop with its
  own message. ``make signoff`` does not run it. On run R10's final
  database with the netlist patch of run E4 all five stopped the stage:

  - ``kept_moved``: an end cap placed 7 nm off its site and left
    movable stops the stage with ``1 kept cells moved, first
    PHY_EDGE_ROW_170_2_east_Right_0``.
  - ``gate_unplaced``: two copied inverters that drive only each other
    stop it with ``u_control/broken_0 is connected to no placed cell``.
  - ``flop_unchained``: the chain report without the ``cfg_clk`` chain
    stops it with ``new flop ... is left out of every chain, because its
    sibling u_control/s_axil_arready$_SDFF_PP0_ is in no chain``.
  - ``pattern_unmatched``: a patch pin on ``u_control/no_such_register``
    stops it with ``no instance u_control/no_such_register in the
    database``.
  - ``chain_unbalanced``: 20 flops cut out of chain 0, with its report
    length set to 561, stop it with ``the core_clk chains hold 571 to 581
    flops, more than one flop apart``.

- ``scripts/worst_paths``: the five worst setup paths at SS and hold paths
  at FF in function mode on the final layout, with start and end, logic
  depth, the three slowest stages and the x span of each path
  (``make worst-paths``, in ``make signoff``). It fails when the SPEF
  reads with a warning, since the file then belongs to another layout.
- ``scripts/views_check``: reads every hand-off view back in fresh
  sessions (``make views-check``, in ``make signoff``). The LEF, GDS,
  netlist, SPEF and SDC read back clean, four stacked LEFs abut with their
  supply pins in line, and ``check_setup`` is clean in both modes. Every
  point of every table of the six Liberty views (function and scan shift
  at SS, TT and FF) is compared with the flat lane timed at that point in
  a session of its own, and an arc fails when the view is optimistic by
  more than 1% or 0.5 ps. On release 1.2's database of run R10 and on the
  ECO'd lane of run E5, every point agreed within 0.01 ps on the
  optimistic side (*Gossan-DEMOD lane integration notes*, Views read back).
  At the specification's drivers the comparison is printed without
  failing, and shows the views optimistic by up to 5.3 ps on the hold of
  ``scan_in[15]``, because a timer loads the driver with the whole pin
  capacitance. ``make views-check-broken`` moves one table point of one
  view by 20 ps to the optimistic side and passes only when the check
  fails on that point, which it did on run R10's views. A LEF with
  ``s_axis_tvalid`` moved to the north edge made the check fail on nine
  LEF findings, and the Liberty views of release 1.0 made it fail at
  every corner.
- ``python3 tests/test_model.py``: the model's own tests (28).
