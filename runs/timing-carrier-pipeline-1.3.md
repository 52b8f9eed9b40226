# 16QAM carrier pipeline at 120 MHz out of context (release 1.3)

The 16QAM `carrier_pipeline` reached 105.4 MHz on seed 3 of the
out-of-context run after the QPSK estimate hold, against the unit target of
120 MHz. The run was repeated on commit 9c2e321 with the same script and
settings and gave the same figures to the last digit on every seed and
both variants:

```
bash flow/ooc/run_all_units.sh -b build/before -j 3 carrier_pipeline
```

```
Info:   clk-to-q  0.40  0.40 Source estimator.est_valid_TRELLIS_FF_Q.Q
Info:    routing  2.75  3.14 Net est_valid (16,24) -> (62,16)
Info:                          Sink detector.inject_start_LUT4_Z.C
Info:      logic  0.18  3.32 Source detector.inject_start_LUT4_Z.F
Info:    routing  2.26  5.58 Net detector.inject_start (62,16) -> (29,26)
Info:                          Sink detector.log2_now_LUT4_Z_2.D
...
Info:      logic  0.18  9.37 Source detector.ramp_active_TRELLIS_FF_Q_DI_LUT4_Z.F
Info: 2.12 ns logic, 7.36 ns routing
ERROR: Max frequency for clock 'clk': 105.42 MHz (FAIL at 120.00 MHz)
```

## Cause

The same path limited two of the three QPSK seeds (`index_match` to
`ramp_active`, 126.5 MHz on seed 2, and `est_valid` to `ramp_active`, 122.4
MHz on seed 3), so it is structural and not a single bad placement. It has
three causes.

1. The estimator's output register drives the detector directly. In 16QAM
   the blind phase search holds 16 multipliers and 6 EBRs, so that register
   is placed beside them (column 16 on seed 3), while its valid flag fans
   out to the 32-bit entry index, the index compare and every ramp
   register of the detector. The one net `est_valid` took 2.75 ns.
2. After the start flag of the ramp, the step and its length were
   selected and then compared as `step == 2^length - 1` (a shift, a 6-bit
   subtraction on a carry chain and a compare) before `ramp_active`. That
   put seven more logic steps, a carry chain among them, behind the
   high-fanout flag.
3. The index compare selected its 32-bit operand by the valid flag ahead
   of the 32-bit equality, so the flag also fed the whole compare tree.

## Fix

Every cause was fixed in one change to the input and injection part of
`unwrap_detector.sv` (commit cb5f0c2), in both variants.

1. The estimator outputs are taken into a register stage at the detector
   input. Only one flop per bit crosses from the estimator, and the valid
   flag that fans out is driven from beside the detector. This adds one
   core cycle to the pipeline of both images.
2. A ramp has at least four steps, so its first step is never its last.
   The last step is now taken from the ramp registers alone and masked by
   the start flag, so the shift, subtraction and compare no longer follow
   the flag. The step after the start is loaded as the constant 2.
3. Both indices are compared with the armed index and the valid flag
   selects the result.

No entry changes. The estimator unit bench, the slip path bench and the
top-level tests pass (below). The bench of the slip path fails on the
16QAM image with the step after the start planted as 1 instead of 2 (11 of
21 scenarios, 22 to 12,592 mismatches each), so it covers the changed ramp
logic.

## Result

```
bash flow/ooc/run_all_units.sh -b build/after1 -j 3 carrier_pipeline
bash flow/ooc/run_all_units.sh -b build/after-detector -j 1 unwrap_detector
```

