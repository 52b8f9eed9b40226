Operating points
================

The bit-exact model carries a channel simulator that produces the input
symbols of one carrier as the front-end device would deliver them. An
operating point fixes the signal-to-noise ratio, the oscillator phase noise,
the residual frequency offset and the ``LLR_SCALE`` register value. The model
keeps three QPSK points and four 16QAM points in a table
(``model/src/operating_points.cpp``),
and the slip statistics, the bit error rates and the testbench stimulus all
use that table. You can list it with ``demod_model points``.

Channel
-------

For every symbol the simulator draws four random bits and builds the symbol
as the transmitter does:

- The quadrant changes by d = 0, 1, 2, 3 for (u0, u1) = 00, 01, 11, 10, and
  the first symbol starts from quadrant 0.
- QPSK points sit at (±64, ±64).
- In 16QAM, the in-quadrant bits (b0, b1) select the outer level (±96) or the
  inner level (±32). In quadrants 0 and 2, b0 is the outer bit of I and b1 of
  Q. In quadrants 1 and 3 the roles are swapped, which is the labelling of the
  differential metric decoder.

The symbol is then rotated by the carrier phase, white Gaussian noise is
added to each component, and each component is rounded to the nearest
integer (halves away from zero) and saturated to [-128, 127]. The carrier
phase starts at a random angle and advances every symbol by
``2*pi*f + w``, where f is the frequency offset in cycles per symbol and w is
Gaussian with variance ``2*pi*linewidth*T`` (Wiener phase noise). Es/N0
refers to the nominal symbol energy, 8,192 for QPSK and 10,240 for 16QAM, so
the noise variance per component is ``Es / (2 * Es/N0)``.

Random numbers come from xoshiro256** seeded through splitmix64, with
Box-Muller for the Gaussian draws. A seed gives the same symbols on every
run and every machine with the same C library. Slips are not made in the
channel. They are injected in the receiver model through the slip injection
of the specification, exactly as the ``SLIP_INJECT`` registers do.

Points
------

The noisiest QPSK point is the first. QPSK covers long, low-SNR hops, and
16QAM starts where its blind phase search still holds the carrier without
natural slips. The last 16QAM point, ``qam16-noisy``, has the SNR of
``qam16-low`` and eight times its linewidth, for a noisier oscillator. It is
the noisiest 16QAM point, so the false-slip bar applies there. Its linewidth
is the first one of the phase-noise margin table (below) at which release
1.0 misses that bar. Linewidth and offset are also given at 80 MBd.

.. list-table::
   :header-rows: 1

   * - Point
     - Es/N0 (dB)
     - Linewidth x T
     - Offset (cycles/symbol)
     - LLR_SCALE
   * - QPSK 0, ``qpsk-long``
     - 7.0
     - 1.0e-6 (80 Hz)
     - 5.0e-6 (400 Hz)
     - 40
   * - QPSK 1, ``qpsk-medium``
     - 10.0
     - 5.0e-7 (40 Hz)
     - 5.0e-6 (400 Hz)
     - 80
   * - QPSK 2, ``qpsk-short``
     - 13.0
     - 2.0e-7 (16 Hz)
     - 5.0e-6 (400 Hz)
     - 160
   * - 16QAM 0, ``qam16-low``
     - 14.0
     - 1.0e-6 (80 Hz)
     - 5.0e-6 (400 Hz)
     - 80
   * - 16QAM 1, ``qam16-medium``
     - 17.0
     - 5.0e-7 (40 Hz)
     - 5.0e-6 (400 Hz)
     - 160
   * - 16QAM 2, ``qam16-high``
     - 19.0
     - 2.0e-7 (16 Hz)
     - 5.0e-6 (400 Hz)
     - 254
   * - 16QAM 3, ``qam16-noisy``
     - 14.0
     - 8.0e-6 (640 Hz)
     - 5.0e-6 (400 Hz)
     - 80

Bit error rates
~~~~~~~~~~~~~~~

The bit error rate below is taken from the sign bits of the output LLRs
(``demod_model ber``, 10^7 symbols, seed 1), so a zero LLR counts as bit 0.
The ideal-phase figure decides the same channel symbols after derotating them
by the true channel phase, then decodes the quadrant change, so the difference
between the two columns is the loss of the blind phase recovery, the 1/1024
turn derotation and the 5-bit LLRs. The mutual information is between each
sent bit and its 5-bit output LLR, averaged over the bits of a symbol.

.. list-table::
   :header-rows: 1

   * - Point
     - BER
     - Ideal-phase BER
     - Mutual information (bit)
   * - QPSK 0
     - 2.74e-2
     - 2.48e-2
     - 0.8976
   * - QPSK 1
     - 1.73e-3
     - 1.57e-3
     - 0.9929
   * - QPSK 2
     - 8.6e-6
     - 7.3e-6
     - 1.0000
   * - 16QAM 0
     - 1.79e-2
     - 1.56e-2
     - 0.9311
   * - 16QAM 1
     - 1.29e-3
     - 9.6e-4
     - 0.9946
   * - 16QAM 2
     - 7.9e-5
     - 4.2e-5
     - 0.9997
   * - 16QAM 3
     - 1.84e-2
     - 1.57e-2
     - 0.9294
   * - 16QAM 0, release 1.1
     - 1.70e-2
     - 1.56e-2
     - 0.9347
   * - 16QAM 1, release 1.1
     - 1.06e-3
     - 9.6e-4
     - 0.9956
   * - 16QAM 2, release 1.1
     - 4.9e-5
     - 4.2e-5
     - 0.9998
   * - 16QAM 3, release 1.1
     - 1.75e-2
     - 1.57e-2
     - 0.9330

With the phase noise and the offset removed (AWGN only), the figures agree
with these within the statistical spread, except at 16QAM 2, where the fixed
random start phase of each of the ten runs lands between two test phases of
the blind phase search and raises the BER to 9.1e-5.

The rows marked release 1.1 come from ``demod_model ber --revision 1.1``,
which interpolates between the test phases of the blind phase search (see the
specification, section Blind phase search) and uses the release 1.1
detector threshold. The other rows are release 1.0. The interpolation
removes about a third of the loss against the ideal phase at 16QAM 0 and 3
(at 16QAM 3 from 2.62e-3, a BER of 1.835e-2 against 1.574e-2, to 1.78e-3),
two thirds at 16QAM 1 and four fifths at 16QAM 2. The rounded BERs of the
table give 2.7e-3 and 1.8e-3 for the same loss. Without phase impairments 16QAM 2 now gives 4.9e-5, because the
estimate is no longer held to the nearest test phase.

Choosing LLR_SCALE
------------------

``LLR_SCALE`` is set so that one step of the 5-bit LLR is worth about one
nat at the operating point, which gives the decoder LLRs in the same unit at
every point. The max-log LLR of a sign bit is ``2*64*y/sigma^2`` for QPSK and
``64*y/sigma^2`` for 16QAM (inner region), and the LLR of the outer-level bit
has the same slope in ``64 - |y|``. The demapper multiplies by
``LLR_SCALE/256``, so

.. code-block:: text

   LLR_SCALE = round(256 * c / sigma^2),   c = 128 (QPSK) or 64 (16QAM)

with ``sigma^2 = Es / (2 * Es/N0)``. At 16QAM 2 this gives 254, just inside
the 8-bit register, which is why that point sits at 19 dB.

A scale sweep from 4 to 252 in steps of 4 (``demod_model scale``, 5x10^5
symbols per scale) checks that the rule loses almost no information. The
mutual information grows with the scale until the LLRs saturate and is flat
near its peak, so the table value is compared with the best of the sweep.

.. list-table::
   :header-rows: 1

   * - Point
     - Table scale, information
     - Best of the sweep
     - Ratio
   * - QPSK 0
     - 40, 0.89626 bit
     - 80, 0.89714 bit
     - 99.90%
   * - QPSK 1
     - 80, 0.99312 bit
     - 128, 0.99321 bit
     - 99.99%
   * - QPSK 2
     - 160, 0.99999 bit
     - 192, 0.99999 bit
     - 100.00%
   * - 16QAM 0
     - 80, 0.93167 bit
     - 128, 0.93205 bit
     - 99.96%
   * - 16QAM 1
     - 160, 0.99482 bit
     - 248, 0.99489 bit
     - 99.99%
   * - 16QAM 2
     - 254, 0.99971 bit
     - 248, 0.99971 bit
     - 100.00%

Slip statistics
---------------

The specification's section on operating points and statistics defines a
localized and corrected slip, a natural slip and a false slip. The model
measures them with ``demod_model stats``. Each injected slip has a random sign
and a ramp length of 4, 8, 16 or 32 symbols, and slips are spaced 4W apart
(with up to W/2 of random jitter) so that their windows never interact. A run
without injection and a run with it share the same channel symbols, and every
output LLR outside [ks - 32, ks + R + 32) of each slip is compared between
the two. Rows marked release 1.1 come from ``--revision 1.1``, and the others
from release 1.0.

