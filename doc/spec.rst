Demodulator specification
=========================

The demodulator takes timing-recovered symbols of four carriers from the
front-end device, recovers each carrier's phase blind, detects and corrects
quadrant slips, and sends differential 5-bit log-likelihood ratios (LLRs) to
the decoder device. One SystemVerilog source builds two images for the
LFE5U-85F-8 in the CABGA554 package: QPSK and 16QAM. The build define
``DEMOD_16QAM`` selects the variant in ``rtl/demod_pkg.sv``. Everything else
in this document applies to both images unless a table gives two values.

The C++ model in ``model/`` is the bit-exact reference. Where this document
and the model disagree, it is a bug in one of them. The arithmetic below is
written so that you can check every RTL stage against the model stage of the
same name.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - QPSK
     - 16QAM
   * - Symbol rate per carrier
     - 80 MBd
     - 80 MBd
   * - Bits per symbol, LLRs per output symbol
     - 2
     - 4
   * - Estimator window L (symbols)
     - 64
     - 64
   * - Test phases B
     - (none)
     - 16
   * - Detector window W, half window N = W/2
     - 4,096 and 2,048
     - 2,048 and 1,024
   * - Span buffer depth D = 2W (symbols)
     - 8,192
     - 4,096
   * - Decision delay G (symbols from trigger to kd)
     - 16
     - 16
   * - Live span limit
     - 8
     - 8

Phase is an unsigned count of 2^-14 turn. A quarter turn (one quadrant) is
4,096 units and is written ``Q`` below.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Three operators are used throughout.

``x >>> n``
   Arithmetic right shift (floor division by 2^n).

``rsym(x, n)``
   Round half away from zero of x / 2^n:
   ``sign(x) * ((|x| + 2^(n-1)) >> n)``. It is symmetric,
   ``rsym(-x, n) = -rsym(x, n)``, so a quadrant rotation applied before or
   after the rounding gives the same result.

``sat15(x)``
   Clamp to [-15, +15].

``wrapq(x)``
   The value congruent to x modulo Q in [-2,048, 2,047].

Symbol stream
-------------

The pacer of each carrier delivers a stream of entries to the carrier
pipeline, at most one per 90 MHz cycle. Entry k (k = 0, 1, ... counted from
the end of a core reset) is either a symbol ``(I, Q)`` with 8-bit two's
complement components, or an erasure. Each entry also carries the carrier's
``up`` status at the time it was issued. Every later stage is defined on the
entry index k, never on time, so the LLR output depends only on this stream
and on the registers. The testbench compares the RTL against the model by
taking this stream from the pacer output.

Nominal constellation scale at the input (front-end AGC):

- QPSK points at (±64, ±64).
- 16QAM levels {-96, -32, +32, +96} on each axis.

Entry index
~~~~~~~~~~~

The RTL holds k in 32 bits, so it wraps to 0 after 2^32 entries, which is
53.7 s at 80 MBd. The model counts k in 64 bits. The registers
``ENTRY_INDEX``, ``LAST_SLIP_K0``, ``LAST_SLIP_KD`` and ``SLIP_INJECT_INDEX``
hold the low 32 bits of the model's k. The wrap changes no LLR, flag or
decision, because every use of the index works modulo its width. Each
compare is either an equality or a signed difference of two indices at most
D_span + G entries apart.

.. list-table::
   :header-rows: 1

   * - Use of k
     - Bits
     - Across the wrap
   * - Unwrap and detector index, slip injection compare
     - 32
     - Incremented and compared for equality only.
   * - Detector stored phases
     - log2(N)
     - Addressed by k modulo N. The window fill counts entries since the
       restart, not k.
   * - k0 limit, ``max(best_c, k_trig - D_span + 64)``
     - 32
     - Compared as a signed 32-bit difference.
   * - kd, the detector's window events, the span queue and span list
     - 16
     - Compared for equality or as a signed 16-bit difference.
   * - Span buffer
     - log2(D_span)
     - Written at k modulo D_span. The fill counter counts writes since the
       core reset, not k.
   * - Frame header
     - none
     - The symbol counts and flags of a region do not use k.

For simulation only, each carrier's index can start at any value after a
core reset instead of 0. The RTL has a variable ``index_start`` in
``demod_core``, ``unwrap_detector`` and ``span_buffer``, tied to 0 when
``SYNTHESIS`` is defined (read_slang defines it), which the testbench sets
before the reset ends. The model takes the same start from
``dm_set_index_start``. The top-level test ``index_wrap`` puts the wrap of
each carrier into a different place (the span buffer fill and a slip span,
an injection ramp, a clock dropout and its detector restart, the overlap of
two spans) and compares every LLR and header flag with the model.

Level control
-------------

From model revision 1.3 each carrier has a gain stage between the pacer and
the phase estimator, so the estimator, the derotation and the demapper see
the nominal scale whatever the level at the pins. The stage keeps the 8-bit
width, and the capture still records the raw pacer output. The gain is set
by a first-order loop in the log domain that measures the power after the
gain. The host can freeze the loop or set the gain by hand through the core
register window (words 0 to 3 of each carrier, see the interface document,
section Core register window).

Gain code and gain word
~~~~~~~~~~~~~~~~~~~~~~~

The gain code g is a signed 16-bit count of 1/256 dB, positive to amplify.
Every code that the stage takes (the loop's, ``GAIN_START`` and
``GAIN_MANUAL``) is first read as a signed 16-bit value and clamped to
[-3,072, +3,072] (+-12 dB). The code is turned into an unsigned 14-bit gain
word G in units of 2^-12 by two tables and one product:

.. code-block:: text

   h = (g + 3072 + 8) >> 4                      0 .. 384, 1/16 dB from -12 dB
   G = (COARSE[h >> 4] * FINE[h & 15] + 32768) >> 16
   COARSE[a] = round(4096 * 10^((a - 12)/20)),  a = 0 .. 24
   FINE[f]   = round(65536 * 10^(f/320)),       f = 0 .. 15

G is 4,096 at g = 0, so the stage is exact at 0 dB, and lies within 0.01 dB
of the code rounded to 1/16 dB. The tables are literal constants in
``model/src/level_control.h`` and ``rtl/core/level_control.sv``, both
written by ``model/src/level_control_tables.py``. Running it with
``--check`` compares both files with its output.

Gain stage
~~~~~~~~~~

A real symbol (I, Q) leaves the stage as

.. code-block:: text

   m   = (|x| * G + 2048) >> 12
   out = x >= 0 ? min(m, 127) : -min(m, 128)        for x = I and x = Q

which is ``rsym(x * G, 12)`` saturated to [-128, 127]. An erasure leaves as
an erasure with I = Q = 0. The ``up`` flag passes unchanged.

