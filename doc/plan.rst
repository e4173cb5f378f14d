Gossan-DEMOD lane specification
===============================

The lane takes complex samples from the channelizer at 4.4 GS/s, four per
``core_clk`` cycle at two samples per symbol, and delivers 8-bit soft PSK
symbols to the LDPC decoder at 2.2 GBd, two per cycle. Symbol timing is
recovered by the square-law spectral-line estimator, the symbols are formed
by a cubic Farrow interpolator, and the carrier phase is recovered by the
Viterbi-and-Viterbi estimator. Both estimators are feedforward and
block-based, so every estimate is applied to the samples that it was
computed from. A 32-symbol sync marker resolves the phase ambiguity and
marks the frames.

The lane is one flat block, ``demod_lane``, hardened on ASAP7 for 1.1 GHz.
The same macro fills all four lane positions of the receiver. This document
is the specification: every result that the lane delivers is defined here
bit by bit, and the reference model (``model/demod_model.py``) computes the
same bits. Ports and registers are tabulated in *Gossan-DEMOD lane
interface*.

.. contents::
   :local:
   :depth: 2

Conventions
-----------

All data words are two's complement unless marked unsigned. A complex value
is a pair (I, Q). ``x >> s`` is an arithmetic shift right (floor).

Every requantization rounds half up, then saturates. For a value ``v``, a
shift ``s`` and a signed width ``w``::

    rq(v, s, w) = sat_w((v + 2**(s-1)) >> s)      (s > 0)
    sat_w(v)    = min(max(v, -2**(w-1)), 2**(w-1) - 1)

Where a symmetric saturation is stated, the lower bound is
``-(2**(w-1) - 1)`` instead, so that negation never overflows.

Phase and angle values are unsigned fractions of a turn. A 12-bit phase
``p`` stands for ``p / 4096`` turn, and arithmetic on it is modulo 4096.
The CORDIC units below work with a 16-bit angle (``1/65536`` turn).

Sample index ``n`` counts the samples that the lane has accepted since it
last started (see `Starting, stopping and resets`_). Sample ``k`` of an
accepted cycle is ``n = 4c + k``, where ``c`` counts the accepted cycles.
Symbol index ``j`` counts symbols in the realigned symbol stream from the
same start.

Data flow
---------

Data flows west to east through the units in the order of the table. The
instance names are fixed, because the slice placement script finds
registers by them.

============== ===================================================================
instance       function
============== ===================================================================
u_timing       square-law timing estimate of each 256-sample block, serial arg,
               offset and slip decision
u_sample_delay holds each input word for ``D = 100`` accepted words
u_strobe       interpolation instants, slips, elastic buffer, window of samples
u_farrow       cubic Lagrange Farrow interpolator, two symbols per cycle,
               and the realignment stage at its output
u_phase        fourth or eighth power, window sum, arg, divide by M, unwrap
u_symbol_delay holds each symbol pair until its phase estimates are ready
u_derotator    sine and cosine of the estimate, complex rotation
u_frame_sync   hard decisions, marker correlation in all M rotations, frame
               lock, ambiguity rotation
u_output       8-bit rounding, keep and frame start, output registers
u_control      AXI4-Lite slave, register file, settings, counters, resets and
               enables
============== ===================================================================

Sample input
------------

Sample ``k`` of a cycle (``k`` = 0 to 3, 0 first in time) sits in
``s_axis_tdata[20k+19:20k]``: I in bits ``[20k+9:20k]`` and Q in bits
``[20k+19:20k+10]``, 10-bit two's complement. A cycle is accepted when
``s_axis_tvalid`` is high and the lane is running. The stream has no
backpressure. The samples are expected near half scale: a symbol at the
strobe instant with a magnitude of about 256 is the nominal level for which
the scaling below was chosen. The channelizer's gain control must hold the
symbol magnitude within 3 dB of nominal for 8PSK and within 6 dB for QPSK.
The eighth power spans eight times the input level in decibels, so at
9 dB below nominal the 8PSK power terms of a clean symbol round to zero and
the phase estimate is lost.

