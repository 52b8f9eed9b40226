# Slip statistics of the release 1.2 detector

These runs measure the release 1.2 slip detector (drift term, restart only at
a declared loss) at every operating point with residual offsets of -10 kHz, 0
and +10 kHz, with erasure runs up to the longest undeclared run, at a rate
of bursts and drops nearer a real radio, and across fades of 1 ms to 1 s. They
also step the offset outwards until each bar is missed. The bars are those of
the requirements: at least 99% of 10,000 injected slips localized within 32
symbols and corrected, and at most one false slip in 10^8 symbols.

The detector meets both bars at every point and offset, with and without
erasure runs of up to 475 entries. The first erasure runs missed the injected
bar at every QPSK point, because the QPSK estimate was not held across long
bursts and the bursts caused natural slips. The release 1.2 model now holds
it, and the QPSK erasure runs were repeated. Two weaknesses of the drift term
itself were found, the false-slip count of the model was found to hide
uncorrected natural slips, and the injected bar is first missed at an offset
of 100 kHz. Each is described below with its figures.

## Inputs

| Input | Value |
|---|---|
| Model | the release 1.2 model (commit ffb0c56, with the QPSK estimate hold of commit e1c2b5e in `model5`), `--revision 1.2` (the default), built with `make -C model BUILD=build/stats12/model2`, later `model3` and `model4`, which differ only in the command-line changes below, and `model5`, which adds the QPSK estimate hold (erasure section) and was used for every QPSK erasure run, the fades and the real-radio runs. QPSK 0 without erasures gave the same figures with `model5` as with `model2`. |
| Offsets | `--offset -1.25e-4`, `0`, `1.25e-4` cycles per symbol (-10 kHz, 0, +10 kHz at 80 MBd); 400 Hz is the operating points' own 5e-6 |
| Injected runs | 10,000 slips, 50 chunks, seed 1, as in the earlier records |
| False-slip runs | 10^9 symbols, 60 chunks, seed 1 |
| Declaration | `--declare-after 78`: `up = 0` from entry 79 of a drop, the latest entry that the specification gives (section Carrier loss and return) |
| Erasure runs | bursts of 1 to 475 entries (`--burst-longest 475`, L_U of the specification), starts 4,000 entries apart on average, drops of 2,400 to 3,000 entries |
| Threads | 3 |

The model option `--declare-after` counts the entries of a drop that still
carry `up = 1`, and the model prints "declared from their entry 79" for 78.

Three small changes were made to `model/cli/demod_model.cpp` for these runs.
None of them changes a decision or a count that the tool printed before.

| Change | Why |
|---|---|
| Injected runs also print the range of k0 - k0_true of the localized slips alone | the range printed before clips every miss to -32 or +32, so it hid the spread of the slips that count |
| Injected runs take `--slips-per-drop N` (default 4, 0 for none) | the real-radio runs need far fewer drops than one after every fourth slip |
| False-slip runs print the entries that lie within W of a natural slip or a shorter excursion, and the bound over the other exposed entries | a decision there is never counted as false, so the false count alone can look clean while the estimator slips (below) |

## Injected slips without erasures

Each cell gives the slips localized and corrected, of those judged, and the
range of k0 - k0_true of the localized slips. Release 1.1 was run with
`--revision 1.1` beside it.