Loop
~~~~

Only real symbols with ``up = 1`` count for the loop. They are numbered by
their position p in the current block, p = 0 to B - 1, where a block holds
B = 128 real symbols, or B = 32 in fast mode. Each counts after its gain,
with S = S + out_I^2 + out_Q^2. S starts at 0 and is at most 2^22. The last
symbol of a block (p = B - 1) ends the block, and the loop then forms

.. code-block:: text

   top   = index of the highest set bit of S       (0 for S = 0)
   L(S)  = 64 * top + (((S << 6) >> top) & 63)    (0 for S = 0)
   e     = L_ref - L(S)
   L_ref = 1280 (QPSK) or 1296 (16QAM), less 128 in fast mode
   step  = rsym(12 * e, 1) in fast mode, rsym(12 * e, 5) otherwise,
           clamped to [-25, +25]
   g'    = clamp(g + step)                        the loop
   g'    = g                                      LEVEL_CONTROL.freeze = 1
   g'    = clamp(GAIN_MANUAL)                     LEVEL_CONTROL.manual = 1 (over freeze)

Here g is the code formed at the previous block end (``clamp(GAIN_START)``
after a core reset), whether or not it applies yet.
L(S) is a piecewise-linear log2 of S in 1/64 octave, and L_ref is L of the
nominal block power, B times 8,192 (QPSK) or 10,240 (16QAM), so the error e
is a power ratio. One unit of e is 0.047 dB, which is 12.04 codes, so the
loop corrects half the error per block in fast mode and a thirty-second of
it otherwise, never more than 0.1 dB per block. S and p then return to 0.
The new code g' is pending. It replaces g, with its word, for every entry
after the real symbol at p = 63 of the following block, or in fast mode
after the last symbol (p = 31) of the following block. Symbols before that
point are scaled with the code of the block before.

Fast mode holds for the first 128 blocks after a core reset and after each
declared loss, 4,096 real symbols, in which the loop can slew 12.8 dB. The
block length and the reference are those of the mode at the block's first
symbol, and each block end in fast mode counts one fast block down. A
block of 32 keeps the acquisition from a large level error within the
first 4,096 entries after a reset, ahead of the slip detector's first
decisions.

Hold at a declared loss. Every entry with ``up = 0`` sets the loop held,
returns p and S to 0 and sets the fast-mode count to 128 again, so the
partial block is discarded and the code and word stay as they are. A real
symbol with ``up = 0`` is scaled with the current word but not counted.
The first entry with ``up = 1`` clears the hold. A pending code waits over
the loss and is taken at the usual point of the first block after the
return.

Reset and registers
~~~~~~~~~~~~~~~~~~~

A core reset sets g = 0 (G = 4,096), p = 0, S = 0, the fast-mode count to
128, and makes ``clamp(GAIN_START)`` the pending code, so the start code
applies from the 33rd real symbol after the reset. The registers
themselves are reset by the register reset only.

``LEVEL_CONTROL`` and ``GAIN_MANUAL`` act only at block ends. The values
used at a block end are those that the gain stage holds in the core cycle
given in `Level control timing`_, and the model takes them from the entry
index of the block's last real symbol (``dm_set_level_registers_from``). A
write therefore changes the code in the block that follows the first block
end that sees it. With manual set, the loop still counts its blocks
and fast mode, and g' is the manual code at every block end.
``GAIN_START`` acts only at the next core reset (``dm_set_gain_start``).

Level control timing
~~~~~~~~~~~~~~~~~~~~

In the RTL (``rtl/core/level_control.sv``) every entry leaves the stage 4
core cycles after it is presented, whatever the gaps between entries. The
loop takes ``freeze``, ``manual`` and ``gain_manual`` in the core cycle in
which the block's last real symbol is presented at the stage's input, so
that block end belongs to the entry index of that symbol. The
pending code and word are ready 28 cycles after that symbol, and the symbol
after which they apply comes at least 32 cycles after it, because the pacer
gives at most one entry per cycle. A simulation assertion
in the stage checks this. The stage and the readout are reset from a
register of ``core_rst``, one per carrier, and take the pacer output from a register, so
both see the core reset and every entry one cycle late. ``gain_start`` is
taken in the last cycle of that reset, the first cycle after the core
reset, so a write in that cycle does not reach the start. The outputs ``gain``, ``fast`` and ``held`` give, in every
cycle, the state that the entry presented at the input in that cycle meets,
which is the state left by the entries before it.

The power measure is total power, so noise adds to it. The loop settles
with the signal below nominal by 10 log10(1 + N0/Es): 0.79 dB at 7 dB
(qpsk-long), 0.17 dB at 14 dB (qam16-noisy) and under 0.02 dB at 25 and 30
dB. It is not corrected. The level statistics of release 1.3 at these points,
with the pins at 0 dB and the gain stage in the path, measure the bars and
the BER with it.

Phase estimator
---------------

The estimate for entry k uses the centred window of entries
[k - L/2, k + L/2 - 1]. Entries with negative index and erased entries
contribute zero. ``est_ok(k)`` is true when the window holds at least one
symbol that is not erased. The estimator output for entry k therefore appears
after entry k + L/2 - 1 has entered, and the entry itself is delayed to match.

Fourth-power estimator (QPSK)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each symbol:

.. code-block:: text

   a = I*I - Q*Q            b = 2*I*Q
   a2 = a >>> 4             b2 = b >>> 4
   x = (b2*b2 - a2*a2) >>> 8
   y = (-2*a2*b2) >>> 8

x and y are the negated fourth power, so a QPSK point at 45 degrees gives
angle zero. The sums ``X = sum(x)`` and ``Y = sum(y)`` over the window are
taken to a 14-iteration vectoring CORDIC:

.. code-block:: text

   T[i] = round(16384 * atan(2^-i) / (2*pi)),  i = 0..13
   if X < 0:  X, Y, z = -X, -Y, 8192   else z = 0
   for i in 0..13:
       if Y >= 0:  X, Y, z = X + (Y >>> i), Y - (X >>> i), z + T[i]
       else:       X, Y, z = X - (Y >>> i), Y + (X >>> i), z - T[i]
   phi4 = z modulo 16384, as a signed value in [-8192, 8191]
   est  = phi4 >>> 2                     (in [-2048, 2047])

The CORDIC works on X and Y extended to 26 bits, which holds the gain of
1.647 without overflow. ``est`` is the carrier phase modulo a quadrant.

Blind phase search (16QAM)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Test phase b (b = 0..B-1) is ``phi_b = (b - B/2) * (Q/B)``, so the B phases
cover one quadrant in steps of 256 units. Its coefficients are
``c_b = round(256*cos(2*pi*phi_b/16384))`` and
``s_b = round(256*sin(2*pi*phi_b/16384))``. For each symbol and test phase:

