# Core units out of context

Every module file of `rtl/core` was synthesized alone and placed and routed
out of context at 120 MHz, a third above the 90 MHz core clock, in both
variants and on seeds 1 to 3. `flow/ooc/run_all_units.sh` runs the units
(at most three yosys or nextpnr runs at once) and writes the table with
`flow/ooc/unit_table.py`. A unit that does not synthesize or route, or whose
report has no clock figure, shows as a failed row, and a missed target as
MISSED. The script then ends with status 1.

```
bash flow/ooc/run_all_units.sh -b build/stale/ooc -j 3
```

Each unit is read with `read_slang` from its own file, its submodules by
file name from `rtl/core`, and synthesized with `synth_ecp5 -nowidelut`
(yosys 0.69). nextpnr-ecp5 0.11.1 places it with `--85k --package CABGA554
--speed 8 --out-of-context --freq 120`. The cell counts are those of
yosys. LUT4 is the logic count, without the carry and LUT RAM halves that
nextpnr adds, and DPR16X4 is the LUT RAM. The helper units `window_sum` and
`cordic_vectoring` take their default parameters. Both variants were run
for every unit, although `blind_phase_search` is built only in the 16QAM
image and `fourth_power_estimator` only in the QPSK image. Those two do not
depend on the variant and give the same figures in both.

Commit state: HEAD b3021d6 with the uncommitted release 1.2 work in the
working tree (`rtl/core/unwrap_detector.sv`, the new
`rtl/core/drift_history.sv` and `rtl/demod_pkg.sv`). The hashes of every
file of `rtl/core` and the package were the same before and after the run.
The whole run took about 8 minutes with three jobs.

## Results

| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Worst | At 120 MHz |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| blind_phase_search | qpsk | 608 | 1,070 | 3,324 | 6 | 0 | 16 | 162.1 | 174.2 | 168.0 | 162.1 | met |
| blind_phase_search | 16qam | 608 | 1,070 | 3,324 | 6 | 0 | 16 | 162.1 | 174.2 | 168.0 | 162.1 | met |
| carrier_monitor | qpsk | 34 | 12 | 26 | 0 | 0 | 0 | 240.9 | 238.3 | 240.0 | 238.3 | met |
| carrier_monitor | 16qam | 34 | 12 | 26 | 0 | 0 | 0 | 240.9 | 238.3 | 240.0 | 238.3 | met |
| carrier_pipeline | qpsk | 3,454 | 1,375 | 4,954 | 14 | 52 | 10 | 133.9 | 128.5 | 126.0 | 126.0 | met |
| carrier_pipeline | 16qam | 3,699 | 2,058 | 7,294 | 16 | 52 | 24 | 125.6 | 120.0 | 130.0 | 120.0 | met |
| cordic_vectoring | qpsk | 575 | 420 | 817 | 0 | 0 | 0 | 260.1 | 250.4 | 236.2 | 236.2 | met |
| cordic_vectoring | 16qam | 575 | 420 | 817 | 0 | 0 | 0 | 260.1 | 250.4 | 236.2 | 236.2 | met |
| demod_core | qpsk | failed | failed | failed | failed | failed | failed | failed | failed | failed | failed | FAILED, synthesis: rtl/core/demod_core.sv:36:5: error: unknown module 'rx_carrier' |
| demod_core | 16qam | failed | failed | failed | failed | failed | failed | failed | failed | failed | failed | FAILED, synthesis: rtl/core/demod_core.sv:36:5: error: unknown module 'rx_carrier' |
| derotate_demap | qpsk | 85 | 94 | 556 | 1 | 0 | 6 | 154.2 | 155.8 | 160.8 | 154.2 | met |
| derotate_demap | 16qam | 129 | 152 | 622 | 1 | 0 | 8 | 159.3 | 157.0 | 156.2 | 156.2 | met |
| drift_history | qpsk | 649 | 231 | 595 | 0 | 32 | 0 | 201.0 | 200.0 | 200.4 | 200.0 | met |
| drift_history | 16qam | 647 | 231 | 595 | 0 | 32 | 0 | 189.9 | 208.5 | 201.1 | 189.9 | met |
| fourth_power_estimator | qpsk | 580 | 499 | 1,161 | 1 | 0 | 4 | 186.4 | 182.0 | 183.4 | 182.0 | met |
| fourth_power_estimator | 16qam | 580 | 499 | 1,161 | 1 | 0 | 4 | 186.4 | 182.0 | 183.4 | 182.0 | met |
| pacer | qpsk | 26 | 4 | 33 | 0 | 0 | 0 | 400.5 | 333.8 | 360.6 | 333.8 | met |
| pacer | 16qam | 26 | 4 | 33 | 0 | 0 | 0 | 400.5 | 333.8 | 360.6 | 333.8 | met |
| phase_estimator | qpsk | 657 | 513 | 1,261 | 1 | 20 | 4 | 181.7 | 185.0 | 181.7 | 181.7 | met |
| phase_estimator | 16qam | 684 | 1,084 | 3,415 | 6 | 20 | 16 | 173.0 | 161.0 | 174.5 | 161.0 | met |
| span_buffer | qpsk | 818 | 162 | 837 | 6 | 0 | 0 | 134.3 | 134.8 | 139.1 | 134.3 | met |
| span_buffer | 16qam | 1,016 | 235 | 981 | 6 | 0 | 0 | 136.4 | 133.7 | 135.8 | 133.7 | met |
| unwrap_detector | qpsk | 1,898 | 616 | 2,566 | 6 | 32 | 0 | 130.0 | 131.0 | 136.3 | 130.0 | met |
| unwrap_detector | 16qam | 1,887 | 612 | 2,546 | 3 | 32 | 0 | 122.5 | 130.3 | 127.5 | 122.5 | met |
| window_sum | qpsk | 7 | 48 | 196 | 1 | 0 | 0 | 197.0 | 197.9 | 197.0 | 197.0 | met |
| window_sum | 16qam | 7 | 48 | 196 | 1 | 0 | 0 | 197.0 | 197.9 | 197.0 | 197.0 | met |

