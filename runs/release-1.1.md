# Release 1.1 run (16QAM estimator change)

`make release` ran from a fresh clone of commit 5773014 and passed in
4,467 s (`18 passed, 0 failed`, exit 0). That commit holds the RTL, model,
constraints and flow settings of release 1.1. The run synthesized both
images, found every shell unit of both images and the whole QPSK netlist
equal to the fingerprints of release 1.0.1, placed and routed each image on
seeds 1 to 4 with the crossing check and ecppack, ran the long simulations
(with the 16QAM link at qam16-noisy), coverage, the netlist smoke test and
the four-state run, and found the shell constraints of both images equal.
The machine was shared with other jobs.

An earlier attempt from commit c6695a0 was stopped after its four-state
step could not compile the new estimator in Icarus (a packed array driven
by a continuous assignment at element 0 and by processes elsewhere).
Commit 5773014 registers that stage in the array itself and changes no
logic.

```
git clone <repository> rel && cd rel && git checkout 5773014 && make release
```

## Steps

| Step | Result | Seconds |
|---|---|---:|
| synth-qpsk, synth-16qam | pass, pass | 323, 372 |
| shell-netlists (release 1.0.1 fingerprints) | pass, the shell is unchanged | 69 |
| pnr-qpsk-seed1 to seed4 | pass, pass, pass, pass | 997, 941, 926, 972 |
| pnr-16qam-seed1 to seed4 | pass, pass, pass, pass | 1,528, 1,621, 1,485, 1,640 |
| four-state | pass, 96 checks | 64 |
| coverage | pass, 95.3%, 52 of 52 runs clean | 1,105 |
| netlist-sim-qpsk, netlist-sim-16qam | pass, 172,427 and 117,591 checks | 742, 1,098 |
| long-sim | pass, 115,004,073 checks, 5 of 5 runs clean | 4,003 |
| shell-constraints | pass, the same in both images and as in release 1.0.1 | 1 |

## 16QAM image before and after

| | Release 1.0.1 (b02be25) | Release 1.1 (5773014) |
|---|---:|---:|
| LUT4 (seed 1, carry and RAM halves included) | 41,038 | 41,000 |
| FF | 33,690 | 34,322 |
| EBR | 88 | 88 |
| MULT18X18D | 96 | 96 |
| One estimator region (seed 1), COMB / FF | 3,685 / 3,261 | 3,673 / 3,415 |
| DSP rows R10 / R34 / R58 placed | 32 / 32 / 32 | 32 / 32 / 32 |
| DSP rows with one more per estimator | 33 / 34 / 33 | 33 / 34 / 33 |
| core_clk, seeds 1 / 2 / 3 / 4 | 111.84 / 115.67 / 112.89 / 111.53 | 119.75 / 108.03 / 109.99 / 115.49 |
| rx_clk, worst receive clock, seeds 1 to 4 | 193.24 / 198.45 / 169.69 / 211.37 | 198.14 / 198.49 / 208.90 / 209.07 |
| tx_sclk, seeds 1 to 4 | 173.34 / 177.40 / 183.65 / 186.57 | 172.53 / 183.79 / 188.22 / 183.39 |
| hram_clk, seeds 1 to 4 | 152.09 / 151.98 / 155.21 / 154.94 | 148.06 / 146.09 / 155.21 / 156.74 |
| qspi_sck, seeds 1 to 4 | 213.54 / 173.79 / 208.25 / 224.57 | 194.17 / 211.10 / 182.58 / 173.28 |
| Hold violations | 0 on every seed | 0 on every seed |

Targets: core_clk 90, rx_clk 160, tx_sclk 150, hram_clk 133.33, qspi_sck
50. Every clock meets its target with hold on all four seeds, and every
run packed its bitstream. The QPSK image is the netlist of release 1.0.1,
and its four runs gave the same figures as there (runs/release-1.0.1.md).

## Critical paths, 16QAM