| Point | 1.2, -10 kHz | 1.2, 0 | 1.2, +10 kHz | 1.2, 400 Hz | 1.1, 0 | 1.1, 400 Hz |
|---|---|---|---|---|---|---|
| QPSK 0 | 9,943 of 9,950 (99.93%), -20 to +11 | 9,945 of 9,950 (99.95%), -20 to +9 | 9,946 of 9,950 (99.96%), -20 to +11 | 9,941 of 9,950 (99.91%), -20 to +10 | 100.00%, -7 to +9 | 100.00%, -7 to +8 |
| QPSK 1 | 9,939 of 9,950 (99.89%), -21 to +10 | 9,945 of 9,950 (99.95%), -21 to +10 | 9,945 of 9,950 (99.95%), -21 to +10 | 9,947 of 9,950 (99.97%), -21 to +10 | 100.00%, -5 to +5 | 100.00%, -6 to +5 |
| QPSK 2 | 9,944 of 9,949 (99.95%), -23 to +6 | 9,946 of 9,949 (99.97%), -23 to +6 | 9,946 of 9,949 (99.97%), -23 to +6 | 9,945 of 9,949 (99.96%), -23 to +6 | 100.00%, -3 to +4 | 100.00%, -4 to +3 |
| 16QAM 0 | 9,947 of 9,950 (99.97%), -23 to +8 | 9,943 of 9,950 (99.93%), -23 to +8 | 9,947 of 9,950 (99.97%), -23 to +8 | 9,946 of 9,950 (99.96%), -23 to +8 | 100.00%, -4 to +6 | 100.00%, -4 to +6 |
| 16QAM 1 | 9,944 of 9,950 (99.94%), -17 to +9 | 9,944 of 9,950 (99.94%), -17 to +9 | 9,946 of 9,950 (99.96%), -17 to +9 | 9,945 of 9,950 (99.95%), -17 to +9 | 100.00%, -3 to +3 | 100.00%, -3 to +3 |
| 16QAM 2 | 9,949 of 9,950 (99.99%), -3 to +5 | 9,949 of 9,950 (99.99%), -3 to +5 | 9,949 of 9,950 (99.99%), -3 to +5 | 9,949 of 9,950 (99.99%), -3 to +5 | 100.00%, -2 to +2 | 100.00%, -2 to +2 |
| 16QAM 3 | 9,920 of 9,948 (99.72%), -13 to +14 | 9,919 of 9,948 (99.71%), -13 to +13 | 9,921 of 9,948 (99.73%), -13 to +12 | 9,921 of 9,948 (99.73%), -13 to +13 | 99.90%, -10 to +13 | 99.86%, -10 to +13 |

The slips not judged are those in the blind zone after reset (the
specification, section Drift term): the first slip of every chunk lies at
2W to 2.5W, before the first drift term, and at 16QAM 3 and QPSK 2 one or two
more. There are 50 to 52 per point, and 0 to 2 of them got a decision within
32 entries. Counted as misses, they put every point 0.5% lower (16QAM 3 at
99.19 to 99.21% of 10,000), which still meets the bar. The other misses were
all "k0 off by more than 32" except at 16QAM 3, where 12 (10 at 400 Hz) had
no decision at all, as in release 1.1:

```
RESULT inject variant=qpsk point=1 slips=9950 localized=9939 (99.8894%) corrected=9939 (99.8894%)
  missed 0, wrong sign 0, k0 off by more than 32 11, extra decisions 6, outputs differing 0
  before the first drift term after reset (blind zone), judged apart: 50 slips, 0 with a decision within 32; slips decided at a declaration 0, 0 of them within 32
  k0 - k0_true of the localized slips: range -21 to 10
RESULT inject variant=qam16 point=3 slips=9948 localized=9920 (99.7185%) corrected=9920 (99.7185%)
  missed 12, wrong sign 0, k0 off by more than 32 16, extra decisions 8, outputs differing 0
```

## False slips without erasures

| Point, offset | Decisions | Natural slips, localized and corrected | False slips | Upper bound (95%) |
|---|---|---|---|---|
| QPSK 0, -10 kHz | 5 | 5, 5 | 0 | 3.0e-9 |
| QPSK 0, 0 | 5 | 5, 5 | 0 | 3.0e-9 |
| QPSK 0, +10 kHz | 4 | 4, 3 (one of -3 quadrants) | 0 | 3.0e-9 |
| 16QAM 3, -10 kHz | 1 | 1, 1 | 0 | 3.0e-9 |
| 16QAM 3, 0 | 3 | 2, 2 | 1 | 4.7e-9 |
| 16QAM 3, +10 kHz | 3 | 2, 2 | 1 | 4.7e-9 |