.. code-block:: text

   u = (I*c_b + Q*s_b) >>> 8        v = (Q*c_b - I*s_b) >>> 8
   du = u - slice(u)                dv = v - slice(v)
   d_b = min((du*du + dv*dv) >>> 2, 4095)

   slice(t) = 96 if t >= 64, 32 if t >= 0, -32 if t >= -64, else -96

The B sums ``S_b = sum(d_b)`` over the window go to a minimum tree, and the
estimate is placed between test phases by the two neighbours of the winner.
The tree compares the sums without their low 9 bits, and it carries the
neighbours' rises over the winner modulo 16:

.. code-block:: text

   K_b    = S_b >>> 9
   b*     = the b of the smallest K_b, the lowest b on a tie
   rl     = (K_(b*-1) - K_b*) mod 16       rr = (K_(b*+1) - K_b*) mod 16
   spread = |rl - rr|                      total = rl + rr
   f      = 0 if total = 0, else min(7, floor(8 * spread / total))
   est    = wrapq((b* - B/2) * (Q/B) + 16 * f)   if rl >= rr
            wrapq((b* - B/2) * (Q/B) - 16 * f)   otherwise

The neighbours b* - 1 and b* + 1 are taken modulo B, because the test phases
wrap around the quadrant. ``(rl - rr) / (2 * total)`` is the vertex of the
parabola through the three keys in steps of Q/B, so f gives it in sixteenths
of a step (16 units), rounded towards b*. At the operating points the rises
stay below the modulus. A rise of 16 or more wraps, and the estimate then
still lies within 112 units of test phase b*.

This interpolation is release 1.1, and the RTL builds it. Release 1.0 took
``est = (b* - B/2) * (Q/B)`` from the full sums, with the lowest b winning a
tie. The model keeps both, selected by its revision (``--revision 1.0`` or
``1.1``).

From release 1.1 the estimate also holds while the window is short of
symbols. When the window of entry k holds fewer than L/2 = 32 symbols, est(k)
repeats the last estimate that was formed from at least 32 symbols, or 0
after a reset. ``est_ok`` keeps its rule. The unwrap already stands on the
repeated estimate modulo a quadrant, so it keeps its state, as it does when
``est_ok`` is false. With only a few symbols in the window every d_b is
small, so the keys tie at 0 and b* falls to 0 whatever the phase, and the
unwrap would otherwise move by up to half a quadrant and often slip. The
window of a symbol contains the symbol with the L/2 - 1 entries after it and
the L/2 entries before it, so a burst on one side of it leaves at least L/2
symbols. An erasure burst therefore holds the estimate of its own erased
entries only, and a symbol is held only when erasures lie on both sides of it
within its window. The hold applies to 16QAM from release 1.1 and to QPSK
from release 1.2. In QPSK a window with a few symbols gives a fourth-power
sum of a few noisy terms, and because the release 1.2 detector keeps its
window over erasure runs of up to L_U entries (see `Carrier loss and
return`_), the quadrant slips that such estimates cause at the ends of a run
would otherwise be decided as slips. With bursts of 1 to 475 entries at
``qpsk-long`` the model gives 936 natural slips and 82.0% of 1,990 injected
slips localized without the hold, and no natural slip and 99.6% with it
(``demod_model stats --variant qpsk --point 0 --mode inject --slips 2000
--chunks 10 --erasures --burst-longest 475 --declare-after 78``, with
``--hold-below 0`` for the run without the hold). The model keeps the QPSK
estimator without the hold for ``--revision 1.0`` and ``1.1``.

Slip injection
~~~~~~~~~~~~~~

A slip can be injected per carrier through the ``SLIP_INJECT`` registers, to
exercise the slip path in the field and in test. With start index ks, sign s
and ramp length R = 2^r (r = 2..5), the estimate is replaced, for
ks <= k < ks + R - 1, by

.. code-block:: text

   est'(k) = wrapq(est(k) + s * (k - ks + 1) * (Q/R))

The unwrap follows the ramp, so the unwrapped phase ends one quadrant away
from where it would have been, which is a slip. The slip position used in
the statistics is ``k0_true = ks + R/2 - 1``, where the offset reaches half a
quadrant. The injection does nothing at erased entries other than use up its
index range.

Unwrap
------

The unwrap register U is 32 bits wide and wraps modulo 2^32. After a core
reset it is 0. For each entry k, in order:

.. code-block:: text

   if est_ok(k):  U = U + wrapq(est'(k) - U)
   if k == kd of a pending decision:  U = U - s*Q
   U(k) = U,  theta(k) = U mod 2^18

theta(k) is the 18-bit unwrapped phase that the derotation uses. The detector
uses all 32 bits of U(k).

The second line applies the slip correction, so kd is the first entry
unwrapped and derotated with the corrected state. The unwrap is a one-cycle
recursion in the RTL. A decision is always known at least G - (pipeline lag)
entries before its kd, so the compare with kd is registered.

Slip detector
-------------

The detector keeps the stored phases phi(j) of the last 2N entries. On entry,
phi(k) = U(k), so the sums below stay exact modulo 2^32 when theta wraps.
With 18-bit phases, D would jump by a multiple of 2^18 whenever theta wrapped
inside the window. Two sums are kept, over the newest half window and the
older half window:

.. code-block:: text

   A(k) = sum of phi(j) for j in [k-N+1, k]
   B(k) = sum of phi(j) for j in [k-2N+1, k-N]
   D(k) = A(k) - B(k)          (modulo 2^32)
   c(k) = k - N + 1            (the candidate slip position)

A and B are defined as the exact sums of the stored phases, including every
correction that has been applied to them (below). The RTL keeps them as
running sums. Phases of negative index are 0.

The detector counts entries since its last restart in ``fill`` (saturating
at 2N). From release 1.2 it restarts only at a declared carrier loss. An entry
is declared when it carries ``up = 0``, or when it is an erasure and the entry
before it was declared, so a run of erasures that contains a declaration is
declared from the declaration to its end. The detector restarts at core
reset, at every declared entry and at the first entry after a declared run,
with ``fill`` then counting from that entry. A restart returns the state to
IDLE. Decisions need ``fill = 2N``, so no decision is made inside a carrier
drop and the arbitrary quadrant after a carrier return is never taken for a
slip. An erasure run in which the carrier stays up (at most L_U entries, see
`Carrier loss and return`_) does not restart the detector. Its entries keep
the unwrapped phase of the last estimate, and they stay in the window.

Up to release 1.1 the detector restarted instead at the 64th consecutive
erasure of any run (``RESTART_RUN``), at every further erasure of that run and
at the symbol after it. The model keeps that rule for ``--revision 1.0`` and
``1.1``.

A restart leaves a blind zone. With the first symbol after the run at entry r
(``fill = 1``), the first full window compares [r, r + N) with
[r + N, r + 2N), and D only falls after that. A slip at r + x is never
decided when ``x <= N * THRESHOLD_PHASE / Q``, which is 640 entries in 16QAM
from release 1.1, 512 in 16QAM release 1.0 and 1,024 in QPSK. A slip with a
larger x below N is decided with k0 = r + N, so it is placed N - x entries
late and is localized only from x = N - 32 on. Slips after r + N are
localized as anywhere else.

Drift term
~~~~~~~~~~

A residual carrier offset of F units per entry adds N^2 * F to D, so the
detector tests D less a measured drift term P (release 1.2):

.. code-block:: text

   D'(k) = A(k) - B(k) - P(k)      (modulo 2^32, read as a signed value)

P is measured from block sums. Block b holds the entries with
``floor(k / N) = b``, and its sum E(b) is D(k) at the block's last entry
(``k mod N = N - 1``), taken before any decision at that entry changes A and
B. Because D is a sum of phase differences N entries apart, E(b) is the sum of
the phase advance over N entries for every entry of the block. Its mean is
N^2 * F.

A block sum is taken only when ``fill = 2N`` at the block's last entry. It
stays young for four blocks (the span buffer depth, ``D_span = 4N``), because
a later decision can still move the phases it was formed from. An accepted
decision with sign s and start k0 subtracts ``s*Q*(N - (k0 mod N))`` from the
young sum of the block holding k0 and ``s*Q*(k0 mod N)`` from that of the next
block, each only if that block sum was taken at or before k_trig. These are
the changes that step 1 below makes to the stored phases. At the last entry
of block b, before block b's own sum is taken, the sum of block b - 4 (if it
was taken) becomes final and enters the history. No later decision can reach
it, because ``k0 >= k_trig - D_span + 64``.

