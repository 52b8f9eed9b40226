# 16QAM statistics at qam16-noisy

These runs added the operating point `qam16-noisy` to the model and measured
release 1.0 there. At this point release 1.0 misses the false-slip bar of at
most one false slip per 10^8 symbols. Feeding the detector the channel phase
instead of the estimate removes almost none of its false slips, so the
detector threshold, not the estimator, sets the limit.

## Inputs

| Input | Value |
|---|---|
| Point 3, `qam16-noisy` | Es/N0 14.0 dB, linewidth x T 8.0e-6, offset 5.0e-6 cycles/symbol, LLR_SCALE 80 |
| Model sizes | as in the 16QAM record (L = 64, B = 16, W = 2,048, N = 1,024, D = 4,096, G = 16, restart run 64) |
| Model | release 1.0 (`--revision 1.0`, the default), built from the working tree on commit 3008ad6 into `build/model-noisy/` |
| Channel, injected slips | as in the 16QAM record |

The linewidth is the first one of the phase-noise margin table in the
operating points document at which release 1.0 gave more than one false slip
in 10^8 symbols (16). The other figures are those of `qam16-low`.

Commands, run with the model's command-line tool on six threads:

```
demod_model ber --variant qam16 --point 3 --symbols 10000000 --chunks 10 --threads 6
demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 50 --threads 6 --seed 1
demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --threads 6 --seed 1
```

and the two `stats` runs again with `--detector-input channel`.

## Release 1.0

| Figure | Value | Run time |
|---|---|---|
| BER, ideal-phase BER, mutual information | 1.84e-2, 1.57e-2, 0.9294 bit | 3.5 s |
| Same, AWGN only | 1.80e-2, 1.57e-2, 0.9308 bit | |
| Injected slips localized and corrected | 10,000 of 10,000 (100.00%), k0 - k0_true -12 to +12, mean +0.27 | 20 s |
| Decisions in 10^9 symbols | 85, one of them at the single natural slip | 153 s |
| False slips | 84 in 9.999x10^8 exposed symbols, 95% bound 1.01x10^-7 | |

```
operating point: BER 1.8350e-02, ideal-phase BER 1.5735e-02, mutual information 0.9294 bit
RESULT inject variant=qam16 point=3 slips=10000 localized=10000 (100.0000%) corrected=10000 (100.0000%)
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=85 natural=1 false=84 bound95=1.01e-07 overflow=0
  natural slip at 8049119 step -1: 1 decisions, k0 - k 0, corrected (seed 1531032)
```

The false-slip rate is 8.4 per 10^8 symbols, against the 16 per 10^8 of the
margin table's shorter run.

## What limits the detector

The option `--detector-input channel` feeds the detector the channel phase,
rounded to 2^-14 turn, taken modulo a quadrant, given the injected ramp and
unwrapped like the estimate. The derotation keeps the estimate, so the
outputs and the correction check are unchanged.

| Detector input, release 1.0 | Decisions in 10^9 | False slips | Injected localized and corrected | k0 - k0_true | Run times |
|---|---|---|---|---|---|
| Estimate | 85 | 84 | 10,000 (100.00%) | -12 to +12 | 153 s, 20 s |
| Channel phase | 79 | 79 | 10,000 (100.00%) | -10 to +13 | 204 s, 20 s |

```
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=79 natural=1 false=79 bound95=9.53e-08 overflow=0
  natural slips 1 (held N entries), localized 0, corrected 0, over one quadrant 0; ...
```

With a perfect phase the detector still makes 79 false slips, so the
detector makes almost all of them. A detector fed the channel phase cannot
see the one natural slip of the estimate.

## Threshold sweep

The sigma of the half-window mean difference is
sqrt(2*pi*8e-6*2,048/3) = 0.185 rad, 483 units. The sweep used the release
1.0 estimator with `--threshold`, seed 1, at `qam16-noisy`:

| THRESHOLD_PHASE | False slips in 10^9 | Decisions | Injected missed of 10,000 | Longest kd - k0 | Run times (false, injected) |
|---|---|---|---|---|---|
| 2,048 | 84 | 85 | 0 | not recorded | 153 s, 20 s |
| 2,560 | 0 | 1, at the natural slip | 14 | 1,840 | 160 s, 25 s |
| 2,688 | 0 | 1, at the natural slip | 28 | 1,810 | 274 s, 25 s |
| 2,816 | 0 | 1, at the natural slip | 54 | 1,778 | 209 s, 25 s |
| 3,072 | not run | not run | 186 (98.14%, fails) | 1,715 | 25 s |

