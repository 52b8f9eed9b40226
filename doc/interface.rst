Demodulator interface
=====================

This document gives what you see at the pins and through the register port.
Both images have the same pins, I/O standards and register map. The ``ID``
register tells them apart.

Receive link
------------

Each carrier arrives on six LVDS pairs: a forwarded clock, a marker lane and
four data lanes. The forwarded clock runs at 160 MHz and every lane carries
320 Mb/s, one bit on each clock edge. A symbol takes four bit times (two
clock cycles) on every lane. Bit time t = 0 is the first in time.

.. list-table::
   :header-rows: 1

   * - Lane
     - t = 0
     - t = 1
     - t = 2
     - t = 3
   * - data 0
     - I[7]
     - I[6]
     - I[5]
     - I[4]
   * - data 1
     - I[3]
     - I[2]
     - I[1]
     - I[0]
   * - data 2
     - Q[7]
     - Q[6]
     - Q[5]
     - Q[4]
   * - data 3
     - Q[3]
     - Q[2]
     - Q[1]
     - Q[0]
   * - marker
     - 1
     - 0
     - 0
     - 0

I and Q are 8-bit two's complement. A symbol whose four marker bits, after
alignment, are not ``1000`` is a marker error. The symbol is written to the
input FIFO with its marker-good bit clear and the pacer issues an erasure in
its place, from the first failure.

Input requirements
------------------

The carrier recovery meets its bars only while the symbols at the receive
link stay inside the limits below: at least 99% of injected slips localized
within 32 symbols and corrected, and at most one false slip per 10^8
symbols. You must set up the front-end device so that every carrier stays
inside them. Each figure comes from the bit-exact model with seed 1, of
release 1.3 for the level error and the linewidth and of release 1.2
elsewhere, and the command that produced it is given with it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - QPSK
     - 16QAM
   * - Nominal scale at the pins
     - points at (+-64, +-64)
     - levels +-32 and +-96 on each axis
   * - Level error against the nominal scale (release 1.3, gain stage in the path)
     - -10 to +1 dB, set point -4 dB
     - -8 to +0.5 dB, set point -4 dB
   * - Instantaneous level step inside that range (release 1.3)
     - 4 dB
     - 1 dB
   * - Es/N0
     - 7 to 30 dB
     - 14 to 30 dB
   * - Residual carrier offset
     - -10 to +10 kHz
     - -10 to +10 kHz
   * - Change of the residual offset within 1.7 ms (QPSK) or 0.9 ms
       (16QAM), or across a fade
     - 2.5 kHz
     - 4 kHz
   * - Linewidth x T (at 80 MBd)
     - up to 1e-6 (80 Hz)
     - up to 8e-6 (640 Hz)

Level error
~~~~~~~~~~~

The level error is the ratio of the received constellation scale to the
nominal one, signal and noise together, as an automatic gain control in the
front end leaves it. From release 1.3 each carrier has a gain stage and
level loop ahead of the estimator (see the specification, section Level
control), so the estimator and demapper see the nominal scale over a wide
range below nominal. The stage sits behind the 8-bit pins, so a level above
nominal has already clipped and no gain undoes it. The pins therefore set
the upper edge, and you should aim the front end below nominal. Set it to
-4 dB, near the middle of both ranges, which leaves 5 dB (QPSK) or 4.5 dB
(16QAM) of margin above and 6 dB or 4 dB below. If you also set ``GAIN_START`` to
+4 dB (1,024), the loop starts near its final gain after a core reset.

.. list-table::
   :header-rows: 1

   * - Variant, noisiest point
     - Range
     - BER at the edges against 0 dB
     - First level missed below, above
   * - QPSK, qpsk-long (7 dB)
     - -10 to +1 dB
     - +0.1% and +1.5%
     - -18 dB (BER +13%), +2.5 dB (BER +14%)
   * - 16QAM, qam16-noisy (14 dB)
     - -8 to +0.5 dB
     - +1.3% and +2.8%
     - -13 dB (BER +50%), +1 dB (BER +12%)

Both bars and the BER, within 10% of its value at 0 dB, hold over the
range at -10 kHz, 0 and +10 kHz, with 10,000 injected slips and 10^9
symbols at each edge. At least 99.86% of injected slips are localized and
corrected, and no run has more than one false slip in 10^9. The first
missed level comes from runs at 0 Hz with 10,000 injected slips and 10^8
symbols per level, 1 dB apart below and 0.5 dB apart above the range, so
the levels between the range and the first miss hold on 10^8 symbols only.
A ramp of 10 dB/s across the range and 1 dB steps every 10 ms hold both
bars. After a 1 dB step the gain first comes within 0.25 dB of its settled
value in a median of 85 to 96 us in 16QAM. 99% of the steps settle within
206 us and every one within 220 us (249 steps every 10 ms at each of +0.5,
-4 and -8 dB, worst 219.2 us at -4 dB). In QPSK the median is 64 to 77 us,
99% settle within 133 us and every one within 154 us (249 steps at each of
+1, -4 and -10 dB, worst 153.6 us at +1 dB). After a fade across which the level
moved 3 dB the gain settles in at most 20 us.

Keep each instantaneous level step of the 16QAM image within 1 dB. The
16QAM phase estimator depends on the scale, and after a larger step it
slips while the gain follows at 0.1 dB a block: at ``qam16-noisy``, -6 dB and
-10 kHz, 192 instantaneous steps of 1 dB gave no slip, of 1.5 dB 6 slips, of
2 dB 67 and of 4 dB 240, and the slip detector then also decided on the
phase excursions that follow them. A change spread over time, such as the
ramp of 10 dB/s above, holds the bars. The QPSK estimator does not depend on
the scale and took 192 steps of 4 dB at -7 dB and -10 kHz without a slip.