| Seed | Worst ending in the shell | Worst ending in the core |
|---:|---|---|
| 1 | 119.75, capture window block RAM (`host.capture.window`) through the register file's read multiplexer into the QSPI target's `response_hold` | 122.85, the slip detector's ramp flag (`carriers[1].pipeline.detector.ramp_active`) |
| 2 | 108.03, the capture unit's captured length into its window fill count and `fill_state` | 118.98, the slip detector's candidate (`carriers[3].pipeline.detector.best_c`) |
| 3 | 114.59, into the QSPI target's `response_hold` (start not reported) | 109.99, from `carriers[3].pipeline.detector.last_accepted` into `best_c`, 6.64 ns of its 9.09 ns in routing |
| 4 | 115.49, capture window block RAM into `response_hold` | 119.19, `carriers[3].pipeline.detector.best_c` |

The grown estimator is on none of them. Its own region runs at 163 to 172
MHz out of context (runs/estimator-1.1.md).

## Rows (seed 1)

The region check counted 33/34/33 multipliers per DSP row with one more per estimator, limit 46 of 52. Placed, by unit and carrier (`flow/placement_picture.py`):

| Type | Row | Used | By unit and carrier |
|---|---|---:|---|
| MULT18X18D | R10 | 32 of 52 | demapper 0 8, demapper 1 8, estimator 0 16 |
| MULT18X18D | R34 | 32 of 52 | estimator 1 16, estimator 2 16 |
| MULT18X18D | R58 | 32 of 52 | demapper 2 8, demapper 3 8, estimator 3 16 |
| DP16KD | R22 | 18 of 52 | demapper 0 1, demapper 1 1, estimator 0 6, receive 0 1, slip path 0 3, span buffer 0 6 |
| DP16KD | R46 | 30 of 52 | estimator 1 6, estimator 2 6, framer and transmit 5, receive 1 1, slip path 1 3, slip path 2 3, span buffer 1 6 |
| DP16KD | R70 | 27 of 52 | HyperRAM 2, demapper 2 1, demapper 3 1, estimator 3 6, framer and transmit 9, receive 2 1, receive 3 1, span buffer 2 6 |
| DP16KD | R82 | 13 of 52 | HyperRAM 2, framer and transmit 2, slip path 3 3, span buffer 3 6 |

The placement picture `runs/placement-16qam.png` comes from seed 1 of this
run. The QPSK picture of release 1.0.1 stands, since its netlist and
placement are unchanged.

## Crossings

All 38 entries of the crossing list matched and were within their bounds
on all eight runs, with nothing unlisted.

## Simulation

| Run | Result |
|---|---|
| Line coverage, 25 top-level tests of both images and 2 at qam16-noisy | 2,020 of 2,120 RTL lines, 95.3%; 52 of 52 runs clean, 22,854,044 checks |
| Netlist smoke test | QPSK 172,427 and 16QAM 117,591 checks passed, 0 failed |
| Four-state run | 96 passed, 0 failed |
| Long runs, link, 2 ms of four drifting carriers, slips on every carrier, carrier 3 dropped 200 us | QPSK 3.2001 Gb/s; 16QAM at qam16-low and at qam16-noisy 6.4001 Gb/s each (88.9% of 7.2 Gb/s), 25 of 25 injected slips per carrier decided within 32 symbols at qam16-noisy; 0 LLRs lost or wrong on carriers 0 to 2 |
| Latency, link runs | QPSK 103.79 to 104.54 us (spread at most 417 ns), 16QAM 52.590 to 53.301 us (means 52.760 to 53.084 us, spread at most 394 ns), 44 ns above release 1.0 as the four added estimator cycles give |
| Long runs, capture of carrier 1 until the HyperRAM is full | 4,194,304 symbols in 52,439.3 us on both images, 159.97 MB/s, bus occupancy 66.55%, read back over QSPI without a difference |
| Planted inputs of the qam16-noisy tests (`tests/cases/noisy/run_faults.sh`, run by hand, not in `make test`) | 6 of 6 caught on the release 1.0 RTL when the tests were written |

## What went unchecked

- Only seed 1 of the simulations ran.
- The receive capture path is not timed by nextpnr (runs/rx-capture-timing.md).
