# Input envelope of release 1.2: level error, clear sky, interpolation rises

These runs measure the release 1.2 model over the input level error that the
front end's gain control can leave, at clear-sky SNR, and for the 16QAM
interpolation rises. The model's channel got a level error for them. QPSK
holds both slip bars from -3 to +2 dB and misses the injected-slip bar at
+3 dB. 16QAM at `qam16-noisy` holds them only from -1 to +1 dB, and misses
the injected-slip bar at -1.5 and +1.5 dB. At clear sky (25 and 30 dB) there
is no bit error and no decision in 10^8 symbols, and the interpolation rises
never come near the modulus.

## Model and inputs

| Input | Value |
|---|---|
| Model | release 1.2 (the default revision), working tree on commit b3021d6, built with `make -C model BUILD=build/gain/model`. The level-error, clear-sky and scale runs used a first build, the rises and linewidth runs a later one with the `rises` command and the release 1.2 model changes made meanwhile, which left the result lines of the 0 dB comparison below unchanged |
| Level error g | a factor 10^(g/20) on I and Q of the received symbol, signal and noise together, ahead of the rounding and the saturation to 8 bits (`--gain-db G`, default 0) |
| Points | QPSK point 0 (`qpsk-long`, 7 dB) and 16QAM point 3 (`qam16-noisy`, 14 dB), the noisiest point of each variant; clear sky at the point with the lowest linewidth (QPSK 2 and 16QAM 2, 2e-7) with `--es-n0 25` and `--es-n0 30` |
| LLR_SCALE | the point's (40, 80, 160, 254), except in the level-following rows |
| Seed, chunks | seed 1, 10 chunks, 2 threads |
| Sizes | `ber` and false-slip runs 10^8 symbols, 2,000 injected slips per run (10 of them fall in the blind zone after reset and are judged apart, so 1,990 are judged) |

Commands, for each level error G:

```
demod_model ber   --variant qpsk --point 0 --symbols 100000000 --chunks 10 --threads 2 --seed 1 --gain-db G
demod_model stats --variant qpsk --point 0 --mode false --symbols 100000000 --chunks 10 --threads 2 --seed 1 --gain-db G
demod_model stats --variant qpsk --point 0 --mode inject --slips 2000 --chunks 10 --threads 2 --seed 1 --gain-db G
demod_model scale --variant qpsk --point 0 --symbols 500000 --from 4 --to 252 --step 4 --threads 2 --seed 1 --gain-db G
```

and the same with `--variant qam16 --point 3`. The clear-sky runs replace
`--point 0 --gain-db G` with `--point 2 --es-n0 25` or `--es-n0 30`. A `ber`
run of 10^8 symbols took 20 s (QPSK) and 40 s (16QAM), a false-slip run 15
to 20 s and an injected run 5 to 8 s.

## Level error 0 dB is the model as it was

A copy of `model/` taken before the change was built into
`build/gain/base` and compared with the changed model, once without the
option and once with `--gain-db 0`: `gen` (seed 7, 200,000 symbols, QPSK
point 0, 16QAM points 0 and 3) gave byte-identical files, and `ber` (10^6
symbols), `stats --mode inject` (200 slips), `stats --mode false` (10^7
symbols) and `scale` at QPSK point 0 and 16QAM point 3 gave identical result
lines. The factor is exactly 1.0 at 0 dB, so no symbol changes. As a check
of the comparison, `--gain-db 0.05` changed the `ber` lines
(BER 1.7645e-02 to 1.7568e-02). The comparison was repeated with the final
build; the only new difference is an output line that the model gained
meanwhile for the k0 range of the localized slips.

The unit test `channel gain error` checks that 0 dB gives the same symbols
as a channel without the setting, that at -2, -1, +1 and +2 dB every
unsaturated component lies within 0.5 + 0.5 x 10^(g/20) of the scaled 0 dB
component (so the noise is scaled too), that the power ratio is g within
0.02 dB, that `dm_channel_set_gain_db` gives the same symbols as the
channel's own setting, and that +6 dB saturates to -128 and 127. Three
faults planted in copies of the model each failed it: the factor on the
signal before the noise (14 checks failed), 10^(g/10) (18 checks) and a
`dm_channel_set_gain_db` that does nothing (8 checks).

## Level error at the noisiest points

Bars: at least 99% of injected slips localized within 32 symbols and
corrected, at most one false slip per 10^8 symbols. The BER counts the sign
bits of the output LLRs, the ideal-phase BER decides the same symbols with
the known channel phase and the nominal level thresholds.