No injected slip was lost any other way than by a miss (wrong sign, k0 off
and differing outputs were all 0). The 16QAM value of release 1.1 is 2,560.
The run times grew from 160 s to 274 s because the machine was shared with
place-and-route runs.

The same threshold with the release 1.0 estimator kept every other 16QAM
point at 100% (`--point all --threshold 2560`, 94 s): k0 - k0_true within
-4 to +4, -4 to +4 and -3 to +3, longest kd - k0 1,595, 1,554 and 1,512.

## Release 1.1

Release 1.1 is the model with `--revision 1.1`: the interpolating blind
phase search of the estimator change and THRESHOLD_PHASE 2,560 for 16QAM.
The runs used a copy of the working tree taken when the estimator was chosen
(`build/model-noisy/snap2/`), so later edits could not reach them.

```
demod_model ber --variant qam16 --point P --symbols 10000000 --chunks 10 --threads 6 --revision 1.1
demod_model stats --variant qam16 --point all --mode inject --slips 10000 --chunks 50 --threads 6 --seed 1 --revision 1.1
demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --threads 6 --seed 1 --revision 1.1
```

the last two again with `--detector-input channel` (point 3 only), the
erasure runs with `--erasures` at points 0 and 3, and the margin runs with
`--linewidth`.

| Point | BER, ideal-phase BER, mutual information | Injected localized and corrected | k0 - k0_true | Longest kd - k0 |
|---|---|---|---|---|
| 0 `qam16-low` | 1.70e-2, 1.56e-2, 0.9347 | 10,000 (100.00%) | -4 to +6 | 1,596 |
| 1 `qam16-medium` | 1.06e-3, 9.6e-4, 0.9956 | 10,000 (100.00%) | -3 to +3 | 1,547 |
| 2 `qam16-high` | 4.9e-5, 4.2e-5, 0.9998 | 10,000 (100.00%) | -2 to +2 | 1,508 |
| 3 `qam16-noisy` | 1.75e-2, 1.57e-2, 0.9330 | 9,986 (99.86%), 14 missed | -10 to +13 | 1,841 |

The BER runs took 3 to 5 s each and the injected runs 83 s for all four
points.

| Run at `qam16-noisy` | Decisions | Natural slips | False slips | 95% bound | Run time |
|---|---|---|---|---|---|
| 10^9 symbols, estimate | 2, each at a natural slip | 2, both localized and corrected | 0 | 3.0x10^-9 | 149 s |
| 10^9 symbols, channel phase | 0 | 2, not seen by the detector | 0 | 3.0x10^-9 | 146 s |
| 10,000 injected, channel phase | 9,990 localized and corrected, 10 missed | | | | 21 s |

```
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=2 natural=2 false=0 bound95=3.00e-09 overflow=0
  natural slips 2 (held N entries), localized 2, corrected 2, over one quadrant 0; shorter excursions 1; decisions at natural slips 2, at excursions 0; offset changes 4
  natural slip at 8049122 step -1: 1 decisions, k0 - k -1, corrected (seed 1531032)
  natural slip at 7999978 step +1: 1 decisions, k0 - k -3, corrected (seed 1531036)
```

A second seed repeated both runs at point 3:

```
demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --threads 6 --seed 2 --revision 1.1
demod_model stats --variant qam16 --point 3 --mode inject --slips 50000 --chunks 50 --threads 6 --seed 2 --revision 1.1
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=0 natural=0 false=0 bound95=3.00e-09 overflow=0
RESULT inject variant=qam16 point=3 slips=50000 localized=49944 (99.8880%) corrected=49944 (99.8880%)
  missed 56, wrong sign 0, k0 off by more than 32 0, extra decisions 0, outputs differing 0
  k0 - k0_true: mean +0.47, range -13 to 13 (clipped at +-32), longest kd - k0 1982
```

They took 170 s and 148 s.

