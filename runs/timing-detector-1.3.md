# Slip detector at 120 MHz out of context (release 1.3)

With the release 1.3 drift term, `unwrap_detector` missed the 120 MHz unit
target out of context on two of the three 16QAM seeds, and the QPSK
`carrier_pipeline` missed it on seed 2. Both runs were made on commit
1de9214 with the unit script and its usual settings:

```
bash flow/ooc/run_all_units.sh -b build/before -j 3 unwrap_detector
bash flow/ooc/run_all_units.sh -b build/before-pipeline -j 3 carrier_pipeline
```

Every worst path of the detector ended in its decision stage, four of six at
the clock enable of `best_c`:

```
Info:   clk-to-q  0.40  0.40 Source window_sum_TRELLIS_FF_Q_20.Q
Info:      logic  0.29  2.86 Source below_..._CCU2C_S0$CCU2_COMB1.F
Info:      logic  0.18  4.82 Source margin_next_LUT4_Z_14.F
Info:      logic  0.18  6.93 Source c2_full_LUT4_C_Z_LUT4_C.F
Info:      logic  0.18  7.84 Source c2_full_LUT4_C_Z_LUT4_C_Z_LUT4_C.F
Info:      setup  0.00  8.60 Source best_c_TRELLIS_FF_Q_8.CE
Info: 2.43 ns logic, 6.17 ns routing
ERROR: Max frequency for clock 'clk': 116.24 MHz (FAIL at 120.00 MHz)
```

## Cause

The decision stage must decide every entry in the cycle it arrives, because
a decision changes the step of the next entry. Its carry chains are short
(about 1.5 ns), but four things stood around them.

1. A new best candidate loaded the 32-bit `best_c` and the 11-bit count
   `remaining` in the decision cycle. Their enable was built from the
   comparison flags in two more LUT levels and then spread to more than 40
   flops. The last two nets of the path above took 2.7 ns.
2. The decision of the entry before (`last_accepted`) selected the idle step
   ahead of three 33-bit carry chains. It drives 44 cell inputs, so on the
   paths from it (QPSK seed 1 and 16QAM seed 3) the chains ended about 1.1
   ns later than on the paths from the sums.
3. The decision and the refusal at the live span limit combined `c2_valid`,
   `c2_full`, `c2_declared` and `c2_room` with the comparison flags in the
   decision cycle, which left more inputs to the LUTs after the chains
   (16QAM seed 1, to `d_valid`).
4. The decision also drove the load of the queued signs of the short queue,
   which synthesis maps to their reset inputs (QPSK carrier pipeline seed 2,
   `detector.c2_step` to `detector.soon_sign`, 8.80 ns).

## Fix

Every cause was fixed in `unwrap_detector.sv`. The decision still happens
in the same cycle for every entry, and no latency changes.

1. A new best candidate sets a flag, and `best_c` and the count are loaded
   one cycle later. Until then the flag selects the new value, so every
   reader sees what the old registers held. `best_c` is formed from
   `d_trigger`, which holds the entry's index in that cycle. The count keeps
   its negation in a register beside it, and `best_c` has its own copy of
   the flag, so the step of the next entry has no carry chain and no large
   fanout ahead of its two adders.
2. The idle sums are formed for both steps, without and with a decision at
   the entry before, and `last_accepted` selects after the carry chains.
   This adds three 33-bit adders.
3. The gates of the decision (`ready`, `ending`, and both with the room
   check) are registered a cycle ahead from the entry's own flags.
4. A queued sign is loaded at its count whether or not a decision is taken.
   A decision queued further up was taken at the same count with the same
   sign, because a new candidate reloads the count, and a sign with no
   decision is never read.

Two simulation assertions check the new registers: the negated count
against the count, and the queued signs against a queue loaded only by
decisions.

## Result

```
bash flow/ooc/run_all_units.sh -b build/after3 -j 3 unwrap_detector
bash flow/ooc/run_all_units.sh -b build/after3-pipeline -j 3 carrier_pipeline
```

