# Slip statistics of the release 1.3 detector refinements

Release 1.2 lost 1 to 11 of 10,000 injected slips per point against release
1.1, all placed more than 32 entries early, and its localized spread reached
-23 entries where release 1.1 reached -10 (design review RR-8). Two causes
were traced there. A new drift term took effect while a candidate was armed,
so D' stepped and the candidate was decided about N entries early. A slip
that was never decided, such as the slip inside the blind zone after each
reset, entered the drift history and biased P for 64 blocks.

Model revision 1.3 fixes both (the specification, section Drift term). A new
drift term that is due while a candidate is armed is dropped, and a final
block sum more than Q*N/2 from the median of itself and its four younger
neighbours is left out of the history. With both, every QPSK point and
16QAM points 0 to 2 localize every judged slip again, at -10 kHz, 0 and
+10 kHz, and the localized spread equals release 1.1's at 0 Hz at every
point. qam16-noisy misses 13 of 9,906 where release 1.1 misses 10 of 10,000.

Every figure below was measured again after the level control and the
link quality readout were merged, with model revision 1.3 (the default) of
the integration at commit d383cf0, built from clean by
`model/run_detector_stats.sh` into `build/stats13/model`. The script runs
every run below, prints its progress and fails on a missing or unparsed
result. Its first run after the merge failed all 48 runs in a second,
because `make -C model` took the relative output folder `build/stats13` as
`model/build/stats13`, so the binary was not where the script looked. The
script now turns the folder into an absolute path first.

The merge changes the symbols that the estimator sees even at 0 dB, because
the level loop settles with the signal 0.68 dB (qpsk-long) and 0.13 to
0.15 dB (qam16-noisy) below nominal, the noise that the power measure
counts (record of the level statistics of release 1.3). QPSK gives the same injected-slip
figures as the detector branch alone at every point, while three 16QAM
cells move by one entry of spread or one slip, and the false-slip runs
decide at other natural slips. The cells that changed are listed under each
table.

## Inputs

| Input | Value |
|---|---|
| Model | integration commit d383cf0, revision 1.3, built by `model/run_detector_stats.sh` into `build/stats13/model` |
| Offsets | `--offset -1.25e-4`, `0`, `1.25e-4` (-10 kHz, 0, +10 kHz) |
| Injected runs | 10,000 slips, 50 chunks, seed 1 (seed 2 where stated) |
| False-slip runs | 10^9 symbols, 60 chunks |
| Threads | 4, on a shared machine (load 15 to 48) |

## Injected slips

Each cell gives the slips localized and corrected of those judged, and the
range of k0 - k0_true of the localized slips. Release 1.1 has no drift term,
so at 10 kHz it sees a permanent slip and localizes about half the slips in
16QAM and none in QPSK. The columns of releases 1.1 and 1.2 are those of the
release 1.2 record (same commands and seed), because neither revision has
the gain stage or the readout. The merged model gives qam16-noisy at 0 Hz
with `--revision 1.2` exactly as that record does (9,919 of 9,948, -13 to
+13, group `check12`), and before the merge the QPSK points at -10 kHz gave
the record's figures too.