Each run took 100 to 127 s. The natural slip of -3 quadrants at QPSK 0,
+10 kHz (chunk seed 1001019, entry 6,684,360) is a move of the unwrapped
estimate by three quadrants within 12 entries, while the fourth-power sum
was near zero. The detector decided one quadrant of it, as it can. The
single false slip at 16QAM 3 is the same decision at 0 and +10 kHz (k0
4,183,729 and 4,183,727, chunk seed 1531083), a phase-noise excursion.

## Why release 1.2 localizes fewer slips than release 1.1

Release 1.1 localizes and corrects every injected slip at the first six
points, and release 1.2 misses 1 to 11 at each, all placed more than 32
entries early, with localized spreads of -17 to -23 entries against -2 to -7.
A replay of single chunks with the model library (a program in
`build/stats12/diag`, not in the repository) showed two causes, both in the drift term.

The first is a drift term that changes while a candidate is armed. P takes a
new value at the entry with `k mod N = 16`, and D' steps by the change. When
the candidate has just armed and D' lies less than the step above the
threshold, the state machine decides at that entry with best_c near the
arming point, about N before the peak. The correction of that decision then
arms the other sign, which is decided a few entries later, and the slip is
finally decided correctly: three decisions, two of them wrong. At QPSK 0
(chunk 2, slip at 517,148) the first decision came at entry 518,160, a
drift update, where P fell from 139,683 to 116,666 (11 units of D'/N). A step just before the peak instead places best_c early by up to the
step divided by the slope of D'/N (2 units per entry in QPSK, 4 in 16QAM).

The second is a slip that is never decided. Its quadrant enters the block
sums and then the history, and P is off by Q*N divided by the history length
until the block leaves the ring, 64 blocks later. The blind-zone slip at the
start of every chunk does this: at QPSK 2, chunk 25, P/N was 496, 255, 116 and
54 units after 8, 16, 32 and 64 blocks, where the channel gives about 0, so
each update stepped D' by up to 250 units and the slips of the next 130,000
entries were exposed. The same happens after a declared loss for a slip in
the first N entries after the return, and for any missed slip.

Replaying the 50 chunks without the blind-zone slip (all other slips the
same) removed only part of the misses:

| Point, offset | Misses in the replay, with the blind-zone slip | Without it |
|---|---|---|
| QPSK 0, 0 | 5 | 3 |
| 16QAM 0, 0 | 6 | 3 |
| 16QAM 3, -10 kHz | 27 | 22 |

Both bars hold, so this record does not change the detector. A fix belongs
in the specification: apply a new drift term only in IDLE, and leave out of
the history a block sum that differs from P by more than a fraction of
Q*N.

## Erasure runs of 1 to 475 entries and drops

Bursts of 1 to 475 entries (a mean of 238, so about 6% of all entries) start
4,000 entries apart on average, and the carrier drops after every fourth
injected slip as before, declared at entry 79. None of the bursts restarts
the detector in release 1.2.

The first runs used the release 1.2 model as committed, which held only the
16QAM estimate across short windows. The QPSK points then missed the
injected-slip bar, and the reference runs showed why: the bursts caused
4,486 natural slips at QPSK 0 in 1.6x10^8 entries, where there were none
without erasures. Two runs at QPSK 0, 0 Hz separated estimator and detector:
with `--hold-below 32` (the 16QAM hold applied to QPSK) 9,896 of 9,950
(99.46%) and no natural slip, and with `--detector-input channel` 9,899 of
9,950 (99.49%). Shorter bursts left fewer slips (94.42% with bursts of 1 to
80 entries, 87.47% with 1 to 150). The model of release 1.2 now holds the
QPSK estimate below 32 symbols of the window too, and the QPSK runs were
repeated with it (`build/stats12/model5`, 34 unit tests passed). Runs without
erasures do not change with the hold: QPSK 0 at 0 Hz gave 9,945 of 9,950 and
-20 to +9 again.

| Point | -10 kHz | 0 | +10 kHz | 0, without the QPSK hold |
|---|---|---|---|---|
| QPSK 0 | 9,893 of 9,950 (99.43%) | 9,896 of 9,950 (99.46%) | 9,899 of 9,950 (99.49%) | 8,165 (82.06%), fails |
| QPSK 1 | 9,910 of 9,950 (99.60%) | 9,912 of 9,950 (99.62%) | 9,910 of 9,950 (99.60%) | 9,614 (96.62%), fails |
| QPSK 2 | 9,928 of 9,949 (99.79%) | 9,932 of 9,949 (99.83%) | 9,925 of 9,949 (99.76%) | 9,915 (99.66%) |
| 16QAM 0 | 9,948 of 9,950 (99.98%) | 9,948 of 9,950 (99.98%) | 9,949 of 9,950 (99.99%) | |
| 16QAM 1 | 9,948 of 9,950 (99.98%) | 9,948 of 9,950 (99.98%) | 9,948 of 9,950 (99.98%) | |
| 16QAM 2 | 9,949 of 9,950 (99.99%) | 9,949 of 9,950 (99.99%) | 9,949 of 9,950 (99.99%) | |
| 16QAM 3 | 9,918 of 9,948 (99.70%) | 9,925 of 9,948 (99.77%) | 9,917 of 9,948 (99.69%) | |

Without the hold QPSK gave 78.92%, 94.00% and 98.74% at -10 kHz and 78.37%,
93.72% and 98.84% at +10 kHz. With it every point meets the bar, QPSK 0 by
less than half a percent. The QPSK misses are slips placed more than 32
entries away (49 to 57 at QPSK 0, against 5 without erasures), not traced one
by one. Counting the 50 blind-zone slips as missed puts QPSK 0 at 98.93 to
98.99% of 10,000. The localized spread reaches -32 and +32 in QPSK and -23 to
+31 in 16QAM (bursts are kept off the ramps only). No injected slip was
decided at a declaration with the hold, against 182, 39 and 0 at the three
QPSK points at 0 Hz without it.

```
RESULT inject variant=qpsk point=0 slips=9950 localized=9896 (99.4573%) corrected=9896 (99.4573%)
  missed 0, wrong sign 0, k0 off by more than 32 54, extra decisions 32, outputs differing 0
  erasure bursts 38526 (9074775 entries), drops 2500 (6735895 entries)
```

False slips in 10^9 symbols with the same erasures, with 3,780 drops in each
run. The last three rows are QPSK without the hold.

| Point, offset | Decisions | Natural slips | Localized and corrected | Over one quadrant | Shorter excursions | False slips | Bound |
|---|---|---|---|---|---|---|---|
| QPSK 0, -10 kHz | 66 | 66 | 64 | 0 | 20 | 0 | 3.1e-9 |
| QPSK 0, 0 | 12 | 12 | 11 | 0 | 13 | 0 | 3.1e-9 |
| QPSK 0, +10 kHz | 88 | 88 | 76 | 0 | 19 | 0 | 3.1e-9 |
| 16QAM 3, -10 kHz | 160 | 214 | 121 | 0 | 323 | 3 | 7.9e-9 |
| 16QAM 3, 0 | 14 | 17 | 10 | 1 | 45 | 1 | 4.8e-9 |
| 16QAM 3, +10 kHz | 259 | 334 | 219 | 0 | 320 | 1 | 4.8e-9 |
| QPSK 0, -10 kHz, no hold | 37,036 | 36,711 | 27,826 | 1,311 | 26,599 | 0 | 3.1e-9 |
| QPSK 0, 0, no hold | 31,059 | 30,421 | 25,034 | 804 | 22,818 | 4 | 9.4e-9 |
| QPSK 0, +10 kHz, no hold | 37,396 | 36,997 | 27,958 | 1,246 | 26,742 | 1 | 4.9e-9 |

No decision at a declaration was false, and no false slip had its k0 within
2W after a return. With the hold, at most 0.08% of the QPSK symbols lie
within W of a natural slip or an excursion, where a decision is not judged.

Without the hold the false-slip bar still held, but only because a decision
within W of a natural slip or an excursion is never counted as false. QPSK 0
then had 30,000 to 37,000 natural slips in 10^9 symbols, 5,400 to 9,000 of
them not corrected, so the false-slip count alone looked clean while the
output carried hundreds of uncorrected slips per 10^8 symbols. At 0 Hz 31.3%
of the symbols lay within W of a natural slip or an excursion (the run
repeated with `model4`), and the bound over the rest, 1.4e-8, does not show
the bar met. The count is now printed with the share of entries it leaves
out.

In 16QAM the 10 kHz offsets raise the natural slips from 17 to 214 and 334,
and 93 and 115 of those are not corrected, about 10 in 10^8 symbols, ten
times the rate that the bar allows for false slips. The held phase of a
475-entry burst lags the channel by 974 units (21.4 degrees) at 10 kHz,
about half of the half quadrant that the unwrap resolves, where the
architecture expected 4.5 degrees over an undeclared run, which is about 100
entries. The 40 natural slips that each 16QAM
run lists all moved against the offset (-1 at +10 kHz, +1 at -10 kHz), as a
lagging held phase predicts. QPSK at +10 kHz leaves 12 of 88 uncorrected.
This is a weakness of the long undeclared runs, not of the
drift term, and it meets the bars as they are counted.

## Offset margin

The offset was stepped outwards in both signs at the two noisiest points,
with 10,000 injected slips and 10^8 symbols without injection at each step
(`--offset` from 2.5e-4 to 2e-3). Each cell gives +offset / -offset. The
last columns count the natural slips in 10^8 symbols and those of them that
were not localized and corrected.

| Offset | QPSK 0 injected | False, natural, uncorrected | 16QAM 3 injected | False, natural, uncorrected |
|---|---|---|---|---|
| 10 kHz (10^9, above) | 99.96 / 99.93% | 0, 0.4, 0.1 / 0, 0.5, 0 | 99.73 / 99.72% | 0.1, 0.2, 0 / 0, 0.1, 0 |
| 20 kHz | 99.97 / 99.93% | 0, 3, 0 / 0, 1, 0 | 99.76 / 99.79% | 0, 1, 0 / 0, 0, 0 |
| 40 kHz | 99.91 / 99.97% | 0, 1, 0 / 0, 1, 0 | 99.68 / 99.76% | 0, 1, 0 / 0, 1, 0 |
| 80 kHz | 99.80 / 99.82% | 0, 45, 1 / 0, 34, 0 | 99.41 / 99.58% | 0, 81, 5 / 0, 76, 5 |
| 90 kHz | 99.58 / 99.58% | 0, 70, 1 / 0, 70, 0 | 99.24 / 99.37% | 0, 188, 6 / 0, 162, 2 |
| 100 kHz | 98.88 / 98.96%, fails | 0, 146, 3 / 0, 174, 3 | 98.53 / 98.76%, fails | 0, 407, 16 / 0, 365, 12 |
| 120 kHz | 93.71 / 94.24% | 0, 779, 46 / 0, 773, 36 | 94.32 / 94.20% | 0, 1,681, 111 / 0, 1,365, 68 |
| 140 kHz | 67.97 / 67.48% | 0, 3,215, 561 / 0, 3,292, 592 | 71.67 / 77.13% | 0, 5,852, 1,161 / 0, 5,011, 773 |
| 160 kHz | 15.97 / 16.21% | 17, 10,276, 5,391 / 4, 10,505, 5,573, fails | 20.21 / 27.55% | 1, 18,650, 9,473 / 0, 15,953, 7,085 |

The injected bar is first missed at 100 kHz at both points and in both
signs, ten times the design target. The false-slip count first misses the bar
at 160 kHz in QPSK and not at all in 16QAM up to 160 kHz, but that count means
little there: from 80 kHz on the estimator slips, and decisions near its
slips are not counted as false. At 160 kHz, 68% (QPSK 0) and 66% (16QAM 3) of
the symbols lie within W of a natural slip or an excursion, so the count
covers only a third of the run (bounds over the rest 8.0e-7 and 1.4e-7).
Taking an uncorrected natural slip as an error of the same weight as a false
slip, 16QAM 3 first exceeds one in 10^8 at 80 kHz (5 in 10^8) and QPSK 0 at
100 kHz (3 in 10^8). With 10^8 symbols a
step with no false slip only bounds the rate at 3e-8, so these runs show
where the bar is missed, not that it is met.

The estimator limits. With `--detector-input channel`, the same runs gave
9,947 of 9,950 (QPSK 0) and 9,926 of 9,948 (16QAM 3) at 100 kHz, -100 kHz
and 120 kHz alike, no fewer than the estimate gives at 10 kHz, so the drift
term removes the offset from the detector completely and the misses come
from natural slips of the estimate. As the architecture expected, the
estimator limits before the detector, and it holds the carrier to 90 kHz.

At 80 kHz the other five points were run too (10,000 injected slips each).
They localized and corrected 99.77% (16QAM 0, +80 kHz) or more, so no point
misses the injected bar before the noisiest ones. Their false-slip runs were
not repeated at the margin.

## Fades

Fades of 1 ms, 10 ms, 100 ms and 1 s (`--drop-length` 80,000, 800,000,
8,000,000 and 80,000,000 entries, declared at entry 79, a random quadrant at
the return) were run at 400 Hz and at both 10 kHz offsets, at QPSK 0, QPSK 2,
16QAM 2 and 16QAM 3, with bursts of 1 to 475 entries one in 10^6 entries.
Each run of one length gave 147, 27, 6 and 3 fades (`--drop-spacing` 400,000,
2,000,000, 12,000,000 and 110,000,000 with 6x10^7, 6x10^7, 1.2x10^8 and
5.1x10^8 symbols in 3 chunks), 2,196 fades in the 48 runs.

No run gave a false slip, and no decision was made at a declaration. The
only decisions were at natural slips, all localized and corrected: 3, 1 and 2
at QPSK 0 (400 Hz, -10 kHz, +10 kHz) and 2 at 16QAM 3, +10 kHz. The held drift
term carries the detector through fades of up to 1 s at either 10 kHz
offset, as the design review required (finding RR-1).

```
RESULT false variant=qpsk point=0 symbols=510000000 exposed=269975571 decisions=1 natural=1 false=0 bound95=1.11e-08 overflow=0
  decisions at a declaration 0 (false 0), false slips with k0 within 2W after a return 0
```

## A rate nearer a real radio

Bursts of 1 to 475 entries one in 10^6 entries and a drop in 10^8
(`--burst-spacing 1000000 --drop-spacing 100000000`), at 0 Hz. The injected
runs left the drops out (`--slips-per-drop 0`, about 1.6 drops would fall in
a QPSK run), and the 10^9-symbol runs used 3 chunks, which gave 6 drops each,
because the model places drops within each chunk and only where a whole
spacing still fits. Each 10^9-symbol run had 964 to 1,045 bursts.

| Point | Injected slips localized and corrected | Natural slips in 10^9, localized and corrected | False slips in 10^9 | Bound |
|---|---|---|---|---|
| QPSK 0 | 9,945 of 9,950 (99.95%) | 5, 4 (one of -2 quadrants) | 0 | 3.0e-9 |
| QPSK 1 | 9,945 of 9,950 (99.95%) | 0 | 0 | 3.0e-9 |
| QPSK 2 | 9,946 of 9,949 (99.97%) | 0 | 0 | 3.0e-9 |
| 16QAM 0 | 9,943 of 9,950 (99.93%) | 1, 1 | 0 | 3.0e-9 |
| 16QAM 1 | 9,944 of 9,950 (99.94%) | 0 | 0 | 3.0e-9 |
| 16QAM 2 | 9,949 of 9,950 (99.99%) | 0 | 0 | 3.0e-9 |
| 16QAM 3 | 9,919 of 9,948 (99.71%) | 1, 1 | 0 | 3.0e-9 |

The injected figures equal those without erasures at 0 Hz at every point, so
at this rate the bursts change nothing that the statistics can see.

At the stress rate (bursts 4,000 entries apart, 3,780 drops, 0 Hz), the
five points other than the noisiest gave no false slip in 10^9 symbols
(bounds 3.05e-9 and 3.07e-9). 16QAM 0 had 5 natural slips, 4 localized and
corrected and one placed 400 entries late. Each point also had 0 to 3
natural slips in the first N entries after a return, which are listed apart
and never decided.

## Commands

```
demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset -1.25e-4
demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 0 --revision 1.1
demod_model stats --variant qpsk --point 0 --mode false --symbols 1000000000 --chunks 60 --threads 3 --seed 1 --offset 1.25e-4
demod_model stats --variant qpsk --point 0 --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 1.25e-3
demod_model stats --variant qpsk --point 0 --mode false --symbols 100000000 --chunks 6 --threads 3 --seed 1 --offset 1.25e-3
demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 1.25e-3 --detector-input channel
demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 0 --erasures --burst-longest 475 --declare-after 78
demod_model stats --variant qpsk --point 0 --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 0 --erasures --burst-longest 475 --declare-after 78 --hold-below 32
demod_model stats --variant qpsk --point 0 --mode false --symbols 1000000000 --chunks 60 --threads 3 --seed 1 --offset 0 --erasures --burst-longest 475 --declare-after 78
demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 0 --erasures --burst-longest 475 --burst-spacing 1000000 --declare-after 78 --slips-per-drop 0
demod_model stats --variant qpsk --point 0 --mode false --symbols 1000000000 --chunks 3 --threads 3 --seed 1 --offset 0 --erasures --burst-longest 475 --burst-spacing 1000000 --drop-spacing 100000000 --declare-after 78
demod_model stats --variant qpsk --point 0 --mode false --symbols 510000000 --chunks 3 --threads 3 --seed 1 --offset 1.25e-4 --erasures --burst-longest 475 --burst-spacing 1000000 --declare-after 78 --drop-length 80000000 --drop-spacing 110000000
```

The other runs change only the variant, point, offset and the fade length.
Injected runs took about 30 s a point and 10^9-symbol runs 100 to 130 s on
three threads, on a shared machine. The logs are in `build/stats12/logs`.
`build/stats12/tables.py` reads them and fails on a log without a result
line, with fewer finished runs than results, with an error line, without the
natural-slip line, or with counts that do not add up; each of these was
planted once in a copy of a log (`build/stats12/planted`) and made it fail.

## Open points

| Item | Figure | Cause, or what would fix it |
|---|---|---|
| Drift update while a candidate is armed | 1 to 11 injected slips per point placed more than 32 entries early, none in release 1.1; localized spread -17 to -23 on the early side | P takes effect at `k mod N = 16` in any state; holding a new P until IDLE would remove it |
| Undecided slip in the drift history | P biased by Q*N/count for 64 blocks; 2, 3 and 5 of the misses at the three points replayed come from the blind-zone slip of each chunk | a slip in the blind zone or missed anywhere; leaving a block sum far from P out of the history would remove it |
| Natural slips at 10 kHz with 475-entry bursts | 16QAM 3: 93 and 115 uncorrected in 10^9 symbols; QPSK 0: 2 and 12 | the held phase lags the channel by 974 units over an undeclared run at 10 kHz |
| False-slip count and natural slips | a decision within W of a natural slip or an excursion is never false; without the QPSK hold 30,000 to 37,000 natural slips left a clean count | the count is now printed with the entries it leaves out; uncorrected natural slips are given beside it in every table |
| Offset margin | injected bar first missed at 100 kHz (98.53 to 98.96%), uncorrected natural slips above one in 10^8 from 80 kHz (16QAM 3) | estimator; the detector fed the channel phase is unaffected |
| Blind zone after reset | 50 to 52 slips per point listed apart; counted as misses, QPSK 0 with erasures falls to 98.93 to 98.99% of 10,000 | the first slip of each chunk lies before the first drift term by construction of the harness |

Not run: false-slip runs at the margin for the five points other than the
noisiest, offsets between 90 and 100 kHz, 10^9-symbol false runs at the margin
(10^8 per step only bounds the rate at 3e-8), and a trace of the QPSK misses
with erasures (49 to 57 at QPSK 0). The drift-update and history findings
were traced on a few chunks with a replay program kept in the build folder,
not in the repository.
