# Start and level-step misses of the 16QAM long runs, release 1.3

The long runs of release 1.3 (record Full-length simulation runs, release
1.3) left two 16QAM misses open. The first slip after the blind zone was not
decided on a carrier that starts 6 or 8 dB low, and a carrier stepping by
4 dB made decisions beyond its injected slips. They also left the settling
of carrier 0 at seed 1 (up to 189.8 us against 162 us) open. This record
traces all three in the bit-exact model and tries three level rules. The
RTL, the specification and the README are unchanged. The rules are options
of the model, off by default, so model revision 1.3 and its match with the
RTL do not change.

## Replay of a long-run carrier

`long_replay` (built by `make -C model`) replays one carrier of the link
run through the model pipeline. It takes the point, the level error, the
offset and the carrier's slip pattern (sign and ramp by round and carrier,
as the test draws them). The carrier is held declared for its first 1,400
entries, as the receivers lock after the core reset. The nominal drift term
is then valid from entry 15,376, and the test's rule (first localized entry
plus 500) puts round 0 at 14,853, next to the 14,854 to 14,868 of the
record. Rounds follow every 5,796 entries, and level steps every 40,000
entries (500 us). Every run prints one line, and a `--trace` run prints one
line a block with the gain, the mean estimator phase against the channel,
the block sum D, the drift term P and the history count, with every arming,
decision and refused sum.

The replay uses its own channel seeds and has no stalls, no drop and no
clock drift, so it reproduces the mechanism and its rate, not the exact
runs of the record.

## Cause 1: the blind zone ends late after a low start

At -6 and -8 dB the loop starts from 0 dB and slews at 0.1 dB per fast block
of 32 entries, which takes 1,920 to 2,560 entries. Meanwhile the blind phase
search sees a constellation up to 8 dB below scale, and its phase wanders by up
to half a quadrant and often ends a quadrant or more away. The first sums of
the drift history are taken from the first block end with a full window,
2N - 1 entries after the restart, so they hold this wander. The outlier test
refuses one or two of them, and each refused sum delays P by N (the
specification, section Drift term). Round 0 sits 500 entries after the
nominal end of the blind zone, so its step has passed its peak before the
detector may arm. In the trace below P becomes valid at 16,400 instead of
15,376, round 0 (k0 near 14,860) is never armed, and its two block sums are
then refused in turn.

```
long_replay --point 3 --carrier 2 --gain-db -8 --first-seed 2 --trace
block   2 k   3071 gain  +5.08 dB fast, phase -0.52 Q, D -0.270 QN, P +0.000 QN      , history  0
block   3 k   4095 gain  +7.86 dB fast, phase +0.07 Q, D +0.580 QN, P +0.000 QN      , history  0
  k 8191: final sum of block 3 refused
block  14 k  15359 gain  +7.85 dB slow, phase +0.00 Q, D +0.650 QN, P +0.000 QN      , history  7
block  15 k  16383 gain  +7.84 dB slow, phase -0.00 Q, D +0.531 QN, P +0.000 QN      , history  8
block  16 k  17407 gain  +7.85 dB slow, phase -0.00 Q, D -0.123 QN, P -0.077 QN valid, history  9
  k 19455: final sum of block 14 refused
  k 20479: final sum of block 15 refused
seed   2: 1 rounds, 1 missed, 0 extra decisions, 0 far, drift term from 16400 after 1 refused sums, 0 natural slips, decisions at natural slips 0, at excursions 0, false 0 r0 missed
```

Every miss of the replay had a late drift term, and no run whose term came
on time missed. With round 0 placed out of the way (`--first-ks 18949`),
the term came 1 or 2 blocks late in 163 and 13 of 360 runs at -6 and -8 dB.
QPSK at -10 dB never missed, because the fourth-power estimator does not
depend on the scale.

**Rule.** The drift history takes a block sum only when the loop scaled
every entry of its window outside fast mode (`--history-after-fast`). After
a reset the loop stays in fast mode for 4,096 real entries, so the first
sum is taken at the first block end b at or after r + 4,096 + 2N - 1, and P
is valid from (b + 12)N + 16 whatever the level. That is 19,472 for r =
1,400 in 16QAM, 4 blocks (51 us) after the release 1.3 figure, and 2 blocks
(51 us) later in QPSK. The acquisition never enters F. A slip left
undecided inside the blind zone still delays it as before. In the RTL the
stage's fast flag would travel with the entry to the detector, and a
counter of entries since the last fast entry, up to W, would gate the valid
bit of each young sum. This was not built.

With the rule, and round 0 placed by the test's rule from the new blind
zone (18,949), no round was missed at any level or offset.

```
long_replay --point 3 --carrier 2 --gain-db G --offset F --seeds 60 [--history-after-fast]
```