After a core reset at -6 or -8 dB with ``GAIN_START`` at 0, the loop
acquires for about 2,000 to 2,600 entries, and the 16QAM phase wanders
while it does. The slip detector refuses one or two of the first block
sums in about half the starts, and each refused sum delays the end of its
blind zone by one block of N entries (see the specification, section Drift
term), so a slip in that time is not corrected. In 360 replays of such
starts the drift term came one block late in 163 and two blocks late in 13.
Setting ``GAIN_START`` as above removes the acquisition, but its effect on
these refusals was not measured.

.. code-block:: text

   demod_model level --variant qam16 --point 3 --symbols 200000000 --gain-db G --level-step S --level-step-period 800000 --tolerance 64 --seed 1
   demod_model level --variant qpsk --point 0 --symbols 200000000 --gain-db G --level-step S --level-step-period 800000 --tolerance 64 --seed 1
   long_replay --point 3 --carrier 1 --gain-db -6 --offset -1.25e-4 --step-db S --rounds 28 --seeds 12 --phases 4
   long_replay --point 3 --carrier 2 --gain-db G --offset F --seeds 60 --first-ks 18949

At
clear sky (25 and 30 dB) no bit is lost and no decision is
made at either edge, except at the 16QAM lower edge, where each core reset
costs bits and often a slip while the loop acquires (BER 1.07e-4 over 4
resets in 2x10^7 symbols).

At the 16QAM lower edge the estimator slips during the loop's acquisition
after about four core resets in five, within the first 2,200 symbols and
inside the detector's blind zone, so no decision corrects these slips.
Setting ``GAIN_START`` near the gain that the loop settles to, as above,
is meant to avoid them, but it was not measured.

.. code-block:: text

   model/stats/level_runs.sh build/level13 4
   demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 50 --seed 1 --gain-db G --offset F
   demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --seed 1 --gain-db G --offset F
   demod_model ber --variant qam16 --point 3 --symbols 20000000 --chunks 4 --seed 1 --gain-db G
   demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 4 --seed 1 --level-ramp 10 --level-low -8 --level-high 0.5
   demod_model level --variant qam16 --point 3 --symbols 40000000 --gain-db 0.5 --level-step -1 --level-step-period 800000 --fade-every 4000000 --fade-length 80000 --fade-step -3 --tolerance 64

These figures come from model revision 1.3 with seed 1, built from clean at
integration commit d383cf0 with the slip detector refinements of release
1.3, and from ``model/stats/level_runs.sh``, which rebuilds the model and
reruns each of them (F is 0, -1.25e-4 or 1.25e-4). The run record of the
level statistics of release 1.3 gives every figure and what was not run.

The measurements of release 1.2 below were made without the gain stage
(model revision 1.2). They were measured at the noisiest point of each variant
(QPSK 7 dB, 16QAM 14 dB at a linewidth x T of 8e-6) with the point's
``LLR_SCALE``, 10^8 symbols per BER and false-slip run and 2,000 injected
slips, of which 1,990 are judged:

.. code-block:: text

   demod_model ber   --variant qpsk --point 0 --symbols 100000000 --chunks 10 --seed 1 --gain-db G
   demod_model stats --variant qpsk --point 0 --mode false --symbols 100000000 --chunks 10 --seed 1 --gain-db G
   demod_model stats --variant qpsk --point 0 --mode inject --slips 2000 --chunks 10 --seed 1 --gain-db G

and the same with ``--variant qam16 --point 3``.

.. list-table::
   :header-rows: 1

   * - Level error
     - QPSK BER
     - QPSK injected slips, natural slips in 10^8
     - 16QAM BER
     - 16QAM injected slips, natural slips in 10^8
   * - -2 dB
     - 2.81e-2
     - 100%, 0
     - 1.39e-1
     - 0.15%, 9,339
   * - -1 dB
     - 2.77e-2
     - 100%, 0
     - 2.61e-2
     - 99.70%, 25
   * - 0
     - 2.74e-2
     - 100%, 0
     - 1.75e-2
     - 99.85%, 1
   * - +1 dB
     - 2.76e-2
     - 99.95%, 0
     - 2.15e-2
     - 99.65%, 10
   * - +2 dB
     - 2.92e-2
     - 99.95%, 16
     - 6.68e-2
     - 54.32%, 8,687

No false slip occurred in any of these runs except at 16QAM +2 dB (6 in
10^8). QPSK keeps no false slip and 100% of injected slips at -3 dB and
misses the injected-slip bar at +3 dB (97.54%, 295 natural slips). 16QAM
misses it at -1.5 dB (66.63%) and at +1.5 dB (95.88%, with one false slip),
and its BER at -1 and +1 dB is already 50% and 23% above the BER at 0 dB.

At the edges of both ranges, -3 and +2 dB in QPSK and -1 and +1 dB in
16QAM, the false-slip runs were repeated over 10^9 symbols
(``--symbols 1000000000 --chunks 20``) and the injected runs with 10,000
slips (``--slips 10000 --chunks 50``). None gave a false slip (95% bound
3.0e-9 per symbol), and 99.94%, 99.89%, 99.61% and 99.61% of injected slips
were localized and corrected. 16QAM then has 308 (-1 dB) and 151 (+1 dB)
natural slips in 10^9 symbols, against 2 at 0 dB, and 13 and 4 of them
move two quadrants, which no decision corrects.

These limits fall inside the level error that a gain control can plausibly
leave, and the 16QAM range in particular is narrow. Two causes set them:

- The blind phase search slices at 0 and +-64 and the outer-level LLR is
  ``64 - |y|`` (see the specification, sections Blind phase search and
  Derotation and demapper), both fixed for the nominal levels. A 16QAM
  constellation below its nominal scale moves the outer level towards the
  slice, the estimate loses its minimum and slips, and the outer-level bits
  are decided against the wrong threshold. This sets the lower 16QAM limit.