The history holds the last 64 final block sums (32 windows) in a ring, with
their sum H kept in 38 bits, so H never wraps. When the history reaches 8,
16, 32 or 64 sums, and at every further sum once it holds 64, the next drift
term is ``H >>> log2(count)``. It takes effect at the entry with
``k mod N = 16`` that follows, before that entry's state machine step, and
from then on the drift term is valid. The latency of 17 entries leaves the
RTL time to form it.

From release 1.3 two rules change this. First, a final block sum that
stands out from its neighbours is left out of the history. Second, a new
drift term takes effect only while no candidate is armed.

**Outlier test.** At the last entry of block b, the sum of block b - 4 is
tested before it enters the history. Its reference is the median M of five
block sums: E(b - 4) itself, the young sums E(b - 3), E(b - 2) and E(b - 1)
as they stand at that entry (corrected by every decision of the entries
before it, and not by a decision at that entry), and E(b) of that entry. Every sum is
read as a signed 32-bit value, and the differences are exact in 33 bits.

.. code-block:: text

   refused = |E(b-4) - M| > REFUSE_LIMIT       REFUSE_LIMIT = Q*N/2

A refused sum is counted and left out: the ring, H and the history count
stay as they were, so no drift term is formed at that block. The test needs
no sort, because E(b - 4) lies more than the limit above M exactly when at
least three of its four neighbours lie more than the limit below it, and
the same holds below. The RTL evaluates it in that form, one neighbour per
cycle.

.. list-table::
   :header-rows: 1

   * - Choice
     - Value
     - Reason
   * - Reference
     - median of the tested sum and its four younger neighbours
     - A constant offset or an offset change moves every sum alike, so the
       median follows it at once. The drift term cannot serve, because
       after a core reset it is 0 while a block sum at +10 kHz is about
       Q*N in QPSK, and after a return it is the held value while the
       offset may have changed across the fade. The younger sums exist for
       every final sum, including the first after a reset or a return,
       because sums are taken at every block end while ``fill = 2N`` and a
       declared entry empties them all.
   * - Sums in the median
     - 5
     - A slip at k0 moves two consecutive sums, E by Q*(N - k0 mod N) and
       the next by Q*(k0 mod N), so one slip moves at most two of the five
       and the median stays on an unmoved sum. Three sums would not hold
       against two moved ones.
   * - Limit
     - Q*N/2 (one half of a quadrant times N)
     - The larger of a slip's two parts is at least Q*N/2, so every slip
       but one at exactly k0 mod N = N/2 has a part above the limit. A
       lower limit would approach the changes that the input requirements
       allow (a step of 2.5 kHz in QPSK moves a sum by 0.26 Q*N, and 4 kHz
       in 16QAM by 0.20 Q*N) plus the phase noise of a sum (a standard
       deviation of about 0.12 Q*N at ``qam16-noisy``).

The smaller part of a slip (at most Q*N/2) passes, so an undecided slip
biases P by at most Q*N/(2 * count) instead of Q*N / count. A slip that is
decided never reaches the test, because its correction reaches the young
sums before they become final.

**Drift term while armed.** A new drift term is due at the entry with
``k mod N = 16`` after it is formed. It takes effect there, before that
entry's state machine step, only when no candidate is armed after the step
of the entry before. When a candidate is armed, the new term is dropped and
P keeps its value. Once the history holds 64 sums a term is formed at every
block, so the next one is due N entries later. The first term can never be
dropped, because nothing is armed while P is not valid. A term due at a
declared entry follows the same rule. The alternative, a term that waits
until the first entry after the decision or disarm, gave the same
statistics (9,894 against 9,893 of 9,906 injected slips at ``qam16-noisy``
and 9,903 of 9,903 at ``qpsk-long``, at 0 Hz), but it changes D' at any entry, so a waiting and
a newly due term could meet inside the pipeline that forms D'. Dropping
keeps every change of P at ``k mod N = 16``.

After a core reset the history is empty, P is 0 and not valid, and no
decision is made until it is valid. The first block sum is taken at entry
2N - 1, the eighth becomes final at entry 13N - 1, and P is valid from entry
13N + 16 (26,640 in QPSK, 13,328 in 16QAM). A slip at x is localized when its
peak, at x + N - 1, falls in that time or later, so the blind zone after a core
reset covers slips at ``x < 12N + 17`` (24,593 entries or 307 us in QPSK,
12,305 entries or 154 us in 16QAM). The statistics report slips inside it
apart. From release 1.3 each sum refused before P is valid delays
the first drift term, and the end of the blind zone, by N entries, so an
undecided slip inside the blind zone extends it by N (or 2N when both of its
parts are refused).

