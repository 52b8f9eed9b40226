# Release 1.1 statistics at a residual offset and long erasure runs

These runs measure release 1.1 outside its operating points, with residual
carrier offsets of up to 10 kHz and erasure runs up to the longest one in
which the carrier stays up. They are the baseline for the offset-compensated
detector and the restart rule of the next release. Release 1.1 misses both
bars well inside that envelope. The detector, not the estimator, limits at
every offset, and the restart at the 64th erasure limits with long erasure
runs.

## Inputs

| Input | Value |
|---|---|
| Model | release 1.1 (`--revision 1.1`, the default) at commit b3021d6, built with `make -C model BUILD=build/model` |
| Points, sizes, channel, injected slips | as in the QPSK, 16QAM and `qam16-noisy` records. `--offset` replaces each point's 5.0e-6 cycles per symbol. |
| Offsets | 0, +-1, +-2, +-3 (QPSK), +-4, +-6 and +-8 (16QAM), +-10 kHz. 1 kHz is 1.25e-5 cycles per symbol at 80 MBd. |
| Erasure runs | bursts of 1 to 475 entries (uniform), starts a mean of 4,000 entries apart, and the drops of the erasure record (2,400 to 3,000 entries, after every fourth injected slip, or every 262,144 entries plus jitter in the false-slip runs), at the points' own offset |
| Longest erasure run with the carrier up | 475 entries, taken as given for these runs. A clock stop alone gives at most 78. |
| Seed | 1 for every run |

Commands, run with `build/model/demod_model` on two threads:

```
demod_model stats --variant qpsk --point 0 --mode false --symbols 100000000 --chunks 60 --threads 2 --seed 1 --offset F
demod_model stats --variant qam16 --point 3 --mode false --symbols 100000000 --chunks 60 --threads 2 --seed 1 --offset F
demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 2 --seed 1 --offset F
demod_model stats --variant qam16 --point all --mode inject --slips 10000 --chunks 50 --threads 2 --seed 1 --offset F
demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --threads 2 --seed 1 --offset F
demod_model stats --variant qpsk --point 0 --mode false --symbols 1000000000 --chunks 60 --threads 2 --seed 1 --offset F
demod_model stats --variant qpsk|qam16 --point all --mode inject --slips 10000 --chunks 50 --threads 2 --seed 1 --erasures --burst-longest 475
demod_model stats --variant qpsk --point 0 --mode false --symbols 100000000 --chunks 60 --threads 2 --seed 1 --erasures --burst-longest 475
demod_model stats --variant qam16 --point 3 --mode false --symbols 100000000 --chunks 60 --threads 2 --seed 1 --erasures --burst-longest 475
demod_model stats --variant qpsk|qam16 --point 0|3 --mode false --symbols 100000000 --chunks 60 --threads 2 --seed 1 --offset 5e-5 --detector-input channel
```

The runs of 10^9 symbols with an offset were made only at the offsets where
10^8 symbols could not decide the false-slip bar. A run of 10^8 symbols
takes 14 to 19 s, and an injected run about 25 s (16QAM) or 38 s (QPSK) per
point. The logs stayed in the build folder. The tables were collected
from their result lines by a script that fails on a missing log, a
non-zero exit, an offset line that differs from the one asked for or a
result line that it cannot parse. It was seen to fail on copies of three
logs with one of each planted.

## Offsets

A constant offset f adds 16,384 x f x N units to the mean step D/N that the
detector tests, 419 units per kHz in QPSK (N = 2,048) and 210 units per kHz
in 16QAM (N = 1,024), against thresholds of 2,048 and 2,560 units.

### False slips at the noisiest points

| Offset (kHz) | QPSK 0, offset term | False in 10^8 | 16QAM 3, offset term | False in 10^8 |
|---:|---:|---|---:|---|
| 0 | 0 | 0 | 0 | 0 |
| +1 | 419 | 0 | 210 | 0 |
| -1 | 419 | 0 (one decision, at a natural slip) | 210 | 0 |
| +2 | 839 | 0 (two decisions, at natural slips) | 419 | 1 |
| -2 | 839 | 0 | 419 | 2 |
| +3 | 1,258 | 98 | | not run |
| -3 | 1,258 | 100 | | not run |
| +4 | 1,678 | 5,023 | 839 | 48 |
| -4 | 1,678 | 5,041 | 839 | 47 |
| +6 | | not run | 1,258 | 731 |
| -6 | | not run | 1,258 | 728 |
| +8 | | not run | 1,678 | 4,915 |
| -8 | | not run | 1,678 | 4,993 |
| +10 | 4,194 | 0, no decision at all | 2,097 | 16,381 |
| -10 | 4,194 | 0, no decision at all | 2,097 | 16,813 |