QPSK point 0 (`qpsk-long`):

| Level error | BER | Ideal-phase BER | Mutual information | Decisions in 10^8 (natural slips, false) | Injected localized and corrected |
|---|---|---|---|---|---|
| -3 dB | 2.854e-2 | 2.488e-2 | 0.8963 | 0 | 1,990 of 1,990 (100%) |
| -2 dB | 2.806e-2 | 2.488e-2 | 0.8969 | 0 | 1,990 (100%) |
| -1 dB | 2.766e-2 | 2.487e-2 | 0.8974 | 0 | 1,990 (100%) |
| 0 | 2.741e-2 | 2.487e-2 | 0.8976 | 0 | 1,990 (100%) |
| +1 dB | 2.765e-2 | 2.490e-2 | 0.8961 | 0 | 1,989 (99.95%) |
| +2 dB | 2.918e-2 | 2.499e-2 | 0.8900 | 16 (16 natural, 0 false) | 1,989 (99.95%) |
| +3 dB | 3.342e-2 | 2.529e-2 | 0.8745 | 297 (295 natural, 0 false) | 1,941 (97.54%), missed |

16QAM point 3 (`qam16-noisy`):

| Level error | BER | Ideal-phase BER | Mutual information | Decisions in 10^8 (natural slips, false) | Injected localized and corrected |
|---|---|---|---|---|---|
| -2 dB | 1.387e-1 | 4.400e-2 | 0.5736 | 46,047 (9,339, 0) | 3 (0.15%), missed |
| -1.5 dB | 4.280e-2 | 2.970e-2 | 0.8807 | 6,773 (6,660, 0) | 1,326 (66.63%), missed |
| -1 dB | 2.609e-2 | 2.119e-2 | 0.9252 | 25 (25, 0) | 1,984 (99.70%) |
| -0.5 dB | 1.982e-2 | 1.688e-2 | 0.9318 | 1 (1, 0) | 1,987 (99.85%) |
| 0 | 1.745e-2 | 1.567e-2 | 0.9332 | 1 (1, 0) | 1,987 (99.85%) |
| +0.5 dB | 1.804e-2 | 1.682e-2 | 0.9300 | 2 (2, 0) | 1,987 (99.85%) |
| +1 dB | 2.149e-2 | 1.999e-2 | 0.9208 | 10 (10, 0) | 1,983 (99.65%) |
| +1.5 dB | 3.111e-2 | 2.493e-2 | 0.8856 | 1,073 (1,071, 1) | 1,908 (95.88%), missed |
| +2 dB | 6.685e-2 | 3.146e-2 | 0.7471 | 10,055 (8,687, 6) | 1,081 (54.32%), missed; false-slip bar missed (bound 1.18e-7) |

```
RESULT false variant=qpsk point=0 symbols=100000000 exposed=99958740 decisions=16 natural=16 false=0 bound95=3.00e-08 overflow=0
  natural slips 16 (held N entries), localized 14, corrected 14, over one quadrant 2; ... shorter excursions 13
RESULT inject variant=qpsk point=0 slips=1990 localized=1948 (97.8894%) corrected=1941 (97.5377%)
RESULT false variant=qam16 point=3 symbols=100000000 exposed=99979220 decisions=25 natural=25 false=0 bound95=3.00e-08 overflow=0
RESULT inject variant=qam16 point=3 slips=1990 localized=1985 (99.7487%) corrected=1984 (99.6985%)
RESULT inject variant=qam16 point=3 slips=1990 localized=1383 (69.4975%) corrected=1326 (66.6332%)
RESULT inject variant=qam16 point=3 slips=1990 localized=1918 (96.3819%) corrected=1908 (95.8794%)
RESULT false variant=qam16 point=3 symbols=100000000 exposed=99979220 decisions=10055 natural=8687 false=6 bound95=1.18e-07 overflow=0
```

(the lines are QPSK +2 and +3 dB, 16QAM -1 dB twice, -1.5, +1.5 and +2 dB).

Every miss comes with natural slips of the estimate, which the detector
mostly finds and corrects, but which also fall next to injected slips and
turn them into wrong-sign or misplaced decisions.

A false-slip run of 10^8 symbols with no false slip bounds the rate only
to 3.0x10^-8, three times the bar, so the edges of both ranges were run
again at full length, 10^9 symbols and 10,000 injected slips (50 chunks):