| Level, offset (60 seeds each) | Release 1.3 rules, round 0 missed or far (drift term late) | History after fast mode |
|---|---|---|
| +0.5, 0 and -4 dB, each offset | 0 (0), except -4 dB at -10 kHz 1 (1) | 0 (0) |
| -6 dB, 400 Hz | 27 (27) | 0 (0) |
| -6 dB, +10 kHz | 22 (22) | 0 (0) |
| -6 dB, -10 kHz | 26 (26) | 0 (0) |
| -8 dB, 400 Hz | 37 (37) | 0 (0) |
| -8 dB, +10 kHz | 35 (35) | 0 (0) |
| -8 dB, -10 kHz | 29 (29) | 0 (0) |
| -8 dB, 400 Hz, points 0, 1 and 2 | 33, 28 and 29 (33, 28, 29) | 0 (0) |
| QPSK qpsk-long, -10 dB, 400 Hz | 0 (0) | 0 (0) |

Placing round 0 four blocks later without the rule also decided all 360
runs at -6 and -8 dB, because no refusal delayed P by more than 2 blocks
there. The end of the blind zone would then still depend
on the data, and the test could not compute it. The rule makes it a figure
that the specification can state.

The rule leaves the natural slips of the acquisition itself in place (40 in
10^9 symbols at -8 dB, all inside the blind zone). Starting the loop from
`GAIN_START` near the front end's set point, as the interface guide advises
in section Level error, remains the way to avoid them.

**Steady state.** The injected run at qam16-noisy, 0 Hz, and the false-slip
run at the lower edge were run on the model of b5bca01 and with the rules of
this change.

```
demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 0 --revision 1.3 [--history-after-fast]
demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --threads 3 --seed 1 --gain-db -8 --offset 0 [--history-after-fast]
```

| Run | b5bca01 | This change, rules off | This change, history after fast mode |
|---|---|---|---|
| Injected, localized and corrected | 9,893 of 9,906 (99.8688%) | identical output | 9,888 of 9,900 (99.8788%) |
| Missed | 13 | | 12 |
| Slips in the blind zone, judged apart | 94 | | 100 |
| Refused block sums | 91 of 80,150 | | 97 of 79,950 |
| k0 - k0_true | -10 to 13, mean +0.49 | | -10 to 13, mean +0.49 |
| False at -8 dB, in 10^9 | 1 (40 natural, 0 corrected), bound 4.74e-9 | not run | 1 (40 natural, 0 corrected), bound 4.74e-9 |
| Refused sums at -8 dB | 158 of 976,260 | not run | 89 of 976,020 |

The longer blind zone takes in 6 more slips. The bars and the localization
are unchanged, and the refusals at the lower edge fall by 69.

The rule also acts after every return, where the loop acquires in fast mode
again and P is held. Two runs with erasure bursts up to 475 entries and a
drop after every fourth slip, at +10 kHz, show no loss from it.

```
demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 50 --threads 3 --seed 1 --offset 1.25e-4 --erasures --burst-longest 475 --declare-after 78 [--history-after-fast]
demod_model stats --variant qam16 --point 3 --mode false --symbols 300000000 --chunks 6 --threads 3 --seed 1 --offset 1.25e-4 --erasures --burst-longest 475 --declare-after 78 [--history-after-fast]
```

| Run, +10 kHz, with drops | b5bca01 | This change, history after fast mode |
|---|---|---|
| Injected, localized and corrected | 9,880 of 9,905 (99.7476%) | 9,884 of 9,900 (99.8384%) |
| Missed, wrong sign, far, extra | 21, 2, 1, 3 | 14, 1, 1, 1 |
| Final block sums taken | 58,722 | 48,090 |
| False in 3x10^8, 1,144 drops | 1 (89 decisions, 111 natural, 70 corrected) | 1 (89 decisions, 111 natural, 71 corrected) |

## Cause 2: the 16QAM estimator slips after a level step

After a step the slow loop follows at 0.1 dB per block of 128 entries at
most, so a 4 dB step leaves the constellation more than 1.5 dB off scale for
several thousand entries. The blind phase search slips within tens to
thousands of entries of the step, and its phase often stays near half a
quadrant for a while. The detector then decides the slip and goes on to
decide back and forth on the excursion. In the trace the level falls from
-2 to -6 dB at entry 80,000 with the gain at +2 dB. The decision at 78,611
is round 11 and the one at 84,408 round 12. The four between them are one
natural slip (-1 at 80,213) and three decisions on the excursion that
follows it, at D - P just over the threshold of 0.625 QN.