Every false slip that the logs list (up to 40 per run) has the sign of
the offset. The 95% bound of a run of 10^8 symbols without a false slip is
3.0x10^-8 per symbol, so such a run cannot show the bar of 10^-8 by itself. The runs of 10^9 symbols:

| Run | Decisions | False | 95% bound | Run time |
|---|---|---|---|---|
| 16QAM 3, +1 kHz | 2, one at a natural slip | 1 | 4.74x10^-9 | 185 s |
| 16QAM 3, -1 kHz | 2, both at natural slips | 0 | 3.00x10^-9 | 188 s |
| 16QAM 3, +2 kHz | 17, three at natural slips | 14 | 2.19x10^-8 | 197 s |
| 16QAM 3, -2 kHz | 16, one at a natural slip | 15 | 2.31x10^-8 | 191 s |
| QPSK 0, +2 kHz | 5, four at natural slips | 1 | 4.75x10^-9 | 148 s |
| QPSK 0, -2 kHz | 9, six at natural slips | 3 | 7.76x10^-9 | 153 s |

```
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=2 natural=1 false=1 bound95=4.74e-09 overflow=0
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=17 natural=3 false=14 bound95=2.19e-08 overflow=0
RESULT false variant=qpsk point=0 symbols=1000000000 exposed=999752440 decisions=9 natural=6 false=3 bound95=7.76e-09 overflow=0
```

(16QAM at +1 and +2 kHz, QPSK at -2 kHz.) Every natural slip of these
runs was localized and corrected.

```
RESULT false variant=qpsk point=0 symbols=100000000 exposed=99752440 decisions=5023 natural=0 false=5023 bound95=7.47e-06 overflow=0
RESULT false variant=qam16 point=3 symbols=100000000 exposed=99875320 decisions=48 natural=0 false=48 bound95=6.11e-07 overflow=0
RESULT false variant=qpsk point=0 symbols=100000000 exposed=99752440 decisions=0 natural=0 false=0 bound95=3.00e-08 overflow=0
RESULT false variant=qam16 point=3 symbols=100000000 exposed=99875320 decisions=16381 natural=0 false=16381 bound95=7.46e-06 overflow=0
```

(+4 kHz for both images, then +10 kHz.)

The architecture (section Input envelope (release 1.2)) quotes 5,020 and
38 false slips at 4 kHz for the same seed and length. The run behind those
figures is not recorded, and the chunk count changes the channel seeds, so
the differences of 3 and 10 false slips are not explained here.

### Injected slips localized and corrected

10,000 slips per point and offset.

| Offset (kHz) | QPSK 0 | QPSK 1 | QPSK 2 | 16QAM 0 | 16QAM 1 | 16QAM 2 | 16QAM 3 |
|---:|---|---|---|---|---|---|---|
| 0 | 100.00% | 100.00% | 100.00% | 100.00% | 100.00% | 100.00% | 99.90% |
| +1 | 100.00% | 100.00% | 100.00% | 100.00% | 100.00% | 100.00% | 99.77% |
| -1 | 100.00% | 100.00% | 100.00% | 100.00% | 100.00% | 100.00% | 99.80% |
| +2 | 100.00% | 100.00% | 100.00% | 100.00% | 100.00% | 100.00% | 99.40% |
| -2 | 100.00% | 100.00% | 100.00% | 100.00% | 100.00% | 100.00% | 99.58% |
| +3 | 99.55% | 100.00% | 100.00% | | | | |
| -3 | 99.61% | 99.99% | 100.00% | | | | |
| +4 | 76.47% | 93.14% | 99.87% | 99.99% | 100.00% | 100.00% | 95.97% |
| -4 | 76.81% | 94.06% | 99.90% | 100.00% | 100.00% | 100.00% | 95.81% |
| +6 | | | | 96.70% | 99.25% | 99.95% | 84.63% |
| -6 | | | | 96.57% | 99.26% | 100.00% | 84.04% |
| +8 | | | | 58.34% | 54.32% | 51.40% | 62.05% |
| -8 | | | | 59.72% | 56.02% | 50.82% | 61.61% |
| +10 | 0.00% | 0.00% | 0.00% | 48.20% | 48.99% | 50.13% | 32.48% |
| -10 | 0.00% | 0.00% | 0.00% | 49.86% | 50.98% | 49.87% | 32.09% |