Timing estimator
----------------

The estimator is Lee's two-sample-per-symbol form of the square-law
spectral-line estimator. For every accepted sample ``x[n] = (I, Q)``::

    p[n] = I[n]**2 + Q[n]**2                       (20-bit unsigned)
    r[n] = I[n]*I[n-1] + Q[n]*Q[n-1]               (21-bit signed)

where ``x[-1] = 0`` after a start. Block ``b`` holds samples ``256b`` to
``256b + 255`` (64 accepted cycles). Its sums, kept exactly (29-bit
signed), are::

    C_b = sum over the block of (-1)**n * p[n]
    S_b = sum over the block of (-1)**n * r[n]

The timing phase of block ``b`` is ``theta_b = arg(C_b - j*S_b)`` as a
12-bit phase, computed by the vectoring CORDIC of `Arg`_ with ``X = C_b``,
``Y = -S_b`` and 14 iterations. The offset ``d_b`` of the symbol instants
from the block's even samples, in units of 1/1024 sample, is::

    d_b = ((theta_b + 1) >> 1) mod 2048          (0 <= d_b < 2048)

so the symbol instants of the block lie at samples ``2m + d_b / 1024``.
The top bit of ``d_b`` is the integer part of the offset and the low ten
bits are the fractional interval ``mu``.

Slip decision
~~~~~~~~~~~~~

The first block after a start is taken as it is, with no slip. Every later
block is compared with the block before it, ``t = d_b - d_(b-1)`` (a plain
integer difference)::

    t < -1024    forward slip  (slip_b = +1): the offset wrapped past 2 samples
    t > +1024    backward slip (slip_b = -1): the offset wrapped below 0
    otherwise    no slip       (slip_b = 0)

The estimate of block ``b`` (``d_b`` and ``slip_b``) is ready at most 36
cycles after the last word of the block was accepted. This latency, and the
64 cycles of the block itself, set the sample delay ``D``.

Sample delay
------------

The sample delay is a first-in first-out delay of exactly ``D = 100``
accepted input words, held in two 128x64 register files (samples 0 and 1
of a word in ``u_ram_even``, samples 2 and 3 in ``u_ram_odd``, 40 bits of
each 64-bit word used). Each accepted input word is written, and the word
accepted ``D`` words earlier is read in the same cycle. The read pointer
therefore advances only when a word is written, and the last ``D`` words of
a stream wait for further input. An input gap delays the delayed stream by
the same number of cycles, and never releases a sample before its block's
estimate is ready: block ``b``'s first word leaves the delay when word
``64b + 100`` arrives, at least 37 accepted words (and so at least 37
cycles) after block ``b``'s last word.

The read address always trails the write address by ``D`` (modulo 128),
so a read never targets the word written in the same cycle. Until ``D``
words have been written after a start, no word is read.

Strobe control and elastic buffer
---------------------------------

The strobe control turns the delayed sample stream into interpolation
instants. It produces at most one output cycle (a pair of instants) for
each delayed word that it receives.

Window position
~~~~~~~~~~~~~~~

Output cycle ``k`` is produced when delayed word ``k + 2`` arrives (words
counted from 0 after the start). It has an even window position
``P_k``, the sample at which its first symbol interval starts. The first
output cycle has ``P_0 = 0``, and each later cycle starts from
``P_k = P_(k-1) + 4``, before the slip rule below.

Block ``b``'s estimate applies from the first output cycle whose window
position (after the plain advance of 4) satisfies ``P_k >= 256b``, and to
every output cycle after it until the next block's estimate applies. Both
symbols of a cycle therefore always use one estimate, even when a slip has
moved the cycle across a block boundary.

On that first cycle of block ``b`` the slip is applied. The elastic buffer
level ``E`` (in symbols, 0 to 4) starts at 2.

=================== ================ ==================================== =========
slip                condition        window position and output            counters
=================== ================ ==================================== =========
forward (+1)        ``E >= 1``       ``P_k += 2``, ``E -= 1``, 2 symbols   forward
forward (+1)        ``E = 0``        ``P_k`` unchanged, symbol 0 dropped,  forward,
                                     1 symbol                              empty drop