| Point | 1.1, 0 | 1.1, -10 / +10 kHz | 1.2, 0 | 1.3, -10 kHz | 1.3, 0 | 1.3, +10 kHz |
|---|---|---|---|---|---|---|
| QPSK 0 | 10,000 of 10,000, -7 to +9 | 0 / 1 of 10,000 | 9,945 of 9,950, -20 to +9 | 9,902 of 9,902, -8 to +8 | 9,903 of 9,903, -7 to +9 | 9,902 of 9,902, -9 to +8 |
| QPSK 1 | 10,000 of 10,000, -5 to +5 | 0 / 0 | 9,945 of 9,950, -21 to +10 | 9,900 of 9,900, -4 to +5 | 9,901 of 9,901, -5 to +5 | 9,901 of 9,901, -5 to +6 |
| QPSK 2 | 10,000 of 10,000, -3 to +4 | 0 / 0 | 9,946 of 9,949, -23 to +6 | 9,902 of 9,902, -3 to +3 | 9,902 of 9,902, -3 to +4 | 9,902 of 9,902, -3 to +3 |
| 16QAM 0 | 10,000 of 10,000, -4 to +6 | 5,080 / 4,922 | 9,943 of 9,950, -23 to +8 | 9,906 of 9,906, -4 to +6 | 9,905 of 9,905, -3 to +6 | 9,904 of 9,904, -4 to +5 |
| 16QAM 1 | 10,000 of 10,000, -3 to +3 | 5,099 / 4,901 | 9,944 of 9,950, -17 to +9 | 9,902 of 9,902, -3 to +4 | 9,901 of 9,901, -3 to +4 | 9,901 of 9,901, -3 to +4 |
| 16QAM 2 | 10,000 of 10,000, -2 to +2 | 4,987 / 5,013 | 9,949 of 9,950, -3 to +5 | 9,900 of 9,900, -1 to +3 | 9,900 of 9,900, -2 to +2 | 9,900 of 9,900, -2 to +2 |
| 16QAM 3 | 9,990 of 10,000, -10 to +13 | 5,482 / 5,468 | 9,919 of 9,948, -13 to +13 | 9,891 of 9,904, -11 to +14 | 9,893 of 9,906, -10 to +13 | 9,892 of 9,906, -10 to +12 |

Against the detector branch alone, 16QAM 0 at 0 Hz moved from -4 to -3,
16QAM 0 at +10 kHz judges one slip fewer (9,905 before), 16QAM 1 at 0 Hz
now reaches +4 (+3 before), 16QAM 2 at +10 kHz narrowed from +3 to +2, and
qam16-noisy at +10 kHz misses 14 instead of 13.

No judged slip is missed at the first six points. At qam16-noisy every miss
is a slip with no decision at all, as in release 1.1 (13 at 0 Hz against
10), and none is placed more than 32 entries away. Scaled to 10,000, 13 of
9,906 is 3.1 more than release 1.1 (4.1 at +10 kHz), so the RR-8 target of
at most 2 is missed there by one to two slips. The likely cause is the
noise of P itself (the mean of 64 block sums, each with a phase-noise spread
of about 0.12 Q*N), which release 1.1 does not subtract. This was not traced
slip by slip. The localized spread is within release 1.1's at every point
but 16QAM 1, which now reaches +4 where release 1.1 reached +3, one entry
wider on the late side.

Counted over all 10,000 injected slips, with the blind zone after each
reset as misses, release 1.3 localizes 9,891 to 9,906 per point against
9,990 to 10,000 for release 1.1, which has no blind zone. The plan judges
the blind zone apart, and the figures above follow it.

```
RESULT inject variant=qam16 point=3 slips=9906 localized=9893 (99.8688%) corrected=9893 (99.8688%)
  missed 13, wrong sign 0, k0 off by more than 32 0, extra decisions 0, outputs differing 0
  before the first drift term after reset (blind zone), judged apart: 94 slips, 1 with a decision within 32; slips decided at a declaration 0, 0 of them within 32
  refused block sums 91 of 80150 final, 78 of them at an injected slip, 13 elsewhere
```

The blind zone holds 94 to 100 slips per point, against 50 to 52 in
release 1.2. The first slip of every chunk lies inside the blind zone by
construction of the harness. Its larger part is refused, so the first drift
term comes one block later, and the second slip of the chunk (at 12N to
12.5N) then falls inside the longer blind zone too. The specification states
this (N entries more per refused sum before P is valid). It is the price of
leaving the sum out rather than replacing it, and slips after a reset are
lost only when a slip lies inside the first blind zone.

## Drift term dropped or waiting

