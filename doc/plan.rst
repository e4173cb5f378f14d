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
accepted input words, held in two 128x64 register files. Each accepted
input word enters, and the word accepted ``D`` words earlier leaves two
cycles later. The delayed stream therefore advances only when a word is
accepted, and the last ``D`` words of a stream wait for further input. An
input gap delays the delayed stream by the same number of cycles, and never
releases a sample before its block's estimate is ready: block ``b``'s
first word leaves the delay when word ``64b + 100`` arrives, at least 37
accepted words (and so at least 37 cycles) after block ``b``'s last word.
Until ``D`` words have been stored after a start, no word leaves.

Packing
~~~~~~~

The words are packed so that the register files are clocked only in the
cycles in which they are written or read. The kit's register files are
charged for every edge of each clock pin whether they are accessed or not
(see `Power`_), and an 80-bit word split over both files in every cycle
would clock both of them in every cycle.

``u_ram_even`` holds bits 63:0 of every accepted word at the word pointer
``write_addr_q``. ``u_ram_odd`` holds a quad: bits 79:64 of four
consecutive words in one 64-bit memory word. The low two bits of
``write_addr_q`` give a word's phase in its quad and the top five bits the
quad's address. Because 100 is a multiple of 4, the word that leaves has
the phase of the word that enters, and its quad address is the top five
bits of the read address, the current quad less 25 (modulo 32).

============== ================================ ========= =============================== ============== ==========================
file           data                             written   write address                   read           read address
============== ================================ ========= =============================== ============== ==========================
``u_ram_even`` w[63:0]                          each word ``write_addr_q``                each word      ``write_addr_q - 100``
``u_ram_odd``  {w3[79:64], w2[79:64],           phase 3   ``write_addr_q[6:2]``           phase 0        ``read_addr[6:2]``
               w1[79:64], w0[79:64]}
============== ================================ ========= =============================== ============== ==========================

``hold_q`` collects the 16-bit fields of words 0 to 2 of a quad, each at
its own phase, and word 3 completes the quad, so no data mux stands in
front of either file. The first word of a quad reads both files. The
three words after it read only ``u_ram_even`` and take their top 16 bits
from the odd wrapper's read data register, which still holds the quad
because the odd read clock stays gated. The odd file is therefore clocked
in one cycle of four and the even file in every cycle, which saves the
same 3/8 of the four clock pins as any denser packing of 80 bits into 128
could. The odd file is written at phase 3 and read at phase 0, so a read
and a write of it never meet in one cycle, from any state.

The read phase follows the data through the same two stages as the data:
``read_phase_q`` loads with the read, and ``out_phase_q`` copies it on the
ungated clock, as the wrappers' read data registers do. A read made in the
cycle that stops the unit therefore changes the output word two cycles
later with the valid low, as the delay without packing did. The packing
relies on a register file holding its read output while its read clock is
gated, for up to three words, which the kit's register files and their
model do. ``DELAY`` must stay a multiple of 4.

An earlier packing of eight words into five memory words, both files
accessed at five phases of eight, saved the same clock power but took
211 um2 of cells in the lane's synthesis, which put the utilization on
the frozen outline at 55.34%, outside 54% +/- 1. The quad packing adds 100
registers and about 200 small cells to release 1.3's delay.

Spectrum inversion
------------------

In two of the four lane positions the receiver's second carrier is
downconverted with a high-side local oscillator, so those lanes receive the
conjugate of the transmitted signal (Q negated). Set SPECTRUM_INVERT
(*Gossan-DEMOD lane interface*, section Registers) in those positions, and
the lane conjugates every sample back before it is interpolated. The
setting came with release 1.3. Release 1.2 has no such register and
behaves as a later release with the setting at 0.

Note that a wrong setting is not seen by the lane. The marker uses only
points 0 and M/2, and the conjugate of that pair is the same pair in
another rotation (QPSK points 0 and 2 become 3 and 1, 8PSK points 0 and 4
stay). The lane therefore locks on a conjugated signal at either setting,
sets LOCKED and counts markers, but with the wrong setting every data
symbol reaches the decoder mirrored (QPSK point ``s`` as ``-s mod 4``,
8PSK as ``-s mod 8``). Software must write the setting from the lane's
position.

The sample delay writes each accepted word through the conjugation. With
the unit's copy of the setting at 1, the Q of each of the four samples is
negated and saturated, and I is left as it is::

    Q' = sat_10(-Q)        (-512 becomes +511, every other value is negated exactly)

The timing estimator reads the word before this step and needs no
conjugation of its own, because negating Q in every sample leaves ``p[n]``
and ``r[n]`` unchanged. Only a sample with ``Q = -512`` breaks this,
because it is conjugated to +511 and not to +512.

The step sits here for three reasons.

- It is ahead of every requantization, so the lane at 1 delivers exactly
  what the lane at 0 delivers for the conjugated input. Rounding half up
  is not symmetric under negation, so a conjugation after the interpolator
  would change the rounding of many symbols.
- It is one register stage of 40 bits in one unit. The path from the
  timing estimator's output word register to the sample delay's input
  register had 590 ps of setup slack at SS and 53 ps of hold slack at FF
  in release 1.2 (run R10), so the negation (a 10-bit increment and a
  select, about 150 ps at SS) fits without a new pipeline stage and the
  latency is unchanged.
- Its cells land between the timing estimator's output registers and the
  sample delay's input registers, at the west end of the sample-delay
  band, where the rows have free sites. In run E3 the 182 cells of
  ``u_sample_delay`` lay at x = 10.4 to 31.3 um (3% to 10% of the length).

The result is defined from the input that the lane receives. For an input
``y`` with no Q of -512, the lane at 1 delivers exactly what the lane at 0
delivers for ``x = (y.I, -y.Q)``: the same frame starts, keeps, soft
symbols, counters and STATUS. A sample with ``y.Q = -512`` reaches the
interpolator as +511 and the timing estimator as -512, so it can change the
timing estimate of its block and of the next block, the slip decisions, and
from there any later output of the run, the counters and STATUS included.
The model gives the exact result for such input. Such samples are not rare
inside the allowed input range: the samples between symbols overshoot the
symbol level, and Q reaches -512 from about 3.6 dB above nominal in QPSK
and from about 1.4 dB in 8PSK. For a signal conjugated before the lane
with saturation, ``y.Q = sat_10(-x.Q)`` never is -512, and the lane at 1
delivers what the lane at 0 delivers for ``x`` with -511 in place of -512.

The setting is bit 34 of the settings word that the core copies at a start
(`Starting, stopping and resets`_), and it travels with the enable stages
like the other settings, one register per unit. The sample delay uses its
own stage's copy, so the conjugation changes only at a start, at the same
cycle as the unit's enable. A write while the lane runs is held until the
next start. A configuration reset returns the register to 0, which the lane
uses from its next start. A core reset leaves the register as it is. Words
already in the delay at a start are never read, because the delay reads
nothing until ``D`` new words have been written.

The throughput is unchanged at two symbols per cycle, because the
conjugation adds no cycle and no stall.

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
Both are counted (see *Gossan-DEMOD lane interface*, section
"Registers"). A symbol rate above the nominal 2.2 GBd gives steady backward
slips and loses symbols at the full limit, and a rate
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
input. Each pair is transferred on the symbol output 64 ``core_clk`` edges
(QPSK) or 67 (8PSK) after the edge that accepts the input word which makes
it deliverable. This holds in both ``PHASE_ESTIMATES`` builds, at every
``N`` and with any input gaps.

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
rotation ``r*`` is the lowest ``r`` with the largest count. A search hit
needs ``max count_r >= max(T, 24)`` as well. Decisions before the start
count as no match.

The floor of 24 makes the first hit of a search in a clean stream the
marker's last symbol. The marker agrees with itself shifted by one symbol
in 20 of 31 places, so the window that ends one symbol before the marker's
end reaches 21 whenever the data symbol in it matches by chance. Two
symbols early it reaches 19, and seven symbols early, in the inverted
rotation, 22 when all seven data symbols match. With the floor, two
symbol errors in those windows cannot make them hit, and a marker with up
to eight wrong symbols still hits. A threshold below 24 still applies to
the test at the expected end in lock, where no sidelobe can move the
frame.