backward (-1)       ``E <= 3``       ``P_k -= 2``, ``E += 1``, 2 symbols   backward
backward (-1)       ``E = 4``        ``P_k`` unchanged, 2 symbols (the     backward,
                                     symbol before them is lost)           full drop
none                                 unchanged, 2 symbols
=================== ================ ==================================== =========

A forward slip with an empty buffer would repeat the last symbol of the
previous cycle, so that symbol is dropped and the cycle carries only
symbol 1. A backward slip with a full buffer skips one symbol instant.
Both are counted (see `Registers`_). A symbol rate above the nominal 2.2 GBd
gives steady backward slips and loses symbols at the full limit, and a rate
below it gives forward slips, which leave empty slots at the empty limit.

Interpolation instants
~~~~~~~~~~~~~~~~~~~~~~

With the block's offset ``d`` (integer part ``d[10]``, fractional interval
``mu = d[9:0]``), the two instants of cycle ``k`` are::

    symbol 0: base sample m0 = P_k + d[10],      interval mu
    symbol 1: base sample m1 = P_k + 2 + d[10],  interval mu

Each interpolation uses the samples ``m-1``, ``m``, ``m+1`` and ``m+2``.
Samples with a negative index are zero. The window position is
``P_k = 4k + 4 - 2E`` after the slip of the cycle, so with ``E`` between 0
and 4 the samples that a cycle needs (``P_k - 1`` to ``P_k + 5``) lie
within samples ``4k - 5`` to ``4k + 11``: the words ``k - 1`` to ``k + 2``
and the last sample of word ``k - 2``. The strobe control keeps these 17
samples.

Farrow interpolator
-------------------

The interpolator is a cubic Lagrange filter in Farrow form, evaluated by
Horner's rule in ``mu``. The coefficient matrix is fixed, 12-bit signed
with ten fractional bits. For the samples ``x0 = x[m-1]``, ``x1 = x[m]``,
``x2 = x[m+1]``, ``x3 = x[m+2]`` (I and Q alike)::

    H = [[    0, 1024,     0,    0],      c0
         [ -341, -512,  1024, -171],      c1
         [  512, -1024,  512,    0],      c2
         [ -171,  512,  -512,  171]]      c3

    s_i = sum over q of H[i][q] * x_q                     (exact)
    c_i = rq(s_i, 9, 13)        units of 1/2 input LSB, 13-bit
    a3  = c3
    a2  = sat_13(c2 + rq(mu * a3, 10, 13))
    a1  = sat_13(c1 + rq(mu * a2, 10, 13))
    y   = sat_12s(c0 + rq(mu * a1, 10, 13))               (symmetric, 12-bit)

``y`` is the interpolated symbol in units of 1/2 input LSB (11 integer bits
and one fractional bit), saturated symmetrically to -2047..2047.

Realignment
~~~~~~~~~~~

A cycle with a dropped symbol 0 leaves one symbol. The realignment stage
closes the gap, so every later unit sees a whole pair or an empty cycle.
It holds at most one symbol: a lone symbol is held, and from then on each
pair is formed from the held symbol and the next symbol, until another lone
symbol arrives and completes a pair. The symbol stream ``z[j]`` after
realignment is the interpolated symbols in order, without the dropped ones,
and pairs are ``(z[2i], z[2i+1])``.

Phase estimator
---------------

Power terms
~~~~~~~~~~~

For each symbol ``z = (I, Q)`` (12-bit)::

    u   = (rq(I, 2, 10), rq(Q, 2, 10))                           10-bit
    sq  = (rq(uI*uI - uQ*uQ, 6, 14), rq(2*uI*uQ, 6, 14))         14-bit
    p4  = (rq(sqI*sqI - sqQ*sqQ, 6, 16), rq(2*sqI*sqQ, 6, 16))   16-bit
    p8  = (rq(p4I*p4I - p4Q*p4Q, 10, 16), rq(2*p4I*p4Q, 10, 16)) 16-bit
    v   = p4 when M = 4, p8 when M = 8