- The input is 8 bits. Above the nominal scale, noise peaks saturate at
  -128 and 127, which bends the fourth-power estimate (QPSK) and the search
  distances (16QAM) until the estimate slips. This sets the upper limit of
  both variants. With the input range widened in a scratch copy of the
  model, QPSK showed no natural slip at +2 and +3 dB, and 16QAM at +2 dB
  fell from 8,687 natural slips to 42.

The slip detector corrects the natural slips while they are rare, and it
is the estimator that fails first. Note that QPSK at +2 dB already has 16
natural slips in 10^8 symbols, 2 of them over two quadrants, which no
decision corrects, so you should aim the QPSK level at +1 dB or below.

The ``LLR_SCALE`` of the operating points needs no change over the level
range. It keeps at least 99.8% of the best mutual information of a scale
sweep at every level error from -2 to +2 dB:

.. code-block:: text

   demod_model scale --variant qpsk --point 0 --symbols 500000 --from 4 --to 252 --step 4 --seed 1 --gain-db G

If you take the sign bits of the QPSK LLRs as hard decisions, a lower level
gives more zero LLRs, which count as bit 0. Scaling ``LLR_SCALE`` by
10^(-g/20) removes that (2.72e-2 instead of 2.81e-2 at -2 dB with
``--llr-scale 50``).

SNR range
~~~~~~~~~

The lower end of the range is the noisiest operating point of each variant,
whose BER and slip statistics the operating points document gives. At clear
sky, 25 and 30 dB at the point with the lowest linewidth, nothing is lost:

.. code-block:: text

   demod_model ber   --variant qam16 --point 2 --symbols 100000000 --chunks 10 --seed 1 --es-n0 30
   demod_model stats --variant qam16 --point 2 --mode false --symbols 100000000 --chunks 10 --seed 1 --es-n0 30
   demod_model stats --variant qam16 --point 2 --mode inject --slips 2000 --chunks 10 --seed 1 --es-n0 30

.. list-table::
   :header-rows: 1

   * - Variant, Es/N0
     - Bit errors in 10^8 symbols
     - Decisions in 10^8 symbols
     - Injected slips localized and corrected
   * - QPSK, 25 and 30 dB
     - 0
     - 0
     - 100%
   * - 16QAM, 25 and 30 dB
     - 0
     - 0
     - 99.95%

The 16QAM estimator carries the rises of its interpolation modulo 16 (see
the specification, section Blind phase search). Over 10^8 windows at every
16QAM operating point, at 25 and 30 dB, and at level errors of -2 to +2 dB,
the largest rise was 10 and none reached 16
(``demod_model rises --variant qam16 --point all --symbols 100000000 --seed 1``).
Above 30 dB nothing was measured. The clear-sky runs keep the point's
``LLR_SCALE`` (160 and 254), because the scale rule of the operating points
document asks for more than the 8-bit register holds above 15 dB in QPSK
and 19 dB in 16QAM.

Residual offset
~~~~~~~~~~~~~~~

The slip detector of release 1.2 removes a constant residual offset (see
the specification, section Drift term). Both bars hold at every operating
point at -10 kHz, 0 and +10 kHz, with 10,000 injected slips per point and
10^9 symbols at the noisiest points, and the offset margin table of the
operating points document (section Release 1.2 detector) shows where each
bar is first missed and what limits there. Both bars hold to
+-80 kHz in runs of 10,000 injected slips and 10^8 symbols, and the
injected-slip bar is first missed at +-100 kHz at the noisiest points (98.88%
at ``qpsk-long`` and 98.53% at ``qam16-noisy``), where the estimator limits
and the detector fed the channel phase still meets it. The requirement of
+-10 kHz leaves a factor of eight.

The drift term follows a change of the offset over its history, about 68
blocks of N entries. A square-wave step of the offset every 3.3 ms, far
more often than a front end would retune, meets the false-slip bar at
steps of up to 2.5 kHz at ``qpsk-long`` and 4 kHz at ``qam16-noisy``, and
misses it at 3 and 5 kHz (runs/model-offset-steps-1.2.md):

.. code-block:: text

   demod_model stats --variant qpsk --point 0 --mode false --symbols 100000000 --offset-step STEP --offset-step-period 262144

The same limit applies to a change across a fade, because the detector
decides with the drift term held from before the fade until it has
measured the offset again.

These step limits were measured around the operating points' offset of 400
Hz. At the edge of the offset range they do not hold at ``qam16-noisy``.
Steps of 4 kHz every 3.3 ms between 10 kHz and 6 kHz give 2 false slips in
10^8 symbols at -10 kHz and 5 at +10 kHz with release 1.3, as with release
1.2, while QPSK with 2.5 kHz steps gives none (run record of the release
1.3 detector statistics, integration commit d383cf0):

.. code-block:: text

   demod_model stats --variant qam16 --point 3 --mode false --symbols 100000000 --chunks 6 --seed 1 --offset 1.25e-4 --offset-step -5e-5 --offset-step-period 262144

The step that holds at the 10 kHz edge was not measured.

Linewidth
~~~~~~~~~

The linewidth limit is that of the noisiest operating point of each
variant. Both bars hold there with release 1.3 (10^9 symbols and 10,000
injected slips at the 16QAM point, run record of the release 1.3 detector
statistics, integration commit d383cf0) and with release 1.2 (10^9 symbols
and 2,000 injected slips):

.. code-block:: text

   demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --seed 1 --linewidth X
   demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 50 --seed 1 --linewidth X

