# Level statistics of release 1.3

These runs measure the level range of the release 1.3 model, which places a
gain stage and a level loop ahead of the estimator (the specification,
section Level control), at the noisiest point of each variant. The bars are
those of the requirements: at least 99% of 10,000 injected slips localized
within 32 symbols and corrected, at most one false slip in 10^8 symbols
over 10^9, and the BER within 10% of its value at 0 dB.

The first figures were taken on the level branch, before the slip detector
refinements of release 1.3. Every figure below was measured again after the
merge, with model revision 1.3 (the default) of the integration at commit
d383cf0. `model/stats/level_runs.sh` builds the model from a clean folder
and reruns every run below, prints each run and its result lines, and ends
with a count of the failed runs. A run that fails, prints no result line,
or leaves a figure that the script needs unparsed counts as failed.

The script now also runs what was not run before: the bars beyond each edge
until the first missed level (group `search`), and injected slips at clear
sky at the range edges (group `clear`). The groups can be run alone with
`LEVEL_GROUPS`. The output folder is made absolute first, because `make -C model`
would take a relative one inside `model/`. With every run left out (`RUNS=none`), so that
no figure log exists, the script reported 4 failed, one per search, and
exited 1.

For time on a shared machine, the merged runs were split over four
invocations of the same runs, each building its own model from clean. The
level script was stopped after its QPSK range, and the 16QAM range and the
other groups ran from a copy of the script that only adds a `VARIANTS`
selection and the level -17 dB to the QPSK search, which the script now
holds too. The 0 dB runs of 16QAM are those of the detector statistics
(the same command), and were not repeated here.

```
model/stats/level_runs.sh build/level13 4                                      QPSK range, then stopped
RUNS="(16QAM range runs)" VARIANTS=qam16 GROUPS=range level_runs.sh build/level13q 4   copy, run from dash
LEVEL_GROUPS="search clear" model/stats/level_runs.sh build/level13s 4         QPSK search and clear sky
VARIANTS=qam16 LEVEL_GROUPS="search clear" level_runs.sh build/level13t 4      copy, 31 runs, 0 failed
```

To rerun everything in one go, use `model/stats/level_runs.sh build/level13 4`.

## Acquisition after a reset

These runs were made on the level branch before the merge, and they led
to the loop of the merged model.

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

## Range

The range stays -10 to +1 dB in QPSK and -8 to +0.5 dB in 16QAM. At each
edge 10,000 slips were injected and 10^9 symbols run without injection, at
0 and at -10 and +10 kHz (`--offset -1.25e-4`, `1.25e-4`). Injected cells
give the slips localized and corrected of those judged. False-slip cells
give the false slips in 10^9, the natural slips and how many of them were
corrected, and the 95% bound of the rate.

| Run | QPSK qpsk-long | 16QAM qam16-noisy |
|---|---|---|
| Range | -10 to +1 dB | -8 to +0.5 dB |
| BER at 0 dB, revision 1.2 without the stage | 2.7471e-02 | 1.7483e-02 |
| BER at 0 dB with the stage | 2.7650e-02 | 1.7520e-02 |
| BER at the lower edge | 2.7686e-02 (+0.1%) | 1.7748e-02 (+1.3%) |
| BER at the upper edge | 2.8065e-02 (+1.5%) | 1.8005e-02 (+2.8%) |
| Injected, lower edge, 0 Hz | 9,902 of 9,902 (100.00%) | 9,890 of 9,901 (99.89%) |
| Injected, lower edge, -10 kHz | 9,902 of 9,902 (100.00%) | 9,889 of 9,901 (99.88%) |
| Injected, lower edge, +10 kHz | 9,901 of 9,902 (99.99%) | 9,888 of 9,900 (99.88%) |
| Injected, upper edge, 0 Hz | 9,902 of 9,903 (99.99%) | 9,893 of 9,906 (99.87%) |
| Injected, upper edge, -10 kHz | 9,900 of 9,902 (99.98%) | 9,892 of 9,905 (99.87%) |
| Injected, upper edge, +10 kHz | 9,902 of 9,902 (100.00%) | 9,893 of 9,907 (99.86%) |
| False, lower edge, 0 Hz | 0 (6 natural, 6 corrected), bound 3.0e-09 | 1 (40 natural, 0 corrected), bound 4.7e-09 |
| False, lower edge, -10 kHz | 0 (2 natural, 2 corrected), bound 3.0e-09 | 0 (50 natural, 1 corrected), bound 3.0e-09 |
| False, lower edge, +10 kHz | 0 (2 natural, 2 corrected), bound 3.0e-09 | 1 (46 natural, 1 corrected), bound 4.7e-09 |
| False, upper edge, 0 Hz | 0 (12 natural, 12 corrected), bound 3.0e-09 | 1 (4 natural, 4 corrected), bound 4.7e-09 |
| False, upper edge, -10 kHz | 0 (19 natural, 19 corrected), bound 3.0e-09 | 0 (10 natural, 10 corrected), bound 3.0e-09 |
| False, upper edge, +10 kHz | 0 (18 natural, 18 corrected), bound 3.0e-09 | 1 (12 natural, 11 corrected), bound 4.7e-09 |
| Injected at 0 dB, 0 Hz | 9,903 of 9,903 (100.00%) | 9,893 of 9,906 (99.87%), detector record |
| False at 0 dB, 0 Hz | 0 (5 natural, 5 corrected), bound 3.0e-09 | 1 (2 natural, 2 corrected), bound 4.7e-09, detector record |