```
24 passed, 2 failed
```

`demod_core` does not synthesize alone, because it instantiates the
receive units of the shell (`rx_carrier`), which the script does not read.
It is the whole core of four carriers and is timed only in the full image.
The 16QAM `carrier_pipeline` met 120 MHz on seed 2 by 0.02 MHz:

```
Info: Max frequency for clock 'clk': 120.02 MHz (PASS at 120.00 MHz)
```

## Worst paths

Worst path of each unit on its slowest seed, as nextpnr reports it, with
the cell names cut back to the register name.

| Unit | Variant | Seed | Path |
|---|---|---:|---|
| blind_phase_search | both | 1 | `operand_b_4` to `product_5`, 6.17 ns, 2.71 ns routing |
| carrier_monitor | both | 2 | `failures` to `state`, 4.20 ns, 2.90 ns routing |
| carrier_pipeline | qpsk | 3 | `detector.last_accepted` to `detector.last_accepted`, 7.93 ns, 5.54 ns routing |
| carrier_pipeline | 16qam | 2 | `estimator.est_valid` to `detector.ramp_active`, 8.33 ns, 6.21 ns routing |
| cordic_vectoring | both | 3 | `iteration[1].rotate.y_out` to `iteration[2].rotate.y_out`, 4.23 ns, 2.30 ns routing |
| derotate_demap | qpsk | 1 | `xi_4` to `yq_5`, 6.49 ns, 3.75 ns routing |
| derotate_demap | 16qam | 3 | `xi_4` to `yq_5`, 6.40 ns, 3.75 ns routing |
| drift_history | qpsk | 2 | `drift` to `young[2]`, 5.00 ns, 2.89 ns routing |
| drift_history | 16qam | 1 | `drift` to `young[0]`, 5.27 ns, 3.13 ns routing |
| fourth_power_estimator | both | 2 | `plus_3` to `x_product_4`, 5.49 ns, 2.03 ns routing |
| pacer | both | 2 | `owed` to `owed`, 3.00 ns, 1.88 ns routing |
| phase_estimator | qpsk | 1 | `fourth_power.estimator.plus_3` to `fourth_power.estimator.x_product_4`, 5.50 ns, 2.04 ns routing |
| phase_estimator | 16qam | 2 | `search.estimator.operand_b_4` to `search.estimator.product_5`, 6.21 ns, 2.75 ns routing |
| span_buffer | qpsk | 1 | `previous0` to `b4_change`, 7.45 ns, 4.50 ns routing |
| span_buffer | 16qam | 2 | `b4_outer[1]` to `bit0`, 7.48 ns, 4.36 ns routing |
| unwrap_detector | qpsk | 1 | `last_accepted` to `best_c`, 7.69 ns, 5.30 ns routing |
| unwrap_detector | 16qam | 1 | `c2_step` to `best_c`, 8.16 ns, 5.68 ns routing |
| window_sum | both | 1 | `history.0.0` to `retiring_2`, 5.08 ns, 0.81 ns routing |