.. list-table::
   :header-rows: 1

   * - Variant, linewidth x T
     - False slips in 10^9 symbols
     - Injected slips localized and corrected
   * - QPSK, 1e-6 (release 1.2)
     - 0
     - 100%
   * - QPSK, 3e-6 (release 1.2)
     - 3 (95% bound 7.8e-9 per symbol)
     - 100%
   * - 16QAM, 8e-6 (release 1.3, 0 Hz)
     - 1 (95% bound 4.7e-9 per symbol)
     - 99.87%
   * - 16QAM, 9e-6 (release 1.3)
     - 2 (95% bound 6.3e-9 per symbol)
     - 99.81%
   * - 16QAM, 1e-5 (release 1.3)
     - 10 (95% bound 1.7e-8 per symbol)
     - 99.67%

QPSK keeps a factor of three in linewidth, measured with release 1.2. With
release 1.3 the 16QAM bars hold at 9e-6 and the false-slip bar is missed at
1e-5, so the 16QAM linewidth keeps a margin of at least 12.5% over its
operating point. Release 1.2 gave 5 false slips at 9e-6 in the same run.

Transmit link
-------------

Fourteen LVDS pairs leave at 600 Mb/s: twelve data lanes, a frame lane and a
clock lane. The transmit word clock runs at 150 MHz and each lane sends four
bits of every 48-bit word. Lane n (n = 0..11) sends word bits
``[4n], [4n+1], [4n+2], [4n+3]`` in that order. The frame lane sends ``1111``
during word 0 of every frame and ``0000`` otherwise. The clock lane sends
``1010`` every word, which is a 300 MHz clock edge-aligned with the data.

A transmit reset (``CONTROL`` bit 1) stops every lane on a word boundary at
most 27 ns after the reset reaches the transmit domain. The clock lane ends
with a whole ``1010`` word and then, like every other lane, stays at 0 until
the release. The frame in progress is cut there, and its remaining words are
never sent. After the release the clock lane starts again with a whole word,
in the same word phase as before, and word 0 of the first frame follows two
words later. A reset by loss of lock of the transmit PLL, or by the board
reset, drives every lane to 0 at once instead, and can shorten the bit in
progress on any lane.

Frame format
~~~~~~~~~~~~

A frame is 64 words (426.7 ns).

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Header
   * - 1 to 15
     - Region of carrier 0
   * - 16 to 30
     - Region of carrier 1
   * - 31 to 45
     - Region of carrier 2
   * - 46 to 60
     - Region of carrier 3
   * - 61 to 63
     - Zero

Header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:40]
     - Frame count, modulo 256
   * - [39:38]
     - Variant: 0 QPSK, 1 16QAM
   * - [37:36]
     - Zero
   * - [9c+5 : 9c]
     - Carrier c symbol count in this frame (0 to 36)
   * - [9c+6]
     - Carrier c gap: at least one symbol of the region was erased
   * - [9c+7]
     - Carrier c slip: at least one symbol of the region was re-encoded
   * - [9c+8]
     - Carrier c up: at least one symbol of the region was issued while the
       carrier was up

A region is 720 bits, ``R[719:0]``, with region word w (0 to 14) equal to
``R[48w+47 : 48w]``. Output symbol i of the region occupies
``R[20i+19 : 20i]`` in 16QAM and ``R[10i+9 : 10i]`` in QPSK, laid out as in
the specification's output symbol table. Bits past the last symbol are zero.
At most 36 symbols are sent per region in both variants.

Register port
-------------

The host reaches the registers through a QSPI target in SPI mode 0. Every
phase uses all four I/O lines, four bits per SCK cycle, most significant
nibble first. CS_N high ends a transaction and resets the shift logic.

.. list-table::
   :header-rows: 1

   * - Phase
     - SCK cycles
     - Driven by
     - Contents
   * - Command
     - 2
     - host
     - 0x02 write, 0x0B read
   * - Address
     - 4
     - host
     - 16-bit byte address, 32-bit aligned
   * - Dummy (read only)
     - 6
     - nobody
     - the target fetches the first word
   * - Status (read only)
     - 2
     - target
     - bit 0 ready, bit 1 sticky error, bit 2 core in reset
   * - Data
     - 8 per word
     - host (write) or target (read)
     - 32-bit words, the address incrementing by 4 after each word

A read while the core is in reset returns a status with ready clear and data
of zero. A write while the core is in reset is dropped and sets the sticky
error bit, which a write of 1 to ``STATUS`` bit 4 clears. Above an SCK of
about 40 MHz the word after a ``CONTROL`` write with bit 0 set falls in the
core reset, so end the burst with that write.

Register map
~~~~~~~~~~~~