Both bars hold at both edges of both variants at -10 kHz, 0 and +10 kHz,
and the BER stays within 2.8% of its value at 0 dB, so the target of a
range at least 6 dB wide is met (11 dB in QPSK, 8.5 dB in 16QAM). At the
16QAM lower edge the natural slips are those of the loop's acquisition
after each reset (below, and in What failed). They lie inside the blind
zone, so no decision corrects them. Before the merge, five false decisions
followed them at 0 Hz (6 false slips in 10^9, bound 1.18e-8), and the
refined drift term leaves 1. At the 16QAM upper edge the bound is 4.7e-9
at 0 Hz and +10 kHz.

```
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=1 natural=40 false=1 bound95=4.74e-09 overflow=0
  natural slips 40 (held N entries), localized 0, corrected 0, over one quadrant 20; ...
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=13 natural=12 false=1 bound95=4.74e-09 overflow=0
RESULT inject variant=qpsk point=0 slips=9902 localized=9900 (99.9798%) corrected=9900 (99.9798%)
```

The BER is that of 2x10^7 symbols per level (4 chunks) at the point's own
offset of 400 Hz, and it equals the figures from before the merge at every
level of both variants.

| Level | QPSK BER | 16QAM BER |
|---|---|---|
| -20 dB | 3.4229e-02 (+23.8%) | 2.6326e-01 (+1402.6%) |
| -18 dB | 3.1312e-02 (+13.2%) | 2.7364e-01 (+1461.9%) |
| -16 dB | 2.9480e-02 (+6.6%) | 3.0527e-01 (+1642.4%) |
| -14 dB | 2.8288e-02 (+2.3%) | 1.3272e-01 (+657.5%) |
| -13 dB | 2.7849e-02 (+0.7%) | 2.6232e-02 (+49.7%) |
| -12 dB | 2.7743e-02 (+0.3%) | 1.8078e-02 (+3.2%) |
| -10 dB | 2.7686e-02 (+0.1%) | 1.7853e-02 (+1.9%) |
| -8 dB | 2.7647e-02 (-0.0%) | 1.7748e-02 (+1.3%) |
| -4 dB | 2.7638e-02 (-0.0%) | 1.7599e-02 (+0.5%) |
| +0.5 dB | 2.7763e-02 (+0.4%) | 1.8005e-02 (+2.8%) |
| +1 dB | 2.8065e-02 (+1.5%) | 1.9651e-02 (+12.2%) |
| +1.5 dB | 2.8665e-02 (+3.7%) | 2.7266e-02 (+55.6%) |
| +2 dB | 2.9712e-02 (+7.5%) | 5.9529e-02 (+239.8%) |
| +2.5 dB | 3.1425e-02 (+13.7%) | 1.1428e-01 (+552.3%) |
| +3 dB | 3.3979e-02 (+22.9%) | 1.6259e-01 (+828.0%) |

Below -12 dB the gain stage is at its limit of +12 dB, so the estimator
sees the rest of the level error. The 16QAM BER jumps there (+50% at -13
dB), and QPSK degrades slowly, passing 10% between -16 and -18 dB.

The noise bias of the total-power measure leaves the signal 0.68 dB (QPSK
7 dB) and 0.13 to 0.15 dB (16QAM 14 dB) below nominal in the settling runs.
It costs 0.7% and 0.2% of BER against revision 1.2 at 0 dB, and both bars
hold at both edges with it, so it is not corrected.

## Ramp and steps

The ramp runs the level down and up between the edges at 10 dB/s
(`--level-ramp 10`), starting each chunk at a random level. The steps run
1 dB steps every 10 ms (`--level-step -1 --level-step-period 800000`) from
the upper edge, at the point's own offset of 400 Hz.