Random data can still reach the threshold. The table gives the chance
that a search locks anywhere but on a marker's end, for uniformly random
data, in a search that starts after a loss of lock (the 62 windows that
overlap a marker, then data). Each data window adds its own share, so the
chance grows with F. For QPSK frames longer than about 8,192 symbols, use
a threshold of 27 or more.

========= ============ ============= ============= ============== ===============
M         T            F = 256       F = 1,024     F = 8,192      F = 65,535
========= ============ ============= ============= ============== ===============
4 (QPSK)  24           9e-6          2e-5          1.4e-4         1.1e-3
4 (QPSK)  26           8e-8          2e-7          1.3e-6         1e-5
4 (QPSK)  28 (reset)   3e-10         8e-10         6e-9           4e-8
8 (8PSK)  24           1.1e-10       1.2e-10       1.6e-10        5e-10
8 (8PSK)  28 (reset)   9e-17         1e-16         1.6e-16        7e-16
========= ============ ============= ============= ============== ===============

Frame lock and flywheel
~~~~~~~~~~~~~~~~~~~~~~~

The frame length ``F`` (a setting, in symbols) includes the marker.

- In search, a search hit at ``j`` locks the frame: the rotation ``C = r*`` is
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
running sum or a stream position (M, N, T, F, L), and the spectrum
inversion, are copied into the core only when the lane
starts. A write while the lane runs is held in the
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

Bands
~~~~~

The core is 304.560 um long and starts at x = 4.320 um. The macro script
and the slice table give each fixed band as a share ``s`` of that length,
which lies at ``x = 4.320 + 304.560 s`` um. The timing-driven placer puts
the rest of the logic around the bands.

=================== =========== =================== ====================================
band                share       x (um)              fixed in it
=================== =========== =================== ====================================
sample delay        8% to 22%   28.685 to 71.323    ``u_ram_even`` and ``u_ram_odd``
Farrow              23% to 45%  74.369 to 141.372   8 register stages of ``u_farrow``
power-term memory   45% to 72%  141.372 to 223.603  ``u_power_ram``
power               51% to 60%  159.646 to 187.056  11 register stages of ``u_phase``
symbol delay        60% to 85%  187.056 to 263.196  ``u_ram`` of ``u_symbol_delay``
derotation          66% to 84%  205.330 to 260.150  9 register stages of ``u_derotator``
=================== =========== =================== ====================================

A register file's band is the span in which the macro, its halo and its
pin channel must end. The macro script places each macro at the west end
of its band, so the power-term and symbol-delay macros take only the first
5.1% of theirs, and the slice bands east of them start where the macro's
pin channel ends. The channel of the power-term memory ends at 50.06%, so
the power band starts at 51%. The power band ends at 60%, where the halo
of the symbol-delay macro begins, and the derotation band starts at 66%,
past that macro's channel (65.06%).

In run R6 the placer kept every unit in data-flow order. The x range below
holds 5% to 95% of each unit's cells in the final layout.

================== ==================
unit               x (um), run R6
================== ==================
``u_timing``       6.8 to 58.7
``u_strobe``       59.1 to 73.7
``u_farrow``       76.1 to 130.3
``u_phase``        134.6 to 226.4
``u_derotator``    213.8 to 260.0
``u_frame_sync``   262.2 to 300.6
``u_output``       292.1 to 308.4
``u_control``      295.4 to 308.3
================== ==================

Register files
~~~~~~~~~~~~~~

Each register-file wrapper holds one macro, ``u_macro``. The sample delay
uses the 128x64 register file (8.360 x 33.600 um) and the other two units
the 64x64 (8.360 x 28.000 um).

================================ ================== ====== ===== ===============
wrapper                          origin (um)        orient edge  span
================================ ================== ====== ===== ===============
``u_sample_delay/u_ram_even``    (30.726, 43.488)   MY     north 8.0% to 13.1%
``u_sample_delay/u_ram_odd``     (46.116, 1.104)    MY     south 13.1% to 18.1%
``u_phase/u_power_ram``          (143.424, 49.152)  MY     north 45.0% to 50.1%
``u_symbol_delay/u_ram``         (189.108, 1.104)   MY     south 60.0% to 65.1%
================================ ================== ====== ===== ===============

The origins are those of run R6, and each span includes the halo and the
pin channel. A macro starts one halo (2.0 um) east of the west end of its
band, or of the keep-out of the macro before it where that ends further
east, rounded up to the 0.054 um site grid. ``u_ram_even`` starts at
28.685 + 2.0 = 30.685 um, which rounds to 30.726 um. Its keep-out ends at
39.086 + 5.0 = 44.086 um, inside the sample-delay band, so ``u_ram_odd``
starts at 46.086 um, which rounds to 46.116 um.

The placement follows three rules:

- Every macro is mirrored (MY). Its 208 (64x64) or 210 (128x64) signal
  pins lie on M4 along its west edge in R0. Mirrored, they face east,
  towards the logic that writes and reads the memory, which is the way
  the data moves on.
- No two macros share an x range. The two sample-delay macros stacked in
  one column would leave 76.140 - 2 x 33.600 = 8.94 um of core height
  between them, and 4.94 um without their halos, for every bus that passes
  them along the long axis.
- Every macro has a 2.0 um halo on its west, north and south sides and a
  5.0 um pin channel on its pin edge. The channel is a placement blockage
  over the height of the macro and its halos, and the rows under it are
  cut, so no cell, tap or end cap stands in front of the pins and their
  wires can leave the macro. The rows under the halos are cut as well.

Pins
~~~~

Signal pins sit on the west and east edges only. The same macro fills all
four lane positions, stacked from north to south, so its north and south
edges meet other lanes and carry no signal pin. Every pin is on M4, the
lowest horizontal layer above the M2 rails, and is 0.240 um long and
0.024 um wide. Each edge spreads its pins evenly over the core height in
the order of the table, from south to north. Pin ``k`` of the ``n`` pins
of an edge goes to the M4 track at or below::

    y = 1.080 + (k + 0.5) x 76.140 / n   um

The 101 pins of the west edge are therefore 0.754 um apart on average
(0.720 or 0.768 um on the 0.048 um track grid), and the 154 pins of the
east edge 0.494 um apart (0.480 or 0.528 um).

===== ============================================== ==================
edge  ports, south to north                          y (um), run R6
===== ============================================== ==================
west  ``s_axis_tdata[0]`` to ``s_axis_tdata[39]``    1.45 to 30.83
west  ``s_axis_tvalid``, ``core_rst_n``              31.60, 32.36
west  ``core_clk``, ``cfg_clk``                      33.08, 33.85
west  ``scan_en``                                    34.62
west  ``s_axis_tdata[40]`` to ``s_axis_tdata[79]``   35.34 to 64.76
west  ``scan_in[0]`` to ``scan_in[15]``              65.53 to 76.81
east  ``m_axis_tdata``, ``m_axis_tkeep``,            1.31 to 20.08
      ``m_axis_tuser``, ``m_axis_tvalid``
east  ``scan_out[0]`` to ``scan_out[15]``            20.60 to 28.00
east  ``cfg_rst_n``                                  28.48
east  ``s_axil_*`` in order of name                  29.00 to 76.96
===== ============================================== ==================

The y values are pin centres. The west edge takes the samples from the
channelizer, which abuts it, with their valid, the core reset and both
clocks. The sample bits sit on both sides of the clock pins, so the clocks
enter near the middle of the edge and both trees start from there. The
east edge takes the symbols for the LDPC decoder and the AXI4-Lite slave.
``cfg_rst_n`` enters beside the AXI4-Lite ports, because every ``cfg_clk``
register lies at the east end. The scan inputs fill the north end of the
west edge, and the scan outputs sit between the symbol and AXI4-Lite
ports.