At every declared entry the young sums and the history are emptied, and P
and its validity are kept. A declared entry that ends a block empties them
before the block end is handled, so no block sum is taken there and none
becomes final. After a carrier return the detector decides with
the held P once ``fill = 2N``, and P is measured again only from blocks taken
after the return, so the held phase of the fade and the jump at the return
never enter it. A drift term already formed when the loss is declared still
takes effect at its entry. A loss declared before P is valid empties the
history too, so the blind zone starts again at the return r: the first block
sum is taken at the end of the first block b whose last entry is r + 2N - 1
or later, and P is valid from entry (b + 12)N + 16. This is also the usual
case after a core reset, because the carriers are declared down while their
receivers lock again, so the blind zone counts from the first entry after
that declared run rather than from entry 0.

The drift term follows a change of the residual offset only as the history
takes in new blocks, over about 68 blocks (1.7 ms in QPSK, 0.9 ms in 16QAM).
Until then the detector sees the change as release 1.1 saw a constant
offset, and the same holds for a change across a fade, because P is held
over it. The input requirements of the interface document bound such
changes.

Every quantity stays exact over the wrap of U at either sign of offset,
because only phase differences enter the sums. A block sum is a 32-bit
value read as signed, exact while ``|D| < 2^31`` (a mean advance below 512
units per entry in QPSK and 2,048 in 16QAM, hundreds of times the largest
offset of the input requirements). H is a sum of at most 64 such values in 38
bits. P is a signed 32-bit value, and D' is formed modulo 2^32 like D.

State machine
~~~~~~~~~~~~~

With the threshold ``T = N * THRESHOLD_PHASE``, the state machine runs once
per entry, after A and B include entry k. ``THRESHOLD_PHASE`` is 2,048 (half
a quadrant of mean phase step) in QPSK. In 16QAM it is 2,560 (five eighths of
a quadrant) from release 1.1, and it was 2,048 in release 1.0. The operating
points document derives the 16QAM value. Up to release 1.1 the state machine
tested D, with no drift term and no valid flag. From release 1.3, D' of the
entry with ``k mod N = 16`` uses the new drift term only when the state
before this step is IDLE (see `Drift term`_).

.. code-block:: text

   if entry k is declared:
       if state == ARMED:    decide
       state = IDLE
   elif fill < 2N or not P valid:
                             state = IDLE
   elif state == IDLE:
       if |D'| > T:          state = ARMED, sgn = sign(D'), best = |D'|, best_c = c(k)
   else:                     # ARMED
       if sgn*D' > best:     best = sgn*D', best_c = c(k)
       if sgn*D' <= T:       decide, state = IDLE

A candidate that is armed when a loss is declared is decided at the first
declared entry, with the best candidate found so far and k_trig at that entry.
The entries before the fade are still in the span buffer and are corrected
from best_c. If the peak of D' had already passed, best_c is the slip; if not,
best_c lies before it, by less than N/2 in QPSK and 3N/8 in 16QAM, and the
span rotates those entries needlessly, which costs fewer entries than leaving
the slip uncorrected. The statistics count these decisions apart.

A decision at trigger entry k_trig has

.. code-block:: text

   s   = sgn
   k0  = max(best_c, k_trig - D_span + 64)      (D_span: span buffer depth)
   kd  = k_trig + G

and is accepted only if fewer than 8 spans are live, a span being live while
its kd > k_trig - D_span. A refused decision increments the slip overflow
counter and changes nothing else.

An accepted decision:

1. subtracts s*Q from phi(j) for every stored j in [k0, k_trig], and from
   phi(j) of every later entry j < kd as it enters (those entries were
   unwrapped before the correction), and adjusts A and B to match;
2. schedules the unwrap correction at kd;
3. queues the span [k0, kd) with s for the re-encoder.

With an abrupt step the decision comes when D falls back to T, at about
k0 + (2 - THRESHOLD_PHASE/Q)N, so kd - k0 is about 3,088 symbols in QPSK and
1,424 in 16QAM (1,552 in release 1.0), well inside D_span. A larger threshold
arms later but decides earlier. After step 1, the detector sees neither the
slip nor its correction again, so one slip gives exactly one decision.
Two slips of one sign less than about kd - k0 apart can be decided as one,
and the other is then left uncorrected.

Spans may overlap, and they may be decided out of order of k0. Every symbol
j is rotated by ``r(j) = (sum of s over the spans with k0 <= j < kd) mod 4``.

Derotation and demapper
-----------------------

The derotation angle of entry k comes from theta(k) modulo 2^14, rounded to
1/1024 turn:

.. code-block:: text

   idx = ((theta(k) mod 2^14) + 8) >> 4       (modulo 1024)
   q = idx >> 8          f = idx mod 256
   C[f] = round(1024*cos(2*pi*f/1024))    S[f] = round(1024*sin(2*pi*f/1024))
   yi' = rsym(I*C[f] + Q*S[f], 10)        yq' = rsym(Q*C[f] - I*S[f], 10)
   (yi, yq) = (yi', yq') rotated by -q quadrants:
       q=0: ( yi',  yq')   q=1: ( yq', -yi')   q=2: (-yi', -yq')   q=3: (-yq',  yi')

The absolute LLRs use the ``LLR_SCALE`` register (8 bits, unsigned). The LLR
sign convention is log P(bit = 0) / P(bit = 1).

.. list-table::
   :header-rows: 1

   * - LLR
     - Bit
     - Value
   * - ``li`` (both)
     - I < 0
     - ``sat15(rsym(yi * LLR_SCALE, 8))``
   * - ``lq`` (both)
     - Q < 0
     - ``sat15(rsym(yq * LLR_SCALE, 8))``
   * - ``mi`` (16QAM)
     - I is an outer level
     - ``sat15(rsym((64 - |yi|) * LLR_SCALE, 8))``
   * - ``mq`` (16QAM)
     - Q is an outer level
     - ``sat15(rsym((64 - |yq|) * LLR_SCALE, 8))``

An erased entry has all LLRs zero and its erased flag set.

LLR scale
~~~~~~~~~

``LLR_SCALE`` is a core-clock register. The four demappers read it directly
in every core cycle at their scaling stage, the multiply ahead of ``rsym``,
and do not sample it per entry. A new value applies from the first entry
that reaches the scaling stage after the register takes the write, and to
every entry after it. Each entry is scaled by exactly one value, and writing
the value the register already holds changes nothing. In the RTL, the entry
that leaves the demapper in core cycle t was scaled by the value the register
held in cycle t - 3.