| Run | QPSK qpsk-long | 16QAM qam16-noisy |
|---|---|---|
| Ramp, injected (4 chunks) | 9,992 of 9,992 (100.00%) | 9,986 of 9,992 (99.94%) |
| Ramp, false in 10^9 (4 chunks) | 0 (3 natural, 3 corrected), bound 3.0e-09 | 0 (6 natural, 0 corrected), bound 3.0e-09 |
| Steps, injected | 9,901 of 9,902 (99.99%) | 9,894 of 9,906 (99.88%) |
| Steps, false in 10^9 | 0 (6 natural, 6 corrected), bound 3.0e-09 | 1 (3 natural, 3 corrected), bound 4.7e-09 |

Both bars hold in the ramps and steps of both variants. The 16QAM ramp
again leaves 6 natural slips that no decision corrected, 5 of them over
one quadrant, as before the merge, and they were not traced to a level.

## Beyond the edges

The group `search` steps outwards from each edge (1 dB below, 0.5 dB
above) at 0 Hz and runs, at each level, the BER, 10,000 injected slips and
10^8 symbols without injection, until the first level at which a bar is
missed. The false-slip runs here are 10^8 symbols long, so a level that
keeps at most one false slip holds over 10^8 only and is not judged over
10^9.

| Variant | Level | BER against 0 dB | Injected, localized and corrected | False slips in 10^8 |
|---|---|---|---|---|
| QPSK | -11 dB | +0.2% | 9,902 of 9,902 | 0 (1 natural, 1 corrected) |
| QPSK | -12 dB | +0.3% | 9,902 of 9,902 | 0 (1 natural, 1 corrected) |
| QPSK | -13 dB | +0.7% | 9,902 of 9,902 | 0 (1 natural, 1 corrected) |
| QPSK | -14 dB | +2.3% | 9,902 of 9,902 | 0 (1 natural, 1 corrected) |
| QPSK | -15 dB | +4.2% | 9,902 of 9,902 | 0 (1 natural, 1 corrected) |
| QPSK | -16 dB | +6.6% | 9,902 of 9,902 | 0 (1 natural, 1 corrected) |
| QPSK | -17 dB | +9.5% | 9,902 of 9,902 | 0 (1 natural, 1 corrected) |
| QPSK | -18 dB | +13.2% | not run (BER missed) | not run (BER missed) |
| QPSK | +1.5 dB | +3.7% | 9,897 of 9,903 | 0 (7 natural, 7 corrected) |
| QPSK | +2 dB | +7.5% | 9,888 of 9,903 | 0 (23 natural, 21 corrected) |
| QPSK | +2.5 dB | +13.7% | not run (BER missed) | not run (BER missed) |
| 16QAM | -9 dB | +1.6% | 9,887 of 9,900 | 0 (7 natural, 0 corrected) |
| 16QAM | -10 dB | +1.9% | 9,889 of 9,901 | 0 (9 natural, 0 corrected) |
| 16QAM | -11 dB | +2.5% | 9,890 of 9,901 | 0 (9 natural, 0 corrected) |
| 16QAM | -12 dB | +3.2% | 9,889 of 9,900 | 0 (8 natural, 0 corrected) |
| 16QAM | -13 dB | +49.7% | not run (BER missed) | not run (BER missed) |
| 16QAM | +1 dB | +12.2% | not run (BER missed) | not run (BER missed) |

The first missed level is -18 and +2.5 dB in QPSK and -13 and +1 dB in
16QAM, each by the BER. No slip bar was missed before the BER. Below -12
dB the gain is at its limit, so the estimator sees the rest of the level
error, and the 16QAM BER jumps by half. QPSK at +2 dB left 2 of 23 natural
slips in 10^8 uncorrected. The 16QAM levels below the range have 7 to 9
natural slips in 10^8, all in the acquisition after a reset and none
corrected, as at the lower edge.

```
FIRST MISSED qpsk below: -18 dB, BER 3.1312e-02 against 2.7650e-02 at 0 dB
FIRST MISSED qpsk above: 2.5 dB, BER 3.1425e-02 against 2.7650e-02 at 0 dB
HELD qam16 below: -12 dB, BER 1.8078e-02, 99.8889% corrected, 0 false slips in 10^8
```

## Clear sky

The group `clear` runs 25 and 30 dB (`--es-n0`) at both edges and at 0 dB,
with the BER over 2x10^7 symbols, 10^8 symbols without injection, and
10,000 injected slips at the edges.

