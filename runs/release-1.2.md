# Release 1.2 run (offset-compensated slip detector)

`make release` ran from a fresh clone of commit 778df87 and passed in 3,567 s (`21 passed, 0 failed`, exit 0). That
commit holds the RTL, model, constraints and flow settings of release 1.2.
The run synthesized both images, found every shell unit of both images
equal to the fingerprints of release 1.0.1 and the whole QPSK netlist equal
to the fingerprint written for release 1.2 (commit dae998c), placed and
routed each image on seeds 1 to 4 with the crossing check and ecppack, ran
the widened long simulations, coverage, the netlist smoke test, the
four-state run, the planted inputs of the qam16-noisy and limit tests, and
found the shell constraints of both images equal. The machine was shared
with a CI run for its first two minutes.

```
git clone <repository> rel && cd rel && git checkout 778df87 && make release
```

## Steps

| Step | Result | Seconds |
|---|---|---:|
| synth-qpsk, synth-16qam | pass, pass | 160, 211 |
| shell-netlists | pass, every shell unit unchanged; whole QPSK netlist as written for release 1.2 | 34 |
| pnr-qpsk-seed1 to seed4 | pass, pass, pass, pass | 687, 715, 712, 637 |
| pnr-16qam-seed1 to seed4 | pass, pass, pass, pass | 1,190, 1,283, 1,256, 1,224 |
| four-state | pass, 96 checks | 23 |
| coverage | pass, 95.5%, 60 of 60 runs clean, 41,382,036 checks | 854 |
| netlist-sim-qpsk, netlist-sim-16qam | pass, 172,427 and 117,591 checks | 551, 725 |
| long-sim | pass, 27 of 27 runs clean, 164,524,181 checks | 2,868 |
| shell-constraints | pass, the same in both images and as in release 1.0.1 | 0 |
| fault-tests, faults-noisy, faults-limits | pass (6 of 6 clean runs, 3,646,866 checks), 6 of 6 and 4 of 4 planted inputs caught | 201, 241, 56 |

The whole run took 3,567 s (59 minutes) on 15 cores, against about 75 minutes for
release 1.1 with its narrower long runs. The long runs set the wall clock.

## Both images before and after

Release 1.1 is commit 5773014 (runs/release-1.1.md); its QPSK image is the
netlist of release 1.0.1 (runs/release-1.0.1.md). Targets: core_clk 90,
rx_clk 160, tx_sclk 150, hram_clk 133.33, qspi_sck 50 MHz.

| | QPSK 1.1 | QPSK 1.2 | 16QAM 1.1 | 16QAM 1.2 |
|---|---:|---:|---:|---:|
| LUT4 (seed 1, carry and RAM halves included) | 32,062 | 37,776 | 41,000 | 46,626 |
| FF | 24,878 | 28,350 | 34,322 | 37,406 |
| EBR | 76 | 76 | 88 | 88 |
| MULT18X18D | 40 | 40 | 96 | 96 |
| DSP rows R10 / R34 / R58 placed (seed 1) | 16 / 8 / 16 | 16 / 8 / 16 | 32 / 32 / 32 | 32 / 32 / 32 |
| EBR rows R22 / R46 / R70 / R82 (seed 1) | see release 1.0.1 | 16 / 28 / 19 / 13 | 18 / 30 / 27 / 13 | 18 / 32 / 26 / 12 |
| core_clk, seeds 1 / 2 / 3 / 4 | 111.11 / 109.97 / 114.00 / 110.89 | 112.03 / 111.32 / 112.07 / 108.73 | 119.75 / 108.03 / 109.99 / 115.49 | 115.17 / 113.28 / 113.33 / 109.72 |
| rx_clk, worst receive clock, seeds 1 to 4 | 211.64 / 195.08 / 219.20 / 211.82 | 202.84 / 210.93 / 201.41 / 210.57 | 198.14 / 198.49 / 208.90 / 209.07 | 206.87 / 205.09 / 206.23 / 198.61 |
| tx_sclk, seeds 1 to 4 | 180.86 / 182.22 / 180.21 / 179.28 | 180.21 / 178.32 / 181.75 / 172.32 | 172.53 / 183.79 / 188.22 / 183.39 | 177.65 / 185.98 / 170.13 / 179.60 |
| hram_clk, seeds 1 to 4 | 162.39 / 171.97 / 164.74 / 165.67 | 148.15 / 162.00 / 169.98 / 156.32 | 148.06 / 146.09 / 155.21 / 156.74 | 163.59 / 161.03 / 151.49 / 150.22 |
| qspi_sck, seeds 1 to 4 | 182.65 / 188.04 / 169.35 / 182.38 | 193.69 / 200.28 / 197.51 / 202.39 | 194.17 / 211.10 / 182.58 / 173.28 | 182.45 / 184.71 / 210.13 / 195.81 |
| Hold violations | 0 on every seed | 0 on every seed | 0 on every seed | 0 on every seed |