A drift term that is due while a candidate is armed can be dropped or can
wait for the first entry after the decision or disarm. The model keeps both
(`--drift-armed drop|wait`). Dropping was chosen because the statistics are
the same and every change of P stays at `k mod N = 16`, which the RTL needs:
a waiting term can become due within the pipeline that forms D' and meet the
next term there.

These two runs come from the detector branch before the merge and were not
run again (group `wait`), for time.

| Point, 0 Hz, seed 1 | Dropped (revision 1.3) | Waiting (`--drift-armed wait`) |
|---|---|---|
| QPSK 0 | 9,903 of 9,903, -7 to +9 | 9,903 of 9,903, -7 to +9 |
| 16QAM 3 | 9,893 of 9,906, -10 to +13 | 9,894 of 9,906, -10 to +13 |

## False slips, 10^9 symbols

| Point, offset | Decisions | Natural slips, corrected | False slips | Bound (95%) | Refused sums of final |
|---|---|---|---|---|---|
| QPSK 0, -10 kHz | 6 | 6, 6 | 0 | 3.0e-9 | 0 of 487,980 |
| QPSK 0, 0 | 5 | 5, 5 | 0 | 3.0e-9 | 0 of 487,980 |
| QPSK 0, +10 kHz | 4 | 4, 3 | 0 | 3.0e-9 | 1 of 487,980 |
| 16QAM 3, -10 kHz | 1 | 1, 1 | 0 | 3.0e-9 | 79 of 976,260 |
| 16QAM 3, 0 | 3 | 2, 2 | 1 | 4.7e-9 | 90 of 976,260 |
| 16QAM 3, +10 kHz | 2 | 1, 1 | 1 | 4.7e-9 | 81 of 976,260 |

Both bars hold at both noisiest points at every offset. Against the
detector branch alone, QPSK at -10 kHz gains one natural slip (6, all
corrected), and 16QAM at +10 kHz loses one (2 decisions, 1 natural), with
2 and 2 refused sums more at 16QAM 0 Hz and +10 kHz. The single QPSK
refusal is the undecided remainder of the natural slip of -3 quadrants at
+10 kHz, as before the merge.

```
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=2 natural=1 false=1 bound95=4.74e-09 overflow=0
  refused block sums 81 of 976260 final
RESULT false variant=qpsk point=0 symbols=1000000000 exposed=999752440 decisions=6 natural=6 false=0 bound95=3.00e-09 overflow=0
  refused block sums 0 of 487980 final
```

## Refused sums

QPSK refuses no block sum at a constant -10 or +10 kHz, at square-wave offset
steps of 2.5 kHz, after 60 core resets per run at either offset, and after
fades with a 2.5 kHz change across each. 16QAM at qam16-noisy refuses about
one final sum in 10,000 at every offset, 0 Hz included, so the refusals come
from the Wiener phase noise of that point and not from the offset or the
resets. The claim that no sum is refused therefore holds for QPSK and not
for qam16-noisy. Each such refusal leaves out one noisy sum of 64, which
trims P's noise rather than biasing it.

The step runs toggle the offset every 262,144 entries between 10 kHz and
10 kHz less the step (2.5 kHz in QPSK, 4 kHz in 16QAM), the limits of the
input requirements, over 10^8 symbols from 6 core resets. The fade runs
centre a 1 ms fade (80,000 entries, declared at entry 79) on every change of
2.5 kHz, 48 fades a run (`--drops-at-steps`).

| Run | QPSK 0: refused, false slips | 16QAM 3: refused, false slips | 16QAM 3 with revision 1.2: false slips |
|---|---|---|---|
| Steps at -10 kHz | 0, 0 | 11, 2 | 2 |
| Steps at +10 kHz | 0, 0 | 14, 5 | 5 |
| Fades at -10 kHz | 0, 0 | 8, 0 | not run |
| Fades at +10 kHz | 0, 0 | 8, 0 | not run |

