# Level statistics of release 1.3

These runs measure the level range of the release 1.3 model, which places a
gain stage and a level loop ahead of the estimator (the specification,
section Level control), at the noisiest point of each variant. The bars are
those of the requirements: at least 99% of 10,000 injected slips localized
within 32 symbols and corrected, at most one false slip in 10^8 symbols
over 10^9, and the BER within 10% of its value at 0 dB.

The figures were taken on the level branch, before the slip detector
refinements of release 1.3, and must be measured again once they are in.
`model/stats/level_runs.sh` builds the model from a clean folder and
reruns every run below. It ends with a count of the failed runs, and a run
that fails or prints no result line counts as failed.

```
model/stats/level_runs.sh build/level-stats 3
RUNS="inject-qam16--8-0 false-qam16--8-0" model/stats/level_runs.sh build/level-stats 3
```

## Acquisition after a reset

The first loop took blocks of 128 real symbols in both modes. At
qam16-noisy with the level 10 dB low it needed about 12,800 entries after
each reset to slew to the right gain at 0.1 dB per block, past the slip
detector's first decisions at 8,192 entries. The estimator meanwhile ran on
a constellation at a third of its scale, so each chunk began with natural
slips of several quadrants near entry 10,500 and a drift history that held
them. In fast mode the loop now takes blocks of 32, so it slews 12.8 dB
within the first 4,096 entries. The settling after a step, which uses the
slow mode, did not change.

| qam16-noisy, level -10 dB | Blocks of 128 | Fast blocks of 32 |
|---|---|---|
| Injected slips localized and corrected | 9,848 of 9,948 (98.99%), fails | 1,978 of 1,990 (99.40%), 2,000 slips only |
| False slips | 119 in 10^9, fails | 1 in 10^8 (bound 4.7e-8) |
| Settling after a reset, 6 dB low, within 0.1 dB | 8,448 entries | 2,080 entries |

```
RESULT inject variant=qam16 point=3 slips=9948 localized=9864 (99.1556%) corrected=9848 (98.9948%)
  natural slips 57 (held N entries), localized 0, corrected 0, over one quadrant 41; ...
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=124 natural=67 false=119 bound95=1.39e-07 overflow=0
```

Because -10 dB stays marginal at 16QAM, the 16QAM range below is taken
from -8 dB.

## Range at 0 Hz

Figures marked "128" come from the first loop (blocks of 128 in fast mode
too, commit 73f3ed4). The two loops differ only in the first 4,096 to
12,800 entries after a reset or a return, so the BER and the QPSK figures
are expected to hold, but those runs were not repeated.

| Run | QPSK qpsk-long | 16QAM qam16-noisy |
|---|---|---|
| Range | -10 to +1 dB | -8 to +0.5 dB |
| BER at 0 dB, revision 1.2 without the stage | 2.7471e-2 | 1.7483e-2 |
| BER at 0 dB with the stage (noise bias not corrected) | 2.7650e-2 | 1.7520e-2 |
| BER at the lower edge | 2.7686e-2 (+0.1%) | 1.7748e-2 (+1.3%) |
| BER at the upper edge | 2.8065e-2 (+1.5%) | 1.8005e-2 (+2.8%) |
| BER below the range | -12 dB 2.7755e-2 (+0.4%) | -10 dB 1.8264e-2 (+4.2%), -12 dB 1.8590e-2 (+6.1%) |
| BER above the range | +1.5 dB +3.7%, +2 dB +7.5% | +1 dB 1.9651e-2 (+12.2%), first missed |
| Injected, lower edge | 9,943 of 9,950 (99.93%) | 9,905 of 9,948 (99.57%) |
| Injected, upper edge | 9,944 of 9,950 (99.94%) | 9,919 of 9,948 (99.71%) |
| False slips in 10^9, lower edge | 0, 6 natural slips all corrected (128) | 6 (rate 6.0e-9, 95% bound 1.18e-8) |
| False slips in 10^9, upper edge | 0, 12 natural slips all corrected (128) | 1 (95% bound 4.7e-9) |
| Ramp of 10 dB/s across the range, injected | 9,991 of 9,996 (99.95%) (128) | 9,986 of 9,996 (99.90%) |
| Ramp, false slips in 10^9 | 0 (128) | 0, but 6 natural slips, none corrected |
| 1 dB steps every 10 ms below the upper edge, injected | 9,940 of 9,950 (99.90%) (128) | 9,926 of 9,948 (99.78%) |
| Steps, false slips in 10^9 | 0 (128) | 1 (95% bound 4.7e-9), 3 natural slips all corrected |

The BER is that of 2x10^7 symbols per level (4 chunks), which puts its
statistical spread well under 1%. The 16QAM false slips at -8 dB are five
decisions between entries 13,941 and 36,695 after a chunk's reset, while the
estimator recovers from its acquisition at the wrong scale, and one at
entry 4,183,724 of chunk seed 1531083, the phase-noise decision that
release 1.2 also gave at 0 dB. The rate meets the bar, but its 95% bound
does not, and the cause is the acquisition after a reset.

```
RESULT inject variant=qam16 point=3 slips=9948 localized=9906 (99.5778%) corrected=9905 (99.5678%)
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=6 natural=40 false=6 bound95=1.18e-08 overflow=0
RESULT inject variant=qam16 point=3 slips=9948 localized=9919 (99.7085%) corrected=9919 (99.7085%)
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=5 natural=4 false=1 bound95=4.74e-09 overflow=0
RESULT inject variant=qam16 point=3 slips=9996 localized=9986 (99.9000%) corrected=9986 (99.9000%)
```