| Unit | Variant | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Worst | Limiting path on the worst seed |
|---|---|---:|---:|---:|---:|---:|---:|---:|---|
| unwrap_detector, before | QPSK | 2,056 | 809 | 2,938 | 123.4 | 128.2 | 130.6 | 123.4 | `last_accepted` to `best_c` |
| unwrap_detector, after | QPSK | 2,166 | 867 | 2,924 | 138.8 | 150.9 | 129.1 | 129.1 | `sgn` to `taken` |
| unwrap_detector, before | 16QAM | 2,045 | 803 | 2,915 | 120.7 | 116.2 | 117.6 | 116.2 | `window_sum` to `best_c` |
| unwrap_detector, after | 16QAM | 2,143 | 860 | 2,900 | 143.8 | 138.5 | 143.5 | 138.5 | `taken` to `c2_step_decided_drift` |
| carrier_pipeline, before | QPSK | 3,746 | 1,647 | 5,537 | 123.7 | 113.6 | 124.2 | 113.6 | `detector.c2_step` to `detector.soon_sign` |
| carrier_pipeline, after | QPSK | 3,843 | 1,705 | 5,523 | 131.4 | 126.3 | 126.4 | 126.3 | `demapper.error_q_7` to `demapper.low_q_8` |
| carrier_pipeline, before | 16QAM | 3,965 | 2,314 | 7,776 | 125.1 | 123.2 | 127.1 | 123.2 | `demapper.error_q_7` to `demapper.low_q_8` |
| carrier_pipeline, after | 16QAM | 4,037 | 2,372 | 7,761 | 127.8 | 122.8 | 129.8 | 122.8 | `demapper.error_q_7` to `demapper.low_q_8` |

EBR, LUT RAM and multipliers are unchanged. Both units meet 120 MHz on
every seed in both variants. The detector is the worst path of no carrier
pipeline run, and all six are now limited by the first adder rows of the
demapper's error square, as in the demapper's own run. The worst detector
path left is the decision recursion itself (`sgn` through the margin's
carry chain to the flag `taken`, 7.74 ns with 5.27 ns of routing).

| Check | Command | Result |
|---|---|---|
| Slip path against the model | `sim/unit/pipeline/run.sh qpsk` | 21 passed, 0 failed |
| Slip path against the model | `sim/unit/pipeline/run.sh 16qam` | 18 passed, 3 failed, the same as before the change |
| Slip path, whole pipeline | `sim/unit/pipeline/run.sh qpsk\|16qam pipeline` | 5 and 0 passed of 21, the same as before the change |
| Estimator against the model | `sim/unit/estimator/run.sh qpsk` and `16qam` | 197,185 and 236,318 passed, 0 failed, latency 25 and 20 cycles (the estimator is unchanged) |
| Lint | `make lint` | both images clean |

Each run log of the slip path bench, in both modes and both variants, is
identical line by line to the log of the same bench on the detector of
commit 1de9214, apart from the simulator's run time. The bench fails with
the forwarding of either register left out: with `best_c` taken one cycle
late, 1 of 21 QPSK scenarios fails (`declared drop while armed`, 2,049
mismatches, among them a `k0` one entry off), and with the count taken one
cycle late 13 of 21 fail. The
assertions stopped the QPSK bench with a queued sign planted inverted
(`queued sign differs`) and with the negated count planted with a step of
two (`negated count differs`).

## What failed or went unchecked

The three 16QAM chirp scenarios of the slip path bench (cases 1 to 3) fail
on commit 1de9214 as well, with `stimulus did not reach a decision with 1
entries remaining` and the like. Their decisions match the model, but the
stimulus no longer reaches the decision case it aims at. In the whole
pipeline mode the bench fails 16 QPSK and all 21 16QAM scenarios on both
commits, with phase mismatches from entry 33, so the detector was checked
there only for identical logs. Neither was investigated. The bench also
prints `model revision 1.1` while it runs revision 1.3, because its label
knows only 1.0 to 1.2.

The top-level tests `offset_slips`, `fade_return`, `blind_zone` and
`noisy_slips` fail. Neither top-level testbench builds on commit 1de9214,
because the level tests select `dut.core.carriers[c].entry_index` with a
variable index, which Verilator refuses. In a scratch copy of commit
d6e12d5 with that select written out for the four carriers (not
committed), all seven runs built and failed:

```
bash sim/run_top.sh -j 3 -i both offset_slips fade_return blind_zone noisy_slips
16025676 passed, 513267 failed
   125.530 us  FAIL  carrier 2 core output entry 1561: LLR 0ea up 1 slip 0 gap 0, model 0e9 1 0 0
```

Every run first fails at an output entry between 1,538 and 1,574, with an
LLR that differs in one field and no slip flag, where a wrong correction
would turn the entry by a quadrant. The same scratch run of commit 1de9214
passes (`offset_slips` and `blind_zone`, both images, 2443500 passed, 0
failed), so the change alters the top-level behaviour although the unit
bench logs are identical. The first failing entries lie near k - D + 64 of
the first decisions, so a decision with a limited k0 differs. The cause
was not found, and the detector of commit 1de9214 was put back in the
branch. The figures above stand for the change, which must not be used
until the top-level tests pass with it.

The 16QAM carrier pipeline keeps only 2.8 MHz over the target on seed 2,
in the demapper's error square, which this change does not touch. Only
seeds 1 to 3 were run. Out-of-context timing has no input or output delays,
and the full images were not placed and routed.