The search for a short channel with a natural slip (below) ran another
3x10^9 symbols of release 1.1 at `qam16-noisy` and met one false slip there
(channel seed 317, k0 192,207, sign +1). The detector fed the channel phase
decides it too, at k0 192,210, so it comes from the phase wander. Counted
together, release 1.1 made one false slip in 5x10^9 symbols, a 95% bound of
9.5x10^-10 per symbol.

### Erasures and carrier drops

| Point | Injected localized and corrected | Lost | False slips, drops included | Natural slips, localized and corrected | Run times |
|---|---|---|---|---|---|
| 0 | 9,995 (99.95%) | 1 missed, 1 wrong sign, 3 k0 off | 0 in 9.82x10^8, bound 3.05x10^-9 | 168, 159 | 20 s, 187 s |
| 3 | 9,987 (99.87%) | 13 missed | 0 in 9.82x10^8, bound 3.05x10^-9 | 200, 191 | 27 s, 246 s |

```
RESULT false variant=qam16 point=0 symbols=1000000000 exposed=982177586 decisions=168 natural=168 false=0 bound95=3.05e-09 overflow=0
  natural slips 168 (held N entries), localized 159, corrected 159, over one quadrant 9; shorter excursions 161; decisions at natural slips 168, at excursions 0; offset changes 471
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=982147814 decisions=200 natural=200 false=0 bound95=3.05e-09 overflow=0
  natural slips 200 (held N entries), localized 191, corrected 191, over one quadrant 7; shorter excursions 187; decisions at natural slips 200, at excursions 0; offset changes 547
```

The bursts cause almost all natural slips. Of the 9 and 9 natural slips
that were not localized, 9 and 7 moved two quadrants, which one decision of
one quadrant cannot correct, and two at point 3 were placed 106 and 282
entries late. No decision was made at a shorter excursion. The offset
changes count every move of the rounded offset, as release 1.0's records
did, so release 1.0's "natural" figures (227 at point 0) compare with them,
not with the labelled slips. The reference runs of the injected runs held
12 natural slips at point 0 and 15 at point 3, all localized and corrected.

### Phase-noise margin

| Linewidth x T | False slips in 10^8 | Injected localized and corrected | Same with the release 1.0 estimator |
|---|---|---|---|
| 1.0e-5 | 1 | 99.69% | 1, 99.68% |
| 1.2e-5 | 7 | 99.41% | 7, 99.41% |
| 1.4e-5 | 27 | 99.08% | 29, 99.08% |
| 1.6e-5 | not run | not run | 54, 98.64% |

With 10^8 symbols per linewidth release 1.1 seemed to miss the false-slip
bar only from 1.2e-5. The runs of 10^9 symbols in section Margin below show
that it misses it at 1.0e-5 and meets it at 9e-6. The injected bar holds to
1.4e-5. The estimator makes no difference here, because the detector sets
both limits.

### A short channel with a natural slip

A top-level test needs a channel that slips on its own within a short run.
The `natural` command runs each channel seed as the testbench's carrier
source does (`dm_channel_create(1, 3, seed)`), without erasures, and labels
natural slips as the stats tool does.

```
demod_model natural --variant qam16 --point 3 --revision 1.1 --symbols 200000 --first-seed 1 --seeds 5000 --threads 6
demod_model natural --variant qam16 --point 3 --revision 1.1 --symbols 200000 --first-seed 5001 --seeds 10000 --threads 6
```

| Seeds | Symbols | Natural slips | False slips | Run time |
|---|---|---|---|---|
| 1 to 5,000 | 10^9 | 0 | 1 (seed 317) | 150 s |
| 5,001 to 15,000 | 2x10^9 | 1 (seed 8873) | 0 | 441 s |

```
  natural slip at 122164 step +1: 1 decisions, k0 - k 0, corrected (seed 8873)
  decision k0 122164 kd 123677 sign +1, at a natural slip (seed 8873)
```

Channel seed 8873 slips by +1 at entry 122,164, and the detector decides
k0 122,164 and kd 123,677, so 130,000 symbols are enough. Release 1.0 and
the detector fed the channel phase make no decision on this channel, so the
slip is the interpolating estimator's own.

## Erasure bursts and the estimate hold

Erasure bursts of 49 to 63 entries broke the release 1.1 estimate. `est_ok`
was true whenever the window held one symbol, and the keys `S_b >>> 9` of a
window with one or a few symbols are all 0, so b* fell to 0 and the estimate
to -2,048 whatever the phase. The unwrap followed and often slipped by a
quadrant inside the burst. Release 1.0, which compares the full sums, slips
in the same way at a similar rate. Bursts of 64 entries and more are worse in both
releases, because the detector restarts at the 64th erasure and never
decides the slip, so it stays in the output.