A nominal symbol (magnitude 512 at the interpolator output) gives power
terms of magnitude about 1024.

Window sum
~~~~~~~~~~

The window length ``N`` is a setting from 16 to 64. The window of symbol
``j`` is centred on it::

    h   = floor(N / 2)
    W_j = sum of v[i] for i = j - h to j - h + N - 1       (complex, 22-bit)

with ``v[i] = 0`` for ``i < 0``. After a start the window sum is cleared and
the terms that leave it read as zero until ``N`` symbols have entered,
since the power-term memory holds no defined data after reset.

The power terms are written to the power-term memory one pair per word.
The terms leaving the window are ``N`` symbols old. For odd ``N`` they
straddle two words, so the word read before is held and selected by
``N[0]``.

Estimates
~~~~~~~~~

With ``PHASE_ESTIMATES = 2`` every symbol ``j`` has its own estimate from
``W_j``. With ``PHASE_ESTIMATES = 1`` only odd ``j`` have estimates, and
both symbols of the pair ``(2i, 2i+1)`` use the estimate of ``2i + 1``.
Throughput is two symbols per cycle in both cases.

An estimate is made as soon as the pair that holds symbol
``j - h + N - 1`` has entered the window sum, without waiting for further
symbols, and a pair goes on when the estimates of both its symbols are
made. When the input stops, pair ``(2i, 2i + 1)`` is therefore delivered
exactly when ``2i + N - h + 1`` is at most the number of symbols that have
entered the phase estimator in whole pairs. Later pairs wait for further
input.

For each estimate::

    theta   = arg(W_j)                          12-bit, CORDIC of `Arg`_,
                                                14 iterations
    theta'  = theta + 2048 (mod 4096) when M = 4, theta when M = 8

QPSK points lie at odd multiples of 45 degrees, so their fourth power
carries an extra half turn. The offset removes it, so that a carrier phase
``phi`` gives ``theta' = 4 phi``.

Divide and unwrap
~~~~~~~~~~~~~~~~~

The unwrap keeps an integer ``k`` (0 to M - 1), the multiple of ``1/M``
turn that the estimate has wrapped through. It starts at 0 at every
start. For each estimate after the first, with the previous estimate's
``theta'`` (the last one made, across empty cycles)::

    t = theta'_e - theta'_(e-1)                 plain integer difference
    t < -2048:  k = (k + 1) mod M
    t > +2048:  k = (k - 1) mod M