All registers are 32 bits. Unused bits read zero. Counters are 32 bits,
wrap, and clear on core reset. Carrier registers repeat every 0x100 bytes,
so carrier c (0 to 3) has its block at 0x100 + 0x100 c.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x0DE0_0000 + variant (0 QPSK, 1 16QAM)
   * - 0x0004
     - CONTROL
     - RW
     - bit 0 core reset, bit 1 transmit reset, bit 2 HyperRAM reset,
       bits [7:4] receive reset of carriers 0 to 3. A reset bit holds its
       domain in reset until it is written back to 0, except the core reset
       bit, which clears itself when the core reset ends.
   * - 0x0008
     - STATUS
     - R, W1C bit 4
     - bits [3:0] carrier up, bit 4 sticky error (dropped write),
       bits [10:8] PLL lock (core, transmit, HyperRAM)
   * - 0x000C
     - LLR_SCALE
     - RW
     - bits [7:0], reset value 16. A new value applies to every entry from
       one that you do not choose (specification, section LLR scale).
   * - 0x0010
     - FRAME_COUNT
     - R
     - frames sent by the framer since the last global reset (a core or
       transmit reset does not clear it)
   * - 0x0014
     - IRQ_STATUS
     - R, W1C
     - bits [3:0] carrier down event, bits [7:4] slip decision. A core
       reset gives no carrier down event.
   * - 0x0018
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS; IRQ_N is low while any enabled bit is set
   * - 0x0100 + 0x100 c
     - CARRIER_STATUS
     - R
     - bit 0 up, bit 1 clock active, bit 2 marker locked, bit 3 pacer in
       erasure mode
   * - 0x0104 + 0x100 c + 4n
     - LANE_CFG n (n = 0..3 data, 4 marker)
     - RW
     - bits [6:0] input delay taps, bits [9:8] bit slip. Applied after every
       receive reset and on a write to LANE_APPLY.
   * - 0x0118 + 0x100 c
     - LANE_APPLY
     - W
     - write 1 to apply LANE_CFG now (the receive domain is reset)
   * - 0x0120 + 0x100 c
     - SLIP_INJECT_INDEX
     - RW
     - start index ks
   * - 0x0124 + 0x100 c
     - SLIP_INJECT_CTRL
     - RW
     - bit 0 arm (clears itself when the ramp starts), bit 1 sign
       (0 = +1, 1 = -1), bits [10:8] r, ramp length 2^r (2 to 5)
   * - 0x0140 + 0x100 c
     - SYMBOL_COUNT
     - R
     - real symbols issued by the pacer
   * - 0x0144 + 0x100 c
     - ERASURE_COUNT
     - R
     - erasures issued by the pacer
   * - 0x0148 + 0x100 c
     - SLIP_COUNT
     - R
     - accepted slip decisions
   * - 0x014C + 0x100 c
     - SLIP_OVERFLOW_COUNT
     - R
     - decisions refused at the live span limit
   * - 0x0150 + 0x100 c
     - MARKER_ERROR_COUNT
     - R
     - symbols with a marker error. A burst that takes the carrier down
       counts 15 or 16.
   * - 0x0154 + 0x100 c
     - DROP_COUNT
     - R
     - carrier down events
   * - 0x0158 + 0x100 c
     - INPUT_FIFO_ERROR_COUNT
     - R
     - symbols refused by the input FIFO (see FIFO error counts)
   * - 0x015C + 0x100 c
     - OUTPUT_FIFO_ERROR_COUNT
     - R
     - output symbols lost between the core and the pins (see FIFO error
       counts)
   * - 0x0160 + 0x100 c
     - LAST_SLIP_K0
     - R
     - k0 of the last accepted decision
   * - 0x0164 + 0x100 c
     - LAST_SLIP_KD
     - R
     - kd of the last accepted decision
   * - 0x0168 + 0x100 c
     - LAST_SLIP_SIGN
     - R
     - bit 0: 0 for +1, 1 for -1
   * - 0x016C + 0x100 c
     - ENTRY_INDEX
     - R
     - entries issued by the pacer since core reset (k of the next entry)
   * - 0x0180 + 0x100 c
     - LEVEL_CONTROL
     - RW
     - bit 0 freeze, bit 1 manual. Reset to 0 by the register reset only.
   * - 0x0184 + 0x100 c
     - GAIN_START
     - RW
     - bits [15:0], the signed gain code that the level loop starts from
       after a core reset, 1/256 dB, positive amplifies. Reset to 0 (0 dB)
       by the register reset only.
   * - 0x0188 + 0x100 c
     - GAIN_MANUAL
     - RW
     - bits [15:0], the signed gain code applied while manual is set. Reset
       to 0 by the register reset only.
   * - 0x018C + 0x100 c
     - GAIN
     - R
     - bits [15:0] live signed gain code, bit 16 fast mode, bit 17 held
       (carrier down)
   * - 0x0190 + 0x100 c + 4n
     - reserved (n = 0..3)
     - R
     - zero
   * - 0x01A0 + 0x100 c
     - SNAPSHOT_BLOCK
     - R
     - statistics blocks since the core reset, the count of the newest
       snapshot. A read latches 0x01A4 to 0x01BC (see Link quality readout).
   * - 0x01A4 + 0x100 c
     - LEVEL
     - R
     - bits [15:0], the signed input level of the block, 1/256 dB, positive
       above nominal (the negated gain code)
   * - 0x01A8 + 0x100 c
     - CLIPPED
     - R
     - bits [17:0], I and Q components of the block at -128 or 127 at the
       pins
   * - 0x01AC + 0x100 c
     - ERROR_SUM
     - R
     - squared error of the derotated symbols against the nearest
       constellation point, summed over the block (32 bits, never wraps)
   * - 0x01B0 + 0x100 c
     - OFFSET
     - R
     - signed residual carrier offset averaged over the last 16 blocks, in
       2^-36 cycle per symbol
   * - 0x01B4 + 0x100 c
     - READOUT_FLAGS
     - R
     - bit 0 offset flagged (bits [12:8] nonzero), bit 1 drift term not
       valid in part of the block, bit 2 drift term held in part of the block,
       bit 3 level loop in fast mode and bit 4 level loop held at the
       block's last symbol, bits [12:8] flagged samples among the 16
       averaged (0 to 16)
   * - 0x01B8 + 0x100 c + 4n
     - reserved (n = 0..17)
     - R
     - zero
   * - 0x0800
     - CAPTURE_CTRL
     - RW
     - bit 0 arm, bit 1 stop (both commands, read 0), bits [5:4] carrier.
       The host port guide gives the capture sequence.
   * - 0x0804
     - CAPTURE_STATUS
     - R
     - bit 0 running, bit 1 done, bit 2 full, bit 3 window ready, bit 4
       overflow, bit 5 HyperRAM ready, bit 6 read error
   * - 0x0808
     - CAPTURE_LENGTH
     - R
     - symbols captured
   * - 0x080C
     - CAPTURE_READ_BASE
     - RW
     - symbol index of the first symbol in the read window
   * - 0x1000 to 0x1FFC
     - CAPTURE_WINDOW
     - R
     - 2,048 captured symbols from CAPTURE_READ_BASE, two per word
       (bits [15:0] the first: I in [7:0], Q in [15:8])