Every clock meets its target with hold on all four seeds of both images,
and every run packed its bitstream. The EBR count is that of release 1.1 in
both images: the drift history sits in LUT RAM (32 DPR16X4 per carrier), and
no multiplier was added. The DSP rows stay at 16/8/16 and 32/32/32, inside
the 33/34/33 of 52 that the region check allows with one more multiplier per
estimator.

## Critical paths

The summary names the start of a path only when nextpnr reports it, and
every core path of this run was reported by its endpoint only.

| Image | Seed | Worst ending in the shell (MHz) | Worst ending in the core (MHz) |
|---|---:|---|---|
| QPSK | 1 | 112.03, the capture unit's `length` into its `fill_state` | 121.26, into `carriers[2].pipeline.detector.last_accepted` |
| QPSK | 2 | 111.32, capture window block RAM into the QSPI target's `response_hold` | 122.29, into `carriers[2].input_pacer.erasure_mode` |
| QPSK | 3 | 112.07, capture window block RAM into `response_hold` | 116.52, into the clock enable of `carriers[0].pipeline.detector.best_c` |
| QPSK | 4 | 108.73, capture window block RAM into `response_hold` | 117.83, into `carriers[0].pipeline.detector.ramp_active` |
| 16QAM | 1 | 115.17, capture window block RAM into `response_hold` | 116.92, into the clock enable of `carriers[1].pipeline.detector.remaining` |
| 16QAM | 2 | 113.28, the capture unit's `length` into its `fill_state` | 116.17, into `carriers[1].pipeline.detector.ramp_active` |
| 16QAM | 3 | 113.33, capture window block RAM into `response_hold` | 118.41, into `carriers[3].pipeline.detector.ramp_active` |
| 16QAM | 4 | 109.72, capture window block RAM into `response_hold` | 114.50, into the clock enable of `carriers[1].pipeline.detector.remaining` |

The worst core_clk path of every seed ends in the shell, on the register
port's read path from the capture unit, as in releases 1.0.1 and 1.1. The
worst core paths end in the slip detector's decision loop (`best_c`,
`remaining`, `last_accepted`, the injection ramp flag) or the pacer, none in
the drift history, whose own unit runs at 189.9 MHz or more out of context.

## Rows (seed 1)

The region check counted 17/10/17 (QPSK) and 33/34/33 (16QAM) multipliers
per DSP row with one more per estimator, limit 46 of 52. Placed, by unit
and carrier (`flow/placement_picture.py --table`):

QPSK:

| Type | Row | Used | By unit and carrier |
|---|---|---:|---|
| MULT18X18D | R10 | 16 of 52 | demapper 0 6, demapper 1 6, estimator 0 4 |
| MULT18X18D | R34 | 8 of 52 | estimator 1 4, estimator 2 4 |
| MULT18X18D | R58 | 16 of 52 | demapper 2 6, demapper 3 6, estimator 3 4 |
| DP16KD | R22 | 16 of 52 | demapper 0 1, demapper 1 1, estimator 0 1, receive 0 1, slip path 0 6, span buffer 0 6 |
| DP16KD | R46 | 28 of 52 | estimator 1 1, estimator 2 1, framer and transmit 7, receive 1 1, slip path 1 6, slip path 2 6, span buffer 1 6 |
| DP16KD | R70 | 19 of 52 | HyperRAM 3, demapper 2 1, demapper 3 1, estimator 3 1, framer and transmit 5, receive 2 1, receive 3 1, span buffer 2 6 |
| DP16KD | R82 | 13 of 52 | HyperRAM 1, slip path 3 6, span buffer 3 6 |