.. list-table::
   :header-rows: 1

   * - Point
     - Injected slips
     - Localized and corrected
     - k0 - k0_true
   * - QPSK 0
     - 10,000
     - 100.00%
     - -7 to +8
   * - QPSK 1
     - 10,000
     - 100.00%
     - -6 to +5
   * - QPSK 2
     - 10,000
     - 100.00%
     - -4 to +3
   * - 16QAM 0
     - 10,000
     - 100.00%
     - -4 to +4
   * - 16QAM 1
     - 10,000
     - 100.00%
     - -4 to +4
   * - 16QAM 2
     - 10,000
     - 100.00%
     - -3 to +3
   * - 16QAM 3
     - 10,000
     - 100.00%
     - -12 to +12
   * - 16QAM 0, release 1.1
     - 10,000
     - 100.00%
     - -4 to +6
   * - 16QAM 1, release 1.1
     - 10,000
     - 100.00%
     - -3 to +3
   * - 16QAM 2, release 1.1
     - 10,000
     - 100.00%
     - -2 to +2
   * - 16QAM 3, release 1.1
     - 10,000
     - 99.86%
     - -10 to +13

At the noisiest points, 10^9 symbols without injection give these decisions.
The bound is the one-sided 95% Poisson upper bound per symbol with a full
detector window. The QPSK 0 and 16QAM 0 rows were run before
``qam16-noisy`` was added, and they count every change of the quadrant
offset as a natural slip.

.. list-table::
   :header-rows: 1

   * - Point
     - Symbols
     - Decisions
     - Natural slips
     - False slips
     - Upper bound
   * - QPSK 0
     - 10^9
     - 4, each at a natural slip
     - 6
     - 0
     - 3.0e-9
   * - 16QAM 0
     - 10^9
     - 0
     - 0
     - 0
     - 3.0e-9
   * - 16QAM 3, release 1.0
     - 10^9
     - 85, one at a natural slip
     - 1
     - 84
     - 1.0e-7
   * - 16QAM 3, release 1.1
     - 10^9
     - 2, each at a natural slip
     - 2
     - 0
     - 3.0e-9

Release 1.0 meets the bars of at least 99% of injected slips localized
within 32 symbols and corrected, and at most one false slip per 10^8
symbols, at the first three 16QAM points and at every QPSK point. At
``qam16-noisy`` it misses the false-slip bar by a factor of about eight.
Release 1.1 (``--revision 1.1``, the interpolating estimator with its hold
and the 16QAM threshold below) meets both bars at all four 16QAM points. The
hold acts only on windows short of symbols, so every run without erasures
gave the same figures with it as without it (BER, injected and 10^9-symbol
runs, all rerun). Its 14 lost
injected slips at 16QAM 3 were all missed, with no decision. With seed 2 it
gave no false slip in another 10^9 symbols at 16QAM 3 and localized and
corrected 49,944 of 50,000 injected slips (99.89%). The records in
``runs/`` give the commands, the run times and the details
(``runs/model-stats-qam16-noisy.md`` for ``qam16-noisy`` and release 1.1).

Detector threshold
~~~~~~~~~~~~~~~~~~

At ``qam16-noisy`` the detector, not the estimator, sets the false-slip rate.
The Wiener phase moves the mean of one half window against the other with a
standard deviation of ``sqrt(2*pi*linewidth*T*2N/3)`` rad, which is
0.185 rad (483 units) at 8e-6 with N = 1,024. The release 1.0 threshold of
2,048 units lies only 4.24 standard deviations out. You can feed the detector
the channel phase instead of the estimate with ``--detector-input channel``.
The channel phase is then rounded to 2^-14 turn, taken modulo a quadrant,
given the injected ramp and unwrapped exactly as the estimate is, while the
derotation keeps the estimate. With the channel phase the release 1.0
detector still makes 79 false slips in 10^9 symbols against 84 with the
estimate, so no estimator change alone can meet the bar. With the release 1.1
threshold the estimate costs 4 of the 14 missed injected slips, and the
detector the other 10.

.. list-table::
   :header-rows: 1

   * - Release, detector input
     - False slips in 10^9 symbols
     - Injected slips localized and corrected
     - k0 - k0_true
   * - 1.0, estimate
     - 84
     - 10,000 of 10,000
     - -12 to +12
   * - 1.0, channel phase
     - 79
     - 10,000 of 10,000
     - -10 to +13
   * - 1.1, estimate
     - 0
     - 9,986 of 10,000
     - -10 to +13
   * - 1.1, channel phase
     - 0
     - 9,990 of 10,000
     - -10 to +13

The two bars pull the threshold in opposite directions. A false slip needs
the wander alone to carry ``|D|/N`` past the threshold, while an injected
slip is missed when the wander pulls the peak of D/N (one quadrant, 4,096
units) below it. The false-slip rate falls as ``exp(-u^2/2)`` with the
threshold u in standard deviations, so the 84 false slips at 4.24 give the
prediction below, and the miss rate is the Gaussian tail of the distance
from the threshold to a quadrant. The 16QAM ``THRESHOLD_PHASE`` of release
1.1 is 2,560 (five eighths of a quadrant). It is the lowest threshold that
puts the predicted false slips ten times under the bar, and it leaves the
predicted misses 14 times under 1%. The sweep below confirms both with the
release 1.0 estimator (``--threshold``). QPSK keeps 2,048.

.. list-table::
   :header-rows: 1

   * - THRESHOLD_PHASE
     - Standard deviations to the threshold, to a quadrant
     - Predicted false slips in 10^9, misses
     - Measured false slips in 10^9
     - Measured misses of 10,000
   * - 2,048
     - 4.24, 4.24
     - (84), 0.001%
     - 84
     - 0
   * - 2,560
     - 5.30, 3.18
     - 0.5, 0.07%
     - 0
     - 14
   * - 2,688
     - 5.56, 2.91
     - 0.13, 0.18%
     - 0
     - 28
   * - 2,816
     - 5.83, 2.65
     - 0.03, 0.40%
     - 0
     - 54
   * - 3,072
     - 6.36, 2.12
     - 0.001, 1.7%
     - not run
     - 186 (fails)

The measured misses exceed the prediction, by a factor of 2 at 2,560 and
by less at the larger thresholds (1.6, 1.4 and 1.1), because the estimate
adds its own noise to D. A larger threshold arms later but decides earlier,
because the decision comes when D falls back to T. With an abrupt step kd - k0
becomes about 1,424 entries instead of 1,552. The longest kd - k0 of the
release 1.1 injected runs at ``qam16-noisy`` was 1,982. That is far inside
the span buffer depth
of 4,096, and the detector never exceeds D - 64 + G = 4,048 because it clamps
k0. The restart run on erasures stays 64 entries
whatever the estimator window L becomes.

Natural slips
~~~~~~~~~~~~~

The statistics runs label a natural slip as the specification defines it
(section Operating points and statistics). The quadrant offset between the
unwrapped estimate and the channel phase must move and then hold its new
level for N = 1,024 entries, outside drops and the L entries after a return.
A move that returns sooner is a shorter excursion, and a decision at one is
reported but not counted as false. A natural slip that starts in the first N
entries after a detector restart (or after the start of a run) lies in the
blind zone of the restart. It is reported apart as "within N after a
restart" and not judged, and an injected slip there is judged apart in the
same way. The unit tests check the labelling on the cases in
``tests/cases/model/natural_slip_labels.txt``, two of which hold wrong labels
that the check must reject. The unit test "slips after a detector restart"
injects slips at r + 100, 500, 700 and 1,000 after a 2,500-entry erasure run
(and at r + 1,100 as a control) and checks the blind zone of the
specification, with no decision up to r + 640 and k0 = r + 1,024 for the
slips at 700 and 1,000. Release 1.1 gives these figures in 10^9 symbols. The
erasure bursts (1 to 48 entries) and drops are those of the erasure runs
below.

.. list-table::
   :header-rows: 1

   * - Point, stream
     - Natural slips
     - Localized and corrected
     - Over one quadrant
     - Within N after a restart
     - Shorter excursions
     - Decisions at excursions
   * - 16QAM 3, no erasures
     - 2
     - 2
     - 0
     - 0
     - 1
     - 0
   * - 16QAM 0, erasures and drops
     - 3
     - 3
     - 0
     - 0
     - 7
     - 0
   * - 16QAM 3, erasures and drops
     - 4
     - 4
     - 0
     - 0
     - 4
     - 0

Every natural slip got exactly one decision. Before the estimate hold the
erasure runs gave 168 and 200 natural slips, almost all of them caused by the
bursts. Of those, 9 and 7 moved two quadrants, which one decision of one
quadrant cannot correct, and two at 16QAM 3 were placed 106 and 282 entries
late. Both of these started within N after a restart, so they are now
reported apart. Without erasures natural slips are rare at ``qam16-noisy``. The run
above had two in 10^9 symbols, and a search of 15,000 channels of 200,000
symbols (``demod_model natural``) found one, on channel seed 8873 at entry
122,164, localized and corrected. That channel has no natural slip in
release 1.0.

Erasures and carrier drops
~~~~~~~~~~~~~~~~~~~~~~~~~~

The erasure runs (``stats --erasures``) add erasure bursts and carrier drops
of 2,400 to 3,000 entries, each drop followed by a random carrier phase
step. Bursts start 4,000 entries apart on average. They are 1 to 48 entries
long unless ``--burst-longest`` sets another limit, and ``--burst-length``
makes them all one length. With bursts of at most 63 entries only the drops
restart the detector. A clock stall shorter than 1 us gives up to 80
erasures without a drop.