and the phase of the estimate is::

    phi_e = ((theta'_e + M/2) >> log2(M)) + k * (4096 / M)     mod 4096

Only the integer ``k`` is accumulated, so rounding never adds up: every
phase is its own rounded ``theta' / M`` plus a multiple of ``1/M`` turn.
In the pipeline, the comparison with the previous estimate is made ahead of
the loop, and the loop holds only the 3-bit sum ``k``.

Arg
---

Both estimators take the angle of a complex sum with a vectoring CORDIC.
For signed inputs ``X`` and ``Y`` of width ``w`` (kept in ``w + 2`` bits
inside)::

    if X < 0:  X, Y, z = -X, -Y, 32768     else z = 0
    for i = 0 to n - 1:
        if Y >= 0:  X, Y, z = X + (Y >> i), Y - (X >> i), z + A[i]
        else:       X, Y, z = X - (Y >> i), Y + (X >> i), z - A[i]
    theta = ((z + 8) >> 4) mod 4096

with ``z`` a 16-bit angle taken modulo 65536 and the angle table
``A[i] = round(65536 * atan(2**-i) / (2 pi))``::

    A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

The timing estimator runs it serially, one iteration per cycle, with
``w = 29`` and ``n = 14``. The phase estimator runs it as a pipeline, with
``w = 22`` and ``n = 14``. A zero input gives a defined but meaningless
angle.

Symbol delay
------------

Each symbol pair waits in the symbol delay (one 64x64 register file, two
symbols of 2 x 12 bits in each word) until its estimates are ready. The
delay is read on the valid of the estimate stream, issued two cycles ahead
from a stage of the estimate pipeline, so a symbol and its estimate stay
paired across empty cycles. A read never targets the word written in the
same cycle. The occupancy is about ``N/4 + L + 2`` words for a pipeline
latency of ``L`` cycles, which is below 64 for every ``N``.

Derotation
----------

Each symbol ``z`` is rotated by ``-phi`` (its estimate).

1. The phase is split into its quadrant ``q = phi[11:10]`` and residual
   ``a = phi[9:0]``.
2. Cosine and sine of the residual come from a rotation-mode CORDIC of 12
   iterations on 16-bit angles: start with ``x = 1243``, ``y = 0``,
   ``z = a << 4``; for ``i`` = 0 to 11, if ``z >= 0`` then
   ``x, y, z = x - (y >> i), y + (x >> i), z - A[i]``, else
   ``x, y, z = x + (y >> i), y - (x >> i), z + A[i]``. The results
   ``cos_a = x`` and ``sin_a = y`` are kept in 13 bits (2047 stands for
   1.0, since 1243 times the CORDIC gain of 1.64676 is about 2047).
3. The rotation by ``-a`` is::

       dI = sat_12s(rq(I * cos_a + Q * sin_a, 11, 14))
       dQ = sat_12s(rq(Q * cos_a - I * sin_a, 11, 14))

4. The rotation by ``-q`` quarter turns is exact: ``(I, Q) -> (Q, -I)``
   for each quarter.

The result is symmetric 12-bit (-2047 to 2047).

Frame synchronization
---------------------

Hard decisions
~~~~~~~~~~~~~~

Each derotated symbol ``(I, Q)`` gets a point index ``s`` (0 to M - 1).

- QPSK (M = 4), points at ``(2s + 1) * 45`` degrees:
  ``I >= 0, Q >= 0`` gives 0; ``I < 0, Q >= 0`` gives 1; ``I < 0, Q < 0``
  gives 2; ``I >= 0, Q < 0`` gives 3.
- 8PSK (M = 8), points at ``s * 45`` degrees. With ``a = |I|``,
  ``b = |Q|``, the symbol is near an axis when ``128 b < 53 a`` (below
  22.5 degrees), near the other axis when ``128 a < 53 b``, and on a
  diagonal otherwise. The index then follows from the signs: axis points
  are 0 (``I >= 0``), 2 (``Q >= 0``), 4 (``I < 0``), 6 (``Q < 0``); diagonal
  points are 1 (``I >= 0, Q >= 0``), 3 (``I < 0, Q >= 0``), 5 (both
  negative), 7 (``I >= 0, Q < 0``).

Marker
~~~~~~

The marker is 32 symbols. Marker symbol ``i`` (``i = 0`` first in time) is
bit ``31 - i`` of ``0x1ACFFC1D``, mapped to point 0 for a 0 and point
``M/2`` for a 1.

At every symbol ``j`` the last 32 decisions are compared with the marker in
every rotation ``r`` (0 to M - 1)::

    count_r = number of i with s[j - 31 + i] = (marker_i + r) mod M

A hit at ``j`` is ``max count_r >= T`` (the threshold setting), and its
rotation ``r*`` is the lowest ``r`` with the largest count. Decisions
before the start count as no match.

Frame lock and flywheel
~~~~~~~~~~~~~~~~~~~~~~~

The frame length ``F`` (a setting, in symbols) includes the marker.

- In search, a hit at ``j`` locks the frame: the rotation ``C = r*`` is
  taken, the next marker is expected to end at ``j + F``, and the miss
  count is cleared.
- In lock, only the expected end is tested. A hit there takes ``C = r*``
  and clears the miss count. A miss increments it, and when it reaches the
  setting ``L`` the lock is lost. Either way the next marker is expected
  ``F`` symbols later (the flywheel). Hits elsewhere are ignored.

A symbol ``j`` is in lock when the latest hit that locked the frame lies
at some ``j' < j`` and no loss has happened at any ``j''`` with
``j' <= j'' < j``. The symbol right after a hit that locks the frame, and
the symbol right after an expected end that keeps the lock (a hit or a
flywheel position), is the first data symbol of a frame. No frame start
follows the miss that loses the lock. Hits that the state machine ignores
change nothing.

Ambiguity rotation
~~~~~~~~~~~~~~~~~~

The Viterbi-and-Viterbi phase is ambiguous by multiples of ``1/M`` turn.
The rotation ``C`` taken at a hit that the state machine acts on applies
to every symbol after that marker's end, until the next such hit. Before the first hit ``C = 0``, and a
loss of lock keeps it. A symbol ``(I, Q)`` is rotated by ``-C/M`` turn:

- For M = 8 with odd ``C``, first by -45 degrees:
  ``(I, Q) -> (sat_12s(rq((I + Q) * 2896, 12, 14)), sat_12s(rq((Q - I) * 2896, 12, 14)))``
  and then by ``(C - 1)/2`` quarter turns.
- Otherwise by ``C/2`` (M = 8) or ``C`` (M = 4) exact quarter turns.

The correction is applied at the output, selected by the symbol's position
relative to the marker. The phase loop is not changed by it, so the result
does not depend on pipeline timing or on empty cycles.

Symbol output
-------------

Each corrected symbol is rounded to 8 bits with symmetric saturation,
``o = sat_8s((v + 4) >> 3)`` for I and Q (-127 to 127), so equal and
opposite symbols keep equal magnitudes. Symbol ``j`` of a transfer sits in ``m_axis_tdata[16j+15:16j]``, I in
the low byte, symbol 0 first in time. ``m_axis_tkeep[2j+1:2j]`` is set for
a symbol in lock and clear for a symbol outside lock, and
``m_axis_tuser[j]`` marks the first data symbol of a frame. Marker symbols
in lock are delivered with keep set, so a decoder takes ``F - 32`` data
symbols after each frame start. ``m_axis_tvalid`` is high for every pair,
in lock or not. The stream has no TREADY: the decoder must accept every
transfer.

Settings and registers
----------------------

The register map, reset values and access rules are in *Gossan-DEMOD lane
interface*, section Registers. Settings that change the meaning of a
running sum or a stream position (M, N, T, F, L) are copied into the core
only when the lane starts. A write while the lane runs is held in the
register file until the next start.

Starting, stopping and resets
-----------------------------

A start is the rising edge of the lane enable as seen in ``core_clk`` (the
ENABLE bit written to 1, or the end of a core reset while ENABLE is 1). It
is a soft reset of everything that a core reset clears, and copies the
settings into the core. Accepted samples are counted from the start.

Clearing ENABLE stops sample intake at once and clears every valid bit
before the unit clock gates close. ``m_axis_tvalid`` comes from an ungated
register and stays low while the lane is stopped, so no transfer is
repeated and no stale pair appears after the next start.

The delay from the ENABLE write to the first accepted cycle, the reset
stages, the minimum reset lengths and the behaviour at each port during
and after each reset are given in *Gossan-DEMOD lane interface*.

Size
----

The planned size is about 92,000 synthesized cells, or about 100,000
placed and routed cells once scan, clock tree and repair cells are added.
The first estimate was about 50,000 cells. The first synthesis (run S1,
*First synthesis, both PHASE_ESTIMATES values*) counted 97,532 cells with
``PHASE_ESTIMATES = 2`` and 91,884 with ``PHASE_ESTIMATES = 1``, so the
lane is built with one phase estimate per cycle. Throughput stays two
symbols per cycle.

=========================================== ========== ===============
unit                                        estimate   S1, P = 1
=========================================== ========== ===============
``u_timing`` (with its serial arg)          7,000      12,451
``u_strobe``                                2,500      3,268
``u_farrow``                                10,000     19,602
``u_phase`` (squares, args, sums)           15,000     29,985
``u_derotator``                             6,000      14,040
``u_frame_sync``                            5,000      10,995
``u_control``, ``u_output``, both delays    4,500      1,745
whole lane                                  about      91,884
                                            50,000
=========================================== ========== ===============

The estimate was low because the squaring stages of the power terms, the
arg pipelines, the Farrow's Horner stages and the derotator's multipliers,
mapped for 909 ps, come out at about twice their estimates. Nothing is
padded or cut to move the count. The cell ceiling of 100,000 stays as it
is.

Floorplan and clocking
----------------------

The die is 4:1 with the long axis east-west, with core margins on the
east and west four times those on the north and south and an even number
of 0.27 um rows. The bands of the floorplan follow the data flow from west
to east.

The outline was fixed at RTL freeze from the frozen netlist at 54%
utilization of cells and macros over the core:

================================== =====================================
quantity                           value
================================== =====================================
standard cells (synthesis)         91,687 cells, 11,517.4 um2
register files                     4 macros, 1,030.0 um2
core area at 54%                   12,547.4 / 0.54 = 23,236 um2
core height for a 4:1 core         sqrt(23,236 / 4) = 76.22 um, 282.3 rows
rows (nearest even number)         282, so the core is 76.140 um high
core width                         4 x 76.140 = 304.560 um
margins                            1.080 um north and south, 4.320 um
                                   east and west
die                                313.200 x 78.300 um (aspect 4.0000)
utilization at the floorplan       54.11%
================================== =====================================

The floorplan script keeps these 282 rows for every later netlist and
reports the rows that 54% would give it.

``core_clk`` runs at 909 ps and ``cfg_clk`` at 1818 ps, divided from it
outside the block, so every other core edge is a configuration edge. The
integration notes give ``cfg_clk`` an arrival window of 0 to 50 ps after
``core_clk`` at its pin, and every mode's constraints apply it as early
and late source latency.

Clock transition
~~~~~~~~~~~~~~~~

Both modes limit the transition on clock paths to 90 ps, which the trees
must meet at the slow corner. The limit comes from two figures:

- Sign-off allows 60 ps at register clock pins at the typical corner. On
  the routed trees of run R4 a register clock pin's slew at the slow corner
  was 1.34 times its typical slew on average and at most 1.52 times, so
  60 ps at the typical corner stands for about 80 to 91 ps at the slow one.
- An edge slower than a tenth of the 909 ps period (91 ps) turns supply
  noise and on-chip variation into clock jitter at every flop behind it.

The limit is set with ``set_max_transition -clock_path`` on both clocks and
applies to every pin of the trees: the root and tree buffers, the clock
gates' inputs and outputs, and the register and register file clock pins.
The project's clock report reads each of them at the slow, typical and fast
corners in both modes.

RTL freeze
----------

The RTL was frozen at commit 3180c50, after the full sign-off runs R1 to
R3 on routed layouts. The last change before the freeze kept one keep
register per symbol in ``u_output``, so that synthesis has no equal
registers to merge there (the RTL proof of run R2). A later RTL change
needs a reason from a report, a review finding or a failing test, and is
listed here with it.

Changes after the freeze:

========================================= =================================================
change                                    reason
========================================= =================================================
``u_timing``: the block sums              The gate-level four-state run on the final
(``x_sum_q``, ``x_carry_q``, ``y_sum_q``, netlist of run R4 showed ``m_axis_tvalid``,
``y_carry_q``) clear on ``clear``.        ``m_axis_tkeep``, ``m_axis_tuser`` and
``timing_arg``: the iteration registers   ``scan_out`` unknown from cycle 624, with a
(``x_q``, ``y_q``, ``z_q``) and the step  stream. In the RTL the first block masks the
(``step_q``) clear on ``clear``, and its  sums out, but the synthesized adders do not keep
clock gate opens for it.                  that mask ahead of the unknown bits, which
                                          reached the offset, the slip decision and the
                                          output valid. With the clears the same run
                                          passes on the synthesized netlist.
========================================= =================================================

The outline is unchanged by these clears: the synthesized count rose from
91,687 to 91,787 cells, utilization at the floorplan from 54.11% to
54.14%, and the die stays 313.200 x 78.300 um.