```
long_replay --point 3 --carrier 1 --gain-db -6 --offset -1.25e-4 --step-db 4 --rounds 28 --first-seed 9 --trace
  entry 80000: level -6.0 dB
  k 80108: decision, sign +1, k0 78611
block  78 k  80895 gain  +2.59 dB slow, phase +0.17 Q, D -1.423 QN, P -0.492 QN valid, history 64, armed
  k 81687: decision, sign -1, k0 80213
block  79 k  81919 gain  +3.31 dB slow, phase -0.29 Q, D -0.590 QN, P -0.492 QN valid, history 64
  k 83404: decision, sign +1, k0 82375
  k 83689: decision, sign -1, k0 82645
  k 84022: decision, sign +1, k0 82908
block  81 k  83967 gain  +4.34 dB slow, phase -0.01 Q, D +0.175 QN, P -0.496 QN valid, history 64, armed
  k 85930: decision, sign -1, k0 84408
```

The long test counts every decision beyond one per injected slip, so a
decision that corrects a natural slip fails it as well. Judged as the
statistics judge them, nearly all the extra decisions lie at natural slips
or excursions. The step size decides the outcome. Each row below is 48 runs
of 28 rounds (12 seeds at 4 step phases) at -6 dB and -10 kHz, with 192
steps after the blind zone. Most of the 24 to 30 missed rounds are round 0
of cause 1. With 1 dB steps all 24 are, each with a late drift term.

```
long_replay --point 3 --carrier 1 --gain-db -6 --offset -1.25e-4 --step-db S --rounds 28 --seeds 12 --phases 4 [rules]
```

| Step | Natural slips after the 192 steps (up, down) | Extra decisions | At natural slips / excursions / false |
|---|---|---|---|
| 1 dB | 0, 0 | 0 | 0 / 0 / 0 |
| 1.5 dB | 2, 4 (49 to 1,487 entries after the step) | 1 | 4 / 1 / 0 |
| 2 dB | 15, 52 (51 to 2,950) | 22 | 24 / 41 / 2 |
| 3 dB | 84, 85 | 54 | 28 / 152 / 1 |
| 4 dB | 153, 87 (26 to 5,662) | 92 | 35 / 212 / 2 |

**Rules tried.** Two rules were tried on top of the release 1.3 ones.

- Fast mode again after a slow block whose error reaches 32 log units, about
  1.5 dB (`--fast-on-error 32`). It changed nothing at 1 dB. At 4 dB it
  cuts the extra decisions from 92 to 22 and the decisions at excursions
  from 212 to 73, but 102 natural slips remain, 26 to 918 entries after the
  step. At 2 dB it leaves 39 natural slips and 13 extra decisions. Of the
  slips, 30 come within 289 entries of a downward step, while the loop has
  measured at most two slow blocks.
- No arming on an entry scaled in fast mode (`--arm-after-fast`, with both
  other rules). The extra decisions at 3 and 4 dB go to 0, but 131 of the
  1,344 rounds are missed and the false decisions at 1.5 and 2 dB rise to 12
  and 8. It is rejected.

| 4 dB step, 48 runs | Release 1.3 rules | Fast mode again | History rule and fast mode again | All three rules |
|---|---|---|---|---|
| Missed rounds | 30 | 30 | 29 | 131 |
| Extra decisions | 92 | 22 | 48 | 0 |
| Natural slips | 240 | 102 | 105 | 105 |
| At excursions / false | 212 / 2 | 73 / 0 | 82 / 1 | 4 / 2 |

Neither rule removes cause 2. With fast mode again the estimator still
slipped 26 to 918 entries after a 4 dB step and 27 to 289 entries after a
2 dB step down, while the loop, at 0.1 dB per fast block of 32 entries, was
still slewing. A rule that waits for a block measure cannot act sooner. In
these replays the 16QAM image followed 192 instantaneous steps of 1 dB
without a slip, and steps of 1.5 dB already gave a natural slip in 3% of
them. The requirements ask for 1 dB steps every 10 ms, which hold both bars
(record Level statistics of release 1.3). The proposed fix is therefore a
stated input limit. The interface guide, section Level error, would give
1 dB as the largest instantaneous level step of 16QAM at the noisiest
point, and the long run's 16QAM carrier would step by 1 dB. A larger step
would need an estimator that tolerates the scale, or a loop that follows
within a few tens of symbols, and either is an architecture change. QPSK
took the same 4 dB steps without a natural slip or an extra decision (48
runs at -7 dB and -10 kHz, `--variant qpsk --point 0 --gain-db -7`),
because its estimator does not depend on the scale. One of its 1,344 rounds
was missed, round 0 of a run whose drift term came late, and it was not
traced.

## Settling after a 1 dB step

The `level` command now prints the median, 90% and 99% settling times beside
the worst. The figure of 162 us in the interface guide is the worst of 40
steps from the upper edge. With 249 steps every 10 ms the worst is 168 us
at the upper edge and 206 to 219 us at -4 and -8 dB.