Core register window
~~~~~~~~~~~~~~~~~~~~

Words 0x180 to 0x1FC of each carrier block are passed to the core, which
decodes them itself, so registers added to the core never change the
register file. A write in the window reaches the core in the cycle that
the register file takes it, and a read returns what the core drives one
core cycle after the read. As for every register, a write while the core is
in reset is dropped and sets the sticky error bit, and a read while the core
is in reset returns zero with ready clear and never reaches the core.

The core decodes all 32 words of each carrier's window (0x180 + 4n for word
n). It drives the read data of every word from a register one core cycle
after the read, reads of reserved words return zero, and it ignores writes
to read-only and reserved words. The bits of a writable word outside its
field are ignored and read zero. ``LEVEL_CONTROL``, ``GAIN_START`` and
``GAIN_MANUAL`` keep their values over a core reset and return to 0 only at
the register reset (board reset or PLL UL loss of lock). The snapshot words
are cleared by a core reset.

Link quality readout
~~~~~~~~~~~~~~~~~~~~

Each carrier ends a statistics block after every 65,536 real symbols and
takes a snapshot of it (specification, section Link quality). Words 0x1A0
to 0x1BC of the window read the snapshot through a latch, so that a burst
read never mixes two blocks. A read of ``SNAPSHOT_BLOCK`` returns the block
count of the newest snapshot and, in the same core cycle, copies that
snapshot into the latch. Reads of 0x1A4 to 0x1BC return the latch. Read
``SNAPSHOT_BLOCK`` first and then the words you need, in any order, and
compare the count with the one you read before to see how many blocks you
missed. If a block ends in the cycle of the ``SNAPSHOT_BLOCK`` read, the
read and the latch both take the snapshot before it, and the next read of
``SNAPSHOT_BLOCK`` returns the new one.

The register port fetches up to two words ahead of the word that you take,
so a read that ends at 0x198 or 0x19C also fetches ``SNAPSHOT_BLOCK`` and
latches the newest snapshot without showing you its count. Read
``SNAPSHOT_BLOCK`` and the snapshot words you need in one burst, and do not
end another read at 0x198 or 0x19C between them.

A core reset clears the snapshot and the latch, so every word reads zero
until the first block ends, about 0.82 ms after the carrier comes up. While
a carrier is down no real symbol arrives and no block ends, so
``SNAPSHOT_BLOCK`` stops counting.

Reading the link quality
~~~~~~~~~~~~~~~~~~~~~~~~

Convert the snapshot words as below. Read ``LEVEL`` and ``OFFSET`` as
two's complement values of 16 and 32 bits. f_s is the symbol rate (80 MBd),
and E_s the nominal symbol energy at the pins, 8,192 in QPSK (levels +-64)
and 10,240 in 16QAM (levels +-32 and +-96).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
   * - Input level (dB, 0 at nominal)
     - ``LEVEL / 256``
   * - Clipped fraction of the components
     - ``CLIPPED / 131072``
   * - Error vector magnitude (rms, of the nominal symbol)
     - ``sqrt(ERROR_SUM / (65536 * E_s))``
   * - Raw Es/N0 estimate (dB)
     - ``10 * log10(65536 * E_s / ERROR_SUM)``
   * - Es/N0 (dB)
     - the raw estimate taken through the calibration table below
   * - Residual carrier offset (Hz)
     - ``OFFSET * f_s / 2^36``, which is ``OFFSET * 0.0011642`` Hz at 80 MBd

The error is measured against the nearest constellation point, so a symbol
that noise has carried past a decision boundary adds too little error, and
the raw estimate reads high at low SNR. Take it through the table below by
linear interpolation between the rows that enclose it. The table comes from
the bit-exact model at nominal level, 64 blocks per row, at the linewidth
and offset of ``qpsk-short`` (QPSK) and ``qam16-low`` (16QAM). In 16QAM the
estimate of one block varies by several tenths of a dB above 20 dB, because
the phase noise and the corner points that clip at the pins move the error
from block to block, so average ``ERROR_SUM`` over 4 snapshots (3.3 ms)
before you convert it. Taken through the table, such a mean was within 0.06
dB (QPSK) and 0.46 dB (16QAM) of the channel's Es/N0 from the noisiest point
to 25 dB at the linewidths of the table point and the noisiest point, and
0.50 dB at ``qam16-medium`` and 25 dB (runs/model-readout-1.3.md). A single
block was within 0.11 dB in QPSK. A single 16QAM block reads more than 0.5
dB low from 24 dB up at the linewidth of ``qam16-noisy`` (0.64 dB at 25 dB)
and from 22 dB up at that of ``qam16-low`` (0.97 dB at 25 dB), so the mean
of 4 snapshots is required there.

.. list-table::
   :header-rows: 1

   * - Channel Es/N0 (dB)
     - QPSK raw estimate (dB)
     - 16QAM raw estimate (dB)
   * - 7
     - 7.90
     -
   * - 8
     - 8.65
     -
   * - 9
     - 9.47
     -
   * - 10
     - 10.34
     -
   * - 11
     - 11.26
     -
   * - 12
     - 12.19
     -
   * - 13
     - 13.13
     -
   * - 14
     - 14.11
     - 14.52
   * - 15
     - 15.11
     - 15.31
   * - 16
     - 16.10
     - 16.19
   * - 17
     - 17.07
     - 17.10
   * - 18
     - 18.04
     - 18.04
   * - 19
     - 19.02
     - 18.98
   * - 20
     - 19.99
     - 19.91
   * - 21
     - 20.96
     - 20.83
   * - 22
     - 21.93
     - 21.74
   * - 23
     - 22.90
     - 22.61
   * - 24
     - 23.87
     - 23.46
   * - 25
     - 24.84
     - 24.29