The change is therefore exact in core cycles but not in entries. The entry
k_c from which a carrier uses the new value depends on the cycle in which
the write crosses from the QSPI clock into the core domain and on the
carrier's pacing, so it differs between the carriers and is not chosen by
you. The demapper works L/2 entries plus the core pipeline (about 31
entries) behind the pacer. If you read the carrier's ``ENTRY_INDEX`` as E1
before the write and as E2 after it, then

.. code-block:: text

   E1 - L/2 - 64  <=  k_c  <  E2 - L/2

The output entry k_c combines symbol k_c - 1, scaled by the old value, with
symbol k_c, scaled by the new one. No entry is lost, repeated or delayed.

The model applies a new value from a given entry with
``dm_set_llr_scale_from``, up to D_span - 1 entries after that entry was
demapped, because the absolute LLRs wait in the span buffer. The top-level
test ``llr_scale_change`` writes ``LLR_SCALE`` in mid-traffic, takes k_c of
each carrier from the cycle rule above, checks it against E1 and E2, and
compares every LLR with the model.

Rotating a symbol by one quadrant (multiplying by j) maps
``(li, lq, mi, mq)`` to ``(-lq, li, mq, mi)``. Because of ``rsym``, this is
exact: the LLRs of a symbol derotated one quadrant short, rotated by one
quadrant, equal the LLRs of the same symbol derotated correctly.

Span buffer and re-encode
-------------------------

Each entry's absolute LLRs, erased flag and ``up`` flag are written to a
circular buffer D_span entries deep. The write of entry k_w triggers the
read of entry j = k_w - D_span. For j < 0 (the first D_span writes after a
core reset) the read gives a fill entry: all LLRs zero, erased and not up.
So the output stream of a carrier has exactly one entry per input entry,
D_span entries late.

On the read side, entry j is rotated by r(j) quadrants, and its ``slip``
flag is set when it lies in at least one span. Every span is queued at
least D_span - 64 - (k_trig - k0) entries before its k0 is read, so the read
side always has it in time.

Differential metric decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Quadrant q of a symbol is 0 for (I > 0, Q > 0), 1 for (I < 0, Q > 0), 2 for
(I < 0, Q < 0) and 3 for (I > 0, Q < 0). From the rotated absolute LLRs of
entry j, the quadrant metrics are

.. code-block:: text

   m(0) =  li + lq    m(1) = -li + lq    m(2) = -li - lq    m(3) = li - lq

The transmitted quadrant change d = q(j) - q(j-1) mod 4 carries two bits
(u0, u1) with d = 0, 1, 2, 3 for (u0, u1) = 00, 01, 11, 10. With
``M(d) = max over q of m_prev(q) + m(q + d mod 4)``:

.. code-block:: text

   U0 = sat15((max(M0, M1) - max(M2, M3)) / 2)
   U1 = sat15((max(M0, M3) - max(M1, M2)) / 2)

All M(d) have the same parity, so the division is exact.

In 16QAM the two in-quadrant bits (b0, b1) are labelled in the frame of the
symbol's own quadrant: in an even quadrant b0 is the outer bit of I and b1 of
Q, in an odd quadrant the other way round. This labelling is invariant under
a quadrant rotation. With ``E = max(m(0), m(2))`` and
``O = max(m(1), m(3))`` of the same symbol:

.. code-block:: text

   B0 = sat15((max(E + mi + |mq|, O + mq + |mi|) - max(E - mi + |mq|, O - mq + |mi|)) / 2)
   B1 = sat15((max(E + mq + |mi|, O + mi + |mq|) - max(E - mq + |mi|, O - mi + |mq|)) / 2)

An entry that is erased, or follows an erased entry, gives all output LLRs
zero. After a core reset the previous entry counts as erased.