```
demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 50 --threads 2 --seed 1 --gain-db G
demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 20 --threads 2 --seed 1 --gain-db G
```

| Run | False slips in 10^9 (95% bound) | Natural slips in 10^9, localized and corrected, over one quadrant | Injected localized and corrected |
|---|---|---|---|
| QPSK, -3 dB | 0 (3.0e-9) | 12, 12, 0 | 9,944 of 9,950 (99.94%) |
| QPSK, +2 dB | 0 (3.0e-9) | 163, 161, 2 | 9,939 of 9,950 (99.89%) |
| 16QAM, -1 dB | 0 (3.0e-9) | 308, 295, 13 | 9,909 of 9,948 (99.61%) |
| 16QAM, +1 dB | 0 (3.0e-9) | 151, 146, 4 | 9,909 of 9,948 (99.61%) |

```
RESULT inject variant=qam16 point=3 slips=9948 localized=9911 (99.6281%) corrected=9909 (99.6080%)
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999958440 decisions=308 natural=308 false=0 bound95=3.00e-09 overflow=0
RESULT inject variant=qam16 point=3 slips=9948 localized=9909 (99.6080%) corrected=9909 (99.6080%)
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999958440 decisions=151 natural=151 false=0 bound95=3.00e-09 overflow=0
```

Both bars hold at all four edges. For comparison, the linewidth runs below
at the operating points themselves (0 dB) give 3 natural slips in 10^9 in
QPSK and 2 in 16QAM. The slips over two quadrants, which one decision
cannot correct, grow from none to 13 per 10^9 at 16QAM -1 dB.

## Causes

**QPSK above +2 dB: the 8-bit input saturates.** At 7 dB the noise sigma
is 28.6 units per component against the nominal 64. At +2 dB these become
36 and 81, so the limit of 127 lies 1.3 sigma above the nominal component,
and the fourth-power estimator weights exactly the largest symbols most.
To check the cause, a scratch copy of the model with the input range
widened to -256..255 (`build/gain/widesat`, not a project change) ran the
false-slip run again:
0 natural slips at both +2 and +3 dB, against 16 and 295 with 8 bits. The
scratch runs used the commands above, with 10^7 symbols for `ber`.
Below 0 dB QPSK loses nothing that matters (BER +2.4% at -2 dB, see the
LLR scale below).

**16QAM below 0 dB: the nominal levels are built into the estimator and
the demapper.** The blind phase search slices at 0 and +-64 and the
demapper's outer-level LLR is `64 - |y|`, both for the nominal levels 32
and 96. With the levels at 25 and 76 (-2 dB), the search distance no longer
has a clean minimum at the carrier phase, and the estimate slips about once
per 10^4 symbols. The scratch copy with the wider input range gave the same
result at -2 dB (9,686 natural slips, BER 1.377e-1), so saturation plays
no part. The ideal-phase BER rises from 1.57e-2 to 2.12e-2 at -1 dB for the
same reason, because the outer-level decision uses the fixed threshold of
64.

**16QAM above 0 dB: saturation and the fixed levels together.** At +2 dB
the outer level sits at 121, 6 units under the limit. With the wider
input range the natural slips at +2 dB fall from 8,687 to 42 and the BER
from 6.68e-2 to 3.34e-2; the rest is the level mismatch.

Nothing in the release 1.2 detector limits the level range. The detector
finds and corrects the natural slips while they are rare (24 of 25 at
-1 dB, 10 of 10 at +1 dB), and it is the estimator that fails first.

## LLR scale

The scale sweep (5x10^5 symbols per scale, 4 to 252 in steps of 4) keeps the
table's LLR_SCALE within 0.2% of the best mutual information at every level
error, so the register need not follow the level:

| Level error | QPSK 0: table 40, best | Ratio | 16QAM 3: table 80, best | Ratio |
|---|---|---|---|---|
| -2 dB | 0.89562 bit; 84, 0.89710 bit | 99.835% | 0.56634 bit; 80 | 100.000% |
| -1 dB | 0.89613 bit; 84, 0.89726 bit | 99.874% | 0.92425 bit; 160, 0.92489 bit | 99.931% |
| 0 | 0.89626 bit; 80, 0.89714 bit | 99.901% | 0.93235 bit; 136, 0.93287 bit | 99.945% |
| +1 dB | 0.89471 bit; 64, 0.89538 bit | 99.926% | 0.91991 bit; 128, 0.92017 bit | 99.971% |
| +2 dB | 0.88837 bit; 64, 0.88884 bit | 99.947% | 0.74301 bit; 64, 0.74333 bit | 99.956% |