The slip path limits, as in the full images. Its worst paths end in the
detector's decision registers (`best_c`, `last_accepted`, the ramp flag), with
more than two thirds of each path in routing.
The estimators' worst paths are the multiplier stages.

## Before and after the drift term

The same script was run on an export of commit 5773014 (release 1.1) for
the three units of the slip path. `span_buffer` is unchanged in the RTL and
gave exactly the same figures, so the runs repeat.

| Unit | Variant | LUT4 | FF | DPR16X4 | Worst Fmax, release 1.1 | Worst Fmax, working tree |
|---|---|---|---|---|---:|---:|
| unwrap_detector | qpsk | 1,271 to 1,898 | 1,774 to 2,566 | 0 to 32 | 131.6 | 130.0 |
| unwrap_detector | 16qam | 1,263 to 1,887 | 1,755 to 2,546 | 0 to 32 | 135.1 | 122.5 |
| carrier_pipeline | qpsk | 2,842 to 3,454 | 4,167 to 4,954 | 20 to 52 | 129.1 | 126.0 |
| carrier_pipeline | 16qam | 3,066 to 3,699 | 6,508 to 7,294 | 20 to 52 | 126.9 | 120.0 |

```
git archive 5773014 | tar -x -C <copy>
bash <copy>/flow/ooc/run_all_units.sh -b <build> -j 3 unwrap_detector carrier_pipeline span_buffer
```

with the two scripts copied into the export. The drift term adds about half
again to the detector's logic and flops and takes the 16QAM pipeline from
126.9 to 120.0 MHz at worst, so the 16QAM slip path keeps no margin over the
120 MHz unit target on every seed. It still runs a third above the core
clock.

## Checks of the script

The script was seen to fail on planted inputs, each run on `pacer` alone:
a unit with no source file gave a synthesis failure row, a stand-in
nextpnr that exits with an error gave `FAILED, seed 1 place and route exit
status 1`, one that writes a report with no clock gave `report has no clock
figure`, a target of 500 MHz gave `MISSED, 400.5 MHz on seed 1` (nextpnr
itself exits with an error then), and a path without yosys gave
`missing tool yosys`. Each ended with `0 passed, 1 failed` and status 1.

## Not checked

Out-of-context timing has no input or output delays, so paths from and to
the unit's ports are not timed, and the units see none of the placement
regions of the full image. Only seeds 1 to 3 were run.

## After the QPSK estimate hold (commit e1c2b5e)

The QPSK estimate hold changes `phase_estimator` and, through it,
`carrier_pipeline`, so both were timed again on commit 6d3e051, in both
variants, with the same script and settings:

```
bash flow/ooc/run_all_units.sh -b build/ooc-hold -j 3 phase_estimator carrier_pipeline
```

| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Worst | At 120 MHz |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| phase_estimator | qpsk | 668 | 517 | 1,355 | 1 | 20 | 4 | 182.8 | 183.3 | 186.3 | 182.8 | met |
| phase_estimator | 16qam | 686 | 1,084 | 3,415 | 6 | 20 | 16 | 169.1 | 168.1 | 162.2 | 162.2 | met |
| carrier_pipeline | qpsk | 3,473 | 1,379 | 5,048 | 14 | 52 | 10 | 130.3 | 126.5 | 122.4 | 122.4 | met |
| carrier_pipeline | 16qam | 3,702 | 2,057 | 7,294 | 16 | 52 | 24 | 133.4 | 125.9 | 105.4 | 105.4 | MISSED, 105.4 MHz on seed 3 |

The hold adds 11 LUT4 and 94 FF to the QPSK estimator (the symbol count of
the window). The 16QAM carrier pipeline, whose logic changed by three LUT4,
missed 120 MHz on seed 3 of this run, where the run above gave 130.0 MHz on
the same seed. Its worst path runs from `estimator.est_valid` to
`detector.ramp_active` (9.49 ns, of which 7.36 ns is routing), a high-fanout
valid spread over a placement that nextpnr packs differently from seed to
seed. The full 16QAM image is not affected in the same way (core_clk of
109.7 MHz or more on every seed, runs/release-1.2.md). The unit keeps less
than a third of margin out of context on one seed, and this is listed in
the README's known issues.

