# Slip detector at 120 MHz out of context (release 1.3)

Every new or changed core unit must meet 120 MHz out of context on seeds 1
to 3. With the release 1.3 drift-term rules `unwrap_detector` reached 116.8
MHz (QPSK, seed 2) and 114.1 MHz (16QAM, seed 3), as recorded in "Slip
statistics of the release 1.3 detector refinements", section RTL out of
context. A retimed decision stage then met 120 MHz on every seed, but it was
taken back because the top-level tests `offset_slips`, `fade_return`,
`blind_zone` and `noisy_slips` failed with it. This record covers the third
attempt. The same retimed stage was put on commit b5bca01, the top-level
failure was traced to its real cause, and the unit and the carrier pipeline
were timed again.

## Decision stage

The decision stage must decide every entry in the cycle it arrives, because
a decision changes the step of the next entry. On b5bca01 the worst path of
every detector run still ended in this stage, three of six at the clock
enable of `best_c` and three from the count `remaining` to the decided step
(`c2_step_decided_drift`). The slowest was 16QAM seed 1:

```
Info:   clk-to-q  0.40  0.40 Source last_accepted_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.33 Source best_c_TRELLIS_FF_Q_7.CE
Info: 2.30 ns logic, 6.02 ns routing
Info: Max frequency for clock 'clk': 120.11 MHz (PASS at 120.00 MHz)
```

The change takes four things out of the decision cycle. The decision and
the cycle of every entry are unchanged.

1. A new best candidate sets a flag (`taken`, and its own copy
   `best_taken`), and `best_c` and the count `remaining` are loaded one
   cycle later. Until then the flag selects the new value, so every reader
   sees what a direct load gives. `best_c` is formed from `d_trigger`, which
   holds the deciding entry's index in that cycle. The negated count is kept
   in a register of its own, so no carry chain comes ahead of the two adders
   of the decided step.
2. The idle sums are formed both without and with a decision at the entry
   before, and `last_accepted` selects after the carry chains. This adds
   three 33-bit adders.
3. The gates of the decision (`ready`, `ending`, and both with the live
   span check) are registered a cycle ahead from the entry's own flags.
4. A queued sign of the short queue is loaded at its count whether or not a
   decision is taken. A decision queued further up was taken at the same
   count with the same sign, and a sign without a decision is never read.

The patch of the four commits of that attempt (38c135e, e69122a, d6e12d5
and 7772111) applied to b5bca01 without conflict. The readout's entry stage
(`drift_entry_valid` from `c2_valid`), which b5bca01 has and the earlier
base did not, is untouched by it.

## Earlier top-level failure

The failure was not caused by the retimed stage. The earlier runs were made
on commit 1de9214, where the gain stage RTL did not yet have the fast
blocks of 32 entries that the model's gain stage of revision 1.3 has. Those
came to the RTL with commit d2c9b73, which b5bca01 contains. In fast mode
the gain stage of 1de9214 therefore applies a new code at a different entry
from the model, and an LLR behind it can differ by one step.

Commit 1de9214 was built with only the level follower's index select written
out for the four carriers, once with its own detector and once with the
detector of d6e12d5. Both runs gave the same result as the earlier record,
down to its first failing entry:

```
bash sim/run_top.sh -j 2 -i qpsk -b <build> offset_slips
qpsk offset_slips: 804595 passed, 27700 failed (29 s)
   125.530 us  FAIL  carrier 2 core output entry 1561: LLR 0ea up 1 slip 0 gap 0, model 0e9 1 0 0
```

A scratch trace in both builds logged every entry at the pipeline input,
the estimator output and the unwrap output, every span and every core
output of all four carriers. The two trace sets are identical line by line.
With the gain stage of d2c9b73 in the same tree and the detector of d6e12d5
the test passes:

```
qpsk offset_slips: 832295 passed, 0 failed (28 s)
```

Between the two gain stages the pipeline input of carrier 2 first differs
at entry 1,564 after the core reset (I and Q of 4c and 2b with the gain
stage of 1de9214, 4b and 2a with that of d2c9b73), and the unwrapped phase
first differs at entry 1,533, because the estimator's window spans the
changed entry. The earlier record also reported
a clean run of 1de9214 in the same setup. That run was not reproduced here,
and 1de9214 fails as shown above.

The testbench of b5bca01 takes the entry index of each carrier by a
constant scope (commit ba3d712), so it builds without a change.

## Assertions

Every new register that forwards or delays a value is checked in
simulation, against a reference register that loads as the old code did or
against the flags that the old code read.
The slip path bench runs with `--assert`, and each check was seen to fail
on a planted fault in a copy of `rtl/core` (`PIPELINE_CORE`), QPSK:

| Check | Planted fault | Result |
|---|---|---|
| `forwarded count differs` | forwarded count N - 3 | stopped the bench |
| `forwarded count differs` | `taken` never set | stopped the bench |
| `forwarded best candidate differs` | forwarded candidate one entry off | stopped the bench |
| `forwarded best candidate differs` | `best_taken` never set | stopped the bench |
| `decision gates differ` | `ready` without `c1_valid` | stopped the bench |
| `decision gates differ` | `ready_room` without the span check | stopped the bench |
| `decision gates differ` | `ending` without `c1_valid` | stopped the bench |
| `decision gates differ` | `ending_room` without the span check | not caught, 25 of 25 passed |
| `decision gates differ` | `ending_room` with the span check inverted | stopped the bench |
| `queued sign differs` | queued sign inverted | stopped the bench |
| `negated count differs` | negated count stepped by 2 | stopped the bench |