| Unit | Variant | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Worst | Limiting path on the worst seed |
|---|---|---:|---:|---:|---:|---:|---:|---|
| carrier_pipeline, before | 16QAM | 3,702 | 7,294 | 133.4 | 125.9 | 105.4 | 105.4 | `estimator.est_valid` to `detector.ramp_active` |
| carrier_pipeline, after | 16QAM | 3,743 | 7,322 | 130.7 | 129.8 | 131.0 | 129.8 | `buffer.b3_metric0` to `buffer.b4_change` |
| carrier_pipeline, before | QPSK | 3,473 | 5,048 | 130.3 | 126.5 | 122.4 | 122.4 | `estimator.est_valid` to `detector.ramp_active` |
| carrier_pipeline, after | QPSK | 3,469 | 5,080 | 125.9 | 120.2 | 133.9 | 120.2 | `detector.margin_fresh` to `detector.best_c` |
| unwrap_detector, before | 16QAM | 1,887 | 2,546 | 122.5 | 130.3 | 127.5 | 122.5 | `c2_step` to `best_c` |
| unwrap_detector, after | 16QAM | 1,884 | 2,578 | 133.7 | 124.8 | 129.9 | 124.8 | `c2_step` to `best_c` |
| unwrap_detector, before | QPSK | 1,898 | 2,566 | 130.0 | 131.0 | 136.3 | 130.0 | `last_accepted` to `best_c` |
| unwrap_detector, after | QPSK | 1,903 | 2,598 | 135.4 | 128.5 | 133.0 | 128.5 | `last_accepted` to `best_c` |

The detector's figures before the change come from the same script run on
an export of commit 9c2e321 and equal those of release 1.2.
EBR, LUT RAM and multipliers are unchanged (16 and 14 EBR, 52 DPR16X4, 24
and 10 MULT18X18D). The injection path no longer appears as the worst path
on any of the six runs. The 16QAM pipeline meets 120 MHz on all three
seeds with at least 9.8 MHz to spare. Its worst paths are now the slip
decision (`c2_step` to `last_accepted`, 7.63 and 7.65 ns) and the span
buffer's metric compare.

The latency grows by one core cycle (11.1 ns) in both images. Counted from
the cycle in which the entry that completes its estimator window enters the
carrier pipeline, the demapper output of that window's centre entry comes
37 cycles later in QPSK and 32 in 16QAM, against 36 and 31 before. The
specification, section Latency, gives these counts.

| Check | Command | Result |
|---|---|---|
| Estimator against the model | `sim/unit/estimator/run.sh qpsk` and `16qam` | 197,185 and 236,318 passed, 0 failed, latency 25 and 20 cycles (the estimator is unchanged) |
| Slip path against the model | `sim/unit/pipeline/run.sh qpsk\|16qam [pipeline]` | 21 passed, 0 failed in each of the four runs |
| Top level, both images | `sim/run_top.sh -j 3 -i both` | 60 of 60 runs clean, 41,381,235 checks passed, 0 failed |
| Lint | `make lint` | both images clean |

## What failed or went unchecked

The worst QPSK seed is lower than before, 120.2 MHz against 122.4 MHz,
although it still meets 120 MHz and the mean of the three seeds rose from
126.4 to 126.7 MHz. The limit has moved to the detector's one-cycle
decision recursion (`margin_fresh` to the enable of `best_c`, 8.32 ns with
5.74 ns of routing and a 33-bit carry chain), which this change does not
touch. Before the change that path was hidden on seed 2 behind the
injection path at 126.5 MHz, so it lost at least 6 MHz to the new
placement. It limits the QPSK unit with 0.2 MHz of margin on seed 2, and a
fix belongs to the decision logic. The detector alone shows the same
spread on its decision path, 130.0 to 128.5 MHz worst in QPSK and 122.5 to
124.8 MHz in 16QAM.

Only seeds 1 to 3 were run. Out-of-context timing has no input or output
delays, so the ports of the pipeline are not timed. The full images were
not placed and routed with this change, so core_clk, the DSP rows and the
placement regions of the images were not checked, nor were the long runs,
the netlist smoke test and the four-state run. The cycle counts of the
latency come from a short simulation of `carrier_pipeline` alone, with an
entry in every cycle, of this commit and of 9c2e321, and not from the long
runs. That testbench is not in the repository.