```
RESULT inject variant=qpsk point=0 slips=10000 localized=7647 (76.4700%) corrected=7647 (76.4700%)
  missed 289, wrong sign 323, k0 off by more than 32 8, extra decisions 534, outputs differing 1463
RESULT inject variant=qam16 point=3 slips=10000 localized=9597 (95.9700%) corrected=9597 (95.9700%)
  missed 398, wrong sign 1, k0 off by more than 32 0, extra decisions 1, outputs differing 4
RESULT inject variant=qpsk point=0 slips=10000 localized=0 (0.0000%) corrected=0 (0.0000%)
  missed 5281, wrong sign 2264, k0 off by more than 32 2454, extra decisions 254, outputs differing 1
RESULT inject variant=qam16 point=2 slips=10000 localized=5013 (50.1300%) corrected=5013 (50.1300%)
  missed 4987, wrong sign 0, k0 off by more than 32 0, extra decisions 0, outputs differing 0
```

(+4 kHz at QPSK 0 and 16QAM 3, +10 kHz at QPSK 0 and 16QAM 2.)

### What limits

The offset term takes the place of phase noise in D. At `qam16-noisy` the
Wiener wander of D/N has a standard deviation of about 483 units, so the
2,560-unit threshold stands 5.3 deviations out at zero offset, 4.4 at 2 kHz and 3.6 at
4 kHz, and the false slips rise from none to 47 in 10^8 between 0 and 4 kHz.
At `qpsk-long` the wander is about 241 units and the threshold is 2,048, so
the false slips stay at zero to 2 kHz (5.0 deviations) and then jump to
about 100 at 3 kHz (3.3) and 5,000 at 4 kHz (1.5).

A slip against the offset lowers the peak of |D|/N from 4,096 units to
4,096 less the offset term, which is what loses the injected slips at
`qam16-noisy` (10 at zero offset, 42 and 59 at 2 kHz, about 400 at 4 kHz,
almost all of them misses). At `qpsk-long` and `qpsk-medium` the losses
at 4 kHz come from the false arming, which yields wrong signs, extra decisions and
rotated outputs as well as misses. Once the offset term passes the
threshold (4.9 kHz in QPSK), the detector arms at the first full window and
never falls back below the threshold, so it decides nothing. That is why
QPSK shows no false slip at 10 kHz. A slip with the offset is then
missed, and one against it ends the armed state in a decision of the wrong
sign or with k0 far from the slip (kd - k0 reaches the clamp, 8,144), so
none is localized. In 16QAM, a slip against the offset no longer reaches the threshold once the
offset term exceeds 4,096 - 2,560 = 1,536 units (7.3 kHz), so half of the
slips are missed at 10 kHz at every point, while the detector still decides
the other half.

The estimator does not limit in this range. With the detector fed the
channel phase (`--detector-input channel`, 10^8 symbols at +4 kHz, 15 s
and 19 s) the false slips fall only from 5,023 to 4,049 at `qpsk-long` and
from 48 to 43 at `qam16-noisy`:

```
RESULT false variant=qpsk point=0 symbols=100000000 exposed=99752440 decisions=4049 natural=0 false=4049 bound95=7.47e-06 overflow=0
RESULT false variant=qam16 point=3 symbols=100000000 exposed=99875320 decisions=43 natural=0 false=43 bound95=5.55e-07 overflow=0
```

The 64-symbol estimator window turns 2.9 degrees at 10 kHz. The longest
kd - k0 grows with the offset (3,547 to 3,956 at `qpsk-long` from 0 to 2 kHz, 1,841 to 2,493 at `qam16-noisy` from
0 to 4 kHz) while staying inside the span buffer until the detector fails.

## Erasure runs of 1 to 475 entries

| Point | Judged injected slips localized and corrected | Missed with a restart within W | Within N after a restart (judged apart), localized | Natural slips in the reference runs, corrected |
|---|---|---|---|---|
| QPSK 0 | 1,961 of 5,928 (33.08%) | 3,955 | 4,072, 27 | 1,259, 29 |
| QPSK 1 | 2,067 of 6,054 (34.14%) | 3,985 | 3,946, 26 | 248, 5 |
| QPSK 2 | 2,028 of 5,953 (34.07%) | 3,925 | 4,047, 25 | 10, 0 |
| 16QAM 0 | 5,404 of 7,774 (69.51%) | 2,370 | 2,226, 52 | 0 |
| 16QAM 1 | 5,445 of 7,844 (69.42%) | 2,399 | 2,156, 54 | 0 |
| 16QAM 2 | 5,436 of 7,915 (68.68%) | 2,479 | 2,085, 64 | 0 |
| 16QAM 3 | 5,420 of 7,871 (68.86%) | 2,447 | 2,129, 40 | 0 |