The fix is an estimate hold in 16QAM from release 1.1. While the window
holds fewer than L/2 = 32 symbols the estimator repeats its last estimate
formed from at least 32 symbols, so the unwrap keeps its state. The model
has `Config::est_hold_below` (32 in release 1.1, 0 otherwise, `--hold-below`
on the command line). A hold of 16 left 14 slips in 4,000 bursts of 63
entries and a hold of 24 left 2, and a hold above L/2 would reach symbols
next to a lone burst, so 32 was taken. Runs without erasures are unchanged
by it: the four BER runs, the injected runs at the four points and the 10^9
symbols at `qam16-noisy` gave exactly the figures above.

Commands, seed 1, five threads, the model built from the working tree into
`build/cr-fixes/model`:

```
demod_model stats --variant qam16 --point P --mode false --symbols 20000000 --chunks 12 --threads 5 --seed 1 --revision R --erasures --burst-length LEN --burst-spacing 5000 --drop-spacing 4000000000
demod_model stats --variant qam16 --point all --mode inject --slips 10000 --chunks 50 --threads 5 --seed 1 --revision R --erasures [--burst-longest 63|80]
demod_model stats --variant qam16 --point 0|3 --mode false --symbols 1000000000 --chunks 60 --threads 5 --seed 1 --revision R --erasures [--burst-longest 80]
```

Natural slips caused by bursts of one length (about 4,000 bursts in 2x10^7
symbols, no drops), as release 1.0 / release 1.1 unheld
(`--revision 1.1 --hold-below 0`) / release 1.1:

| Burst length | Point 0 | Point 1 | Point 2 | Point 3 |
|---|---|---|---|---|
| 40 | 9 / 5 / 0 | 0 / 0 / 0 | 0 / 0 / 0 | 2 / 2 / 0 |
| 44 | 9 / 16 / 0 | 0 / 0 / 0 | 0 / 0 / 0 | 8 / 8 / 2 |
| 48 | 19 / 35 / 0 | 0 / 0 / 0 | 0 / 0 / 0 | 22 / 37 / 1 |
| 52 | 53 / 80 / 1 | 0 / 5 / 0 | 1 / 1 / 0 | 50 / 94 / 0 |
| 56 | 145 / 238 / 0 | 13 / 47 / 0 | 4 / 12 / 0 | 170 / 233 / 0 |
| 58 | 250 / 422 / 0 | 37 / 105 / 0 | 6 / 52 / 0 | 261 / 418 / 0 |
| 60 | 439 / 564 / 0 | 84 / 304 / 0 | 39 / 274 / 0 | 443 / 589 / 0 |
| 61 | 563 / 668 / 0 | 158 / 507 / 0 | 85 / 409 / 0 | 562 / 695 / 0 |
| 62 | 721 / 764 / 1 | 321 / 597 / 0 | 136 / 570 / 0 | 695 / 802 / 0 |
| 63 | 961 / 762 / 0 | 607 / 611 / 0 | 426 / 507 / 0 | 958 / 818 / 0 |
| 64 | 866 / 682 / 0 | 527 / 533 / 0 | 380 / 498 / 0 | 880 / 735 / 0 |
| 66 | 884 / 691 / 1 | 538 / 548 / 0 | 384 / 511 / 0 | 895 / 722 / 0 |
| 70 | 848 / 745 / 1 | 513 / 540 / 0 | 405 / 543 / 0 | 899 / 703 / 0 |
| 72 | 871 / 687 / 0 | 530 / 564 / 0 | 376 / 503 / 0 | 934 / 742 / 0 |
| 76 | 877 / 674 / 0 | 567 / 531 / 0 | 413 / 504 / 0 | 866 / 697 / 0 |
| 80 | 880 / 710 / 0 | 528 / 562 / 0 | 400 / 503 / 0 | 827 / 734 / 0 |

Release 1.0 also made 28 false slips at point 3 over the 16 runs, about its
rate without bursts (8.4 per 10^8). The hold leaves 7 slips in about 64,000
bursts per point. Two of them, at point 0 after bursts of 66 and 70 entries, were discarded by
the restart, and the other five were decided and corrected.