Output symbol
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - QPSK bits
     - 16QAM bits
   * - U0, U1 (5-bit two's complement)
     - [4:0], [9:5]
     - [4:0], [9:5]
   * - B0, B1
     - (none)
     - [14:10], [19:15]

Each output entry also carries the flags ``up``, ``slip`` and ``gap``
(erased) to the framer, which reports them per region in the frame header, so
a header always describes the symbols of its own frame.

Link quality
------------

Each carrier measures its link over statistics blocks of 65,536 real
symbols. Erased entries never count. Block j (j = 1, 2, ...) holds real
symbols 65,536 (j - 1) to 65,536 j - 1, numbered from 0 at the core reset, so
a block can span any number of erasures and a carrier loss. Every quantity
below is taken over the same symbols of the block, at the point of the
pipeline where it is formed, and the block ends in a snapshot at its last
real symbol. A block that is cut by a core reset gives no snapshot. The
readout is present at every model revision. It never changes an LLR.

Input level and clipped count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level of a block is the gain code g that scaled the block's last real
symbol, negated and saturated to 16 bits (-g, where -32,768 gives
32,767). It is in 1/256 dB and positive when the input is above nominal. It
is sampled, not averaged, because the gain moves by at most 25 codes per
update of its loop. Without a gain stage g is 0.

The clipped count C of a block is the number of components of its real
symbols, taken at the pacer output before the gain, that equal -128 or 127.
I and Q count separately, so C runs from 0 to 131,072.

Error power
~~~~~~~~~~~

The demapper forms an error square for every real entry from the derotated
symbol (yi, yq) of the section Derotation and demapper:

.. code-block:: text

   e(y) = | |y| - c(|y|) |       c = 64 (QPSK)
                                 c = 32 if |y| < 64, else 96 (16QAM)
   s = e(yi)^2 + e(yq)^2

Because ``|y| <= 181``, e is at most 117 (7 bits) and s at most 27,848. The
squares are formed in fabric. The error sum S of a block is the sum of s over
its real symbols, 32 bits unsigned. It is at most 1,825,046,528, below 2^31,
so it never saturates or wraps.

Offset average
~~~~~~~~~~~~~~

At the block's last real symbol the readout takes a sample of the drift term
P of the section Drift term, as it stands once the detector has processed
that entry. Two flags go with it, each set when its condition held after any
entry of the block, erased entries included, from the entry after the
previous block's last real symbol up to this block's last:

- I, P was not valid,
- H, P was held. The held state is set by every declared entry (section
  Slip detector) and cleared by an entry that is not declared and at which
  the detector takes a new drift term. A core reset clears it.

A sample is flagged when I or H is set. A block across a carrier loss is
therefore flagged even though the detector has measured P again before the
block ends, because its average still holds samples from before the loss. The last 16 samples are kept
in a ring, which a core reset fills with samples of 0, each flagged. At
every snapshot the new sample replaces the oldest, and

.. code-block:: text

   O = sat32(floor(sum of the 16 samples / 16))     (QPSK,  N^2 = 2^22)
   O = sat32(floor(sum of the 16 samples / 4))      (16QAM, N^2 = 2^20)
   Fl = number of flagged samples among the 16 (0 to 16)

Since P is N^2 times the phase advance per entry in 2^-14 turn, O is the mean
residual offset in 2^-36 cycle per symbol in both variants. Over 16 blocks
(13.1 ms) the average holds samples 65,536 entries apart, which is one drift
history span in 16QAM and half of one in QPSK. Up to release 1.1 P is never
valid, so every sample is flagged.

Snapshot
~~~~~~~~

The snapshot holds the block count j, the level with the level loop's fast
and held flags as that symbol found them on entering the gain stage (the
state left by the entries before it), C, S, O, the flags I and H of the
newest sample, and Fl. The interface document gives its window words and the latch
that keeps a burst read inside one block. Before the first block ends, and after a core reset,
every field is 0 (Fl too).

In the RTL each quantity is counted where it is formed: C at the pacer
output, L at the gain stage output, P and its flags at the detector's first
stage after the unwrap, and S at the demapper's error output, each with its
own count of real symbols. The input side ends block j some 63 entries
before the demapper does (section LLR scale), and the next block ends 65,536 real
symbols later, so each value waits in a register for its snapshot. The model
gives the snapshot of every block through ``dm_snapshot_word``.

Operating points and statistics
-------------------------------

The operating points, the statistics runs and their results are given in
the model section of the README and in ``runs/``. A slip counts as localized
when the decision has the injected sign and ``|k0 - k0_true| <= 32``. It
counts as corrected when, in addition, every output LLR outside
[ks - 32, ks + R + 32) equals the output of the same run without the
injection. A false slip is a decision more than W entries from every
injected slip, from every natural slip and from every shorter excursion. The
quadrant offset between the unwrapped phase and the channel phase that the
model knows is ``round((U(k) + C(k) - phase_true(k) - injected offset) / Q)``,
where C(k) is s*Q summed over the corrections applied up to entry k, so that
a correction does not move it. A natural slip is a move of this offset to
another level that then holds for at least N entries, and it is placed at the
first entry of the new level. A move that returns or changes again sooner is
a shorter excursion. Neither is counted inside a carrier drop or in the L
entries after a return. A natural slip whose first entry lies where the
detector holds at most N entries (``fill <= N``, the first N entries after a
restart or after the start) falls in the blind zone of the slip detector
section. It is reported apart and not judged, and so is an injected slip
whose k0_true lies there. A natural slip is localized when exactly one decision
lies within W entries of it, with its sign and ``|k0 - k| <= 32``, and
corrected when the offset still holds the new level at that decision's kd.
Decisions at shorter excursions are reported apart and are not false slips.

Rates and capacities
--------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Receive lane rate
     - 160 MHz forwarded clock, both edges
     - 320 Mb/s
   * - Symbol rate per carrier
     - 4 data lanes x 320 Mb/s / 16 bits
     - 80 MBd
   * - Core cycles per symbol
     - 90 MHz / 80 MBd
     - 1.125 (8 symbols in 9 cycles)
   * - Transmit rate
     - 12 lanes x 600 Mb/s, or 48 bits x 150 MHz
     - 7.2 Gb/s
   * - Frame rate
     - 150 MHz / 64 words
     - 2.34375 MHz (426.7 ns)
   * - Payload capacity
     - 60 of 64 words
     - 6.75 Gb/s
   * - 16QAM load
     - 4 carriers x 80 MBd x 4 LLRs x 5 bits
     - 6.4 Gb/s
   * - QPSK load
     - 4 carriers x 80 MBd x 2 LLRs x 5 bits
     - 3.2 Gb/s
   * - Symbols per region per frame
     - 80 MBd x 426.7 ns, at +200 ppm
     - 34.13, 34.14
   * - Region capacity (limit 36)
     - 36 x 2.34375 MHz
     - 84.4 MBd, 5.4% above 80 MBd at +200 ppm

The framer samples each carrier's output FIFO count when it starts staging a
region and sends at most 36 symbols. Because the count can only lag the true
fill, a backlog of one symbol drains in the next frame, and the output FIFO
never holds more than about two frames of symbols (72). The output FIFOs are
512 entries deep.

Receive and input FIFO
~~~~~~~~~~~~~~~~~~~~~~

The input FIFO of each carrier is one EBR (512 entries of 17 bits: I, Q and
the marker-good bit). The pacer runs it nearly empty and refills it to 4
entries after an erasure episode. The difference between the forwarded
clock and the core's schedule is at most 400 ppm, which at 80 MBd is one
symbol every 31 us, so the 512-entry depth is never approached in
operation. A full FIFO discards and counts.

HyperRAM capture
~~~~~~~~~~~~~~~~

One carrier's pacer output is 2 bytes x 80 MBd = 160 MB/s. The 64 Mb device
holds 8 MiB, which is 52.4 ms of capture.

Write bursts are 128 symbols (256 bytes) at CK = 133.3 MHz, double data rate.
A burst takes 3 CK cycles of command and address, a latency of 2 x 6 CK
cycles (fixed 2x latency at the default latency of 6 at 133 MHz) and 128 CK
cycles of data, so about 143 cycles plus the CS_N high time between bursts,
about 1.07 us with CS_N low. That is 256 bytes every 1.09 us, or about
235 MB/s before refresh, well inside tCSM (4 us). The requirements state
about 186 MB/s usable at 133 MHz, which is the external figure and the one
the margin is budgeted against: 160 MB/s uses 86% of it. The burst
arithmetic above gives more, so the requirements' figure is taken as the
conservative budget. The capture FIFO absorbs the time between bursts.

Read-out happens only after a capture stops, at CK = 33.3 MHz. A burst of 64
words holds CS_N low for 64 + 15 cycles at 30 ns, about 2.4 us, inside
tCSM. A burst of 128 words would hold it for 4.3 us, which is why read
bursts are limited to 64 words.

Latency
-------

Every stage after the pacer is a fixed count of entries. The estimator adds
L/2 entries, the span buffer D entries, and the output side runs nearly
empty.

.. list-table::
   :header-rows: 1

   * - Stage
     - QPSK
     - 16QAM
   * - Receive, deskew and input FIFO
     - under 0.2 us
     - under 0.2 us
   * - Gain stage (4 cycles), estimator window (L/2 = 32 entries) and core pipeline
     - about 0.65 us
     - about 0.7 us
   * - Span buffer (D entries at 80 MBd)
     - 102.4 us
     - 51.2 us
   * - Output FIFO, staging, framing and serialization
     - under 1.3 us
     - under 1.3 us
   * - Nominal total
     - about 104 us
     - about 53 us

The limit is 200 us. While the receive clock of a carrier runs, its latency
varies only by the wait for its region (up to one frame, 427 ns), the
synchronizer jitter of the two FIFO crossings (a few cycles) and the
position of the symbol in its region. A symbol that waits in the receiver
and input FIFO through a pause of the clock leaves later by up to the pause,
and the latency is back at its fixed value once those symbols have left.
The measured nominal latency and variation of each carrier are given in the
README with the run that measured them.

The interpolation of release 1.1 lengthens the 16QAM estimator pipeline by 4
core cycles (44 ns), from 16 to 20 cycles between the entry that completes a
window and the estimate of its centre entry (the estimator unit testbench
reports both). The hold adds no stage. The 16QAM latency of release 1.1 is
therefore the release 1.0 figure plus 44 ns. Release 1.0 measured 52.546 to
53.251 us over its four carriers, and the long run of release 1.1 measured
52.590 to 53.301 us (means 52.760 to 53.084 us, at most 394 ns of spread on
a carrier). The latency stays fixed, because the added stages are a fixed
number of cycles.

Release 1.2 adds no stage to the path of the symbols. The drift term adds a
stage to the detector's decision path only, and the QPSK estimate hold loads the existing output register. The
latency is therefore that of release 1.1 in both images: about 104 us in
QPSK and 53 us in 16QAM. The long runs of release 1.2 measure it, and the
README gives their figures.

Release 1.3 adds one register stage at the input of the unwrap and
detector in both images, so that the estimator's outputs reach the detector
from registers placed beside it. Every entry therefore leaves the demapper
one core cycle (11.1 ns) later than in release 1.2. Counted from the core
cycle in which the entry that completes its estimator window enters the
carrier pipeline, the entry leaves the unwrap after 29 core cycles in QPSK
and 24 in 16QAM (28 and 23 before), and the demapper after 37 and 32 (36
and 31 before). The estimator keeps its own cycle count. The latency stays
fixed, and the nominal totals stay about 104 us in QPSK and 53 us in 16QAM.

Release 1.3 also adds the gain stage of `Level control`_ ahead of the
estimator, 4 core cycles (44 ns) for every entry of both images, and a
register stage in front of it that takes the pacer output, 1 core cycle.
With the detector's input stage the latency grows by 6 core cycles (67 ns)
against release 1.2 and stays fixed, at about 104 us in QPSK and 53 us in
16QAM.

Clock domains and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset sources
     - A reset of this domain alone
   * - Receive c
     - rx_clk[c], 160 MHz
     - global, core reset, CONTROL bit 4+c, carrier down hold, LANE_APPLY
     - The lane settings are applied again, the marker is hunted, the
       input FIFO is reset as a unit. The pacer issues erasures meanwhile,
       so the other carriers and the latency of this one are unaffected.
   * - Core
     - core_clk, 90 MHz
     - global, CONTROL bit 0 (a fixed pulse)
     - Every carrier pipeline restarts from entry 0, counters clear, the
       span buffers send fill entries (zero confidence) for D entries, the
       input and output FIFOs reset as units. Registers keep their values,
       and a running capture goes on.
       The framer keeps sending frames with short or empty regions.
   * - Transmit
     - tx_clk, 150 MHz
     - global, CONTROL bit 1, PLL UR unlocked
     - The framer stops and the output FIFOs reset as units. Every lane
       stops on a word boundary, with no shortened clock pulse, and the
       frame in progress is cut, not completed. Output entries lost
       meanwhile are discarded and counted. The frame count is kept, so
       the first frame after the reset carries the count of the frame
       that the reset cut short. The clock lane restarts two words before
       that frame. A PLL UR lock loss also resets the serializers, which
       drive 0 at once and can shorten the bit in progress.
   * - HyperRAM
     - hram_clk, 133.3 MHz
     - global, CONTROL bit 2, PLL LR unlocked
     - A running capture stops and its FIFO resets. Carriers are unaffected.
   * - QSPI
     - qspi_sck
     - CS_N high, global
     - The transaction ends.

No port accepts a transfer while the logic behind it is in reset: the
register port refuses accesses during a core reset, and each FIFO refuses
writes while either side is in reset.

Carrier loss and return
-----------------------

When the symbols of a carrier stop, its pacer issues the first erasure 7 core
cycles after the last symbol and keeps the entry count on 80 MBd, so the latency of the entries
already in flight does not move and the other carriers are untouched. The
carrier is declared down when its clock has not toggled for 1 us or its
marker has failed for 16 consecutive symbols. Down only sets the status and
holds the receive domain in reset. A clock that stops long enough to take
the carrier down loses the symbols still in the receive path, up to four
that had wholly crossed the pins, and the pacer issues erasures in their
place. A shorter pause loses none.

An erasure run in which the carrier stays up is at most 477 entries long by
the counting below, and the longest that the RTL gives, L_U = 475 entries
(5.9 us), is the figure that the statistics and tests use. The clock rule needs a change of the divided clock toggle
within every 90 core cycles, and each change takes 8 receive clock edges,
which write 4 symbols into the input FIFO. The pacer issues them once 4 are
waiting. A good marker ends the run and bad markers are counted, so after
the last real symbol at most 15 symbols are issued and 3 more can wait, which
is 36 edges and 5 toggle changes. Each change can come 90 cycles after the
one before, and ``up = 0`` reaches the pacer 92 cycles after the last, so
the run spans at most 538 cycles when the last real symbol is written 3 edges
after the toggle before it. The pacer loses 6 cycles after every issued
group and one cycle in 9 from 46 cycles after it, and the 15 bad symbols
need at least two groups. This counting allows at most 477 entries, and the
longest run that the RTL gives is 475. That run ends in a declaration: its
last good symbol never leaves the FIFO, and ``up = 0`` follows the 475th
erasure. A run of the same pattern that ends with a real symbol, so that the
carrier stays up throughout, has 472 erasures. A clock that stops for good gives at
most 78 erasures with ``up = 1``, and ``up = 0`` reaches the slip detector at
entry 74 to 79 of the run. A clock that pauses for just under 1 us again and
again is never declared down, but each return writes symbols, so a run still
ends with a real symbol or a declaration within L_U entries. These figures
come from ``sim/unit/monitor/run.sh``, which drives the RTL of one carrier
edge by edge through 192 clock stops and 984 chained patterns.

The carrier returns when its clock has run for 10 us. The receive reset is
then released, the lane settings are applied again (at most 128 delay steps),
the marker locks, the input FIFO refills to 4 entries and the pacer switches
back to real symbols at an entry boundary. The whole return takes about
20 us, against the 1 ms allowed. The slip detector restarts, because the
loss was declared, and it keeps the drift term of the last history before the
loss (see `Drift term`_).