The sign-bit BER does depend on the scale, because a zero LLR counts as bit
0 and a lower level gives more zeros. With the scale following the level,
round(table x 10^(-g/20)) (`ber ... --llr-scale S`, 10^8 symbols, seed 1):

| Level error | QPSK scale | BER | 16QAM scale | BER |
|---|---|---|---|---|
| -2 dB | 50 | 2.720e-2 (2.806e-2 at 40) | 101 | 1.387e-1 (unchanged) |
| -1 dB | 45 | 2.698e-2 (2.766e-2 at 40) | 90 | 2.609e-2 (unchanged) |
| +1 dB | 36 | 2.765e-2 (unchanged) | 71 | 2.149e-2 (unchanged) |
| +2 dB | 32 | 2.918e-2 (unchanged) | 64 | 6.685e-2 (unchanged) |

So the QPSK BER rise at negative level errors is the LLR rounding, and a
decoder that takes the LLRs as soft values does not see it. The 16QAM loss
is not a scale effect.

## Clear sky

| Run (seed 1) | BER in 10^8 | Decisions in 10^8 | Injected localized and corrected | k0 - k0_true |
|---|---|---|---|---|
| QPSK 2 at 25 dB | 0 | 0 | 1,990 (100%) | -2 to +3 |
| QPSK 2 at 30 dB | 0 | 0 | 1,990 (100%) | -2 to +3 |
| 16QAM 2 at 25 dB | 0 | 0 | 1,989 (99.95%) | -32 (clipped) to +2, one slip more than 32 early |
| 16QAM 2 at 30 dB | 0 | 0 | 1,989 (99.95%) | as at 25 dB |

```
RESULT false variant=qam16 point=2 symbols=100000000 exposed=99979220 decisions=0 natural=0 false=0 bound95=3.00e-08 overflow=0
RESULT inject variant=qam16 point=2 slips=1990 localized=1989 (99.9497%) corrected=1989 (99.9497%)
  missed 0, wrong sign 0, k0 off by more than 32 1, extra decisions 0, outputs differing 0
```

One 16QAM slip is placed more than 32 entries early at both SNRs. At 30 dB
the noise plays almost no part, so the detector is the likely cause. Three
slips of the 0 dB run at `qam16-noisy` are placed early in the same way.
Neither was investigated here.

## Interpolation rises

The command `demod_model rises` slides the 64-symbol window of the blind
phase search over the channel, takes the keys as the estimator does, and
counts the rises of the winner's neighbours kept whole. It compares the
model's estimate (rises modulo 16) with the same interpolation on the whole
rises and stops with an error if they differ in a window where no rise
reached 16. A copy of the model with the rises kept modulo 8 stopped with
that error, and a run with no window stops too.

```
demod_model rises --variant qam16 --point all --symbols 100000000 --chunks 10 --threads 2 --seed 1
demod_model rises --variant qam16 --point 2 --symbols 100000000 --chunks 10 --threads 2 --seed 1 --es-n0 25
```

and with `--es-n0 30`, and at point 3 with `--gain-db -2, -1, 1, 2`.

| Run, 10^8 windows | Largest rise | Windows with a rise of 8 or more | Rises of 16 or more | Estimate against the channel phase, rms |
|---|---|---|---|---|
| 16QAM 0 | 9 | 1,871 | 0 | 66.0 units |
| 16QAM 1 | 9 | 104,233 | 0 | 40.2 units |
| 16QAM 2 | 9 | 338,137 | 0 | 32.2 units |
| 16QAM 3 | 9 | 1,655 | 0 | 78.2 units |
| 16QAM 2 at 25 dB | 9 | 337,575 | 0 | 21.6 units |
| 16QAM 2 at 30 dB | 9 | 265,578 | 0 | 19.6 units |
| 16QAM 3 at -2 dB | 6 | 0 | 0 | 732.3 units |
| 16QAM 3 at -1 dB | 8 | 5 | 0 | 87.5 units |
| 16QAM 3 at +1 dB | 10 | 22,552 | 0 | 103.1 units |
| 16QAM 3 at +2 dB | 10 | 38,940 | 0 | 415.1 units |