The bench never reaches a declared decision at the live span limit, so the
plant that drops the span check from `ending_room` passes. The inverted plant
shows that the check compares that flag.

## Result

```
bash flow/ooc/run_all_units.sh -b build/ooc-detector -j 1 unwrap_detector
bash flow/ooc/run_all_units.sh -b build/ooc-pipeline -j 2 carrier_pipeline
```

The figures before the change were made with the same commands on b5bca01.

| Unit | Variant | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Worst | Limiting path on the worst seed |
|---|---|---:|---:|---:|---:|---:|---:|---:|---|
| unwrap_detector, before | QPSK | 2,060 | 809 | 2,940 | 122.4 | 123.2 | 123.7 | 122.4 | `last_accepted` to `best_c`, 8.17 ns |
| unwrap_detector, after | QPSK | 2,146 | 867 | 2,926 | 136.0 | 138.9 | 142.2 | 136.0 | `taken` to `c2_step_decided_drift`, 7.35 ns |
| unwrap_detector, before | 16QAM | 2,059 | 803 | 2,917 | 120.1 | 123.8 | 124.7 | 120.1 | `last_accepted` to `best_c`, 8.33 ns |
| unwrap_detector, after | 16QAM | 2,128 | 860 | 2,902 | 150.1 | 146.5 | 136.5 | 136.5 | `sgn` to `taken`, 7.33 ns |
| carrier_pipeline, before | QPSK | 3,734 | 1,647 | 5,537 | 126.5 | 120.0 | 124.5 | 120.0 | `demapper.error_q_7` to `demapper.low_q_8`, 8.33 ns |
| carrier_pipeline, after | QPSK | 3,824 | 1,706 | 5,523 | 124.9 | 119.3 | 127.6 | 119.3, missed | `demapper.error_q_7` to `demapper.low_q_8`, 8.38 ns |
| carrier_pipeline, before | 16QAM | 3,979 | 2,312 | 7,776 | 127.1 | 125.1 | 121.7 | 121.7 | `demapper.error_q_7` to `demapper.low_q_8`, 8.21 ns |
| carrier_pipeline, after | 16QAM | 4,057 | 2,373 | 7,761 | 124.4 | 126.6 | 129.2 | 124.4 | `demapper.error_i_7` to `demapper.low_i_8`, 8.04 ns |

EBR, LUT RAM and multipliers are unchanged. The detector meets 120 MHz on
every seed in both variants with 13% margin. Its worst path is now the
decision recursion itself. On b5bca01 it met by 0.1 MHz (16QAM seed 1),
and the figures of 116.8 and 114.1 MHz came from an earlier commit.

The QPSK carrier pipeline misses on seed 2:

```
Info:   clk-to-q  0.40  0.40 Source demapper.error_q_7_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  8.38 Source demapper.low_q_8_TRELLIS_FF_Q_6.DI
Info: 3.18 ns logic, 5.19 ns routing
ERROR: Max frequency for clock 'clk': 119.35 MHz (FAIL at 120.00 MHz)
```

The path lies in the first adder rows of the demapper's error square.
Before the change it met on the same seed by 0.02 MHz (8.33 ns). The error
square limits 11 of the 12 carrier pipeline runs. The other is 16QAM seed 2
after the change, limited by the detector at 126.6 MHz (`c2_step_drift` to
the enable of `armed`, 7.90 ns).

| Check | Command | Result |
|---|---|---|
| Top-level tests | `bash sim/run_top.sh -j 4 -i both -b build/top-final offset_slips fade_return blind_zone noisy_slips noisy_natural_slip index_wrap` | 10 of 10 runs clean, 18,339,289 checks |
| Slip path against the model | `sim/unit/pipeline/run.sh qpsk` and `16qam` | 25 of 25 each, logs identical to b5bca01's apart from run times |
| Slip path, whole pipeline | `sim/unit/pipeline/run.sh qpsk pipeline` and `16qam pipeline` | 25 of 25 each |
| Estimator against the model | `sim/unit/estimator/run.sh qpsk` and `16qam` | 197,185 and 236,318 passed, 0 failed (the estimator is unchanged) |
| Lint | `make lint` | both images clean |
| Detector at the top level against b5bca01 | scratch trace of QPSK `offset_slips`, `blind_zone`, `index_wrap` and `fade_return`, with and without the change | identical line by line on all four carriers, same check counts |

| Top-level test | Checks, QPSK | Checks, 16QAM |
|---|---|---|
| `offset_slips` | 832,287 | 483,757 |
| `fade_return` | 6,975,805 | 6,636,970 |
| `blind_zone` | 733,578 | 400,466 |
| `noisy_slips` | 16QAM only | 482,649 |
| `noisy_natural_slip` | 16QAM only | 844,468 |
| `index_wrap` | 603,807 | 345,502 |

Every run has 0 failed checks. The same counts came from the first run of
the change before the assertions were added. The scratch trace logged every
entry at the pipeline input, the estimator output and the unwrap output,
every entry and drift update that the readout takes, every span, overflow
and injection start, and every core output. It was not run on the 16QAM
image.

## What failed or went unchecked

- The QPSK `carrier_pipeline` misses 120 MHz on seed 2 (119.35 MHz) in the
  demapper's error square. The change does not touch the demapper, and
  splitting its adder rows over one more stage was not tried.
- The top-level testbench is built without `--assert`, so the new checks
  run only in the slip path bench. No bench reaches a declared decision at
  the live span limit.
- Only the six top-level tests above were run, not the whole default list.
- Only seeds 1 to 3 were run. Out-of-context timing has no input or output
  delays, and the full images were not placed and routed.