The offset is the slip detector's drift term averaged over the last 16
blocks (13.1 ms). Use it only while ``READOUT_FLAGS`` bit 0 is clear. The
bit is set for the first 16 blocks after a core reset, and for 16 blocks
after any block in which the drift term was held over a carrier loss or not
yet valid, because the average then holds samples that do not describe the
present offset. At the noisiest points the averaged readout was within 34
Hz rms (QPSK) and 91 Hz rms (16QAM) of the channel offset at -10 kHz, 0 and
+10 kHz.

Setting the front-end level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins set the upper edge of the level range. A level above nominal has
already clipped at the 8-bit input, and the gain stage behind the pins
cannot undo it. Its loop measures the clipped power, so ``LEVEL`` can read
near 0 dB while noise peaks are cut off. ``CLIPPED`` shows that overload.
Set the front end's gain from both registers, for each carrier:

1. Wait for a snapshot with ``READOUT_FLAGS`` bit 4 (level loop held) and
   bit 3 (fast mode) clear, then read ``SNAPSHOT_BLOCK`` and the words
   after it.
2. Find the Es/N0 from ``ERROR_SUM`` and the calibration table.
3. If ``CLIPPED`` is above the figure of the clipped count table for +1 dB
   at the nearest Es/N0 row, the input is hot. Lower the front end's gain
   by 1 dB and go back to step 1.
4. Otherwise compare ``LEVEL / 256`` with the front-end set point that the
   section Level error recommends, which lies below nominal. Step the front
   end's gain by the difference, rounded to whole dB, and go back to step 1
   until the difference is under 1 dB.

5. Once the level has settled, write ``GAIN_START`` with the negated
   ``LEVEL`` code, so that the loop starts near its final gain after the
   next core reset.

Each step waits for a snapshot whose block began after the change, which is
two snapshots (about 1.6 ms) after it. Step 5 matters most at the lower
edge of the 16QAM range. At -8 dB with ``GAIN_START`` at 0, the estimator
slipped in the model while the loop acquired after about two resets in
three, inside the slip detector's blind zone, so those slips are never
corrected and clear sky at 25 dB showed a BER of 1.07e-4. A start within 2
dB of the level gave no such slip in 60 resets and a clear-sky BER of
1.5e-6, from the 32 symbols before the start code applies (model revision
1.3, record GAIN_START at the 16QAM level edges). The clipped count table gives the
mean ``CLIPPED`` of a block from the model, for a level error applied at the
pins, at the noisiest point of each variant and at 25 dB:

.. list-table::
   :header-rows: 1

   * - Point
     - Es/N0 (dB)
     - -3 dB
     - -2 dB
     - -1 dB
     - 0 dB
     - +1 dB
     - +2 dB
     - +3 dB
   * - qpsk-long
     - 7
     - 28
     - 240
     - 1,245
     - 4,044
     - 9,658
     - 18,028
     - 28,442
   * - qpsk-long
     - 25
     - 0
     - 0
     - 0
     - 0
     - 0
     - 19
     - 9,904
   * - qam16-noisy
     - 14
     - 6
     - 252
     - 2,354
     - 7,362
     - 14,532
     - 24,318
     - 35,308
   * - qam16-noisy
     - 25
     - 0
     - 0
     - 151
     - 7,470
     - 12,183
     - 20,344
     - 37,217

FIFO error counts
~~~~~~~~~~~~~~~~~

``OUTPUT_FIFO_ERROR_COUNT`` counts every output symbol of the carrier that the
core produced and that never leaves in a complete frame. Outside a core reset
these are:

- symbols that the output FIFO refused, because it was full or because its
  transmit side was in reset or still finishing its unit reset handshake,
- symbols held in the output FIFO when a transmit reset flushed it,
- symbols that the framer had already taken and a transmit reset cut off:
  those of the frame being sent, unless the serializers had sent its last
  word, and those staged for the next frame.

After a transmit reset the count therefore equals the number of symbols that
are missing from the link. The count reaches its final value a few
microseconds after the reset ends, because the losses are reported at one a
core cycle. When the transmit PLL loses lock, the framer's part is reported
only once the transmit clock runs again. A core reset clears the count, and
the symbols lost in a core reset are not counted.

``INPUT_FIFO_ERROR_COUNT`` counts the symbols that a full input FIFO refused
while the receive side was out of its own reset. The only unit reset that
the core side starts is the core reset, which holds the receive side in
reset too and clears the count, so the count reads 0 after a core reset.
Symbols flushed from the input FIFO are not counted, and neither are the
symbols that a clock dropout leaves in the receive path. A dropout shows in
``ERASURE_COUNT``, and in ``DROP_COUNT`` when it takes the carrier down.

Pins during reset
~~~~~~~~~~~~~~~~~

While the board reset input is held, each output pin below is at its
reset level from the second edge of the clock that drives it, and it stays
known from then on. Before that edge an output cell holds its power-up
value of 0, so ``hram_cs_n`` is low for the first two ``hram_clk`` edges,
while ``hram_reset_n`` is also low and the HyperRAM ignores it. The
four-state run (``sim/four_state.sh``) checks this table on both images.