The merged model gives the figures of the detector branch alone in every
step and fade run, but for 8 refusals instead of 9 in the fades at -10 kHz.
The release 1.2 column was not run again, because revision 1.2 has no level
control or readout. The 16QAM refusals at steps (11 and 14 in 10^8) match
the rate at a constant offset (8 to 9 in 10^8), so the steps themselves
refuse nothing. The false
slips at the 16QAM steps are a finding of their own: release 1.2 gives the
same decisions at the same entries, so they do not come from this change,
but 4 kHz steps at the 10 kHz edge miss the false-slip bar at qam16-noisy
(2 and 5 in 10^8), where the release 1.2 record ran steps only around 400
Hz.

## Second seed

| Point, offset | Injected, localized of judged, spread | False slips in 10^9, bound | Refused sums (false run) |
|---|---|---|---|
| QPSK 0, -10 kHz | 9,904 of 9,904, -6 to +8 | 0 (5 natural, 5 corrected), 3.0e-9 | 0 |
| QPSK 0, 0 | 9,904 of 9,904, -7 to +8 | 0 (6 natural, 5 corrected), 3.0e-9 | 1 |
| QPSK 0, +10 kHz | 9,904 of 9,904, -7 to +7 | 0 (6 natural, 6 corrected), 3.0e-9 | 0 |
| 16QAM 3, -10 kHz | 9,892 of 9,906 (99.86%), -12 to +12 | 0 (1 natural, 1 corrected), 3.0e-9 | 107 |
| 16QAM 3, 0 | 9,891 of 9,906 (99.85%), -11 to +13 | 0, 3.0e-9 | 97 |
| 16QAM 3, +10 kHz | 9,889 of 9,905 (99.84%), -10 to +13 | 0 (3 natural, 3 corrected), 3.0e-9 | 94 |

Both bars hold at both noisiest points on seed 2. qam16-noisy misses 14 to
16 of about 9,906 judged slips on this seed.

## Phase-noise margin at qam16-noisy

The linewidth x T of qam16-noisy was raised from 8e-6 (`--linewidth`), at
the point's own offset of 400 Hz, seed 1.

| Linewidth x T | Injected, localized of judged | False slips in 10^9 | Bound (95%) | Refused sums (false run) |
|---|---|---|---|---|
| 8e-6 (the point, at 0 Hz) | 9,893 of 9,906 (99.87%) | 1 | 4.7e-9 | 90 |
| 9e-6 | 9,888 of 9,907 (99.81%) | 2 | 6.3e-9 | 186 |
| 1e-5 | 9,875 of 9,908 (99.67%) | 10 | 1.7e-8, fails | 390 |

The merged model gives the figures of the detector branch alone, but for
390 refused sums at 1e-5 (393 before). Release 1.2 gave 5 false slips at
9e-6 in the same run (bound 1.05e-8), so release 1.3 shows the bar met at
9e-6, a margin of at least 1.125 in linewidth, and misses it at 1e-5. The
log at 1e-5 lists the first false decisions at k0 3,482,114 (chunk seed
1531025) and 5,981,048 (1531026). The refusals double with each step of
linewidth, as phase noise predicts.

## Drop placement

The false-slip runs placed a drop only where a whole spacing still fitted in
a chunk, so a realistic-rate run of 10^9 symbols in 3 chunks got 6 drops
where its rate of one in 10^8 asks for 10. Drops now sit on a grid of the
spacing laid over the whole run, with the same jitter of up to a quarter of
the spacing, and a drop that would pass the end of its chunk is moved back.
Every realistic-rate run now has 10 drops. The stress-rate runs (spacing
262,144) get 3,814 drops in 10^9 symbols instead of 3,780, and the fade runs
of the release 1.2 record would get their drops in other places.