Power grid
~~~~~~~~~~

The lane takes its supply only through 14 VDD and 14 VSS stripes on M9,
which are its supply pins. Below them the grid is a mesh of straps down
to the rails of the rows.

====== ============ =========== =========== ============ ===============
layer  direction    width (um)  pitch (um)  offset (um)  VDD to VSS (um)
====== ============ =========== =========== ============ ===============
M1     east-west    0.018       0.54        rows         rails
M2     east-west    0.018       0.54        rows         rails
M5     north-south  0.120       5.4         0.300        0.072
M6     east-west    0.288       5.4         0.513        0.096
M7     north-south  0.544       5.4         0.300        0.096
M8     east-west    1.600       10.8        2.100        0.500
M9     north-south  1.600       21.6        2.700        0.500
====== ============ =========== =========== ============ ===============

The pitch is that of one net, and the last column gives the gap between
the VDD and VSS straps of a pair. The 5.4 um pitch of M5 to M7 is 20 rows
or 100 sites, and M8 and M9 take twice and four times it, so the straps of
every layer cross the layer below at the same places all along the core.
M7 straps above every M5 pair take the M8 mesh down to M6, because a via
stack from M8 straight to M5 leaves an M6 pad as tall as the M8 strap,
above the DRC deck's 640 nm limit for M6, and an M7 pad no wider than its
cuts. For the same deck the V6 and V7 arrays use a 78 nm cut pitch and the
V8 arrays 114 nm.

Over each register file, M5 straps 0.120 um wide every 1.08 um (offset
0.844 um) replace the core straps and join its M4 supply bars to M6. They
meet each bar seven times. The drop analysis draws a register file's
current at the middle of each bar, so the middle pair straddles the
macro's centre line. With one M5 pair over each register file at the core
pitch, run R2 measured 2.32% on VDD and 2.34% on VSS at the register
files.

Note that the VDD straps on M6 and M7 end at y = 72.3 um, while the VSS
straps reach 77.3 um. The top 4.9 um of the core, which holds the north
ends of ``u_ram_even`` and ``u_power_ram``, takes VDD through its M5
straps alone.

The specification allows a static drop of 2% on each rail, 14.0 mV at the
0.70 V of the typical corner, at which the drop is analysed. The current
comes from run R6, whose workload draws 92.09 mW at TT. That figure holds
each register file at the 6.06 mW that its Liberty gives on the workload,
so the cells draw 92.09 - 4 x 6.06 = 67.85 mW, or 96.9 mA, over the 22,159
um2 of core outside the register files, 4.37 uA/um2 on average. For the
drop analysis each register file counts 9.06 mW, its 6.06 mW plus the 3 mW
that the specification adds, so one macro draws 12.9 mA and the lane 148.7
mA.

Each strap collects the current of its own pitch ``p`` and is fed at both
ends by the level above, at a spacing ``s``. For a current density ``J``,
a sheet resistance ``R`` and a width ``w``, its largest drop is::

    J p (R / w) s^2 / 8

and a via array carries ``J p s`` through its cuts in parallel. The kit's
wire settings, taken at each layer's minimum width, give 1.27 ohm per
square on M1, 0.83 on M2, 0.49 on M4, 0.46 on M5, 0.38 on M6 and 0.40 on
M7. M8 is taken at M7's value, above the 0.34 that the flow sets for it. A
cut has 17.2 ohm on V2 and V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3
on V8, and the arrays of run R6 have 3 cuts on V2, 2 on V3 to V5, 28 on
V6, 147 on V7 and 196 on V8. The densest load is ``u_power_ram``, whose
12.9 mA come through only 18 VDD bars. Its current is taken as shared
evenly by the 126 bar crossings, 7 macro straps, 35 M5 to M6 arrays, 5 M6
straps and 2 M7 straps over it. The 3 M8 stripes near it take it at the
two M7 straps, 6.3 and 11.7 um from the west M9 stripe of their 21.6 um
span.

=========== ======================== =========== ===============
level       span or array            cells (mV)  register file
                                                 (mV)
=========== ======================== =========== ===============
M1, M2      5.4 um between M5 straps 0.24
V2 to V4    rail to M5               0.26
V4          bar to macro strap                   0.61
M5          5.4 um between M6 straps 0.33        0.93
V5          M5 to M6                 0.75        2.18
M6          5.4 um between M7 straps 0.11        1.49
V6          M6 to M7                 0.04        0.38
M7          10.8 um between M8       0.26        2.48
V7          M7 to M8                 0.01        0.12
M8          21.6 um between M9       0.69        4.46
V8          M8 to M9                 0.04        0.07
total                                2.73        12.72
=========== ======================== =========== ===============

Both totals are bounds, because every level is taken to carry its current
alone, while in the layout the straps beside it share the load. The cell
grid needs 2.73 mV of the 14.0 mV at the average density, so it holds the
budget up to about five times that density. The register file stays within
the budget at its middle, with 12.72 mV, or 13.41 mV with the cells' own
share of the same M8 stripes. Its three bars above the last VDD M6 strap
(y = 73.06 to 76.13 um) hang on the macro straps and add up to 2.87 mV on
the same bound, 16.28 mV in all, which takes them past the budget. At the north end of
``u_power_ram`` the grid therefore rests on the drop analysis, and it is
the first place to look if you add power to a register file.

The drop analysis of run R6 (sign-off, at TT with the workload's activity,
each register file at its Liberty power plus 3 mW, and ideal supplies at
the 28 M9 stripes) gave these drops:

=================================== ================= =================
place                               VDD               VSS
=================================== ================= =================
``u_phase/u_power_ram``, worst      8.88 mV (1.27%)   8.77 mV (1.25%)
``u_symbol_delay/u_ram``            8.06 mV           7.44 mV
``u_sample_delay/u_ram_even``       5.15 mV           6.00 mV
``u_sample_delay/u_ram_odd``        4.56 mV           4.36 mV
worst cell (``clkbuf_regfile_0``)   8.64 mV           8.15 mV
=================================== ================= =================

The worst cell sits just east of the pin channel of ``u_power_ram``, at
its north end. The lane's drop adds to that of the receiver's own mesh,
which may drop the rest of the 2% (*Gossan-DEMOD lane integration notes*,
section "Power").

Clock trees
~~~~~~~~~~~

``core_clk`` runs at 909 ps. ``cfg_clk`` runs at 1818 ps and is divided
from ``core_clk`` outside the lane, so every other core edge is a
configuration edge. The divider must deliver ``cfg_clk`` at its pin 0 to
50 ps after ``core_clk``. Every mode's constraints apply that window as
early and late source latency of ``cfg_clk``, so each transfer between the
clocks is timed at both ends of it.

Both clocks enter on the west edge near mid-height. ``core_clk`` clocks
8,715 registers spread over the whole die and the four register files.
All 87 ``cfg_clk`` registers, those of the AXI4-Lite slave and the
register file in ``u_control``, lie at the east end. The tree stage builds
both trees for the slow corner:

- Each clock pin is buffered by a BUFx12_ASAP7_75t_L 1 um into the core
  (``core_clk_root``, ``cfg_clk_root``), so the driver outside the lane
  sees a short net.
- The tree builder uses BUFx12_ASAP7_75t_L buffers above the leaves and
  groups the sinks into leaf clusters of at most 10 sinks within 25 um,
  each driven by a BUFx6f_ASAP7_75t_L. A leaf loads its buffer with about
  12 fF, which BUFx6f drives at 36 ps at TT. Each leaf buffer then becomes
  a BUFx4f_ASAP7_75t_L where its farthest clock pin stays within 55 ps at
  SS on the placement estimate. This lengthens the ``core_clk`` tree by
  about 32 ps, which the crossing balance below takes up. Clock wires are
  estimated on M5 and routed on M4 to M7.