`demod_core` now synthesizes alone with the shell's receive units and the
ECP5 cell library, but nextpnr cannot place it out of context, because its
DELAYF and IDDRX1F cells must connect to top-level pins (`ERROR: DELAYF
... must be connected directly to top level input or output`). Its timing is
that of the full images, and its row stays a failure:

| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | Result |
|---|---|---:|---:|---:|---:|---:|---:|---|
| demod_core | qpsk | 15,285 | 5,844 | 22,800 | 60 | 208 | 40 | not placed out of context (I/O cells) |
| demod_core | 16qam | 16,269 | 8,560 | 31,784 | 68 | 208 | 96 | not placed out of context (I/O cells) |

## After the injection path change (release 1.3, commit cb5f0c2)

The detector now takes the estimator outputs into a register stage of its
own and forms the injection ramp's last step from the ramp registers alone
(runs/timing-carrier-pipeline-1.3.md). This changes `unwrap_detector` and,
through it, `carrier_pipeline`, so both were timed again in both variants
with the same script and settings:

```
bash flow/ooc/run_all_units.sh -b build/after1 -j 3 carrier_pipeline
bash flow/ooc/run_all_units.sh -b build/after-detector -j 1 unwrap_detector
```

| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Worst | At 120 MHz |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| carrier_pipeline | qpsk | 3,469 | 1,379 | 5,080 | 14 | 52 | 10 | 125.9 | 120.2 | 133.9 | 120.2 | met |
| carrier_pipeline | 16qam | 3,743 | 2,058 | 7,322 | 16 | 52 | 24 | 130.7 | 129.8 | 131.0 | 129.8 | met |
| unwrap_detector | qpsk | 1,903 | 616 | 2,598 | 6 | 32 | 0 | 135.4 | 128.5 | 133.0 | 128.5 | met |
| unwrap_detector | 16qam | 1,884 | 612 | 2,578 | 3 | 32 | 0 | 133.7 | 124.8 | 129.9 | 124.8 | met |

The 16QAM carrier pipeline now meets 120 MHz on every seed, and the
injection path is the worst path of no run. A run of commit 9c2e321 just
before the change repeated the figures of the section above to the last
digit. The register stage adds 32 FF to the detector. The worst QPSK
carrier pipeline seed fell from 122.4 to 120.2 MHz, limited now by the
detector's decision recursion:

| Unit | Variant | Seed | Path |
|---|---|---:|---|
| carrier_pipeline | qpsk | 2 | `detector.margin_fresh` to `detector.best_c`, 8.32 ns, 5.74 ns routing |
| carrier_pipeline | 16qam | 2 | `buffer.b3_metric0` to `buffer.b4_change`, 7.70 ns, 4.75 ns routing |
| unwrap_detector | qpsk | 2 | `last_accepted` to `best_c`, 7.78 ns, 5.39 ns routing |
| unwrap_detector | 16qam | 2 | `c2_step` to `best_c`, 8.01 ns, 5.53 ns routing |

## Release 1.3 readout units

The link quality readout (`link_quality`) and the core register window of
one carrier (`carrier_registers`) were timed alone in the same way, both
variants, seeds 1 to 3 at 120 MHz, from the working tree of commit d079077:

```
bash flow/ooc/run_all_units.sh -b build/ooc-readout -j 1 link_quality carrier_registers
```

| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Worst | At 120 MHz |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| link_quality | qpsk | 244 | 118 | 413 | 0 | 9 | 0 | 207.8 | 200.2 | 203.7 | 200.2 | met |
| link_quality | 16qam | 278 | 118 | 413 | 0 | 9 | 0 | 208.0 | 211.0 | 200.0 | 200.0 | met |
| carrier_registers | qpsk | 212 | 0 | 177 | 0 | 0 | 0 | 350.9 | 367.4 | 370.1 | 350.9 | met |
| carrier_registers | 16qam | 212 | 0 | 177 | 0 | 0 | 0 | 350.9 | 367.4 | 370.1 | 350.9 | met |

The worst paths run from `ring_full` through the oldest sample of the
offset ring to `offset_sum` (5.00 ns, 2.72 to 2.89 ns of routing) and, in
the register block, from `gain_manual` to `read_data` (2.85 ns). Neither
unit uses a multiplier. Both are small against a carrier pipeline, and
four of each sit in an image.

The demapper with its new error square was timed the same way, to show
that the squares stay in fabric:

```
bash flow/ooc/run_all_units.sh -b build/ooc-readout -j 3 derotate_demap
```

| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Worst | At 120 MHz |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| derotate_demap | qpsk | 207 | 160 | 677 | 1 | 0 | 6 | 125.0 | 126.2 | 128.9 | 125.0 | met |
| derotate_demap | 16qam | 229 | 196 | 743 | 1 | 0 | 8 | 124.7 | 128.4 | 130.4 | 124.7 | met |

The multiplier count is that of release 1.2 (6 and 8). The unit grows by
122 and 100 LUT4 and its worst figure falls from 154.2 and 156.2 MHz to 125.0
and 124.7 MHz. The worst path is now the first adder rows of a square
(`error_i_7` to `low_i_8`, 8.00 ns of which 4.76 ns routing), which still
meets 120 MHz on every seed but with a margin of 4%. Splitting the rows over
one more stage would restore it, and was not done.

## Retimed slip detector decision stage (release 1.3)

The decision stage of `unwrap_detector` was retimed (runs/timing-detector-1.3.md),
and the detector and the carrier pipeline that holds it were timed again
in both variants, seeds 1 to 3 at 120 MHz. The rows before the change come
from the same commands on commit b5bca01.

```
bash flow/ooc/run_all_units.sh -b build/ooc-detector -j 1 unwrap_detector
bash flow/ooc/run_all_units.sh -b build/ooc-pipeline -j 2 carrier_pipeline
```

| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Worst | At 120 MHz |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| unwrap_detector, before | qpsk | 2,060 | 809 | 2,940 | 6 | 32 | 0 | 122.4 | 123.2 | 123.7 | 122.4 | met |
| unwrap_detector | qpsk | 2,146 | 867 | 2,926 | 6 | 32 | 0 | 136.0 | 138.9 | 142.2 | 136.0 | met |
| unwrap_detector, before | 16qam | 2,059 | 803 | 2,917 | 3 | 32 | 0 | 120.1 | 123.8 | 124.7 | 120.1 | met |
| unwrap_detector | 16qam | 2,128 | 860 | 2,902 | 3 | 32 | 0 | 150.1 | 146.5 | 136.5 | 136.5 | met |
| carrier_pipeline, before | qpsk | 3,734 | 1,647 | 5,537 | 14 | 52 | 10 | 126.5 | 120.0 | 124.5 | 120.0 | met |
| carrier_pipeline | qpsk | 3,824 | 1,706 | 5,523 | 14 | 52 | 10 | 124.9 | 119.3 | 127.6 | 119.3 | MISSED, 119.3 MHz on seed 2 |
| carrier_pipeline, before | 16qam | 3,979 | 2,312 | 7,776 | 16 | 52 | 24 | 127.1 | 125.1 | 121.7 | 121.7 | met |
| carrier_pipeline | 16qam | 4,057 | 2,373 | 7,761 | 16 | 52 | 24 | 124.4 | 126.6 | 129.2 | 124.4 | met |

The detector's worst paths are now the decision recursion itself (`taken`
to `c2_step_decided_drift`, 7.35 ns, and `sgn` to `taken`, 7.33 ns). The
QPSK carrier pipeline misses on seed 2 in the demapper's error square
(`demapper.error_q_7` to `demapper.low_q_8`, 8.38 ns, 5.19 ns routing).
It met on that seed by 0.02 MHz before. The demapper's error square limits
11 of the 12 carrier pipeline runs. The other is 16QAM seed 2 after the
change, limited by the detector at 126.6 MHz (`detector.c2_step_drift` to
the enable of `detector.armed`, 7.90 ns).

## Demapper error square in four parts (release 1.3)

The QPSK carrier pipeline missed on seed 2 in the first adder rows of the
demapper's error square. The square now adds its seven shifted rows in four
registered parts of two rows, then in pairs, one core cycle more on the
error path only (the LLR path is unchanged). The demapper and the carrier
pipeline were timed again in both variants, seeds 1 to 3 at 120 MHz, on the
RTL of commit a9563a1.

```
bash flow/ooc/run_all_units.sh -b build/ooc-ep -j 3 carrier_pipeline
bash flow/ooc/run_all_units.sh -b build/ooc-dd -j 3 derotate_demap
```

| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Worst | At 120 MHz |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| carrier_pipeline | qpsk | 3,822 | 1,702 | 5,594 | 14 | 52 | 10 | 133.6 | 129.0 | 135.9 | 129.0 | met |
| carrier_pipeline | 16qam | 4,029 | 2,374 | 7,832 | 16 | 52 | 24 | 135.7 | 131.7 | 139.8 | 131.7 | met |
| derotate_demap | qpsk | 189 | 172 | 749 | 1 | 0 | 6 | 151.1 | 162.0 | 161.7 | 151.1 | met |
| derotate_demap | 16qam | 216 | 218 | 815 | 1 | 0 | 8 | 163.6 | 163.5 | 166.6 | 163.5 | met |