Erasure runs with random bursts, before and after:

| Run | Release 1.0 | Release 1.1 unheld | Release 1.1 |
|---|---|---|---|
| Bursts 1 to 48, natural slips in 10^9 at point 0, 3 | not run | 168, 200 | 3, 4 (all localized and corrected) |
| Bursts 1 to 48, injected at point 0, 3 | not run | 99.95%, 99.87% | 100.00%, 99.88% |
| Bursts 1 to 63, natural slips in 10^8 at point 2, 3 | 75, 443 (7 false at point 3) | not run | 0, 1 |
| Bursts 1 to 63, injected at points 0 to 3 | 98.99%, 99.71%, 99.82%, 99.29% | not run | 100.00%, 100.00%, 100.00%, 99.88% |
| Bursts 1 to 80, natural slips in 10^9 at point 0, 3 | 15,810, 15,957 (2,949, 2,984 localized; 66 false at point 3) | not run | 1, 6 (5 localized, one of two quadrants) |
| Bursts 1 to 80, injected at points 0 to 3 | 90.89%, 91.81%, 91.92%, 91.42% | not run | 92.37%, 92.77%, 92.62%, 92.63% |

```
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=982147814 decisions=4 natural=4 false=0 bound95=3.05e-09 overflow=0
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=877618516 decisions=3282 natural=15957 false=66 bound95=9.23e-08 overflow=0
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=877618516 decisions=5 natural=6 false=0 bound95=3.41e-09 overflow=0
RESULT inject variant=qam16 point=3 slips=9451 localized=8754 (92.6251%) corrected=8754 (92.6251%)
  missed with a detector restart within W after the slip: 686
```

The lines are release 1.1 with bursts of 1 to 48, then release 1.0 and 1.1
with bursts of 1 to 80, all at point 3. The release 1.1 unheld figures are
those of the release 1.1 erasure runs earlier in this record. With bursts of 1 to 80 entries the
injected slips in the first N entries after a restart (488 to 549 per point)
are judged apart. The rest fail the bar in both releases, because a restart
within W after a slip discards it before its decision: that was the cause of
all 721, 688 and 698 misses of release 1.1 at points 0 to 2 and of 686 of
697 at point 3. One restart every 19,000 entries (bursts of 64 to 80 entries
are 17 of 80) loses about 7.5% of the slips, so the bar needs restarting runs
to be rarer than one in about 150,000 entries. This stays open, because the
restart run of 64 is an architecture rule.

### RTL

`rtl/core/blind_phase_search.sv` counts the symbols of the window as entries
enter (a 64-entry history and a 7-bit count), carries one more tag bit, set
when the count is at least 32, and loads the last divider stage only for an
entry with that bit set. After a reset that stage gives 0. No stage is added,
and `phase_estimator.sv` and the QPSK path are unchanged. Out-of-context
synthesis of one 16QAM `phase_estimator` (yosys 0.69 `synth_ecp5 -nowidelut`,
nextpnr-ecp5 0.11.1 `--out-of-context --freq 120`, seeds 1 to 4):

| Resource | Release 1.0 | Release 1.1 unheld | Release 1.1 | Limit (+10%) |
|---|---|---|---|---|
| LUT4 (yosys) | 629 | 671 | 682 (+8.4%) | 691 |
| LUT4 with carry and RAM (nextpnr) | 3,015 | 2,951 | 2,970 (-1.5%) | 3,316 |
| TRELLIS_FF | 3,261 | 3,327 | 3,415 (+4.7%) | 3,587 |
| DP16KD | 6 | 6 | 6 | 6 |
| MULT18X18D | 16 | 16 | 16 | 17 |
| Fmax, seeds 1 to 4 (MHz) | 168.0, 172.7, 162.0, 169.7 | 167.9, 170.0, 168.9, 175.0 | 172.3, 171.4, 163.3, 169.1 | |

The unit testbenches ran against the model at release 1.1:

| Testbench | Result |
|---|---|
| Estimator, 16QAM seeds 1, 2 (40,000), 3 | 236,318, 468,143 and 236,676 passed, 0 failed |
| Estimator, QPSK seed 1 | 197,185 passed, 0 failed |
| Estimator, 16QAM, RTL hold changed to 16 | 61,155 failed (the check catches it) |
| Pipeline, 16QAM and QPSK, unwrap and detector, and full pipeline | 17 passed, 0 failed, each |