- The builder may copy a clock gate to split its sinks. Each copy is
  folded back into its gate afterwards, because its SE pin would join a
  ``scan_en`` leaf far from it and its name, which carries the gate's
  hierarchy, is not found when the SPEF is read.
- Each tree buffer that drives four or more tree buffers is moved to the
  centre of its loads and becomes a BUFx16f_ASAP7_75t_L. The builder stops
  dividing a region at 15 sinks and leaves the branch buffer at the branch
  point, and centring it halves its longest wire.
- A register that the builder left on a net that also feeds leaf buffers
  across the die moves to the nearest leaf net below that net. It keeps
  its clock and its gating.
- The two register files of the symbol delay and the power terms are
  taken off the clock before the builder runs, which would otherwise give
  them a tree of their own, clocked well ahead of the flops beside them.
  Each is hung afterwards on a BUFx12_ASAP7_75t_L of its own beside its
  clock pins (``clkbuf_regfile_N``), driven from the net above the leaf
  buffer nearest to it among the flops that shared its clock. It is then
  clocked level with those flops. The two sample-delay register files
  have a clock gate on each clock pin (`Packing`_), and their gates are
  sinks of the register tree like every other gate.

Clock gates
~~~~~~~~~~~

Every unit has one clock gate (ICGx2_ASAP7_75t_L) in its unit control,
open while the unit is active and during reset. ``u_phase`` also gates its
eighth-power stage, open for 8PSK only, and the serial arg of ``u_timing``
has a gate behind the unit's, open while a block is resolved. The test
enable of every gate is ``scan_en``, and ``cfg_clk`` is not gated.

Below these, release 2.0 gates the register groups that hold their value
in nearly every cycle, and each sample-delay register file has a gate on
each of its clock pins (`Packing`_). A gate takes the clock that its
registers had before, so ten of them sit behind a unit gate, and it opens
for every clear or reset that writes its registers. Duty is the share of
``core_clk`` cycles in which the gate passes a pulse in the power window
of the workload run (2,809 cycles), counted in simulation. The gates of
``u_ram_even`` pass every cycle of the workload and those of ``u_ram_odd``
one in four.

==========================================  ==================  ===============================================  =====  =======================================
gate                                        unit                registers (flops)                                duty   enable
==========================================  ==================  ===============================================  =====  =======================================
``u_unit_control/u_settings_gate``          every unit          ``settings_q`` (35 each, 350)                    0      the unit inactive (enable low or reset)
``u_counter_gate``                          ``u_control``       five event counters (80)                         1.6%   a core reset, a start or an event
``u_block_gate``                            ``u_timing``        ``block_x_q``, ``block_y_q`` (58)                1.6%   a block sum done
``u_edge_gate``                             ``u_timing``        ``power_edge_q`` (20)                            1.6%   clear, or the last square of a block
``u_estimate_gate``                         ``u_timing``        offset and slip (13)                             1.6%   an arg result
``u_estimate_gate``                         ``u_strobe``        ``est_offset_q``, ``est_slip_q`` (13)            1.6%   a new estimate
``u_next_gate``                             ``u_strobe``        ``next_offset_q``, ``next_slip_q`` (13)          1.6%   the cycle after a new estimate
``u_block_gate``                            ``u_strobe``        ``select_q``, ``select_mu_q`` (20)               1.6%   the first cycle of a block
``u_mu_gate``                               ``u_farrow``        ``sample_mu_q``, ``window_mu_q`` (20)            3.1%   a stage that differs from its input
``u_reload_gate``                           ``u_frame_sync``    ``frame_less_one_q``, ``frame_less_two_q`` (32)  0      clear
``u_fill_gate``                             ``u_phase``         fill counts and skips (17)                       0      clear, or a fill count that moves
``u_arg1/u_valid_gate``                     ``u_phase``         arg pipeline valid bits (15)                     0      clear, or a valid bit that would change
write and read gates of each register file  ``u_sample_delay``  clock pins of ``u_ram_even``, ``u_ram_odd``      25%    a write or a read (``u_ram_odd``)
==========================================  ==================  ===============================================  =====  =======================================

A settings stage takes the enable and the settings of the stage before it
in the same cycle, and ``u_control`` holds its core copy while its enable
is set, so the input of a stage equals its value whenever the stage is
active. ``frame_less_*``, the skips and the odd offset follow the
settings, which hold from the clearing cycle before a start until the unit
stops. ``select_q`` and ``select_mu_q`` change only at a block start, so
``u_strobe`` no longer keeps the block's offset (``offset_q``, 11 flops)
for the later cycles of a block. A gate whose enable compares registers
with their inputs also opens on ``clear``, so that its enable is known
after reset in a four-state simulation. A change that lets a unit's
settings move while the unit runs must revisit these enables.

The 651 flops behind the new gates are saved about 1.38 uW of clock pin
and 0.75 uW of tree each in the cycles that the gate blocks, which less
2.5 uW for each gate gives 1.35 mW. Groups that would save less than
about 15 uW are left ungated: ``u_strobe/fx_mu_q``, the valid bits of
``u_phase`` and ``u_derotator``, the Farrow's stage valids and drops, and
the event synchronizers of ``u_control``. The ``cfg_clk`` registers stay
ungated, because most are crossing or port registers, whose arrival the
crossing trim and the port skew rely on.