The noise bias of the total-power measure leaves the signal 0.68 dB (QPSK
7 dB) and 0.13 to 0.15 dB (16QAM 14 dB) below nominal in the settling runs.
It costs 0.7% and 0.2% of BER against revision 1.2 at 0 dB, and both bars
hold at both edges with it, so it is not corrected.

## Settling

The `level` command runs 4x10^7 symbols from the upper edge with 1 dB
steps down and up every 10 ms and a 1 ms fade every 50 ms, across which the
level moves by 3 dB, and reports when the gain code first comes within 0.25
dB of its final value.

| | QPSK, from +1 dB | 16QAM, from +0.5 dB |
|---|---|---|
| After the reset | 512 entries (6.4 us) | 96 entries (1.2 us) |
| After a 1 dB step, mean and worst of 40 | 5,802 and 9,472 entries (118 us) | 7,210 and 12,928 entries (162 us) |
| After a 3 dB change across a fade, mean and worst of 9 | 1,220 and 1,280 entries (16 us) | 1,355 and 1,600 entries (20 us) |
| Gain rms about its final value | 0.08 to 0.10 dB | 0.09 to 0.12 dB |

```
RESULT level variant=qam16 point=3 after a step: 40 events, settled within 0.25 dB in 7210 entries mean, 12928 worst (161.6 us), final gain plus level within 0.131 dB, gain rms about it 0.121 dB
RESULT level variant=qam16 point=3 after a return: 9 events, settled within 0.25 dB in 1355 entries mean, 1600 worst (20.0 us), final gain plus level within 0.146 dB, gain rms about it 0.104 dB
```

These settling runs were made with `build/model` at the state of the
record's commit, after the script run had started. The script's own
settling runs used an earlier binary that merged a fade with the step at the
same symbol and gave no return figure, so their logs are not used. The
script file was also edited while that run read it, so its last line failed
after the count `106 runs, 0 failed`.

## RTL

`rtl/core/level_control.sv` implements the stage in both images. It
multiplies in fabric, with explicit partial products so that synthesis
infers no MULT18X18D: the 16QAM DSP rows stay at 32, 32 and 32 of the new
limit of 40, the region constraints need no change, and a pipelined fabric
multiplier of 8 by 14 bits meets 120 MHz with room. The squares of the
power measure are fabric partial products too. The first place and route
reached 89.3 MHz, limited by a variable shift in the serial normalization,
and then 98.3 MHz, limited by the rounding of the loop step. Both were split
into steps of their own.

```
sh flow/ooc/run_ooc.sh level_control 16qam 1 120    (seeds 1 to 3, qpsk seed 1)
```

| Variant | LUT4 | CCU2C | FF | MULT18X18D | Seed 1 | Seed 2 | Seed 3 |
|---|---:|---:|---:|---:|---:|---:|---:|
| 16QAM | 982 | 298 | 744 | 0 | 160.7 | 156.9 | 157.2 |
| QPSK | 981 | 298 | 744 | 0 | 160.6 | not run | not run |

Each image has four stages, about 3,900 LUT4 and 3,000 FF in all. The
whole images were not synthesized or placed with the stage.

The top-level testbench compares every LLR and header flag with the model,
which runs the same stage. The `basic` test passed on both images with the
stage at 0 dB (172,397 and 117,561 checks), and again with the carriers at
-8, -4, +0.5 and -10 dB (`+carrier<c>_gain_db`, same counts), which runs
the loop through fast mode and into the slow mode. The other top-level
tests and the long runs were not run, and no planted fault in the stage was
shown to fail the top-level comparison. The unit tests of the model were
seen to fail on a planted rounding fault and a moved switch point.

## What failed or was not run

Not run, because the time ran out. The script holds each of them:

- Both bars at the edges at -10 and +10 kHz (`--offset +-1.25e-4`) in
  either variant.
- The QPSK false-slip runs at the edges, the ramp and the steps with the
  loop of blocks of 32 (they were run with blocks of 128 only).
- Clear sky at 25 and 30 dB at the edges. Only the settling runs show the
  loop there indirectly, with the noise bias under 0.02 dB by the formula.
- The first missed level below the QPSK range (the BER is within 10% down
  to -12 dB, the end of the gain range) and above it (within 10% at +2 dB).
  The bars were not searched beyond the edges in either variant.
- A second seed.

Weakness: the 16QAM ramp run (4 chunks of 2.5x10^8 symbols) has no false
slip, but 6 natural slips that no decision corrected, 5 of them over more
than one quadrant (for example entry 137,740,250 of chunk seed 1531024, a
step of -4 quadrants). The static runs at the edges show none of these
outside the acquisition after a reset. They were not traced to a level.

```
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999991688 decisions=16 natural=6 false=0 bound95=3.00e-09 overflow=0
  natural slips 6 (held N entries), localized 0, corrected 0, over one quadrant 5; ...
```

Failed: the 16QAM lower edge at -10 dB with the first loop (98.99% of
injected slips, 119 false slips), which led to the fast blocks of 32. At -10
dB with blocks of 32 only a short run was made (1,978 of 1,990 injected
slips, 1 false slip in 10^8). At -8 dB the 95% bound of the false-slip rate
(1.18e-8) exceeds the bar although the count (6 in 10^9) meets it. Starting
the loop from `GAIN_START` near the front end's set point, or holding the
detector's decisions until fast mode ends, would remove the acquisition
after a reset from the false-slip runs. Neither was tried.