A burst of more than L/2 entries leaves the estimator windows near its
middle with few symbols. Their blind phase search estimates can be off by up
to half a quadrant, and the unwrap that follows them often slips by a
quadrant inside the burst. Such a slip is decided and corrected like a
natural slip when the burst is shorter than 64 entries. A longer burst
restarts the detector at its 64th erasure, which discards the slip, so it
stays in the output. Release 1.1 therefore holds the estimate while the
window holds fewer than L/2 symbols (specification, section Blind phase
search). The table gives the natural slips that bursts of one length cause,
with about 4,000 bursts in 2x10^7 symbols (``--burst-length``,
``--burst-spacing 5000``, no drops, seed 1). Without bursts these runs have
no natural slip. Each cell gives release 1.0, release 1.1 without the hold
(``--hold-below 0``) and release 1.1. Up to 63 entries most of these slips
are decided and corrected, and from 64 entries on none of them is.

.. list-table::
   :header-rows: 1

   * - Burst length
     - 16QAM 0
     - 16QAM 1
     - 16QAM 2
     - 16QAM 3
   * - 40
     - 9 / 5 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 2 / 2 / 0
   * - 44
     - 9 / 16 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 8 / 8 / 2
   * - 48
     - 19 / 35 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 22 / 37 / 1
   * - 52
     - 53 / 80 / 1
     - 0 / 5 / 0
     - 1 / 1 / 0
     - 50 / 94 / 0
   * - 56
     - 145 / 238 / 0
     - 13 / 47 / 0
     - 4 / 12 / 0
     - 170 / 233 / 0
   * - 58
     - 250 / 422 / 0
     - 37 / 105 / 0
     - 6 / 52 / 0
     - 261 / 418 / 0
   * - 60
     - 439 / 564 / 0
     - 84 / 304 / 0
     - 39 / 274 / 0
     - 443 / 589 / 0
   * - 61
     - 563 / 668 / 0
     - 158 / 507 / 0
     - 85 / 409 / 0
     - 562 / 695 / 0
   * - 62
     - 721 / 764 / 1
     - 321 / 597 / 0
     - 136 / 570 / 0
     - 695 / 802 / 0
   * - 63
     - 961 / 762 / 0
     - 607 / 611 / 0
     - 426 / 507 / 0
     - 958 / 818 / 0
   * - 64
     - 866 / 682 / 0
     - 527 / 533 / 0
     - 380 / 498 / 0
     - 880 / 735 / 0
   * - 66
     - 884 / 691 / 1
     - 538 / 548 / 0
     - 384 / 511 / 0
     - 895 / 722 / 0
   * - 70
     - 848 / 745 / 1
     - 513 / 540 / 0
     - 405 / 543 / 0
     - 899 / 703 / 0
   * - 72
     - 871 / 687 / 0
     - 530 / 564 / 0
     - 376 / 503 / 0
     - 934 / 742 / 0
   * - 76
     - 877 / 674 / 0
     - 567 / 531 / 0
     - 413 / 504 / 0
     - 866 / 697 / 0
   * - 80
     - 880 / 710 / 0
     - 528 / 562 / 0
     - 400 / 503 / 0
     - 827 / 734 / 0

Over the 16 lengths, about 64,000 bursts per point, the hold leaves 7 slips.
The three at 16QAM 3 and two at 16QAM 0 were decided and corrected, and the
two at 16QAM 0 after bursts of 66 and 70 entries were discarded by the
restart. A hold of 16 symbols left 14 slips in 4,000 bursts of 63 entries at
16QAM 3, and a hold of 24 left 2. A hold above L/2 would reach the symbols
next to a lone burst and derotate them with a stale phase, so L/2 is the
largest value that acts on erased entries only.

With the standard bursts of 1 to 48 entries, release 1.1 gives

.. list-table::
   :header-rows: 1

   * - Point
     - Injected slips localized and corrected
     - False slips, drops included
     - Decisions inside a drop
     - Upper bound
     - Natural slips, localized and corrected
   * - 16QAM 0
     - 10,000 of 10,000 (100.00%)
     - 0 in 9.82x10^8 exposed symbols
     - 0
     - 3.1e-9
     - 3, 3
   * - 16QAM 3
     - 9,988 of 10,000 (99.88%)
     - 0 in 9.82x10^8 exposed symbols
     - 0
     - 3.1e-9
     - 4, 4

Before the hold the same runs gave 99.95% and 99.87% of the injected slips
and 168 and 200 natural slips. Longer bursts give the injected slips below
(10,000 per point, seed 1). With bursts of up to 80 entries, the slips in
the first N entries after a restart (488 to 549 per point) are judged apart
and the percentage is of the others.

.. list-table::
   :header-rows: 1

   * - Bursts, release
     - 16QAM 0
     - 16QAM 1
     - 16QAM 2
     - 16QAM 3
   * - 1 to 63, 1.0
     - 98.99%
     - 99.71%
     - 99.82%
     - 99.29%
   * - 1 to 63, 1.1
     - 100.00%
     - 100.00%
     - 100.00%
     - 99.88%
   * - 1 to 80, 1.0
     - 90.89%
     - 91.81%
     - 91.92%
     - 91.42%
   * - 1 to 80, 1.1
     - 92.37%
     - 92.77%
     - 92.62%
     - 92.63%

In 10^9 symbols with bursts of 1 to 80 entries, release 1.0 gives 15,810
natural slips at 16QAM 0 and 15,957 at 16QAM 3, of which only 2,949 and
2,984 are localized and corrected, and 66 false slips at 16QAM 3. Release 1.1
gives 1 and 6 natural slips there, besides one in a restart zone at each
point, and no false slip, with a bound of 3.4e-9. All of them are localized
and corrected except a move of two quadrants at 16QAM 3.

With bursts of up to 80 entries neither release meets the injected-slip bar.
Every slip that release 1.1 lost at 16QAM 0, 1 and 2, and 686 of 697 at
16QAM 3, had a detector restart within W after it. The restart discards the
armed state before the decision, which comes about 1,400 to 1,850 entries
after the slip. Bursts of 64 to 80 entries are 17 of 80 in these runs, one
restart every 19,000 entries, so about 7.5% of the slips are lost. The loss
falls in proportion to the restart rate, and it stays under 1% only when
restarting erasure runs are rarer than one in about 150,000 entries (1.9 ms).
The restart run of 64 entries is a fixed rule of the architecture, so this
limit is recorded as open.

Phase-noise margin
~~~~~~~~~~~~~~~~~~