The worst path of each carrier pipeline now lies in the span buffer
(`buffer.b3_metric1` to `buffer.b4_change`, 7.75 ns, in QPSK seed 2, and
`buffer.b4_outer[2]` to `buffer.bit1`, 7.59 ns, in 16QAM seed 2), and that
of the demapper in its derotation (`xq_4` to `yq_5`, 6.62 ns, QPSK seed 1).
The demapper rows of the error square no longer limit any run. The top-level
tests snapshot_boundary, clipped_input, level_fade and offset_slips ran
clean on both images with the change (5,646,889 checks), and the slip path
bench passed 25 of 25 scenarios per variant in both of its modes.

## Gain stage with the manual code clamped a cycle later (release 1.3)

The gain stage (`level_control`) now clamps the sampled `GAIN_MANUAL` code
in the cycle after the block end. It was timed alone in both variants,
seeds 1 to 3 at 120 MHz, on the RTL of commit 27ea45c, while the release
run of commit 974c9a5 used the other cores:

```
bash flow/ooc/run_all_units.sh -b build/ooc-lc -j 2 level_control
```

| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Worst | At 120 MHz |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| level_control | qpsk | 984 | 296 | 758 | 0 | 0 | 0 | 160.3 | 164.4 | 159.2 | 159.2 | met |
| level_control | 16qam | 984 | 296 | 758 | 0 | 0 | 0 | 164.8 | 158.9 | 162.8 | 158.9 | met |

The worst path is the loop's step into the next code (`step` to
`next_code`, 6.28 ns, 3.64 ns routing). The manual code's clamp does not
appear among the worst paths. Against the first timing of the stage (record
Level statistics of release 1.3, section RTL: 156.9 MHz worst on 16QAM) the
unit gains 14 FF.

## Readout with registered rail flags (release 1.3)

The readout (`link_quality`) registers the rail flags of each symbol before
its clipped count adds them (commit b5bca01). It was timed again alone in
both variants, seeds 1 to 3 at 120 MHz, on the RTL of commit 5be2a5f, while
a CI run used six other cores:

```
bash flow/ooc/run_all_units.sh -b build/ooc-lq -j 2 link_quality
```

| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Worst | At 120 MHz |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| link_quality | qpsk | 245 | 118 | 416 | 0 | 9 | 0 | 209.3 | 192.6 | 208.3 | 192.6 | met |
| link_quality | 16qam | 309 | 135 | 416 | 0 | 9 | 0 | 187.9 | 189.3 | 188.6 | 187.9 | met |

The worst paths are those of the offset average (`ring_full` to
`offset_average`, 5.19 ns, and `offset_sum` to `snapshot_offset`, 5.32 ns),
not the clipped count. The 16QAM unit grew by 31 LUT4 and 17 CCU2C against
the first timing (commit d079077), and its worst seed fell from 200.0 to
187.9 MHz.

## Gain stage with a registered table index

The gain stage's update now registers the coarse table index (`steps`) in
a state of its own between the new code and the table lookup, one cycle
more per update, because the add and the lookup in one cycle limited 16QAM
core_clk where the placer spread the stage (record Place and route of the
integrated release 1.3 images, trial I). Timed alone on the working tree
of that change:

```
bash flow/ooc/run_all_units.sh -b build/ooc14 -j 3 -f 120 -s "1 2 3" -v "qpsk 16qam" level_control
```

| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Worst | At 120 MHz |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|
| level_control | qpsk | 996 | 297 | 795 | 0 | 0 | 0 | 155.7 | 149.6 | 161.3 | 149.6 | met |
| level_control | 16qam | 994 | 296 | 795 | 0 | 0 | 0 | 158.3 | 163.5 | 165.4 | 158.3 | met |

The worst paths now end at the new code (`step` to `next_code`, 6.69 ns,
QPSK seed 2; `code` to `next_code`, 6.32 ns, 16QAM seed 1), not at the
table. The gain stage bench passed 7 of 7 on both variants, and the
top-level tests level_step_ramp, level_start, level_fade, level_host,
snapshot_boundary, clipped_input and basic 14 of 14 (7,328,420 checks)
with the assertion that the new word is ready before the entry that takes
it.