The leaf clusters keep every register near its leaf buffer. In the tree
trials on run R4's placed lane, clusters of at most 10 sinks gave a worst
tree pin of 74 ps at SS with 1,037 tree buffers, against 152 ps with the
builder's own clustering and 107 ps, with 1,685 buffers, for clusters of 6
(*R5 and R6: closure rebuild and release 1.0*, section "Clock
transition").

Long tree nets are then buffered as trunks. The builder's own clock net
repair leaves resizer buffers (``wire`` and ``max_length`` names) on the
long root nets, because its latency balancing needs them: without them,
the ``m_axis`` output registers saw 53 ps of skew at SS on the placement
estimate instead of 24 ps. Once the builder is done, the tree stage takes
every such buffer out of both trees and reconnects its loads to the net
above. Every tree net with a load more than 120 um from its driver is then
buffered again along the driver's row, towards its farthest load, in equal
steps of at most 75 um, and all the loads on that side hang on the last
trunk buffer (``core_clk_trunk_N``, ``cfg_clk_trunk_N``, BUFx12_ASAP7_75t_L).
Every load of the net therefore passes the same number of stages, which
keeps the builder's balance. On the routed trees of release 1.0 the
builder's nets of up to 108 um met the 90 ps transition limit at 59 ps,
and a BUFx12f drove 89 um of the ``cfg_clk`` root at 55 ps, so a 75 um
step keeps the BUFx12 inside the limit. The ``cfg_clk`` root runs about
300 um to the east end and takes four trunk buffers.

The 87 ``cfg_clk`` registers and the 120 ``core_clk`` registers that
launch into them or capture from them are the crossing registers. The short
``cfg_clk`` tree at the east end reaches them first. In run R8 it took
259.2 ps to them against 435.4 ps for ``core_clk`` before balancing, on
the placement estimate at SS, counted from the first cell after each pin.
Delay buffers (``cfg_clk_delay_N``, BUFx4_ASAP7_75t_L, 24.8 to 25.3 ps
each at SS in run R8) go between the pin and ``cfg_clk_root``, and the
loop stops at the first count that brings the offset to -12 ps or above.
A step can carry it past +12 ps, and the stage then fails with its
figures. The loop only adds buffers, so it cannot alternate. The offset can
end anywhere from -12 to +12 ps, and routing moves it further: by +8.6 ps
from the placement estimate in run R6 and by -6.9 ps in run R8, where it
ended at -14.3 ps against the clock report's 15 ps.

The tree stage therefore trims the offset once the delay buffers are
legal. The three flavours of BUFx4 share one footprint, so a delay buffer
changes flavour in place, with no legalization and no change to any net.
On the routed lane of run R8 one delay buffer changed flavour at a time
moved the offset by these amounts:

=========== ========== ========== ==========
change      SS (ps)    TT (ps)    FF (ps)
=========== ========== ========== ==========
LVT to RVT  +7.4       +4.0       +2.2
LVT to SLVT -3.7       -2.0       -0.8
=========== ========== ========== ==========

Delay buffers change flavour one at a time, to RVT while the offset is
negative and to SLVT while it is positive, until the offset at SS lies
within 4 ps. A step of at most 7.4 ps cannot jump across that 8 ps
window, so the trim cannot reverse. When no buffer is left, the stage
keeps the offset it reached and fails only beyond 12 ps. The trim runs
before timing repair, so hold is repaired on the trimmed tree. With the
synthesis and placement of run R9, 7 delay buffers gave +0.8 ps on the
placement estimate and -5.0 ps once legal, and one RVT buffer brought it
to +2.5 ps.

The trim is steered at SS on the placement estimate. A step moves the
offset about half as much at TT and a third or less at FF, and routing
still shifts it, so the routed offset at each corner is what the clock
report holds to 15 ps (*Design review*, findings R37 to R41). The stage
``5_5_trim`` therefore trims the offset again on the routed lane at all
three corners (`Crossing offset trim`_).

The results below are from the routed lane of run R10, and the delays,
skews and transitions are those of the project's clock report at SS in
function mode. Insertion delays count from the port, with the
specification's BUFx2_ASAP7_75t_L driving it, and take each pin midway
between its early and late arrival. The root path lists the cells from
the pin that drive one load each, up to the first cell that fans out.

========================================== ======================== ========================
figure                                     ``core_clk``             ``cfg_clk``
========================================== ======================== ========================
sinks                                      8,715 registers and 8    87 registers
                                           register-file pins
clock gates                                12                       none
root path                                  ``core_clk_root``,       ``cfg_clk_delay_0``
                                           ``core_clk_trunk_0``,    (BUFx4, RVT), ``_1`` to
                                           ``core_clk_trunk_1``     ``_6`` (BUFx4, LVT),
                                           (BUFx12), then 2 loads   ``cfg_clk_root``,
                                                                    ``cfg_clk_trunk_0`` to
                                                                    ``_3`` (BUFx12),
                                                                    ``clkbuf_0_cfg_clk``
                                                                    (BUFx16f), then 8 loads
trunk buffers                              2, on the root net       4
tree buffers and inverters                 1,153                    28
insertion, min / mean / max (ps)           394.6 / 419.2 / 494.0    430.1 / 431.2 / 432.4
crossing registers, min / mean / max (ps)  409.0 / 415.7 / 449.1    427.2 / 428.3 / 429.6
port register skew (ps)                    8.3 (``s_axis``),        2.3 (``s_axil`` in),
                                           8.5 (``m_axis``)         2.2 (``s_axil`` out)
worst transition (ps)                      75.6                     37.3
========================================== ======================== ========================

The port register skew is the spread of the clock arrivals over the
registers of one port group, and its limit is 5% of the period (45 ps on
``core_clk``, 90 ps on ``cfg_clk``). The worst transitions are at the
clock input of the ``u_farrow`` clock gate and at ``clkbuf_0_cfg_clk/A``.
The tree stage of run R10 counted 1,070 tree buffers in both trees before
the trunks, centred 104 of them, took 5 resizer buffers out (2 in
``core_clk``, 3 in ``cfg_clk``) and moved 1 register off the upper tree.
After routing, two leaf buffer inputs of ``core_clk`` were over the 90 ps
limit (108.6 ps at worst), and the ECO stage moved two loads of their
driver to a new BUFx12 (``clkbuf_eco``), which the count above includes.
The crossing offset of run R10 was +12.6 ps at SS, +10.0 ps at TT and
+6.7 ps at FF.

Crossing offset trim
~~~~~~~~~~~~~~~~~~~~

The stage ``5_5_trim`` runs after the routed ECO stage, so that no later
stage moves a clock wire. It extracts the routed lane and measures the
offset and, for each of the 7 ``cfg_clk`` delay buffers, the step of each
BUFx4 flavour (LVT, RVT, SLVT, one footprint) at SS, TT and FF, each corner
in a session of its own. It then chooses the flavours one buffer at a
time, each time the one that lowers the worst corner most, and measures
all three corners again. The stage fails if the offset is then beyond
5 ps at any corner, or if setup or hold slack is negative, because an
earlier ``cfg_clk`` takes setup slack from paths into ``cfg_clk``
registers and hold slack from paths out of them.

The target of 5 ps is the finest step at SS (LVT to SLVT, about 3.7 ps)
with the typical and fast corners, which move about half and a quarter as
much, reached together. No wire moves after the trim, so the clock report
reads the same wires, and the 10 ps left to its 15 ps limit covers the
difference between the stage's extraction and the sign-off parasitics.
The trim was first written for release 1.3's ECO, where it brought the
offsets of run E6 from +14.0, +11.1 and +7.5 ps to -0.8, +2.8 and +4.0 ps.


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

Sliced registers
~~~~~~~~~~~~~~~~

The registers of the Farrow, power and derotation stages are placed in
bit-ordered columns along the data flow and fixed before global placement,
and the logic is placed around them. The slice table gives each unit's
band and its stages in data-flow order. A stage is a list of patterns,
each matched against the register names of the netlist without the bit
index. The slice stage fails when a pattern matches no register, when two
patterns match one register or when a stage does not fit. When you change
a word width, the stage therefore runs again without edits. Where the
netlist names a register after the port or wire that it drives
(``sym_data``, ``dr_data``, the ``out_*`` of each power square and the low
operand bits ``difference_low`` and ``im_low``), the table lists that name
with its stage.

Each band is cut into equal slots, one for each stage, from west to east.
A stage's registers are sorted by name and then by bit, and fill rows from
south to north, one register in each column of the slot, west to east
within a row. A stage takes the fewest columns for which its registers
fill at most half of the rows that are free in every column, so the logic
of the stage has room beside its registers. A slot holds at most as many
columns as fit two register widths each, and a stage in a narrow slot
fills its one column further. The rows in use are spread evenly over the
free rows, so every column spans the core height. The column pitch is the
slot width divided by the number of columns. The slots are 67.003 / 8 =
8.375 um wide in the Farrow band, 27.410 / 11 = 2.492 um in the power band
and 54.821 / 9 = 6.091 um in the derotation band.

============================================== ========== ======= ========== ======
stage                                          registers  columns pitch (um) rows
============================================== ========== ======= ========== ======
``u_farrow/window_q``                          306        3       2.792      102
``u_farrow/coefficient_q``                     224        2       4.188      112
``u_farrow/product1_q``                        312        3       2.792      104
``u_farrow/sum1_q``                            180        2       4.188      90
``u_farrow/product2_q``                        272        2       4.188      136
``u_farrow/sum2_q``                            132        1       8.375      132
``u_farrow/product3_q``                        160        2       4.188      80
``u_farrow/sym_data``                          48         1       8.375      48
``u_phase/symbols_q``                          44         1       2.492      44
``u_phase/u_square2_*/operand_q`` and low bits 84         1       2.492      84
``u_phase/u_square2_*/product_q``              112        1       2.492      112
``u_phase/u_square2_*/out_*``                  56         1       2.492      56
``u_phase/u_square4_*/operand_q`` and low bits 116        1       2.492      116
``u_phase/u_square4_*/product_q``              160        1       2.492      160
``u_phase/u_square4_*/out_*``                  64         1       2.492      64
``u_phase/u_square8_*/operand_q`` and low bits 132        1       2.492      132
``u_phase/u_square8_*/product_q``              170        1       2.492      170
``u_phase/u_square8_*/out_*``                  64         1       2.492      64
``u_phase/term_q``                             64         1       2.492      64
``u_derotator/in_q``                           72         1       6.091      72
``u_derotator/rotate1_q`` to ``rotate4_q``     126 each   1       6.091      126
``u_derotator/rotate5_q``                      96         1       6.091      96
``u_derotator/product_q``                      192        2       3.046      96
``u_derotator/round_q``                        60         1       6.091      60
``u_derotator/dr_data``                        48         1       6.091      48
============================================== ========== ======= ========== ======

The counts and rows are those of run R6, out of 282 free rows in every
slot. The Farrow stages hold 1,634 registers, the power stages 1,066 and
the derotation stages 972, 3,672 in all. Within a stage the registers
follow each other in name order, each from its lowest bit, so bit 0 of the
first register is at the south end. Where a stage has two or three
columns, consecutive bits share a row from west to east. Each register
records its site, and a check after the tree stage and every later stage
fails on a sliced register off its site. In run R6 none of the 3,672 moved
from the tree stage to the final layout.

Scan chains
~~~~~~~~~~~

Every flop is a scan flop (SDFH), 8,802 in run R6, 8,715 of them on
``core_clk`` and 87 on ``cfg_clk``. The register files are not in the
chains. ``core_clk`` has 15 chains and ``cfg_clk`` one, so no chain
crosses between the clocks. The flops of each clock are sorted from south
to north and cut into chains of equal length (8,715 / 15 = 581), so each
chain takes one band of rows and runs west to east through it, from its
``scan_in`` pin on the west edge towards its ``scan_out`` pin on the east.

``scan_out`` is a plain output in function mode and must be known from the
first cycle after reset. A chain therefore ends on a flop that the resets
clear and whose inputs are known at the end of reset. Its output net must
not be a port net itself, but it may feed an output port's buffer, as the
last flop of chain 5 (``u_output/m_axis_tuser[1]``) does. The stitch searches from the east end of the chain, and a chain
without such a flop takes one from another chain on its clock and gives
it its own flop nearest to the borrowed one, so every chain keeps its
length. In run R6 chain 0 took ``u_output/tkeep_q[0]`` from chain 5. Each
``scan_out`` port is driven by its own BUFx2_ASAP7_75t_L beside the pin.
The kit's scan flop has only an inverted output, and every chain of run R6
inverts from ``scan_in`` to ``scan_out``.

Each link between two flops of a chain passes an AND2 gate
(``scan_gate_<chain>_<stage>``) whose other input is ``scan_en``. In
function mode ``scan_en`` is low, so the gate holds the SI pin and the
hold buffers that repair puts between the gate and SI at 0, where
otherwise they would follow the data of the flop before. In run E6 those
buffers (5,860 on links that feed only an SI pin) took 1.31 mW of the
workload's power. In scan shift the gate passes the data and adds its
delay to the hold side of the link. The link from a ``scan_in`` port to a
chain's first flop and the ``scan_out`` port buffers have no gate.

====== ========= ====== ====================================== =====================================
chain  clock     flops  first flop                             last flop
====== ========= ====== ====================================== =====================================
0      core_clk  581    ``u_timing/word_data[3]``              ``u_output/tkeep_q[0]``
1      core_clk  581    ``u_timing/word_data[13]``             ``u_phase/u_arg1/valid_q[10]``
2      core_clk  581    ``u_timing/word_data[18]``             ``u_frame_sync/history_q[32][5]``
3      core_clk  581    ``u_timing/word_data[24]``             ``u_frame_sync/history_q[31][7]``
4      core_clk  581    ``u_timing/word_data[31]``             ``u_frame_sync/history_q[29][1]``
5      core_clk  581    ``u_timing/word_data[36]``             ``u_output/m_axis_tuser[1]``
6      core_clk  581    ``u_timing/word_data[62]``             ``u_control/full_drops_q[11]``
7      core_clk  581    ``u_timing/word_data[74]``             ``u_control/full_drops_q[12]``
8      core_clk  581    ``u_timing/word_data[47]``             ``u_control/full_drops_q[15]``
9      core_clk  581    ``u_timing/word_data[68]``             ``u_control/backward_slips_q[8]``
10     core_clk  581    ``u_timing/word_data[58]``             ``u_control/forward_slips_q[11]``
11     core_clk  581    ``u_timing/abs_q_q[0][7]``             ``u_frame_sync/until_end_q[7]``
12     core_clk  581    ``u_timing/square_i_q[1][13]``         ``u_frame_sync/history_q[7][0]``
13     core_clk  581    ``u_timing/square_q_q[0][14]``         ``u_phase/write_address_q[5]``
14     core_clk  581    ``u_timing/square_q_q[1][15]``         ``u_phase/write_address_q[4]``
15     cfg_clk   87     ``u_control/threshold_q[1]``           ``u_control/data_held_q``
====== ========= ====== ====================================== =====================================

The table gives the chain report of run R6 without the cells' suffixes.
The stitch orders flops by location, so another placement can change the
first and last flops, while the lengths follow from the flop counts.

Scan enable
~~~~~~~~~~~

``scan_en`` enters on the west edge. In release 2.0 (run V1) it reaches
17,825 pins: the SE pin of each of the 8,902 scan flops, the SE pin of
each of the 37 clock gates and the B pin of each of the 8,886 scan link
gates (`Scan chains`_). Its tree has 645 buffers, and at the placement estimate its
insertion is 190.7 to 397.1 ps and its worst transition 77.3 ps. In
release 1.2 it reached 8,814 pins through 342 cells. It is distributed by a buffer tree of its own, which is built before
repair and is then kept from it. In scan shift both clocks run at 10 ns,
and ``scan_en`` is timed like every other shift input. It gets 40% of the
period (4,000 ps) outside the lane, counted from the mean clock arrival at
the registers, against ``core_clk`` and ``cfg_clk`` alike.

The tree has to meet setup at SS and hold at SS, TT and FF at every SE
pin. These checks bound its insertion delay, which counts from the pin to
the SE pins.

Insertion is taken as timed, with the 5% derates applied (late for setup,
early for hold). Setup at SS leaves the tree the period less the outside
budget, the 27 ps setup uncertainty, the largest SE setup time in the
kit's SS tables (89 ps at a scan flop, 113 ps at a clock gate) and the
amount by which a capturing clock pin can be earlier than the mean
arrival. No clock pin is earlier than the clock port, so the last term is
at most the mean insertion of ``core_clk`` (386.5 ps at SS in run R5) with
its late derate:

.. math::

   D_{max} \le 10{,}000 - 4{,}000 - 27 - 113 - 406 = 5{,}454 \text{ ps}

Hold at each corner needs the earliest ``scan_en`` edge to reach an SE pin
after the latest clock edge there, counted from the same mean arrival. The
tree's minimum insertion must cover the distance of the latest clock pin
(late derate) from the mean arrival (early derate), the largest SE hold
time of an LVT scan flop (the flops' flavour) of any size in the kit's
tables, the 8 ps hold uncertainty, and the 25 ps margin to which the flow
repairs hold. For the ``cfg_clk`` flops the latest clock pin also carries
the 50 ps late source latency of that clock's arrival window. A clock
gate's SE pin has a negative hold time in LVT and an earlier clock, so the
scan flops set the bound:

====== ======== ================================== ======= =========== ====== ==========
corner clock    latest clock pin after mean        SE hold uncertainty margin minimum
                                                                              insertion
====== ======== ================================== ======= =========== ====== ==========
SS     core_clk 1.05 x 439.5 - 0.95 x 386.5 = 94   35 ps   8 ps        25 ps  162 ps
SS     cfg_clk  1.05 x 437.0 - 0.95 x 385.3 = 93   35 ps   8 ps        25 ps  161 ps
TT     core_clk 1.05 x 336.4 - 0.95 x 293.9 = 74   25 ps   8 ps        25 ps  132 ps
TT     cfg_clk  1.05 x 344.1 - 0.95 x 292.8 = 83   25 ps   8 ps        25 ps  141 ps
FF     core_clk 1.05 x 280.1 - 0.95 x 241.2 = 65   17 ps   8 ps        25 ps  115 ps
FF     cfg_clk  1.05 x 291.5 - 0.95 x 240.4 = 78   17 ps   8 ps        25 ps  128 ps
====== ======== ================================== ======= =========== ====== ==========

The ``core_clk`` figures are the maximum and mean insertions of run R5 at
each corner. Release 2.0's tree is longer: the BUFx4f leaf buffers add
about 32 ps, and the settings registers of ``u_timing``, behind two clock
gates, are the latest clock pins. Run V2 missed hold in scan shift by
8.1 ps at SS from ``scan_en`` to 33 of their SE pins. The minimum
insertion below is therefore not relied on alone. The stage
``4_3_scan_enable`` times ``scan_en`` with the shift constraints against
the built trees and delays the sinks that need it (`Scan enable after
the clock tree`_). The ``cfg_clk`` figures at SS are those of run R6 with the
50 ps added, and at TT and FF they are scaled from SS by the ``core_clk``
ratios (0.76 and 0.62), because run R6 reported that tree at SS only.

The tree is built to these targets, each row's larger figure rounded up to
10 ps:

================================ ===================================================
target                           value
================================ ===================================================
minimum insertion                170 ps at SS, 150 ps at TT, 130 ps at FF
maximum insertion at SS          1,000 ps
transition at every tree pin     120 ps at SS
and every SE pin
================================ ===================================================

The maximum of 1,000 ps keeps more than 4.4 ns of the 5,454 ps bound
unused, so that the tree never decides shift setup. The placement stage
builds the tree to the FF minimum and the slew target, and the SS and TT
minimums then follow, because the tree's cells are about 1.5 times slower
at SS than at FF, while the rows grow by less than that. The project's
clock report holds the routed tree to every target at its corner. The transition target does not come from the
budget, since the SE setup and hold figures above are the largest in the
tables for edges up to 320 ps. It keeps every leaf well inside the kit's
characterized range and its 320 ps limit, so that the insertion spread,
on which the hold rows rest, stays small.

The tree is built from the SE pins up. The pins are cut into leaf groups
of at most 32 pins within 28 um (half perimeter), and a ``BUFx6f`` is
placed at the centroid of each group. The leaf buffers are grouped the
same way into levels of ``BUFx12f`` and ``BUFx16f`` until one buffer is
left near the middle of the core. A trunk of ``BUFx16f`` repeaters, at most
50 um apart, runs from the pin to it. Every sink therefore passes the same
number of cells, which keeps the spread small.

====== ============ ========= ======================================
level  cell         buffers   grouping
====== ============ ========= ======================================
1      BUFx6f       298       at most 32 SE pins within 28 um
2      BUFx12f      31        at most 10 buffers within 60 um
3      BUFx16f      6         at most 8 buffers within 120 um
4      BUFx16f      2         at most 4 buffers within 180 um
5      BUFx16f      1         the root
trunk  BUFx16f      4         from the pin to the root
====== ============ ========= ======================================

Every tree net and cell is marked dont_touch, so repair leaves it as it
is built, and the placement stage stops if the tree misses a target on
legal sites.

Scan enable after the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built before the clock trees, and two things change under it.
The tree builder moves each clock gate towards its registers, up to
130 um from the leaf that the gate's SE pin was given, and in run V2 one
such pin saw 161 ps. Registers behind two gates are clocked later than the
minimum insertion above allows. The stage ``4_3_scan_enable`` runs after
repair and reads the shift constraints on the built trees:

1. Every sink more than 30 um from its driver moves to the nearest leaf
   buffer.
2. Each sink with less than 25 ps of hold slack, the repair stage's
   margin, gets a ``BUFx2`` (RVT) delay buffer ahead of it, at most 8
   sinks to a buffer. Rounds repeat, up to six, until every sink has the
   margin.
3. A net whose sinks still see more than 100 ps gets a ``BUFx4f`` for
   those sinks.

The stage stops where a sink still has negative hold or a tree pin more
than 120 ps. A sink can then pass up to six delay buffers and a split
buffer more than the tree's levels, and a leaf can take a few moved pins
beyond 32. The routed ECO stage gives ``scan_en`` the same minimum input
delay as shift mode, so hold at its sinks is judged again on the
extraction and repaired there with the tree's dont_touch marks lifted.

Power
-----

Power is signed off at TT on the workload run of the testbench, the
sustained stream at the nominal rate, with the activity that the final
netlist shows in that run from 324.5 to 2877.9 ns. Release 1.3 used
92.20 mW in run E6. Release 2.0 must use at most 83.0 mW, 10% less, with
every other target of release 1.3 held. The activity comes from a
simulation without cell delays, so glitches are not counted, and a change
that only removed glitches would show no saving. None of the measures
below is of that kind.

Breakdown of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` sorts the sign-off's instance table by kind of
cell and by unit. For run E6 it gives:

================================ ====== ========= ========= ======= =====
kind                             cells  internal  switching total   share
                                        (mW)      (mW)      (mW)
================================ ====== ========= ========= ======= =====
register files, Liberty          4      23.68     0.06      24.25   26.3%
register files, fixed figure     0      12.00     0.00      12.00   13.0%
registers                        8,813  15.27     3.38      18.67   20.2%
logic                            69,007 10.83     7.58      18.64   20.2%
clock tree buffers               1,181  6.90      4.67      11.57   12.5%
other buffers and inverters      10,501 0.75      3.37      4.12    4.5%
hold buffers                     10,810 1.81      1.10      2.91    3.2%
clock gates                      12     0.02      0.02      0.03    0.0%
scan enable tree                 340    0.00      0.00      0.00    0.0%
total                                                       92.20
================================ ====== ========= ========= ======= =====

The totals include leakage, 0.78 mW in all. The sign-off's own groups are
clock 11.60 mW, sequential 18.67, combinational 25.68 and macro 36.25. By
unit, ``u_phase`` takes 19.01 mW, ``u_sample_delay`` 13.06 (12.13 of it its
two register files), ``u_farrow`` 12.87, ``u_derotator`` 7.58,
``u_frame_sync`` 6.73, ``u_symbol_delay`` 6.67 (6.06 its register file),
``u_timing`` 6.53, the top level (clock tree, hold and scan cells) 4.25,
``u_strobe`` 2.78, ``u_output`` 0.41 and ``u_control`` 0.32.

What the table shows:

- The register files are 39% of the lane. The limits add a fixed 3 mW for
  each of them, 12.00 mW that no implementation changes. The rest is the
  kit's Liberty, which charges 1.345 pJ for every edge of each of the two
  clock pins of a register file, with or without an access, and nothing
  for the data. Each pin costs 2.96 mW at 1.1 GHz. In release 1.3 every
  file is written and read in every cycle of the workload, so the only
  saving is in fewer accesses.
- A register whose data never changes still costs 1.10 uW at its clock
  pin (mean of the 1,934 registers that do not toggle in the workload).
  The 1,336 registers of groups that toggle in fewer than 2% of cycles
  take 1.29 mW, with about as much again in the leaf buffers and wires
  that clock them.
- The tree's 852 leaf buffers are BUFx12 and drive at most 10 pins each,
  and the leaves are most of the clock tree's 11.57 mW.
- 5,860 of the hold buffers sit on scan links that feed only an SI pin.
  In function mode SI follows the data of the flop before it, so they
  switch for nothing, 1.31 mW.
- Leakage is 0.8% of the lane, so a slower flavour saves little.

Measures
~~~~~~~~

Each measure is estimated on run E6's layout or its own design before a
full run, and judged at global route with ``make power-estimate``.

================================== ========= ====================================================
measure                            estimate  basis
================================== ========= ====================================================
sample delay packing               4.15 mW   3/4 of the odd file's two clock pins, 4.44 mW, less
                                             100 registers, about 200 cells and 4 clock gates
                                             (`Packing`_)
BUFx6f leaf buffers                2.66 mW   E6's final layout with every leaf buffer swapped,
                                             same wires, at TT
scan path gating                   1.31 mW   E6's final layout with the 5,860 scan-only hold
                                             buffers silent; the AND gates are held at 0
fine-grain clock gates             1.35 mW   651 registers behind 21 gates (`Clock gates`_)
power recovery after repair        0.1 mW    judge run J1, not taken (below)
total                              9.47 mW
================================== ========= ====================================================

The estimates add up to 9.47 mW, but they overlap and use generous unit
costs. The gate estimate takes 1.38 uW for a clock pin where the
breakdown measured 1.10 uW for a register that never toggles (0.18 mW
less), and the BUFx6f swap and the gates both count the leaf buffers of
the gated registers (about 0.20 mW counted twice). Corrected, the
measures save about 9.09 mW, which brings the lane to about 83.1 mW,
0.1 mW above the goal of 83.0 mW (and 0.1 mW above 82.98 mW, exactly 10%
below 92.20 mW). The estimates therefore fall just short of 10%. Every
measure that the breakdown supports is taken, and the result is read from
the routed sign-off run. A new synthesis alone moves the datapath by a
few hundred cells, which is of the same order.

Run J3 took release 2.0's RTL, with the first packing of eight words into
five (`Packing`_), and every flow measure to global route, and
``make power-estimate`` read it with the activity of run E6 and the duties
of the new gates. It gave 86.36 mW against 93.95 mW for release 1.2's lane
of E6 by the same script. By group, clock 9.32 mW (12.2), registers 18.5
(18.8), register files 19.8 and the fixed 12.0 (24.2 and 12.0), logic 26.8
(26.7). Only 63% of J3's pins have a namesake in E6's netlist, so the
logic group is partly propagated and is not read as a measure; the scan
link gates and the packing's cells sit in it. With the estimate's 2.0%
excess on E6, J3 would sign off near 84.6 mW, above the goal. Setup at SS
was +5.6 ps and hold at FF +24.7 ps at global route, with no overflow.

Run V1, the first full run of release 2.0, signed off 83.30 mW, 0.30 mW
over the goal and close to the corrected estimate (see its run
record). Two measures followed it into run V2:

================================== ========= ====================================================
measure                            estimate  basis
================================== ========= ====================================================
BUFx4f leaf buffers where they     0.84 mW   V1's routed lane with 790 of its 795 BUFx6f leaves
drive little                                 swapped, every clock pin within 40 ps at TT; the tree
                                             stage swaps a leaf where its farthest pin stays
                                             within 55 ps at SS on the placement estimate
hold buffers behind the scan link  0.15 mW   711 of a test build's scan link hold buffers sat
gates                                        ahead of the gates and still switched; a first hold
                                             pass with the gates' input nets held left none there
================================== ========= ====================================================

With the port buffers that V2 adds on 138 inputs (about 0.07 mW), the
estimate for V2 is about 82.4 mW. Run V2 signed off 82.35 mW, which meets
the goal and is 10.7% below release 1.3: the leaves took 0.84 mW from the
clock tree and the second hold pass 0.18 mW from the hold buffers.

The register files of the symbol delay and the power terms are written
and read in every cycle of the workload with 48 and 64 bits, so packing
them saves at most a quarter of their clock power and none for the power
terms. They keep one access a cycle.

Power recovery was judged on release 1.2's placed netlist of run E6 with
the BUFx6f leaves (run J1): ``repair_timing -recover_power`` with a guard
band of 30 ps resized 3,613 cells, nearly all to a slower flavour, and
lowered the global-route estimate by 0.1 mW, while setup at SS after
repair fell to -4.9 ps, against +7.1 ps without it (run J2). The guard band follows from run E6:
among the 708 endpoints within 100 ps of the worst, the final layout's
setup slack was at most 23.1 ps below the repair stage's estimate, and
sign-off reads about 11 ps less than the flow's final timing, so a path
left 35 ps above the estimate's limit keeps its slack at sign-off. With
so little to gain, the step is not in the flow.

Stage estimate
~~~~~~~~~~~~~~

``flow/scripts/power_estimate.tcl`` times a placed or globally routed
stage at TT with estimated wires and takes the activity of a sign-off
workload run: every pin whose name the run's netlist also has takes the
run's toggle rate, and the power tool propagates the rest from those
pins. Registers, clock gates and register files keep their names from one
netlist to the next, and so do the synthesized gates and tree buffers of
one synthesis, so on the same netlist nearly every pin is counted from the
workload. The limits' fixed 12.00 mW is added. On release 1.2's globally
routed lane of run E6, which is release 1.2's, the estimate is 93.95 mW
against that lane's sign-off figure of 92.09 mW in E6, 2.0% high, with the switching part 1.8 mW above. On a new
synthesis the gates have new names and their activity is propagated,
which overestimates XOR-heavy logic about fourfold (172 mW for the same
lane with only the registers annotated). A change of the RTL is therefore
judged on the clock, register and register file groups, whose activity is
annotated.

Hold margins
~~~~~~~~~~~~

Hold is repaired with a margin of 25 ps on the placement estimate, at SS
and FF together, and with 6 ps on the extracted layout in the routed ECO
stage. The stage ``5_6_setup_swap`` after the trim moves the logic cells
of routed paths with less than 5 ps of setup slack at SS to their SLVT
twins, which have the same layout, and undoes a round of swaps that
takes hold under 6 ps. It serves paths such as the AXI4-Lite read decode,
whose hold buffers no repair may take out. Flat timing of the lane in the receiver reads hold 4 to 6 ps worse
than the lane alone, so hold at FF must be at least 6 ps at sign-off. In
release 1.3 the ECO's repair used 2 ps, and its scan link
``u_timing`` bit 34 to ``u_frame_sync/tilt_data_q[44]`` ended at 3.3 ps.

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
``u_frame_sync``: a search hit needs at   In clean framed streams at a threshold of 21 or
least 24 matches (``search_hit_q``), the  less the search locked on the marker's sidelobe
test at the expected end uses the         one or more symbols before its end, and the
threshold as written.                     flywheel kept the false lock (run ``sidelobe``
                                          of the testbench fails without the floor).
========================================= =================================================

The outline is unchanged by these clears: the synthesized count rose from
91,687 to 91,787 cells, utilization at the floorplan from 54.11% to
54.14%, and the die stays 313.200 x 78.300 um.

Release 2.0
-----------

Release 2.0 is release 1.3's function with a floor of 24 matches on the
marker search, implemented again from the RTL for lower power at the same
frequency, outline, pins and targets, so that it replaces release 1.3 in
all four lane positions. Release 1.3 was release
1.2's routed lane with SPECTRUM_INVERT added by an ECO. Its RTL and bench
patches are now part of ``rtl/`` and ``tb/``, and the read decode that the
ECO copied is synthesized with the rest. The ECO stages are not part of
this flow. Releases 1.2 and 1.3 build from their own commits (see the
README).

Drop-in
~~~~~~~

The sign-off configuration keeps the ports, the pin shapes, the pin order
and the outline of release 1.3 in a ``[frozen]`` table. Its start is
``signoff/release_1_3_pins.def``, a DEF of release 1.3's die and ports
with their pins, which ``make frozen-pins RELEASE_DB=...`` writes from
release 1.3's final database (run E6) with
``scripts/frozen_pins/write_pins_def.tcl``. The die is 313.200 x 78.300 um
and the 257 ports have one shape each.

Changes
~~~~~~~

================================ =============================================================
change                           where it is described
================================ =============================================================
sample delay packing and gated   `Packing`_, `Clock gates`_
register file clock pins
21 gates below the unit gates    `Clock gates`_
``u_strobe`` keeps no block      `Clock gates`_
offset
AND gate on every scan link      `Scan chains`_
BUFx6f leaf buffers              `Clock trees`_
hold margin of 6 ps in the       `Hold margins`_
routed ECO stage
search floor of 24 matches       `Marker`_
``scan_en`` timed after the      `Scan enable after the clock tree`_
clock tree
================================ =============================================================

The conjugation select of SPECTRUM_INVERT is bit 34 of the sample delay's
own settings stage, which the placer puts beside the conjugation muxes at
the sample delay's input register. In release 1.3 the select crossed
265 um from a settings stage at the east end.