16QAM:

| Type | Row | Used | By unit and carrier |
|---|---|---:|---|
| MULT18X18D | R10 | 32 of 52 | demapper 0 8, demapper 1 8, estimator 0 16 |
| MULT18X18D | R34 | 32 of 52 | estimator 1 16, estimator 2 16 |
| MULT18X18D | R58 | 32 of 52 | demapper 2 8, demapper 3 8, estimator 3 16 |
| DP16KD | R22 | 18 of 52 | demapper 0 1, demapper 1 1, estimator 0 6, receive 0 1, slip path 0 3, span buffer 0 6 |
| DP16KD | R46 | 32 of 52 | estimator 1 6, estimator 2 6, framer and transmit 7, receive 1 1, slip path 1 3, slip path 2 3, span buffer 1 6 |
| DP16KD | R70 | 26 of 52 | HyperRAM 2, demapper 2 1, demapper 3 1, estimator 3 6, framer and transmit 8, receive 2 1, receive 3 1, span buffer 2 6 |
| DP16KD | R82 | 12 of 52 | HyperRAM 2, framer and transmit 1, slip path 3 3, span buffer 3 6 |

The placement pictures `runs/placement-qpsk.png` and
`runs/placement-16qam.png` come from seed 1 of this run.

## Crossings

All 38 entries of the crossing list matched and were within their bounds on
all eight runs, with nothing unlisted (the check stops `make pnr` before
ecppack otherwise, and every run packed).

## Simulation

| Run | Result |
|---|---|
| Line coverage, 29 top-level tests of both images and 2 at qam16-noisy | 2,147 of 2,247 RTL lines, 95.5%; 60 of 60 runs clean, 41,382,036 checks. Every line of drift_history.sv, unwrap_detector.sv and phase_estimator.sv is hit, and the other files leave as many lines unhit as in release 1.1 |
| Netlist smoke test | QPSK 172,427 and 16QAM 117,591 checks passed, 0 failed |
| Four-state run | 96 passed, 0 failed |
| Long runs | 21 link runs (QPSK points 0 to 2 and 16QAM points 0 to 3, each at seeds 1 to 3, carriers at 0 and +-10 kHz, carriers 2 and 3 dropped together for 1 ms, a clock stall of 75 to 76 entries between a slip and its decision in every round): payload 3.2001 Gb/s (QPSK) and 6.4002 Gb/s (16QAM), every injected slip decided within 32 symbols, 0 LLRs lost or wrong, the dropped carriers up again 18 to 19 us after their clocks returned. Latency QPSK 103.78 to 105.25 us and 16QAM 52.58 to 53.94 us, spread at most 1,331 ns on a stalled carrier (a symbol held through a 937.5 ns stall) and at most 420.8 ns otherwise. Two full captures (QPSK seed 2, 16QAM seed 3) during the worst HyperRAM refresh: 4,194,304 symbols in 52,439.3 us, 159.97 MB/s, command FIFO peak 143 of 1,024, read back without a difference; two backlog captures: 7,027,422 and 7,027,465 checks passed (runs/long-sim-1.2.md) |
| Planted inputs of the qam16-noisy and limit tests | every clean run passes and each planted input fails its test: 6 of 6 (qam16-noisy) and 4 of 4 (limits) |

## What went unchecked

- The receive capture path is not timed by nextpnr (runs/rx-capture-timing.md).
- The statistics runs of the model are not part of `make release`; their
  records are runs/model-stats-1.2.md and runs/model-stats-1.1-envelope.md.