Phase noise is what limits the detector. The Wiener phase moves the mean of
one half window against the other, and the spread of D grows with the square
root of the linewidth. The table gives the false slips in 10^8 symbols when
only the linewidth of the noisiest point is raised (``--linewidth``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Linewidth x T
     - False slips in 10^8 symbols
   * - QPSK
     - 2e-6
     - 0 (one decision, at a natural slip)
   * - QPSK
     - 3e-6
     - 0
   * - QPSK
     - 4e-6
     - 7
   * - 16QAM
     - 4e-6
     - 0
   * - 16QAM
     - 8e-6
     - 16

In release 1.0 the operating points left a factor of about three (QPSK) and
four (``qam16-low``) in linewidth before the false-slip bar was at risk.
Release 1.1 at ``qam16-noisy`` with only the linewidth raised gives the
figures below (10,000 injected slips, seed 1). The bound is the one-sided 95%
Poisson upper bound per symbol, and the bar is 1e-8.

.. list-table::
   :header-rows: 1

   * - Linewidth x T
     - Symbols
     - False slips
     - Upper bound
     - Injected slips localized and corrected
   * - 8e-6
     - 10^9
     - 0
     - 3.0e-9
     - 99.86%
   * - 9e-6
     - 10^9
     - 0
     - 3.0e-9
     - 99.79%
   * - 1.0e-5
     - 10^9
     - 11
     - 1.8e-8
     - 99.69%
   * - 1.2e-5
     - 10^8
     - 7
     - 1.3e-7
     - 99.41%
   * - 1.4e-5
     - 10^8
     - 27
     - 3.7e-7
     - 99.08%

Release 1.1 meets the false-slip bar at 9e-6, with its bound three times
under the bar, and misses it at 1.0e-5 with 11 false slips in 10^9 symbols.
So ``qam16-noisy`` keeps a factor of at least 1.125 in linewidth and less
than 1.25. An earlier run of 10^8 symbols at 1.0e-5 gave one false slip,
whose bound of 4.7e-8 could not show the bar met. The injected slips hold to
about 1.4e-5. The threshold alone cannot buy more linewidth. A higher
threshold cuts the false slips, but the misses rise with it. They are
already 0.31% at 1.0e-5, and at 8e-6 they grow from 0.14% at 2,560 to 0.54%
at 2,816 and 1.86% at 3,072 (threshold table above).

Reproducing the figures
-----------------------

Build the model with ``make -C model``. The release 1.0 runs behind this
document take about 11 minutes on six cores, and the ``qam16-noisy`` and
release 1.1 runs about an hour more, including the search for a short
channel with a natural slip. Every run is deterministic for
its seed and chunk count, whatever the thread count.

.. code-block:: text

   demod_model stats --variant qpsk --point 0 --mode false --symbols 1000000000 --chunks 60 --threads 6 --seed 1
   demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 6 --seed 1
   demod_model ber --variant qpsk --point 0 --symbols 10000000 --chunks 10 --threads 6
   demod_model ber --variant qam16 --point 3 --revision 1.1 --symbols 10000000 --chunks 10 --threads 6
   demod_model scale --variant qpsk --point 0 --symbols 500000 --from 4 --to 252 --step 4 --threads 6

Replace ``qpsk`` by ``qam16`` and the point number as needed. The model
runs release 1.0 unless you add ``--revision 1.1``, which changes only
16QAM. The threshold study adds ``--threshold`` (a ``THRESHOLD_PHASE``
value) and ``--detector-input channel``, and the search for a short channel
with a natural slip runs every channel seed as the testbench's carrier source
does:

.. code-block:: text

   demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --threads 6 --seed 1 --detector-input channel
   demod_model natural --variant qam16 --point 3 --revision 1.1 --symbols 200000 --first-seed 1 --seeds 5000 --threads 6

The erasure studies add ``--erasures`` with ``--burst-longest`` or
``--burst-length``, and ``--hold-below`` sets the estimate hold (0 turns it
off). They take about 50 minutes on five cores:

.. code-block:: text

   demod_model stats --variant qam16 --point 3 --mode false --symbols 20000000 --chunks 12 --threads 5 --seed 1 --revision 1.1 --erasures --burst-length 60 --burst-spacing 5000 --drop-spacing 4000000000
   demod_model stats --variant qam16 --point all --mode inject --slips 10000 --chunks 50 --threads 5 --seed 1 --revision 1.1 --erasures --burst-longest 80
   demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --threads 5 --seed 1 --revision 1.1 --erasures --burst-longest 80

Release 1.1 at a residual offset and long erasure runs
------------------------------------------------------

The operating points assume a residual carrier offset of 400 Hz and erasure
bursts of at most 48 entries. This section gives release 1.1 outside those
conditions, with offsets of up to 10 kHz and with erasure runs up to the
longest one in which the carrier stays up, 475 entries. Every figure comes
from the release 1.1 model with seed 1, and the commands are at the end of
the section. 1 kHz is 1.25e-5 cycles per symbol at 80 MBd. Release 1.1
misses both bars well inside this envelope, and the slip detector limits
everywhere, through its threshold at an offset and through its restart
with long erasure runs.

Offset margin
~~~~~~~~~~~~~

A constant offset f (cycles per symbol) turns the unwrapped phase by
16,384 f units per entry, so it adds 16,384 f N units to the mean step that
the detector tests (specification, section Slip detector). That is 419
units per kHz in QPSK and 210 in 16QAM, against thresholds of 2,048 and
2,560 units. The tables give the false slips in 10^8 symbols at the
noisiest point of each variant and the share of 10,000 injected slips that
were localized and corrected at every point.

.. list-table::
   :header-rows: 1

   * - Offset (kHz)
     - QPSK 0, false slips in 10^8
     - 16QAM 3, false slips in 10^8
   * - 0
     - 0
     - 0
   * - +1, -1
     - 0, 0
     - 0, 0
   * - +2, -2
     - 0, 0
     - 1, 2
   * - +3, -3
     - 98, 100
     - not run
   * - +4, -4
     - 5,023, 5,041
     - 48, 47
   * - +6, -6
     - not run
     - 731, 728
   * - +8, -8
     - not run
     - 4,915, 4,993
   * - +10, -10
     - 0, 0 (no decision at all)
     - 16,381, 16,813

The false-slip runs of 10^8 symbols give a 95% bound of 3.0e-8 per symbol
when they find no false slip, so they cannot show the bar of 1e-8 alone.
Runs of 10^9 symbols decide it at ``qam16-noisy``:

.. list-table::
   :header-rows: 1

   * - Offset (kHz)
     - Decisions in 10^9 symbols
     - False slips
     - Upper bound
   * - +1
     - 2, one at a natural slip
     - 1
     - 4.7e-9
   * - -1
     - 2, both at natural slips
     - 0
     - 3.0e-9
   * - +2
     - 17, three at natural slips
     - 14
     - 2.2e-8
   * - -2
     - 16, one at a natural slip
     - 15
     - 2.3e-8

At ``qpsk-long`` 10^9 symbols gave 1 false slip at +2 kHz (bound 4.7e-9)
and 3 at -2 kHz (bound 7.8e-9), with 4 and 6 decisions at natural slips.

.. list-table::
   :header-rows: 1

   * - Offset (kHz)
     - QPSK 0
     - QPSK 1
     - QPSK 2
     - 16QAM 0
     - 16QAM 1
     - 16QAM 2
     - 16QAM 3
   * - 0
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 99.90%
   * - +1
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 99.77%
   * - -1
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 99.80%
   * - +2
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 99.40%
   * - -2
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - 99.58%
   * - +3
     - 99.55%
     - 100.00%
     - 100.00%
     - not run
     - not run
     - not run
     - not run
   * - -3
     - 99.61%
     - 99.99%
     - 100.00%
     - not run
     - not run
     - not run
     - not run
   * - +4
     - 76.47%
     - 93.14%
     - 99.87%
     - 99.99%
     - 100.00%
     - 100.00%
     - 95.97%
   * - -4
     - 76.81%
     - 94.06%
     - 99.90%
     - 100.00%
     - 100.00%
     - 100.00%
     - 95.81%
   * - +6
     - not run
     - not run
     - not run
     - 96.70%
     - 99.25%
     - 99.95%
     - 84.63%
   * - -6
     - not run
     - not run
     - not run
     - 96.57%
     - 99.26%
     - 100.00%
     - 84.04%
   * - +8
     - not run
     - not run
     - not run
     - 58.34%
     - 54.32%
     - 51.40%
     - 62.05%
   * - -8
     - not run
     - not run
     - not run
     - 59.72%
     - 56.02%
     - 50.82%
     - 61.61%
   * - +10
     - 0.00%
     - 0.00%
     - 0.00%
     - 48.20%
     - 48.99%
     - 50.13%
     - 32.48%
   * - -10
     - 0.00%
     - 0.00%
     - 0.00%
     - 49.86%
     - 50.98%
     - 49.87%
     - 32.09%

Every false slip that the runs list (up to 40 per run) has the sign of the
offset, so the offset term simply stands in for part of the phase wander.
At ``qpsk-long`` the Wiener wander of D/N has a standard deviation of about
241 units, and the threshold
stands 5.0 deviations beyond the offset term at 2 kHz, 3.3 at 3 kHz and
1.5 at 4 kHz. At ``qam16-noisy`` the wander is 483 units, and the threshold
stands 5.3 deviations out at zero offset, 4.4 at 2 kHz and 3.6 at 4 kHz.
So ``qam16-noisy`` meets the false-slip bar at 1 kHz and misses it at
2 kHz, and ``qpsk-long`` meets it at 2 kHz and
misses it at 3 kHz.

A slip against the offset lowers the peak of D/N from a quadrant (4,096
units) by the offset term, and that is how ``qam16-noisy`` loses its
injected slips (almost all of them misses, 10 at zero offset, 42 and 59 at
2 kHz, about 400 at 4 kHz). At ``qpsk-long`` and ``qpsk-medium`` the losses
at 4 kHz come from the false arming, which adds wrong signs, extra
decisions and rotated outputs to the misses. Once the offset term passes
the threshold (4.9 kHz in QPSK) the detector arms at its first full window
and never falls back below the threshold, so it decides nothing. This is
why QPSK shows no false slip at 10 kHz and localizes no injected slip
there. In 16QAM a slip against the offset no longer reaches the threshold
once the offset term exceeds 4,096 - 2,560 = 1,536 units (7.3 kHz), so at
10 kHz half of the slips are missed at every point.
The noisier points lose slips first as the peak approaches the threshold.
At 6 kHz ``qam16-low`` already misses the bar (96.6 and 96.7%), while
``qam16-medium`` and ``qam16-high`` still meet it.

The estimator does not limit in this range. Its 64-symbol window turns
only 2.9 degrees at 10 kHz, and with the detector fed the channel phase
(``--detector-input channel``, 10^8 symbols at +4 kHz) the false slips
fall only from 5,023 to 4,049 at ``qpsk-long`` and from 48 to 43 at
``qam16-noisy``.

Erasure runs up to the longest undeclared run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs take the bursts and drops of section Erasures and carrier drops,
with bursts of 1 to 475 entries (``--burst-longest 475``) and the points'
own 400 Hz offset. The percentage is of the injected slips that are
judged, and the slips within N after a restart are listed apart, as the
specification defines them (section Operating points and statistics).

.. list-table::
   :header-rows: 1

   * - Point
     - Injected slips localized and corrected
     - Missed with a restart within W
     - Within N after a restart, localized
     - Natural slips in the reference runs, corrected
   * - QPSK 0
     - 1,961 of 5,928 (33.08%)
     - 3,955
     - 4,072, 27
     - 1,259, 29
   * - QPSK 1
     - 2,067 of 6,054 (34.14%)
     - 3,985
     - 3,946, 26
     - 248, 5
   * - QPSK 2
     - 2,028 of 5,953 (34.07%)
     - 3,925
     - 4,047, 25
     - 10, 0
   * - 16QAM 0
     - 5,404 of 7,774 (69.51%)
     - 2,370
     - 2,226, 52
     - 0
   * - 16QAM 1
     - 5,445 of 7,844 (69.42%)
     - 2,399
     - 2,156, 54
     - 0
   * - 16QAM 2
     - 5,436 of 7,915 (68.68%)
     - 2,479
     - 2,085, 64
     - 0
   * - 16QAM 3
     - 5,420 of 7,871 (68.86%)
     - 2,447
     - 2,129, 40
     - 0

In 10^8 symbols at the noisiest points the detector made no false slip, but
only 26% (QPSK) and 55% (16QAM) of the entries had a full detector window,
so the 95% bounds of 1.14e-7 and 5.47e-8 per exposed symbol cannot show
the bar. ``qpsk-long`` had 824 natural slips outside the restart zones (20
corrected, 4 of two quadrants) and 2,209 inside them, and ``qam16-noisy``
had none outside and one inside.

The restart at the 64th erasure limits here. Bursts of 64 to 475 entries
are 412 of the 475 lengths, so the detector restarts about once every 4,600
entries (21,634 restarts in 10^8 symbols), hardly more than the QPSK window
of 2N = 4,096 entries. A restart within W after
a slip discards the slip before its decision, which is the cause of all but
12 of the 21,572 misses. The slips judged apart are no better off, because
only 0.6% (QPSK) and 2.4% (16QAM) of them got a decision within 32 entries.
Counted with them, 19.9% (QPSK 0) and 54.6% (16QAM 0) of all injected slips
are localized and corrected.

QPSK has no estimate hold, so a burst longer than L/2 leaves the
fourth-power estimates near its middle to noise, and the unwrap often moves
by a quadrant inside the burst. The restart discards almost all of those
slips. With these bursts the 16QAM hold keeps its points free of natural
slips, as it did with bursts of up to 80 entries.

Commands
~~~~~~~~

The runs below take 14 to 19 s per 10^8 symbols and about 25 s (16QAM) or
38 s (QPSK) per point of 10,000 injected slips on two threads. ``--offset``
replaces the point's offset in cycles per symbol (``1.25e-5`` for 1 kHz),
and the runs of 10^9 symbols were made only where 10^8 symbols could not
decide the false-slip bar.

.. code-block:: text

   demod_model stats --variant qpsk --point 0 --mode false --symbols 100000000 --chunks 60 --threads 2 --seed 1 --offset 2.5e-5
   demod_model stats --variant qam16 --point all --mode inject --slips 10000 --chunks 50 --threads 2 --seed 1 --offset -1.25e-4
   demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --threads 2 --seed 1 --offset 1.25e-5
   demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 2 --seed 1 --erasures --burst-longest 475
   demod_model stats --variant qam16 --point 3 --mode false --symbols 100000000 --chunks 60 --threads 2 --seed 1 --erasures --burst-longest 475
   demod_model stats --variant qpsk --point 0 --mode false --symbols 100000000 --chunks 60 --threads 2 --seed 1 --offset 5e-5 --detector-input channel

The run record ``runs/model-stats-1.1-envelope.md`` lists every run with its
result lines.

Release 1.2 detector
--------------------

The release 1.2 detector subtracts a measured drift term from D and restarts
only at a declared carrier loss (the specification, sections Drift term and
Slip detector). Both bars hold at every operating point with residual offsets
of -10 kHz, 0 and +10 kHz. The runs use
``--revision 1.2``, the model's default, seed 1, 50 chunks for injected runs
and 60 for 10^9 symbols. A drop is declared from its entry 79
(``--declare-after 78``), the latest that the specification gives (section
Carrier loss and return). The run record of the release 1.2 statistics gives
the causes in more detail.

Injected slips
~~~~~~~~~~~~~~

Each cell gives the slips localized and corrected and the range of
k0 - k0_true of the localized slips (10 kHz is 1.25e-4 cycles per symbol).
The first slip of every chunk lies in the blind zone after reset, before the
first drift term. These 50 to 52 slips per point are listed apart, and 0 to 2
of them are localized, so every point is 0.5% lower when you count them as
missed (16QAM 3 at 99.19 to 99.21% of 10,000).

.. list-table::
   :header-rows: 1

   * - Point
     - -10 kHz
     - 0
     - +10 kHz
     - 400 Hz
     - Release 1.1, 0
   * - QPSK 0
     - 99.93%, -20 to +11
     - 99.95%, -20 to +9
     - 99.96%, -20 to +11
     - 99.91%, -20 to +10
     - 100.00%, -7 to +9
   * - QPSK 1
     - 99.89%, -21 to +10
     - 99.95%, -21 to +10
     - 99.95%, -21 to +10
     - 99.97%, -21 to +10
     - 100.00%, -5 to +5
   * - QPSK 2
     - 99.95%, -23 to +6
     - 99.97%, -23 to +6
     - 99.97%, -23 to +6
     - 99.96%, -23 to +6
     - 100.00%, -3 to +4
   * - 16QAM 0
     - 99.97%, -23 to +8
     - 99.93%, -23 to +8
     - 99.97%, -23 to +8
     - 99.96%, -23 to +8
     - 100.00%, -4 to +6
   * - 16QAM 1
     - 99.94%, -17 to +9
     - 99.94%, -17 to +9
     - 99.96%, -17 to +9
     - 99.95%, -17 to +9
     - 100.00%, -3 to +3
   * - 16QAM 2
     - 99.99%, -3 to +5
     - 99.99%, -3 to +5
     - 99.99%, -3 to +5
     - 99.99%, -3 to +5
     - 100.00%, -2 to +2
   * - 16QAM 3
     - 99.72%, -13 to +14
     - 99.71%, -13 to +13
     - 99.73%, -13 to +12
     - 99.73%, -13 to +13
     - 99.90%, -10 to +13

Release 1.2 loses 1 to 11 slips per point that release 1.1 localizes, each
placed more than 32 entries early, and its spread is wider on the early
side. The drift term causes both. A new drift term takes effect at the entry
with ``k mod N = 16`` even while a candidate is armed, so a candidate that
has just armed can be decided at once, about N entries early, and a step just
before the peak moves best_c early. A slip that is never decided, such as
the blind-zone slip of each chunk, stays in the history for 64 blocks and
biases P by Q*N over the history length, which makes these steps larger.
Both bars still hold. At 16QAM 3, 12 slips per offset (10 at 400 Hz) had no
decision, as in release 1.1.

False slips
~~~~~~~~~~~

In 10^9 symbols at the noisiest points:

.. list-table::
   :header-rows: 1

   * - Point
     - Offset
     - Natural slips, localized and corrected
     - False slips
     - Upper bound
   * - QPSK 0
     - -10 kHz, 0, +10 kHz
     - 5, 5; 5, 5; 4, 3
     - 0, 0, 0
     - 3.0e-9 each
   * - 16QAM 3
     - -10 kHz, 0, +10 kHz
     - 1, 1; 2, 2; 2, 2
     - 0, 1, 1
     - 3.0e-9, 4.7e-9, 4.7e-9

The uncorrected natural slip at QPSK 0, +10 kHz moved three quadrants in 12
entries, and one decision can correct only one of them.

Offset margin
~~~~~~~~~~~~~

The table steps the offset outwards at the two noisiest points (10,000
injected slips and 10^8 symbols without injection per step, + / - offset).
The false-slip count leaves out every decision within W of a natural slip or
a shorter excursion, so the natural slips that are not localized and corrected
are given beside it.

.. list-table::
   :header-rows: 1

   * - Offset
     - QPSK 0 injected
     - QPSK 0 false, uncorrected natural in 10^8
     - 16QAM 3 injected
     - 16QAM 3 false, uncorrected natural in 10^8
   * - 40 kHz
     - 99.91 / 99.97%
     - 0, 0 / 0, 0
     - 99.68 / 99.76%
     - 0, 0 / 0, 0
   * - 80 kHz
     - 99.80 / 99.82%
     - 0, 1 / 0, 0
     - 99.41 / 99.58%
     - 0, 5 / 0, 5
   * - 90 kHz
     - 99.58 / 99.58%
     - 0, 1 / 0, 0
     - 99.24 / 99.37%
     - 0, 6 / 0, 2
   * - 100 kHz
     - 98.88 / 98.96%
     - 0, 3 / 0, 3
     - 98.53 / 98.76%
     - 0, 16 / 0, 12
   * - 120 kHz
     - 93.71 / 94.24%
     - 0, 46 / 0, 36
     - 94.32 / 94.20%
     - 0, 111 / 0, 68
   * - 160 kHz
     - 15.97 / 16.21%
     - 17, 5,391 / 4, 5,573
     - 20.21 / 27.55%
     - 1, 9,473 / 0, 7,085

The injected-slip bar is first missed at 100 kHz at both points and both
signs, ten times the 10 kHz target. The false-slip count first misses at 160
kHz in QPSK and never in 16QAM up to 160 kHz, but uncorrected natural slips
exceed one in 10^8 from 80 kHz in 16QAM and from 100 kHz in QPSK. At 160 kHz about
two thirds of the symbols lie within W of a natural slip or an excursion,
where no decision counts as false. The estimator
limits. With ``--detector-input channel`` the detector localizes the same
slips at 100 kHz and 120 kHz as at any offset (9,947 of 9,950 and 9,926 of
9,948), so the drift term removes the offset from the detector, and the
misses follow the natural slips of the estimate (146 to 407 in 10^8 at 100
kHz, against at most 3 at 40 kHz). At 80 kHz the other five points localize
and correct at least 99.77% of their injected slips, so no point misses the
injected-slip bar before the noisiest ones. Their false-slip runs were not
repeated at the margin.

Erasure runs up to the longest undeclared run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs add erasure bursts of 1 to 475 entries, starting 4,000 entries
apart on average (about 6% of the entries erased), and a drop after every
fourth injected slip (``--erasures --burst-longest 475 --declare-after 78``).
No burst restarts the detector. The release 1.2 model holds the QPSK estimate
while its window holds fewer than 32 symbols, as the 16QAM estimate has been
held since release 1.1. Without that hold the bursts caused 4,486 natural
slips in the QPSK 0 injected run at 0 Hz and only 82.06% of the injected
slips were localized and corrected (78.37% and 78.92% at the 10 kHz offsets).

.. list-table::
   :header-rows: 1

   * - Point
     - -10 kHz
     - 0
     - +10 kHz
   * - QPSK 0
     - 99.43%
     - 99.46%
     - 99.49%
   * - QPSK 1
     - 99.60%
     - 99.62%
     - 99.60%
   * - QPSK 2
     - 99.79%
     - 99.83%
     - 99.76%
   * - 16QAM 0
     - 99.98%
     - 99.98%
     - 99.99%
   * - 16QAM 1
     - 99.98%
     - 99.98%
     - 99.98%
   * - 16QAM 2
     - 99.99%
     - 99.99%
     - 99.99%
   * - 16QAM 3
     - 99.70%
     - 99.77%
     - 99.69%

Every point meets the bar, QPSK 0 by less than half a percent. The misses
are slips placed more than 32 entries away (49 to 57 at QPSK 0, against 5
without erasures), which were not traced one by one. If you count
the 50 blind-zone slips per point as missed, QPSK 0 falls to 98.93 to 98.99%
of 10,000. The localized spread reaches -32 and +32 entries in QPSK and -23 to
+31 in 16QAM. No injected slip was decided at a declaration once the QPSK
estimate was held (182 of them at QPSK 0 before).

In 10^9 symbols with the same bursts and 3,780 drops:

.. list-table::
   :header-rows: 1

   * - Point
     - Offset
     - Natural slips, localized and corrected
     - False slips
     - Upper bound
   * - QPSK 0
     - -10 kHz, 0, +10 kHz
     - 66, 64; 12, 11; 88, 76
     - 0, 0, 0
     - 3.1e-9 each
   * - 16QAM 3
     - -10 kHz, 0, +10 kHz
     - 214, 121; 17, 10; 334, 219
     - 3, 1, 1
     - 7.9e-9, 4.8e-9, 4.8e-9

Both bars hold, and no decision at a declaration was false. Note that the
natural slips at the 10 kHz offsets leave 93 and 115 uncorrected slips in
10^9 symbols at 16QAM 3, about ten times the rate that the false-slip bar
allows. A 475-entry burst holds the phase while a 10 kHz offset turns the
channel by 974 units, about half of the half quadrant that the unwrap
resolves, so with phase noise the unwrap can land on the next quadrant when
symbols return. Every one of the 40 natural slips that each run lists moved
against the offset (-1 at +10 kHz, +1 at -10 kHz), as this predicts.

Fades
~~~~~

A fade is a drop of a fixed length (``--drop-length``, 80,000 entries per
ms), declared at its entry 79, after which the carrier returns on a random
quadrant. The runs use bursts of 1 to 475 entries one in 10^6 entries
(``--burst-spacing 1000000``) so that the fades dominate. Each run gave 147
fades of 1 ms, 27 of 10 ms, 6 of 100 ms and 3 of 1 s (6x10^7, 6x10^7,
1.2x10^8 and 5.1x10^8 symbols in 3 chunks).

.. list-table::
   :header-rows: 1

   * - Point
     - 400 Hz
     - -10 kHz
     - +10 kHz
   * - QPSK 0
     - 0 false, 3 decisions
     - 0 false, 1 decision
     - 0 false, 2 decisions
   * - QPSK 2
     - 0 false, no decision
     - 0 false, no decision
     - 0 false, no decision
   * - 16QAM 2
     - 0 false, no decision
     - 0 false, no decision
     - 0 false, no decision
   * - 16QAM 3
     - 0 false, no decision
     - 0 false, no decision
     - 0 false, 2 decisions

Each cell sums the four fade lengths, 183 fades in all. Every decision was
at a natural slip, which it localized and corrected, and no decision was
made at a declaration. The held drift term therefore
carries the detector through a fade of up to 1 s at either 10 kHz offset.

A rate nearer a real radio
~~~~~~~~~~~~~~~~~~~~~~~~~~

The erasure runs above erase about 6% of the entries. These runs keep the
bursts of 1 to 475 entries but start one in 10^6 entries, with a drop every
10^8 entries (``--burst-spacing 1000000 --drop-spacing 100000000``), at
0 Hz. The injected runs have no drops (``--slips-per-drop 0``), and each
10^9-symbol run got 6 drops, because it places them within each of its 3
chunks. Every point meets both bars, and the injected figures equal those
without erasures at 0 Hz.

.. list-table::
   :header-rows: 1

   * - Point
     - Injected slips localized and corrected
     - Natural slips in 10^9, localized and corrected
     - False slips in 10^9
   * - QPSK 0
     - 99.95%
     - 5, 4
     - 0
   * - QPSK 1
     - 99.95%
     - 0
     - 0
   * - QPSK 2
     - 99.97%
     - 0
     - 0
   * - 16QAM 0
     - 99.93%
     - 1, 1
     - 0
   * - 16QAM 1
     - 99.94%
     - 0
     - 0
   * - 16QAM 2
     - 99.99%
     - 0
     - 0
   * - 16QAM 3
     - 99.71%
     - 1, 1
     - 0

Each 10^9-symbol run had about 1,000 bursts, and every false-slip bound is
3.0e-9. The uncorrected natural slip at QPSK 0 moved more than one quadrant.

At the stress rate of the erasure runs above (bursts starting 4,000 entries
apart, 3,780 drops), the other five points gave no false slip in 10^9
symbols either (bounds 3.1e-9). They had 5 natural slips at 16QAM 0 (4
localized and corrected, one placed 400 entries late) and none elsewhere,
besides 0 to 3 per point in the first N entries after a return, which are
listed apart and never decided.

Commands
~~~~~~~~

Build the model with ``make -C model``. Each run below takes up to about
three minutes on three threads, and the whole set took about two and a half
hours.

.. code-block:: text

   demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset -1.25e-4
   demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 0 --revision 1.1
   demod_model stats --variant qpsk --point 0 --mode false --symbols 1000000000 --chunks 60 --threads 3 --seed 1 --offset 1.25e-4
   demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 1.25e-3 --detector-input channel
   demod_model stats --variant qam16 --point 3 --mode false --symbols 100000000 --chunks 6 --threads 3 --seed 1 --offset 1.25e-3
   demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 0 --erasures --burst-longest 475 --declare-after 78
   demod_model stats --variant qpsk --point 0 --mode false --symbols 1000000000 --chunks 60 --threads 3 --seed 1 --offset 0 --erasures --burst-longest 475 --declare-after 78
   demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 0 --erasures --burst-longest 475 --burst-spacing 1000000 --declare-after 78 --slips-per-drop 0
   demod_model stats --variant qpsk --point 0 --mode false --symbols 1000000000 --chunks 3 --threads 3 --seed 1 --offset 0 --erasures --burst-longest 475 --burst-spacing 1000000 --drop-spacing 100000000 --declare-after 78
   demod_model stats --variant qpsk --point 0 --mode false --symbols 60000000 --chunks 3 --threads 3 --seed 1 --erasures --burst-longest 475 --burst-spacing 1000000 --declare-after 78 --drop-length 80000 --drop-spacing 400000

Replace the variant, point and offset as the tables need. The fades of 10
ms, 100 ms and 1 s use ``--drop-length 800000 --drop-spacing 2000000``,
``8000000`` with ``12000000`` and 1.2x10^8 symbols, and ``80000000`` with
``110000000`` and 5.1x10^8 symbols. ``--slips-per-drop 0`` leaves the drops
out of an injected run, and a false-slip run places its drops every
``--drop-spacing`` entries within each chunk, so the chunk count sets how
many drops a run gets.

Release 1.3
-----------

Release 1.3 places a gain stage and level loop ahead of the estimator, adds
the link quality readout, and refines the drift term of the detector (the
specification, sections Level control, Link quality and Drift term). A new
drift term that falls due while a candidate is armed is dropped, and a
final block sum that lies more than Q*N/2 from the median of itself and its
four younger neighbours is left out of the history. Every figure in this
section comes from model revision 1.3, the model's default, built from
clean at integration commit d383cf0. Three run records keep the details and
what failed: the release 1.3 detector statistics, the level statistics of
release 1.3 and the link quality readout of model revision 1.3. The runs use
seed 1 unless a table says otherwise, 50 chunks for 10,000 injected slips
and 60 chunks for 10^9 symbols.

The model of commit b5bca01 changes only what the readout receives. On it
every revision 1.3 run of the detector statistics, the level runs at the
lower edge of each variant at 0 Hz, both settling runs and every readout
run were repeated, and each gave the figure of this section. The one
exception is the offset flag after a fade (Link quality readout), which
that model corrects. Each run record lists what was repeated and what was
not, in its section Check on the model of commit b5bca01.

Injected slips
~~~~~~~~~~~~~~

Each cell gives the slips localized and corrected of those judged and the
range of k0 - k0_true of the localized slips. Slips in the blind zone after
each reset, before the first drift term, are judged apart (94 to 100 per
point), and so 9,900 to 9,906 slips are judged. Release 1.1 judges all
10,000.

.. list-table::
   :header-rows: 1

   * - Point
     - -10 kHz
     - 0
     - +10 kHz
     - Release 1.1, 0
   * - QPSK 0
     - 9,902 of 9,902, -8 to +8
     - 9,903 of 9,903, -7 to +9
     - 9,902 of 9,902, -9 to +8
     - 10,000 of 10,000, -7 to +9
   * - QPSK 1
     - 9,900 of 9,900, -4 to +5
     - 9,901 of 9,901, -5 to +5
     - 9,901 of 9,901, -5 to +6
     - 10,000 of 10,000, -5 to +5
   * - QPSK 2
     - 9,902 of 9,902, -3 to +3
     - 9,902 of 9,902, -3 to +4
     - 9,902 of 9,902, -3 to +3
     - 10,000 of 10,000, -3 to +4
   * - 16QAM 0
     - 9,906 of 9,906, -4 to +6
     - 9,905 of 9,905, -3 to +6
     - 9,904 of 9,904, -4 to +5
     - 10,000 of 10,000, -4 to +6
   * - 16QAM 1
     - 9,902 of 9,902, -3 to +4
     - 9,901 of 9,901, -3 to +4
     - 9,901 of 9,901, -3 to +4
     - 10,000 of 10,000, -3 to +3
   * - 16QAM 2
     - 9,900 of 9,900, -1 to +3
     - 9,900 of 9,900, -2 to +2
     - 9,900 of 9,900, -2 to +2
     - 10,000 of 10,000, -2 to +2
   * - 16QAM 3
     - 9,891 of 9,904 (99.87%), -11 to +14
     - 9,893 of 9,906 (99.87%), -10 to +13
     - 9,892 of 9,906 (99.86%), -10 to +12
     - 9,990 of 10,000, -10 to +13

The injected-slip bar holds at every point and offset. The first six points
localize every judged slip, and the spread is within release 1.1's at every
point but 16QAM 1, which reaches +4 where release 1.1 reaches +3. At
qam16-noisy 13 and 14 judged slips get no decision, 3.1 and 4.1 more per
10,000 than release 1.1, against the target of at most 2 more. The noise of
the drift term itself is the likely cause, and it was not traced slip by
slip. Release 1.2 lost 1 to 11 slips per point to the drift term (see
Release 1.2 detector), and release 1.3 loses none of them.

False slips
~~~~~~~~~~~

In 10^9 symbols at the noisiest points, with the sums that the drift
history refused:

.. list-table::
   :header-rows: 1

   * - Point
     - Offset
     - Natural slips, localized and corrected
     - False slips
     - Upper bound
     - Refused block sums
   * - QPSK 0
     - -10 kHz, 0, +10 kHz
     - 6, 6; 5, 5; 4, 3
     - 0, 0, 0
     - 3.0e-9 each
     - 0, 0, 1 of 487,980
   * - 16QAM 3
     - -10 kHz, 0, +10 kHz
     - 1, 1; 2, 2; 1, 1
     - 0, 1, 1
     - 3.0e-9, 4.7e-9, 4.7e-9
     - 79, 90, 81 of 976,260

Both bars hold. qam16-noisy refuses about one final sum in 10^4 at every
offset, 0 Hz included, so the phase noise of the point and not the offset
causes the refusals. QPSK refuses none but the remainder of one natural
slip of three quadrants.

Second seed
~~~~~~~~~~~

The same runs with ``--seed 2``:

.. list-table::
   :header-rows: 1

   * - Point
     - Offset
     - Injected, localized of judged
     - False slips in 10^9 (natural, corrected)
     - Refused block sums
   * - QPSK 0
     - -10 kHz, 0, +10 kHz
     - 9,904 of 9,904 each
     - 0 (5, 5); 0 (6, 5); 0 (6, 6)
     - 0, 1, 0
   * - 16QAM 3
     - -10 kHz, 0, +10 kHz
     - 9,892 of 9,906, 9,891 of 9,906, 9,889 of 9,905
     - 0 (1, 1); 0 (0); 0 (3, 3)
     - 107, 97, 94

Both bars hold on seed 2, where every false-slip bound is 3.0e-9.

Level range
~~~~~~~~~~~

The gain stage widens the level range below nominal. The pins set the
upper edge, because a level above nominal has already clipped at the 8-bit
input. At each edge of the range 10,000 slips were injected and 10^9
symbols run without injection, at -10 kHz, 0 and +10 kHz. The BER is that of
2x10^7 symbols at the point's own offset, against the BER at 0 dB with the
stage.

.. list-table::
   :header-rows: 1

   * - Run
     - QPSK, qpsk-long
     - 16QAM, qam16-noisy
   * - Range
     - -10 to +1 dB
     - -8 to +0.5 dB
   * - BER at the lower and upper edge
     - 2.7686e-02 (+0.1%), 2.8065e-02 (+1.5%)
     - 1.7748e-02 (+1.3%), 1.8005e-02 (+2.8%)
   * - Injected, lower edge, -10 kHz, 0, +10 kHz
     - 9,902 of 9,902 (100.00%); 9,902 of 9,902 (100.00%); 9,901 of 9,902 (99.99%)
     - 9,889 of 9,901 (99.88%); 9,890 of 9,901 (99.89%); 9,888 of 9,900 (99.88%)
   * - Injected, upper edge, -10 kHz, 0, +10 kHz
     - 9,900 of 9,902 (99.98%); 9,902 of 9,903 (99.99%); 9,902 of 9,902 (100.00%)
     - 9,892 of 9,905 (99.87%); 9,893 of 9,906 (99.87%); 9,893 of 9,907 (99.86%)
   * - False slips in 10^9, lower edge, -10 kHz, 0, +10 kHz
     - 0 (2 natural, 2 corrected), bound 3.0e-09; 0 (6 natural, 6 corrected), bound 3.0e-09; 0 (2 natural, 2 corrected), bound 3.0e-09
     - 0 (50 natural, 1 corrected), bound 3.0e-09; 1 (40 natural, 0 corrected), bound 4.7e-09; 1 (46 natural, 1 corrected), bound 4.7e-09
   * - False slips in 10^9, upper edge, -10 kHz, 0, +10 kHz
     - 0 (19 natural, 19 corrected), bound 3.0e-09; 0 (12 natural, 12 corrected), bound 3.0e-09; 0 (18 natural, 18 corrected), bound 3.0e-09
     - 0 (10 natural, 10 corrected), bound 3.0e-09; 1 (4 natural, 4 corrected), bound 4.7e-09; 1 (12 natural, 11 corrected), bound 4.7e-09

Both bars hold at both edges at every offset, and the BER stays within
2.8% of its value at 0 dB, so both ranges are more than 6 dB wide. At the
16QAM lower edge the estimator slips during the loop's acquisition after
about four resets in five, inside the blind zone, so those natural slips
are never corrected. They do not count as false, but you can avoid them by
starting the loop near its final gain (``GAIN_START``).

Beyond the edges, at 0 Hz with 10,000 injected slips and 10^8 symbols per
level, the first level at which a bar is missed is:

.. list-table::
   :header-rows: 1

   * - Variant
     - Level
     - BER against 0 dB
     - Injected, localized and corrected
     - False slips in 10^8
   * - QPSK
     - -11 dB
     - +0.2%
     - 9,902 of 9,902
     - 0 (1 natural, 1 corrected)
   * - QPSK
     - -12 dB
     - +0.3%
     - 9,902 of 9,902
     - 0 (1 natural, 1 corrected)
   * - QPSK
     - -13 dB
     - +0.7%
     - 9,902 of 9,902
     - 0 (1 natural, 1 corrected)
   * - QPSK
     - -14 dB
     - +2.3%
     - 9,902 of 9,902
     - 0 (1 natural, 1 corrected)
   * - QPSK
     - -15 dB
     - +4.2%
     - 9,902 of 9,902
     - 0 (1 natural, 1 corrected)
   * - QPSK
     - -16 dB
     - +6.6%
     - 9,902 of 9,902
     - 0 (1 natural, 1 corrected)
   * - QPSK
     - -17 dB
     - +9.5%
     - 9,902 of 9,902
     - 0 (1 natural, 1 corrected)
   * - QPSK
     - -18 dB
     - +13.2%
     - not run (BER missed)
     - not run (BER missed)
   * - QPSK
     - +1.5 dB
     - +3.7%
     - 9,897 of 9,903
     - 0 (7 natural, 7 corrected)
   * - QPSK
     - +2 dB
     - +7.5%
     - 9,888 of 9,903
     - 0 (23 natural, 21 corrected)
   * - QPSK
     - +2.5 dB
     - +13.7%
     - not run (BER missed)
     - not run (BER missed)
   * - 16QAM
     - -9 dB
     - +1.6%
     - 9,887 of 9,900
     - 0 (7 natural, 0 corrected)
   * - 16QAM
     - -10 dB
     - +1.9%
     - 9,889 of 9,901
     - 0 (9 natural, 0 corrected)
   * - 16QAM
     - -11 dB
     - +2.5%
     - 9,890 of 9,901
     - 0 (9 natural, 0 corrected)
   * - 16QAM
     - -12 dB
     - +3.2%
     - 9,889 of 9,900
     - 0 (8 natural, 0 corrected)
   * - 16QAM
     - -13 dB
     - +49.7%
     - not run (BER missed)
     - not run (BER missed)
   * - 16QAM
     - +1 dB
     - +12.2%
     - not run (BER missed)
     - not run (BER missed)

Every first miss is by the BER, at -18 and +2.5 dB in QPSK and at -13 and
+1 dB in 16QAM. Below -12 dB the gain stage is at its limit of +12 dB.

Ramps and steps
~~~~~~~~~~~~~~~

A ramp of 10 dB/s runs the level down and up across the whole range, and
1 dB steps every 10 ms run from the upper edge, both at the point's own
offset of 400 Hz.

.. list-table::
   :header-rows: 1

   * - Run
     - QPSK, qpsk-long
     - 16QAM, qam16-noisy
   * - Ramp, injected
     - 9,992 of 9,992 (100.00%)
     - 9,986 of 9,992 (99.94%)
   * - Ramp, false slips in 10^9
     - 0 (3 natural, 3 corrected), bound 3.0e-09
     - 0 (6 natural, 0 corrected), bound 3.0e-09
   * - Steps, injected
     - 9,901 of 9,902 (99.99%)
     - 9,894 of 9,906 (99.88%)
   * - Steps, false slips in 10^9
     - 0 (6 natural, 6 corrected), bound 3.0e-09
     - 1 (3 natural, 3 corrected), bound 4.7e-09

Both bars hold. The 16QAM ramp leaves 6 natural slips in 10^9 symbols that
no decision corrected, 5 of them over one quadrant, which were not traced
to a level.

Settling
~~~~~~~~

The ``level`` command runs 4x10^7 symbols from the upper edge with 1 dB
steps every 10 ms and a 1 ms fade every 50 ms, across which the level moves
by 3 dB. It reports when the gain code first comes within 0.25 dB of its
final value.

.. list-table::
   :header-rows: 1

   * - Event
     - QPSK, from +1 dB
     - 16QAM, from +0.5 dB
   * - After the reset
     - 512 entries (6.4 us)
     - 96 entries (1.2 us)
   * - After a 1 dB step, mean and worst of 40
     - 5,802 and 9,472 entries (118 us)
     - 7,210 and 12,928 entries (162 us)
   * - After a 3 dB change across a fade, mean and worst of 9
     - 1,220 and 1,280 entries (16 us)
     - 1,355 and 1,600 entries (20 us)
   * - Gain rms about its final value
     - 0.08 to 0.10 dB
     - 0.09 to 0.12 dB

Clear sky
~~~~~~~~~

At 25 and 30 dB (``--es-n0``) at the noisiest points, with 2x10^7 symbols
for the BER, 10^8 symbols without injection and 10,000 injected slips at
the range edges:

.. list-table::
   :header-rows: 1

   * - Variant
     - Es/N0
     - Level
     - BER
     - False slips in 10^8
     - Injected, localized and corrected
   * - QPSK
     - 25 dB
     - -10 dB
     - 0.0000e+00
     - 0 false, 0 decisions
     - 9,902 of 9,902
   * - QPSK
     - 25 dB
     - 0 dB
     - 0.0000e+00
     - 0 false, 0 decisions
     - -
   * - QPSK
     - 25 dB
     - +1 dB
     - 0.0000e+00
     - 0 false, 0 decisions
     - 9,902 of 9,902
   * - QPSK
     - 30 dB
     - -10 dB
     - 0.0000e+00
     - 0 false, 0 decisions
     - 9,902 of 9,902
   * - QPSK
     - 30 dB
     - 0 dB
     - 0.0000e+00
     - 0 false, 0 decisions
     - -
   * - QPSK
     - 30 dB
     - +1 dB
     - 0.0000e+00
     - 0 false, 0 decisions
     - 9,902 of 9,902
   * - 16QAM
     - 25 dB
     - -8 dB
     - 1.0674e-04
     - 0 false, 0 decisions
     - 9,889 of 9,902
   * - 16QAM
     - 25 dB
     - 0 dB
     - 0.0000e+00
     - 0 false, 0 decisions
     - -
   * - 16QAM
     - 25 dB
     - +0.5 dB
     - 0.0000e+00
     - 0 false, 0 decisions
     - 9,893 of 9,904
   * - 16QAM
     - 30 dB
     - -8 dB
     - 1.0570e-04
     - 0 false, 0 decisions
     - 9,889 of 9,902
   * - 16QAM
     - 30 dB
     - 0 dB
     - 0.0000e+00
     - 0 false, 0 decisions
     - -
   * - 16QAM
     - 30 dB
     - +0.5 dB
     - 0.0000e+00
     - 0 false, 0 decisions
     - 9,893 of 9,904

At the 16QAM lower edge (-8 dB) the clear-sky runs lose bits, BER
1.07e-4 at 25 dB and 1.06e-4 at 30 dB, and 6 and 7 of the 10 resets of the
false-slip runs give a natural slip at entries 1,809 to 1,982 that no
decision corrects. Both come from the loop's acquisition after each reset,
while the gain still slews from 0 dB. Every other clear-sky run is free of
errors and decisions. Both slip bars hold.

Link quality readout
~~~~~~~~~~~~~~~~~~~~

The error-vector estimate is calibrated by a table of raw estimates made at
``qpsk-short`` and ``qam16-low`` (seed 1, 64 blocks per row), and checked
on seed 2 from the noisiest point's Es/N0 to 25 dB, at the linewidth of the
table point and at that of the noisiest point. The target is an error
within 0.5 dB of the channel's Es/N0. The register guide asks you to take
the mean of 4 blocks (3.3 ms), and single blocks are given beside it.

.. list-table::
   :header-rows: 1

   * - Variant, linewidth of the sweep
     - Worst error, mean of 4 blocks
     - Worst error, single block
   * - QPSK, qpsk-short
     - 0.03 dB
     - 0.09 dB
   * - QPSK, qpsk-long
     - 0.06 dB (25 dB)
     - 0.11 dB (25 dB)
   * - 16QAM, qam16-low
     - 0.44 dB (25 dB)
     - 0.97 dB low (25 dB), over 0.5 dB from 22 dB
   * - 16QAM, qam16-noisy
     - 0.46 dB (25 dB)
     - 0.64 dB low (25 dB), over 0.5 dB above 24 dB

The mean of 4 blocks meets the target in both variants. Single 16QAM blocks
miss it at high Es/N0, where the level loop's own wander (about 0.1 dB rms)
likely adds error power comparable to the noise. This cause was not
traced. The raw estimates of the tables after the merge are:

.. list-table::
   :header-rows: 1

   * - Channel Es/N0 (dB)
     - 7
     - 10
     - 14
     - 17
     - 20
     - 22
     - 25
   * - QPSK raw estimate (dB)
     - 7.90
     - 10.34
     - 14.11
     - 17.07
     - 19.99
     - 21.93
     - 24.84
   * - 16QAM raw estimate (dB)
     -
     -
     - 14.52
     - 17.10
     - 19.91
     - 21.74
     - 24.29

The averaged offset readout, over 1,000 blocks per run (984 unflagged
snapshots), has these rms errors against the channel offset:

.. list-table::
   :header-rows: 1

   * - Point
     - Seed
     - -10 kHz
     - 0
     - +10 kHz
   * - qpsk-long
     - 1, 2
     - 33.4, 29.3 Hz
     - 33.4, 29.3 Hz
     - 33.4, 29.3 Hz
   * - qam16-noisy
     - 1, 2
     - 90.5, 80.9 Hz
     - 90.3, 80.9 Hz
     - 90.4, 81.0 Hz

Both points meet the target of 200 Hz rms. After a fade of 50 ms at an
offset of +10 kHz the offset is flagged in the block of the return and the
15 blocks after it (READOUT_FLAGS 0x105, then 0x101), and it is clear from
the 16th block after the return, as the specification states. The model of commit
d383cf0 kept the offset flagged until the next core reset, because its
detector reported a newly applied drift term to the readout only on the
revision 1.2 path. The figure above comes from the model of commit b5bca01.

Commands
~~~~~~~~

Three scripts build the model from clean and run every figure of this
section, each printing its progress and failing on a missing or unparsed
result:

.. code-block:: text

   THREADS=4 model/run_detector_stats.sh build/stats13 inject13 false13 seed2 linewidth check12 drops steps wait steps12
   model/stats/level_runs.sh build/level13 4
   python3 flow/readout_runs.py --build build/readout13-model --jobs 4 --out build/readout-tables.md

Typical commands of the runs:

.. code-block:: text

   demod_model stats --variant qam16 --point all --mode inject --slips 10000 --chunks 50 --threads 4 --seed 1 --offset 1.25e-4
   demod_model stats --variant qpsk --point 0 --mode false --symbols 1000000000 --chunks 60 --threads 4 --seed 2 --offset -1.25e-4
   demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --threads 4 --seed 1 --linewidth 9e-6
   demod_model stats --variant qpsk --point 0 --mode false --symbols 1000000000 --chunks 3 --threads 4 --seed 1 --offset 0 --erasures --burst-longest 475 --burst-spacing 1000000 --declare-after 78 --drop-spacing 100000000
   demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --seed 1 --gain-db -8 --offset 1.25e-4 --threads 4
   demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 4 --seed 1 --level-ramp 10 --level-low -8 --level-high 0.5 --threads 4
   demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --seed 1 --gain-db 0.5 --level-step -1 --level-step-period 800000 --threads 4
   demod_model level --variant qam16 --point 3 --symbols 40000000 --gain-db 0.5 --level-step -1 --level-step-period 800000 --fade-every 4000000 --fade-length 80000 --fade-step -3 --tolerance 64 --threads 4
   demod_model readout --variant qam16 --point 3 --offset 1.25e-4 --blocks 1000 --seed 1 --quiet