| Point | Drops | Natural slips in 10^9, corrected | False slips | Bound |
|---|---|---|---|---|
| QPSK 0 | 10 | 4, 3 (one of -2 quadrants) | 0 | 3.0e-9 |
| QPSK 1 | 10 | 0 | 0 | 3.0e-9 |
| QPSK 2 | 10 | 0 | 0 | 3.0e-9 |
| 16QAM 0 | 10 | 1, 1 | 0 | 3.0e-9 |
| 16QAM 1 | 10 | 0 | 0 | 3.0e-9 |
| 16QAM 2 | 10 | 0 | 0 | 3.0e-9 |
| 16QAM 3 | 10 | 4, 3 (one decided 426 entries early) | 0 | 3.0e-9 |

Both bars hold at every point. Against the detector branch alone, the
merged model gives one more natural slip at QPSK 0 and two more at 16QAM 3,
all but the two named above localized and corrected. qam16-noisy refused
74 final sums in this run.

## RTL out of context

`flow/ooc/run_ooc_slip.sh unwrap_detector VARIANT SEED` at 120 MHz, with the
RTL of commit fda338f.

| Variant | LUT4 | CCU2C | FF | EBR | LUT RAM | Seed 1 | Seed 2 | Seed 3 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| QPSK | 2,080 | 809 | 2,906 | 6 | 32 | 134.59 | 116.81, missed | 125.05 |
| 16QAM | 2,043 | 803 | 2,883 | 3 | 32 | 122.93 | 124.53 | 114.08, missed |

Release 1.2 had 1,898 and 1,887 LUT4 and 2,566 and 2,546 FF. The first RTL,
which chose between the two steps ahead of the carry chains, reached 109.65
MHz (16QAM, seed 1), so the decision stage now forms the sums of an idle and
of an armed candidate and chooses only at the register inputs. The missed
seeds end in paths that release 1.2 had too (`last_accepted` through the
idle lower sum to `best_c`, 5.9 ns of routing, and `remaining` through the
decided step to its register), so the larger unit now places them less
well. The target of 120 MHz on three seeds is not met. One more attempt, a
register for K1 beside the remaining count and a duplicate of the
last-accepted flag for the idle step, made it worse (111.69, 115.15 and
112.69 MHz on QPSK seeds 2 and 1 and 16QAM seed 3) and was not kept.

The RTL was checked against model revision 1.3 with the slip path bench
(`sim/unit/pipeline/run.sh qpsk|16qam`, 21 of 21 scenarios each) and the
top-level tests `offset_slips`, `fade_return` and `blind_zone`
(`sim/run_top.sh -i qpsk|16qam offset_slips fade_return blind_zone`), with
results below. None of these scenarios refuses a sum, so the refusal path
was exercised only by a check kept outside the repository: two scenarios
added to a copy of the bench (a slip in the blind zone and 12 slips at
every phase of a block, at both 10 kHz offsets) passed with 4 and 5 sums
refused and 6 and 9 drift terms dropped, and failed with a refusal at two
of four neighbours (61,973 mismatches) and with the drift term taken while
armed (three scenarios failed). The slip path bench's own scenarios for
these cases are written from the specification elsewhere.

| Test, RTL of commit fda338f | QPSK | 16QAM |
|---|---|---|
| `offset_slips` | 832,121 checks, 0 failed | 476,959 checks, 0 failed |
| `fade_return` | 6,975,682 checks, 0 failed | 6,636,849 checks, 0 failed |
| `blind_zone` | 733,473 checks, 0 failed | 400,360 checks, 0 failed |
| Slip path bench | 21 of 21 | 21 of 21 |

## Commands

```
THREADS=4 model/run_detector_stats.sh build/stats13 inject13 false13 seed2 linewidth check12 drops steps wait steps12
THREADS=4 model/run_detector_stats.sh build/stats13c steps
```

The first invocation was stopped after the group `drops`, so that the level
statistics could have its threads, and the group `steps` ran in the second.
The groups `wait` and `steps12` were not run after the merge. Before the
merge the script was seen to fail on a run that exits with an error, gives
fewer result lines than points, or has a result without its closing lines,
with a stand-in for the model. After the merge it failed all 48 runs on the
relative output folder (above), which is now fixed.