| Run | Symbols | Entries with a full window | Decisions | False | 95% bound | Natural slips (corrected), within N after a restart | Detector restarts | Drops |
|---|---|---|---|---|---|---|---|---|
| QPSK 0 | 10^8 | 26,365,877 | 25, all at natural slips | 0 | 1.14x10^-7 | 824 (20), 2,209 | 21,634 | 300 |
| 16QAM 3 | 10^8 | 54,780,276 | 0 | 0 | 5.47x10^-8 | 0, 1 | 21,626 | 300 |

```
RESULT inject variant=qpsk point=0 slips=5928 localized=1961 (33.0803%) corrected=1961 (33.0803%)
  missed 3961, wrong sign 4, k0 off by more than 32 2, extra decisions 2, outputs differing 0
  missed with a detector restart within W after the slip: 3955
  within N after a detector restart, judged apart: 4072 slips, 27 with a decision within 32
RESULT inject variant=qam16 point=3 slips=7871 localized=5420 (68.8604%) corrected=5420 (68.8604%)
  missed 2451, wrong sign 0, k0 off by more than 32 0, extra decisions 0, outputs differing 0
  missed with a detector restart within W after the slip: 2447
  within N after a detector restart, judged apart: 2129 slips, 40 with a decision within 32
RESULT false variant=qpsk point=0 symbols=100000000 exposed=26365877 decisions=25 natural=824 false=0 bound95=1.14e-07 overflow=0
  natural slips 824 (held N entries), localized 20, corrected 20, over one quadrant 4; within N after a restart 2209; shorter excursions 2155; decisions at natural slips 25, at excursions 0; offset changes 7148
  erasure bursts 24631 (5865216 entries), drops 300 (807701 entries), detector restarts 21634, false slips decided inside a drop 0 (their spans hold 0 entries outside the drop)
```

The restart at the 64th erasure limits. Bursts of 64 to 475 entries are
412 of the 475 lengths, so the detector restarts about once every 4,600
entries, hardly more than the QPSK window of 2N = 4,096 entries. Only
26% (QPSK) and 55% (16QAM) of the entries have a full window. About 40% of
the QPSK slips and 21% of the 16QAM slips fall within N after a restart and
are judged apart, and of the others a restart within W discards 67% and
31% before their decision. Counted with the slips judged apart, 19.9%
(QPSK 0) and 54.6% (16QAM 0) of all injected slips are localized and
corrected. Of the 21,572 misses at the seven points, 21,560 had a restart
within W after the slip.

No false slip was decided, but the detector had a full window for only
26% and 55% of the entries. With so few exposed entries the bounds (1.14x10^-7 and
5.47x10^-8 per exposed symbol) cannot show the false-slip bar.

QPSK has no estimate hold, so a burst longer than L/2 leaves the
fourth-power estimates near its middle to noise, and the unwrap often moves
by a quadrant inside the burst. At `qpsk-long` that gives 824 natural slips
in 10^8 symbols outside the restart zones (4 of them by two quadrants) and
2,209 inside them. The detector corrected 20 of them, because the
restart discards the others. The 16QAM hold keeps its points free of
natural slips with these bursts, as it did with bursts of up to 80.

## Against the bars

| Bar | QPSK | 16QAM |
|---|---|---|
| False slips at most 1 per 10^8 at the noisiest point | met to +-2 kHz (1 and 3 false slips in 10^9), missed from 3 kHz | met to +-1 kHz (at most 1 false slip in 10^9), missed from 2 kHz (14 and 15 in 10^9) |
| 99% of injected slips localized and corrected | met to +-3 kHz at every point, missed at 4 kHz at points 0 and 1, at point 2 met at 4 kHz and missed at 10 kHz | met to +-2 kHz at every point, missed at 4 kHz at point 3, at 6 kHz at point 0 and at 8 kHz at points 1 and 2 |
| Both bars with erasure runs of 1 to 475 entries | injected missed at every point (33 to 34%), false not shown | injected missed at every point (69%), false not shown |

## Not covered

Only seed 1 was run. The false-slip runs with an offset were made at the
noisiest point of each variant, so the false-slip rate of the other points
at 10 kHz is not known. The erasure runs used the points' own 400 Hz
offset, and no run combined an offset with the long erasure runs or with
fades longer than the release's drops. The lost slips were counted by
cause as the model reports them and were not traced one by one. The false
slips with long erasure runs were measured in 10^8 symbols only, and a run
of 10^9 at `qam16-noisy` was dropped for time. QPSK was not run at 6 and
8 kHz and 16QAM not at 3 kHz. The figure of 475 entries was taken as given
and not derived in these runs.