```
RESULT rises variant=qam16 point=0 windows=100000000 largest=9 wrapped=0 (0.000e+00) moved=0 largest_move=0
RESULT rises variant=qam16 point=3 windows=100000000 largest=9 wrapped=0 (0.000e+00) moved=0 largest_move=0
```

The specification's claim holds: no rise reached 16 in 10^9 windows,
and the largest was 9 at every operating point and at clear sky. With no
wrap in 10^8 windows, the rate per window is below 3.0x10^-8 at each run
(95% bound).

Without noise the rise follows from the distance arithmetic of the
specification alone. Evaluated at every phase unit of the quadrant (a
scratch script, not kept), a window holding each of the 16 points equally
often gives at most 7, and a window of 64 copies of one corner point at
most 15, one under the modulus. Random data never fills a window with one
corner point, and the noise spreads the keys, so the measured largest is 9
at 30 dB. A repeated inner point, which unscrambled all-zero data gives,
reaches 3. Should a rise wrap, the fraction f changes and may
flip its direction. The estimate still lies within 112 units of test phase
b*, as the specification states, so it moves by at most 2 x 7 x 16 = 224
units (4.9 degrees). That
is far inside the half quadrant that the unwrap resolves, and a run of such
windows would have to last over 1,000 entries to move the detector's D by
a tenth of its threshold (N x 2,560 / 10 = 262,144 units at 224 units per
entry).

## Linewidth with the release 1.2 detector

For the linewidth row of the input requirements, the noisiest points were
run again with release 1.2 at 10^9 symbols:

```
demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 20 --threads 2 --seed 1 --linewidth X
demod_model stats --variant qam16 --point 3 --mode inject --slips 2000 --chunks 10 --threads 2 --seed 1 --linewidth X
```

and the same at QPSK point 0. Each false-slip run took 155 to 195 s.

| Variant, linewidth x T | False slips in 10^9 | 95% bound | Injected localized and corrected |
|---|---|---|---|
| QPSK, 1e-6 (the point) | 0 (3 decisions, at natural slips) | 3.0e-9 | 1,990 (100%) |
| QPSK, 3e-6 | 3 | 7.75e-9 | 1,990 (100%) |
| 16QAM, 8e-6 (the point) | 0 (2 decisions, at natural slips) | 3.0e-9 | 1,987 (99.85%) |
| 16QAM, 9e-6 | 5 | 1.05e-8 | 1,986 (99.80%) |
| 16QAM, 9e-6, `--revision 1.1` | 5 | 1.05e-8 | not run |

```
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999958440 decisions=6 natural=1 false=5 bound95=1.05e-08 overflow=0
```

(the same line for both revisions). The operating points document gives 0
false slips in 10^9 at 9e-6 for release 1.1, from a run with another chunk
count (its exposed count, 999,875,320, is that of the 60-chunk runs). The
run here cuts the same seed into 20 chunks, so it draws other phase noise, and
release 1.1 then gives 5 false slips, four of them at the same k0 as release
1.2. The drift term costs no linewidth, but the 16QAM margin of 1.125 in
that document rests on one sample, and with this one the bar is not shown
met at 9e-6.

## Not checked

- The level error is constant over a run. A gain control that moves while
  the carrier is up was not modelled, nor a level error combined with the
  residual offset or with carrier drops.
- One seed. Inside the ranges the runs have 10^8 symbols and 1,990 judged
  slips, so a result of 99.65% is 7 misses, and only the four edges were
  run at full length. The misses at -1.5 and +1.5 dB (16QAM) and +3 dB
  (QPSK) are each one run of 1,990 slips.
- The level error was measured at the noisiest points only. At higher SNR
  the same level error leaves more margin against the noise, but the fixed
  16QAM levels and the 8-bit limit stay.
- The top-level testbench does not yet drive a carrier with
  `dm_channel_set_gain_db`.

## Level error in the top-level testbench

The carrier source of the top-level testbench takes a level error per
carrier, set by a test or by the plusarg `+carrier<c>_gain_db=G`, through
`dm_channel_set_gain_db`. The QPSK image's `basic` test with carrier 1 at
+1.5 dB and carrier 2 at -2 dB passed with every LLR compared with the model
(172,427 passed, 0 failed; `demod_tb +test=basic +seed=1
+carrier1_gain_db=1.5 +carrier2_gain_db=-2` on the binary of
`sim/run_top.sh -i qpsk basic`). No test of the default list sets a level
error.