The script's groups give each command. Typical ones:

```
demod_model stats --variant qpsk --point all --mode inject --slips 10000 --chunks 50 --threads 4 --seed 1 --offset -1.25e-4 --revision 1.3
demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 50 --threads 4 --seed 1 --offset 0 --revision 1.2
demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --threads 4 --seed 2 --offset 0
demod_model stats --variant qpsk --point 0 --mode false --symbols 100000000 --chunks 6 --threads 4 --seed 1 --offset 1.25e-4 --offset-step -3.125e-5 --offset-step-period 2000000 --erasures --drops-at-steps --drop-length 80000 --burst-longest 475 --burst-spacing 1000000 --declare-after 78
demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 3 --threads 4 --seed 1 --offset 0 --erasures --burst-longest 475 --burst-spacing 1000000 --declare-after 78 --drop-spacing 100000000
```

## Check on the model of commit b5bca01

Three changes to the model followed commit d383cf0. The detector marks a
drift term taken on its revision 1.3 path as applied (`drift_applied()`),
the pipeline hands the readout the fast and held state of the level loop
that an entry met, read before the gain stage takes the entry, and the
table generator of the level loop writes its SystemVerilog tables as flat
vectors. The C++ tables that the generator writes are unchanged. The
applied mark and the loop state go only to the link quality block, and
nothing in the estimator, the detector's decisions, the demapper or the
span buffer reads that block, so from the source no decision and no LLR
can move. A stray copy of the command-line source (`demod_model.cpp.orig`),
which the build never compiled, was deleted too.

The runs of this record were repeated on the model of commit b5bca01 with
the script's own commands and seeds, on three threads instead of four.
Every chunk takes its seed from its own index, so the thread count does not
change a result.

```
THREADS=3 model/run_detector_stats.sh build/stats13-recheck inject13 false13
THREADS=3 model/run_detector_stats.sh build/stats13-recheck2 steps wait check12 linewidth seed2 drops
```

The first printed `PASS: 12 runs` after 23 min, the second `PASS: 34 runs`
after 40 min. Every figure equals the record, cell by cell, with the
refused sums and blind-zone counts that the record gives.

| Runs | Record, commit d383cf0 | Commit b5bca01 | Time per run |
|---|---|---|---:|
| QPSK 0 injected, -10 kHz, 0, +10 kHz | 9,902 (-8 to +8), 9,903 (-7 to +9), 9,902 (-9 to +8), all judged slips | identical | 94 to 96 s with QPSK 1 and 2 |
| 16QAM 3 injected, -10 kHz, 0, +10 kHz | 9,891 of 9,904 (-11 to +14), 9,893 of 9,906 (-10 to +13), 9,892 of 9,906 (-10 to +12) | identical | 83 to 91 s with 16QAM 0 to 2 |
| Other five points injected, 15 cells | table Injected slips | identical | with the above |
| QPSK 0 false in 10^9, -10 kHz, 0, +10 kHz | 0 (6, 6), 0 (5, 5), 0 (4, 3), refused 0, 0, 1 | identical | 123 to 129 s |
| 16QAM 3 false in 10^9, -10 kHz, 0, +10 kHz | 0 (1, 1), 1 (2, 2), 1 (1, 1), refused 79, 90, 81 | identical | 143 to 154 s |
| Steps and fades, 8 runs of 10^8 | 16QAM 3 refused 11, 14, 8, 8 and false 2, 5, 0, 0, QPSK 0 none | identical | 11 to 15 s |
| `wait`, QPSK 0 and 16QAM 3 | 9,903 of 9,903 (-7 to +9), 9,894 of 9,906 (-10 to +13) | identical | 32 and 21 s |
| `check12`, revision 1.2 at 16QAM 3 | 9,919 of 9,948 (-13 to +13) | identical | 20 s |
| Linewidth 9e-6, injected and false | 9,888 of 9,907, 2 false (6.3e-9), refused 186 | identical | 21 and 146 s |
| Linewidth 1e-5, injected and false | 9,875 of 9,908, 10 false (1.7e-8), refused 390, first false at k0 3,482,114 | identical | 22 and 143 s |
| Seed 2, 6 injected and 6 false runs | table Second seed | identical | 20 to 34 s and 116 to 154 s |
| Drop placement, 7 points | 10 drops each and no false slip, natural slips 4 (3 corrected) at QPSK 0, 1 (1) at 16QAM 0 and 4 (3) at 16QAM 3, refused 74 at 16QAM 3 | identical | 115 to 143 s |