.. list-table::
   :header-rows: 1

   * - Pins
     - Level in reset
   * - ``led[3:0]``, ``tx_frame``, ``tx_clk``, ``hram_ck``, ``hram_reset_n``
     - low
   * - ``irq_n``, ``hram_ck_n``, ``hram_cs_n``
     - high
   * - ``hram_dq[7:0]``, ``hram_rwds``, ``qspi_io[3:0]``
     - released (high impedance)
   * - ``tx_data[11:0]``
     - low (not watched by the four-state run)

Requests that meet
~~~~~~~~~~~~~~~~~~

The core handles one host request at a time, in order, so a write and a
later read of the same register always return the written value. Where a
host request and an internal event reach one register, resource or domain
at the same time, the outcome is fixed as below. "Order free" means that
either order can occur and both results are correct, so you must not rely
on one.

.. list-table::
   :header-rows: 1

   * - Resource
     - Meeting
     - Outcome
     - Test
   * - ``IRQ_STATUS`` bit
     - W1C in the cycle a new event of that bit arrives
     - The bit stays set, so the event is not lost.
     - host port unit bench, register port ``test_irq_meeting``
   * - ``STATUS`` bit 4
     - W1C and a dropped write
     - Cannot meet, because a dropped write is itself the one request in
       progress.
     - none needed
   * - ``SLIP_INJECT_CTRL`` bit 0
     - Host write in the cycle the armed ramp starts
     - The write wins, so a new arm stays armed for the next match.
     - host port unit bench, register port ``test_inject_meeting``
   * - ``CONTROL`` bit 0
     - Host write in the cycle the core reset ends
     - The write wins. A 1 starts another core reset.
     - host port unit bench, register port ``test_control_meeting``
   * - ``CONTROL``
     - Several reset bits set in one write
     - Every named domain enters reset. The core reset ends after its fixed
       pulse and the others when you write them back to 0, in any order. A
       FIFO between two domains leaves reset when both of its sides have.
       The carriers then behave as after each reset alone.
     - ``reset_together``
   * - Counter
     - Host read in the cycle of an event
     - The value read includes the event, and reads of one counter never
       decrease between core resets.
     - host port unit bench (counter reads while every counter runs)
   * - Counter
     - Event in the cycle a core reset starts
     - The reset wins, and the counter reads 0 after the reset.
     - ``reset_core``
   * - ``SNAPSHOT_BLOCK``
     - Read in the cycle a statistics block ends
     - The read returns the older block's count and latches the older
       snapshot. The next read of ``SNAPSHOT_BLOCK`` returns the new one.
     - not yet tested
   * - Snapshot words 0x1A4 to 0x1BC
     - Read while a statistics block ends
     - The latch is unchanged, so the words of one latch always belong to
       one block.
     - ``snapshot_boundary``
   * - ``LEVEL_CONTROL``, ``GAIN_START``, ``GAIN_MANUAL``
     - Core reset
     - The words keep their values. Only the register reset clears them.
     - ``level_start``
   * - ``FRAME_COUNT``
     - Host read as the framer starts a frame
     - Order free. The old or the new count is returned, never a mix of
       the two.
     - host port unit bench (burst reads and writes)
   * - ``LANE_CFG``
     - Host write while the stepping controller applies the settings
       (after ``LANE_APPLY``, a receive reset or a carrier return)
     - The lane may run with a mix of old and new delay and bit slip
       until the next ``LANE_APPLY``, which applies the new settings. Write
       ``LANE_APPLY`` after every ``LANE_CFG`` write.
     - ``lane_cfg_stepping``
   * - ``LANE_APPLY``
     - Write while the receive domain is held in reset for a carrier down
     - The settings are applied when the carrier returns, as at every
       return.
     - ``lane_apply_down``
   * - ``CAPTURE_CTRL``
     - Arm while a capture runs, while the window is filled or a fill is
       pending, or before the HyperRAM is ready
     - The arm is ignored, and the running capture or fill goes on.
       ``CAPTURE_STATUS`` shows whether an arm was accepted.
     - host port unit bench, capture ``test_capture_meetings`` (during a
       capture and a fill), ``test_fill_meetings`` (fill pending) and
       ``test_hram_reset_in_capture`` (before the HyperRAM is ready)
   * - ``CAPTURE_CTRL``
     - Arm and stop in one write
     - Stop wins, and the arm is ignored.
     - host port unit bench, capture ``test_arm_and_stop``
   * - Capture
     - Stop write in the cycle an entry is tapped
     - The entry is not captured.
     - host port unit bench, capture ``test_capture_meetings``
   * - ``CAPTURE_READ_BASE``
     - Write during a capture or a window fill
     - The fill in progress completes, the window is then filled again from
       the new base, and window ready (``CAPTURE_STATUS`` bit 3) stays clear
       until that fill ends.
     - host port unit bench, capture ``test_capture_meetings`` (during a
       capture) and ``test_fill_meetings`` (during a fill)
   * - ``CAPTURE_WINDOW``
     - Read while the window is not ready
     - The status has ready clear and the data is zero.
     - host port unit bench (read base past the first window)
   * - Capture
     - Core reset during a capture
     - The capture goes on with the first entry after the reset.
     - host port unit bench (core reset during a capture)
   * - Capture
     - HyperRAM reset during a capture or a fill
     - The capture or fill stops, the length and window ready clear, and an
       arm is refused until the HyperRAM is ready again.
     - host port unit bench (HyperRAM reset during a capture)
   * - ``LLR_SCALE``
     - Write in mid-traffic
     - Each entry is scaled by one value. The new value applies from the
       entry at the demapper's scaling stage when the write reaches the core
       clock, on each carrier. With ``ENTRY_INDEX`` read as E1 before the
       write and E2 after it, that entry k_c satisfies
       E1 - 96 <= k_c < E2 - 32 (specification, section LLR scale).
     - ``llr_scale_change``