The estimator testbench now also draws erasure runs of L/2 to L - 1 entries,
and the pipeline testbench has a scenario of runs of L/2 to 80 entries and a
`+revision` plusarg (default 1). Its 16QAM chirps and live-span wobble were
tuned for THRESHOLD_PHASE 2,048 and missed their purpose at 2,560 (5 of 17
scenarios failed their stimulus checks with no output mismatch). The chirp
falls were retuned with the model (0.000394, 0.0003953, 0.0003957 and
0.0003958 for the four cases, 0.00015 for the clamped k0), and the wobble is
5,800 units at a period of 740 entries over four times the length, which
gave 6 overflows. The QPSK netlist of `flow/synth.tcl` equals that of the
committed RTL byte for byte after the source folder name is normalized.

### Restart zones

After a restart at r, a slip at r + x with x <= N * THRESHOLD_PHASE / Q (640
entries here) is never decided and one with a larger x below N is decided
at k0 = r + N. The statistics now report natural and injected slips that
start where the detector holds at most N entries apart ("within N after a
restart"), and the model unit test "slips after a detector restart" checks
the zone with slips at r + 100, 500, 700, 1,000 and 1,100. With a detector
that never restarts, that test fails on all four of the first slips.
The release 1.1 erasure run at point 3 without the hold, repeated with the
new labels (`--erasures --hold-below 0`, 234 s), shows that the two natural
slips that had been placed 106 and 282 entries late both started within N
after a restart:

```
  natural slip at 5398718 step -1 after a restart: 1 decisions, k0 - k 282 (seed 1531030)
  natural slip at 15118473 step +1 after a restart: 1 decisions, k0 - k 106 (seed 1531032)
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=982147814 decisions=200 natural=198 false=0 bound95=3.05e-09 overflow=0
  natural slips 198 (held N entries), localized 191, corrected 191, over one quadrant 7; within N after a restart 2; ...
```

Of the 198 judged slips only the 7 moves of two quadrants were not
localized.

### Margin

| Linewidth x T | False slips in 10^9 | 95% bound | Injected localized and corrected | Run times |
|---|---|---|---|---|
| 9e-6 | 0 | 3.0x10^-9 | 99.79% (21 missed) | 168 s, 20 s |
| 1.0e-5 | 11 | 1.82x10^-8 | 99.69% (31 missed) | 194 s, 20 s |

```
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=0 natural=0 false=0 bound95=3.00e-09 overflow=0
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=13 natural=2 false=11 bound95=1.82e-08 overflow=0
```

The 10^8 run at 1.0e-5 above had one false slip, and its bound of 4.7x10^-8
could not show the bar. With 10^9 symbols, 1.0e-5 misses the bar and 9e-6
meets it with a bound three times under it, so the linewidth margin of
`qam16-noisy` is at least 1.125 and below 1.25.

## Detector constants for the RTL

The model holds the restart run at 64 entries as a detector constant, so a
shorter estimator window can no longer shorten it. The RTL now has
`localparam int RESTART_RUN = 64;` and
`localparam int THRESHOLD_PHASE = QAM16 ? 2560 : 2048;` in
`rtl/demod_pkg.sv`, both equal to the release 1.0 values in QPSK. The
constant `N * THRESHOLD_PHASE` is 2,621,440, inside the detector's 32-bit
compare.

## Not covered

The top-level testbench was not run against release 1.1. The estimator and
pipeline unit testbenches were (section Erasure bursts and the estimate
hold). The 16QAM image was neither synthesized as a whole nor placed and
routed with the hold, and only one estimator was run out of context. The
erasure, margin and release 1.0 runs used seed 1 only, and the holds of 16
and 24 symbols were tried on 4,000 bursts per length at point 3 only. The
combined bound for release 1.1 pools the two stats seeds and the seed
search, whose 200,000-symbol channels each start with an unarmed detector
for 2W entries. The margin runs at 1.2e-5 and 1.4e-5 used 10^8 symbols, so
their false-slip counts carry the Poisson spread of a few counts. With
bursts of up to 80 entries the injected-slip bar is missed in both releases
(section Erasure bursts and the estimate hold), and that stays open.