| Variant | Es/N0 | Level | BER | False slips in 10^8 | Injected, localized and corrected |
|---|---|---|---|---|---|
| QPSK | 25 dB | -10 dB | 0.0000e+00 | 0 false, 0 decisions | 9,902 of 9,902 |
| QPSK | 25 dB | 0 dB | 0.0000e+00 | 0 false, 0 decisions | - |
| QPSK | 25 dB | +1 dB | 0.0000e+00 | 0 false, 0 decisions | 9,902 of 9,902 |
| QPSK | 30 dB | -10 dB | 0.0000e+00 | 0 false, 0 decisions | 9,902 of 9,902 |
| QPSK | 30 dB | 0 dB | 0.0000e+00 | 0 false, 0 decisions | - |
| QPSK | 30 dB | +1 dB | 0.0000e+00 | 0 false, 0 decisions | 9,902 of 9,902 |
| 16QAM | 25 dB | -8 dB | 1.0674e-04 | 0 false, 0 decisions | 9,889 of 9,902 |
| 16QAM | 25 dB | 0 dB | 0.0000e+00 | 0 false, 0 decisions | - |
| 16QAM | 25 dB | +0.5 dB | 0.0000e+00 | 0 false, 0 decisions | 9,893 of 9,904 |
| 16QAM | 30 dB | -8 dB | 1.0570e-04 | 0 false, 0 decisions | 9,889 of 9,902 |
| 16QAM | 30 dB | 0 dB | 0.0000e+00 | 0 false, 0 decisions | - |
| 16QAM | 30 dB | +0.5 dB | 0.0000e+00 | 0 false, 0 decisions | 9,893 of 9,904 |

At the 16QAM lower edge (-8 dB) the clear-sky runs lose bits, BER
1.07e-4 at 25 dB and 1.06e-4 at 30 dB, and 6 and 7 of the 10 resets of the
false-slip runs give a natural slip at entries 1,809 to 1,982 that no
decision corrects. Both come from the loop's acquisition after each reset,
while the gain still slews from 0 dB. Every other clear-sky run is free of
errors and decisions. Both slip bars hold.

## Settling

The `level` command runs 4x10^7 symbols from the upper edge with 1 dB
steps down and up every 10 ms and a 1 ms fade every 50 ms, across which the
level moves by 3 dB, and reports when the gain code first comes within 0.25
dB of its final value. The merged model gives the figures from before the
merge.

| | QPSK, from +1 dB | 16QAM, from +0.5 dB |
|---|---|---|
| After the reset | 512 entries (6.4 us) | 96 entries (1.2 us) |
| After a 1 dB step, mean and worst of 40 | 5,802 and 9,472 entries (118 us) | 7,210 and 12,928 entries (162 us) |
| After a 3 dB change across a fade, mean and worst of 9 | 1,220 and 1,280 entries (16 us) | 1,355 and 1,600 entries (20 us) |
| Gain rms about its final value | 0.08 to 0.10 dB | 0.09 to 0.12 dB |

```
RESULT level variant=qpsk point=0 after a step: 40 events, settled within 0.25 dB in 5802 entries mean, 9472 worst (118.4 us), final gain plus level within 0.683 dB, gain rms about it 0.103 dB
RESULT level variant=qam16 point=3 after a step: 40 events, settled within 0.25 dB in 7210 entries mean, 12928 worst (161.6 us), final gain plus level within 0.131 dB, gain rms about it 0.121 dB
RESULT level variant=qam16 point=3 after a return: 9 events, settled within 0.25 dB in 1355 entries mean, 1600 worst (20.0 us), final gain plus level within 0.146 dB, gain rms about it 0.104 dB
```

Before the merge the script's own settling runs used an earlier binary that
merged a fade with the step at the same symbol and gave no return figure,
and the script file was edited while that run read it, so its last line
failed after the count `106 runs, 0 failed`. The merged runs above come
from the script itself.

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

## Check on the model of commit b5bca01

Since commit d383cf0 the pipeline hands the readout the fast and held
state of the level loop that an entry met, read before the gain stage
takes the entry instead of after it, and the table generator of the loop
writes its SystemVerilog tables as flat vectors. Neither reaches the gain
stage of the model. The new lines only read the loop's state, and the C++
tables that the generator writes, which the model compiles, are unchanged.
The third change, a drift term marked as applied on the detector's
revision 1.3 path, feeds only the readout.

The lower edge of each variant at 0 Hz, where the loop acquires in fast
mode after every reset, and both settling runs were run again on the model
of commit b5bca01, with the script's own commands and seed:

```
LEVEL_GROUPS=range RUNS="inject-qpsk--10-0 false-qpsk--10-0 inject-qam16--8-0 false-qam16--8-0 \
    level-qpsk-settling level-qam16-settling" model/stats/level_runs.sh build/level13-recheck 3
```