```
demod_model level --variant qam16 --point 3 --symbols 200000000 --gain-db G --level-step S --level-step-period 800000 --tolerance 64 --seed 1
```

| Level, step | Median | 90% | 99% | Worst of 249 | Gain rms |
|---|---:|---:|---:|---:|---:|
| +0.5 dB, -1 dB | 84.8 us | 118.4 us | 142.4 us | 168.0 us | 0.134 dB |
| -4 dB, +1 dB | 96.0 us | 129.6 us | 206.4 us | 219.2 us | 0.117 dB |
| -8 dB, +1 dB | 96.0 us | 129.6 us | 200.0 us | 206.4 us | 0.117 dB |

The same runs of QPSK at qpsk-long, on the model of commit c1f07a3
(`--variant qpsk --point 0`, levels +1, -4 and -10 dB):

| Level, step | Median | 90% | 99% | Worst of 249 | Gain rms |
|---|---:|---:|---:|---:|---:|
| +1 dB, -1 dB | 64.0 us | 96.0 us | 132.8 us | 153.6 us | 0.112 dB |
| -4 dB, +1 dB | 76.8 us | 99.2 us | 112.0 us | 116.8 us | 0.045 dB |
| -10 dB, +1 dB | 76.8 us | 99.2 us | 112.0 us | 115.2 us | 0.045 dB |

With steps every 40,000 entries, as in the long run (`--symbols 8000000
--level-step-period 40000`), 199 steps gave a worst of 248.0, 261.6 and
261.6 us at the same three levels, because the final value is then the mean
of only 10,000 entries. The 189.8 us of the long run lies inside the spread
at -8 dB. The settling time is a distribution whose tail passes 162 us at
every level, and further at the lower levels (99% at 200.0 and 206.4 us
against 142.4 us at the upper edge). No rule change is proposed. The
interface guide would state the settling as a percentile over many steps
and across the range (99% within 206.4 us from 249 steps at each level), and
the long test would take that figure. Why the lower levels settle about
11 us slower at the median was not traced.

## Before and after

| Case | Release 1.3 rules | Candidate |
|---|---|---|
| Round 0 at -6 and -8 dB, 360 replays, test placement | 176 missed or far | 0, with the history rule and the test's placement moved 4 blocks |
| Blind zone end after a reset, 16QAM, r = 1,400 | 15,376 plus N per refused sum | 19,472, fixed |
| Injected, qam16-noisy, 0 Hz | 9,893 of 9,906 (99.8688%) | 9,888 of 9,900 (99.8788%) |
| False at -8 dB in 10^9 | 1 | 1 |
| 4 dB steps, extra decisions in 48 runs | 92 | not removed (22 with fast mode again), 1 dB steps proposed as the limit |
| 1 dB steps, extra decisions in 48 runs | 0 | 0 |
| Settling after 1 dB, worst of 249 | 168 to 219 us | restated as a percentile, no rule change |

## Unit test and planted faults

The model test `level rules after release 1.3` checks the drift term entry
with and without the history rule, with a refused early sum, through the
pipeline, the return to fast mode at 1.8 dB but not at 1 dB, and the arming
hold. `make -C model test` passes 45 of 45. Each of four faults planted in
a copy of the model failed it: the history gate removed (3 checks), the
fast flag not carried with the entry (1), the fast-mode limit doubled (1)
and the arming hold removed (1). The first version of the test stepped the
level by 4 dB and passed with the limit doubled, so it now steps by 1.8 dB.

## What was not run or is open

- No RTL was changed, and no top-level or long run was made with any rule.
  The long test still places round 0 by the release 1.3 blind zone, and the
  specification still gives that zone.
- The replay is not the testbench's stream. Channel seeds, stalls, the drop
  of carriers 2 and 3, the clock drift and the exact lock time (1,400 entries
  here) differ, so its rates are those of the replay.
- The history rule ran only the injected run at 0 dB and 0 Hz, the
  false-slip run at -8 dB and 0 Hz, and the two runs with drops at +10 kHz.
  The false-slip run with drops holds 3x10^8 symbols, too few to judge the
  bar. The level edges at +-10 kHz, the ramp, the 1 dB steps, the fades of
  the level statistics and QPSK were not run with it.
- The fast-mode rule and the arming hold were not run through any
  statistics. The fast-mode rule with the history rule extends the blind
  zone when a step of 1.5 dB or more falls inside it (drift term late in 10
  of 48 runs at 1.5 dB, 18 rounds missed).
- Cause 2 stays open as a miss of the long runs until the input limit is
  stated and the test steps by 1 dB, or the estimator changes.
- A first measure of the output phase moves in the replay counted moves in
  clean runs and was removed from the tool unverified.