```
RESULT inject variant=qam16 point=3 slips=9906 localized=9893 (99.8688%) corrected=9893 (99.8688%)
  refused block sums 91 of 80150 final, 78 of them at an injected slip, 13 elsewhere
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=2 natural=1 false=1 bound95=4.74e-09 overflow=0
PASS: 12 runs
```

The group `wait` ran here for the first time since the merge and gives the
figures of the detector branch alone. As a check that does not rest on the
statistics, the LLR output of both models was compared entry by entry.
`demod_model gen` wrote 3x10^6 symbols of each noisiest point (seed 7),
which were run as written and again scaled to -8 dB with two declared fades
of 80,000 and 20,000 entries, with three injected slips in every run,
through `demod_model run` of both models. All four pairs of output files
are identical (2,999,970 entries each), the clean and scaled inputs give
different outputs, and a copy with one LLR changed was reported as
differing. That comparison was a scratch script in the build folder and is
not in the repository.

The groups `inject11`, `inject12` and `steps12` (revisions 1.1 and 1.2) and
the RTL runs of this record (out of context, slip path bench and top-level
tests) were not run again.

## What failed or was not run

| Item | Figure | Cause |
|---|---|---|
| Injected slips at qam16-noisy against release 1.1 (RR-8 target) | 13 and 14 of 9,906 missed against 10 of 10,000 (3.1 and 4.1 more per 10,000, target 2); 14 to 16 on seed 2 | probably the noise of P, not traced |
| Localized spread back to release 1.1's (RR-8 target) | 16QAM 1 at 0 Hz reaches +4 against +3 | one entry, not traced; the merge moved it (+3 on the detector branch) |
| Script run after the merge | all 48 runs failed at once | relative output folder; the folder is now made absolute |
| No refused sum at qam16-noisy | about 1 in 10^4 final sums refused at every offset, 0 Hz included | phase noise of the point; the limit cannot rise above Q*N/2 without letting a slip at mid-block through |
| Longer blind zone | 94 to 100 blind-zone slips per point against 50 to 52 | the first slip of each chunk is refused and delays the first drift term |
| unwrap_detector at 120 MHz out of context | QPSK seed 2 116.81 MHz, 16QAM seed 3 114.08 MHz | routing of paths of release 1.2 in a larger unit |
| Release 1.2 injected runs | only qam16-noisy at 0 Hz after the merge (equal to the record), QPSK at -10 kHz before it | for time; the script's group `inject12` runs them all |
| Groups `wait` and `steps12` after the merge | not run at commit d383cf0 | for time; `wait` gave the same figures on the model of commit b5bca01, and `steps12` keeps those from before the merge |
| Phase-noise margin | the false-slip bar is missed at a linewidth x T of 1e-5 (10 in 10^9) | phase noise against the threshold, as in release 1.2 |
| 4 kHz offset steps at the 10 kHz edge, qam16-noisy | 2 and 5 false slips in 10^8, equal in release 1.2 | the drift term follows a step over about 68 blocks; the input requirements' step limit was set at 400 Hz |
| The first steps runs | square-wave steps above the offset (to 14 kHz) | outside the input requirements; rerun with steps towards 0, and the first runs discarded |