The script built the model, passed its unit tests (`44 passed, 0 failed`)
and ran the six runs in 6 min 7 s on three threads. Every figure equals the
record.

| Run | Record, commit d383cf0 | Commit b5bca01 | Time |
|---|---|---|---:|
| QPSK -10 dB, injected | 9,902 of 9,902 | 9,902 of 9,902 | 32 s |
| QPSK -10 dB, false in 10^9 | 0 (6 natural, 6 corrected), bound 3.0e-09 | 0 (6 natural, 6 corrected), bound 3.0e-09 | 116 s |
| 16QAM -8 dB, injected | 9,890 of 9,901 | 9,890 of 9,901 | 21 s |
| 16QAM -8 dB, false in 10^9 | 1 (40 natural, 0 corrected), bound 4.7e-09 | 1 (40 natural, 0 corrected), bound 4.7e-09 | 156 s |
| QPSK settling after the reset, a step, a return | 512, 5,802 and 9,472, 1,220 and 1,280 entries | identical | 13 s |
| 16QAM settling after the reset, a step, a return | 96, 7,210 and 12,928, 1,355 and 1,600 entries | identical | 16 s |
| Gain rms about its final value, QPSK / 16QAM | 0.08 to 0.10 / 0.09 to 0.12 dB | 0.084 to 0.103 / 0.086 to 0.121 dB | |

```
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=1 natural=40 false=1 bound95=4.74e-09 overflow=0
  natural slips 40 (held N entries), localized 0, corrected 0, over one quadrant 20; ...
RESULT level variant=qam16 point=3 after a step: 40 events, settled within 0.25 dB in 7210 entries mean, 12928 worst (161.6 us), final gain plus level within 0.131 dB, gain rms about it 0.121 dB
```

The LLR output of both models was also compared entry by entry on 3x10^6
symbols of each noisiest point at -8 dB, with two declared fades (record
of the slip statistics of the release 1.3 detector refinements, section
Check on the model of commit b5bca01), and it is identical.

The script ends with `82 runs, 0 failed` although `RUNS` let only six run,
because its count includes the runs that `RUNS` leaves out. The upper
edges, the edges at -10 and +10 kHz, the BER sweep, the ramp and steps,
the search beyond the edges and the clear-sky runs were not run again.

## What failed or was not run

- The first search after the merge failed at its first level in both
  directions (`FAILED, no figure in search-qpsk--11-ber-ber.log`), because
  the `run` function sets the shell variable `name` that the search also
  used. The search now keeps its names in `level_name`, and the run that
  followed gave every figure above. A `LEVEL_GROUPS` setting given from bash was
  also ignored (bash keeps `LEVEL_GROUPS` for itself), so the list is now taken
  from `LEVEL_GROUPS`.
- At the 16QAM lower edge (-8 dB), the estimator slips during the loop's
  acquisition after about four resets in five, at entries 1,803 to 2,133
  after the reset, inside the blind zone. No decision corrects these
  natural slips (37 to 50 per run, 15 to 27 of them over one quadrant).
  They are not false slips and the bars hold, but each reset at -8 dB with
  `GAIN_START` at 0 dB costs the carrier about one uncorrected slip.
  Starting the loop from `GAIN_START` near the front end's set point should
  remove them, and was not run.
- The 16QAM ramp leaves 6 natural slips in 10^9 symbols that no decision
  corrected, 5 of them over one quadrant, as before the merge. They were
  not traced to a level.
- The levels beyond the edges hold their false-slip bar over 10^8 symbols
  only. QPSK holds every bar from -17 to +2 dB on those runs, wider than
  the range of -10 to +1 dB that the interface document states, and the
  range was not widened without runs of 10^9.
- The 0 dB runs of 16QAM come from the detector statistics and were not
  repeated by this script.
- The 16QAM clear-sky runs at -8 dB lose bits and give uncorrected natural
  slips during the acquisition after each reset (section Clear sky).
- A second seed of the level runs was not run.
- The BER at each level is that of 2x10^7 symbols at the point's own offset
  of 400 Hz, not at the 10 kHz offsets.

Failed before the merge: the 16QAM lower edge at -10 dB with the first loop
(98.99% of injected slips, 119 false slips), which led to the fast blocks
of 32. At -10 dB with blocks of 32 only a short run was made then (1,978 of
1,990 injected slips, 1 false slip in 10^8). At -8 dB the 95% bound of the
false-slip rate was 1.18e-8 with 6 false slips in 10^9, five of them after
the acquisition, and the merged detector leaves 1.
