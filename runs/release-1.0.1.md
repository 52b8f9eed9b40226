# Release 1.0.1 run (shell update)

`make release` ran from a fresh clone of commit b02be25 and passed in
4,653 s (`18 passed, 0 failed`, exit 0). That commit holds the RTL,
constraints, flow settings and shell fingerprints of release 1.0.1. The run
began with an empty build folder, synthesized both images (each shell unit
alone), compared the shell units and the whole QPSK netlist with
`constraints/shell-fingerprints.txt`, placed and routed each image on the
committed seed (1) and seeds 2 to 4 with the crossing check and ecppack,
ran the long simulations, line coverage, the netlist smoke test and the
four-state run beside them, and compared the shell constraints of both
images. The machine was shared with other jobs, so every time is longer
than on an idle machine.

```
git clone <repository> rel && cd rel && git checkout b02be25 && make release
```

## Steps

| Step | Result | Seconds |
|---|---|---:|
| synth-qpsk, synth-16qam | pass, pass | 324, 357 |
| shell-netlists (fingerprints of both images and the whole QPSK netlist) | pass | 35 |
| pnr-qpsk-seed1 to seed4 (timing, crossing check, ecppack) | pass, pass, pass, pass | 1,103, 1,053, 1,056, 1,099 |
| pnr-16qam-seed1 to seed4 | pass, pass, pass, pass | 1,579, 1,517, 1,609, 1,750 |
| model | pass | 15 |
| four-state | pass, 96 checks | 89 |
| coverage | pass, 95.2%, 50 of 50 runs clean | 1,112 |
| netlist-sim-qpsk, netlist-sim-16qam | pass, 172,427 and 117,617 checks | 817, 1,137 |
| long-sim | pass, 112,908,372 checks, 4 of 4 runs clean | 4,245 |
| shell-constraints (both images, seed 1) | pass | 0 |

## Fmax in MHz, hold and the worst core_clk paths

Targets: core_clk 90 (aim 94.5, 5% margin), rx_clk 160, tx_sclk 150,
hram_clk 133.33, qspi_sck 50. rx_clk is the worst of the four receive
clocks. A path belongs to the unit of its endpoint, and the report names
the start of the critical path only.

| Image | Seed | core_clk | rx_clk | tx_sclk | hram_clk | qspi_sck | Hold violations | Worst ending in the shell | Worst ending in the core |
|---|---:|---:|---:|---:|---:|---:|---:|---|---|
| QPSK | 1 | 111.11 | 211.64 | 180.86 | 162.39 | 182.65 | 0 | 111.11 `host.qspi.response_hold` | 115.34 `carriers[0].pipeline.detector.best_c` |
| QPSK | 2 | 109.97 | 195.08 | 182.22 | 171.97 | 188.04 | 0 | 109.97 `host.capture.fill_state` | 116.52 `carriers[3].pipeline.detector.best_c` |
| QPSK | 3 | 114.00 | 219.20 | 180.21 | 164.74 | 169.35 | 0 | 117.25 `host.capture.fill_state` | 114.00 `carriers[1].pipeline.detector.best_c` |
| QPSK | 4 | 110.89 | 211.82 | 179.28 | 165.67 | 182.38 | 0 | 110.89 `host.qspi.response_hold` | 117.34 `carriers[0].pipeline.detector.best_c` |
| 16QAM | 1 | 111.84 | 193.24 | 173.34 | 152.09 | 213.54 | 0 | 111.84 `host.capture.fill_state` | 119.75 `carriers[3].pipeline.detector.best_c` |
| 16QAM | 2 | 115.67 | 198.45 | 177.40 | 151.98 | 173.79 | 0 | 116.90 `host.capture.even_symbol` | 115.67 `carriers[0].pipeline.detector.best_c` |
| 16QAM | 3 | 112.89 | 169.69 | 183.65 | 155.21 | 208.25 | 0 | 112.89 `host.qspi.response_hold` | 118.93 `carriers[1].pipeline.buffer.queue_first` |
| 16QAM | 4 | 111.53 | 211.37 | 186.57 | 154.94 | 224.57 | 0 | 111.88 `host.capture.fill_state` | 111.53 `carriers[3].pipeline.detector.best_c` |

Every clock meets its target, hold included, on all eight runs, and every
run packed its bitstream. Every shell path on core_clk has the 5% margin on
every seed, 109.97 MHz at worst. The shell paths that limit are the capture
unit's window fill (its count of symbols in the read window, a 33-bit
compare and subtract into `fill_state`) and the register file's response
into the QSPI target's `response_hold`, which crosses from the register
file region into the QSPI region. The core paths that limit are the slip
detector's candidate registers (`best_c`).

| core_clk worst seed, MHz | Release 1.0 (runs/release-1.0.md) | This run |
|---|---:|---:|
| QPSK | 100.14 | 109.97 |
| 16QAM | 92.24 | 111.53 |
| Worst shell path, both images | 92.24 (register file counter flush) | 109.97 (capture window fill) |

## What changed and what it gained

The 16QAM limit of release 1.0 was the register file's counter flush. Its
flush index now comes from registers, the selected pre-count and event are
registered before the add, and the counter words sit in LUT RAM, whose read
is not held back by the block RAM clock-to-output. Out of context the
register file went from 103 to 105 MHz to 193 to 206 MHz at a 120 MHz
target (doc/host_port.rst).

With the shell units kept as modules, the output FIFO's empty flag, the
framer's pop and the FIFO queue update could no longer merge across the
boundary, and tx_sclk fell to 129 to 148 MHz (runs/shell-regions-1.0.1.md
and a trial of the same flow). The FIFO read side now forms its empty flag
from registered terms and selects the queue's next state by pop in the last
LUT, which brought tx_sclk to 173 to 187 MHz. The capture unit copies the
read base beside its fill logic, which removed a 27-row route from the
register file region from the worst core_clk path.

## Kept boundaries

Synthesized at the RTL of b02be25, the image with its shell units
synthesized alone against the same RTL flattened in one run (yosys 0.69,
`synth_ecp5 -nowidelut`):

| Image | LUT4 + 2 x CCU2C, alone / flat | FF, alone / flat |
|---|---:|---:|
| QPSK | 28,233 / 28,158 (+75, 0.3%) | 24,882 / 24,837 (+45) |
| 16QAM | 34,907 / 34,780 (+127, 0.4%) | 33,694 / 33,641 (+53) |

The timing cost was the FIFO pop path above, fixed in the RTL.

## Resources (seed 1)

| Image | LUT4 | FF | EBR | MULT18X18D | PLL |
|---|---:|---:|---:|---:|---:|
| QPSK | 32,062 | 24,878 | 76 | 40 | 3 |
| 16QAM | 41,038 | 33,690 | 88 | 96 | 3 |

LUT4 counts every TRELLIS_COMB site, carry and RAM halves included. The
register file's counters left their block RAM, so each image has one EBR
less than release 1.0.

## Shell regions (seed 1)

Both images wrote the same shell constraints (regions, boxes, kept
instances and the rule `hierarchy 1`), and the check compared them. Cells
per region as the region script held them:

| Region | Box | QPSK COMB / FF / EBR / RAMW | 16QAM COMB / FF / EBR / RAMW |
|---|---|---|---|
| receive_upper | X1-40 Y11-46 | 918 / 920 / 2 / 0 | 918 / 920 / 2 / 0 |
| receive_lower | X1-40 Y47-90 | 918 / 920 / 2 / 0 | 918 / 920 / 2 / 0 |
| framer_transmit | X86-125 Y30-84 | 2,924 / 3,001 / 12 / 0 | 2,940 / 3,073 / 16 / 0 |
| hyperram | X80-125 Y56-94 | 1,568 / 949 / 4 / 0 | 1,568 / 949 / 4 / 0 |
| qspi | X60-100 Y1-30 | 213 / 256 / 0 / 0 | 213 / 256 / 0 / 0 |
| register_file | X64-100 Y22-32 | 1,811 / 1,317 / 0 / 16 | 1,807 / 1,317 / 0 / 16 |

The framer and output FIFOs carry two or four LLRs per symbol by variant,
and the register file returns the variant in its ID register, so those
units differ between the images by design. Every other shell unit has the
same fingerprint in both images.

## DSP and EBR rows (seed 1)

The region check counted 17/10/17 (QPSK) and 33/34/33 (16QAM) multipliers
per DSP row with one more per estimator, limit 46 of 52. Placed, by unit
and carrier (`flow/placement_picture.py`):

QPSK:

| Type | Row | Used | By unit and carrier |
|---|---|---:|---|
| MULT18X18D | R10 | 16 of 52 | demapper 0 6, demapper 1 6, estimator 0 4 |
| MULT18X18D | R34 | 8 of 52 | estimator 1 4, estimator 2 4 |
| MULT18X18D | R58 | 16 of 52 | demapper 2 6, demapper 3 6, estimator 3 4 |
| DP16KD | R22 | 16 of 52 | demapper 0 1, demapper 1 1, estimator 0 1, receive 0 1, slip path 0 6, span buffer 0 6 |
| DP16KD | R46 | 28 of 52 | estimator 1 1, estimator 2 1, framer and transmit 7, receive 1 1, slip path 1 6, slip path 2 6, span buffer 1 6 |
| DP16KD | R70 | 21 of 52 | HyperRAM 4, demapper 2 1, demapper 3 1, estimator 3 1, framer and transmit 5, receive 2 1, receive 3 1, slip path 3 1, span buffer 2 6 |
| DP16KD | R82 | 11 of 52 | slip path 3 5, span buffer 3 6 |

16QAM:

| Type | Row | Used | By unit and carrier |
|---|---|---:|---|
| MULT18X18D | R10 | 32 of 52 | demapper 0 8, demapper 1 8, estimator 0 16 |
| MULT18X18D | R34 | 32 of 52 | estimator 1 16, estimator 2 16 |
| MULT18X18D | R58 | 32 of 52 | demapper 2 8, demapper 3 8, estimator 3 16 |
| DP16KD | R22 | 18 of 52 | demapper 0 1, demapper 1 1, estimator 0 6, receive 0 1, slip path 0 3, span buffer 0 6 |
| DP16KD | R46 | 29 of 52 | estimator 1 6, estimator 2 6, framer and transmit 4, receive 1 1, slip path 1 3, slip path 2 3, span buffer 1 6 |
| DP16KD | R70 | 28 of 52 | HyperRAM 2, demapper 2 1, demapper 3 1, estimator 3 6, framer and transmit 10, receive 2 1, receive 3 1, span buffer 2 6 |
| DP16KD | R82 | 13 of 52 | HyperRAM 2, framer and transmit 2, slip path 3 3, span buffer 3 6 |

The placement pictures `runs/placement-qpsk.png` and
`runs/placement-16qam.png` come from seed 1 of this run.

## Crossings

On every run all 38 entries of the crossing list matched and were within
their bounds, with nothing unlisted. 16QAM seed 1: Gray skew at most 0.71
ns (X7) against 11.11 ns, the held request registers (X29) 1.25 ns against
22.2 ns, the held response (X31) 4.58 ns against 41.04 ns.

## Simulation

| Run | Result |
|---|---|
| Line coverage, 25 top-level tests of both images | 1,976 of 2,076 RTL lines, 95.2%; 50 of 50 runs clean, 20,903,704 checks |
| Netlist smoke test, `basic` on the synthesized netlist | QPSK 172,427 and 16QAM 117,617 checks passed, 0 failed |
| Four-state run (Icarus) | 96 passed, 0 failed |
| Long runs, link | payload 3.2001 Gb/s (QPSK) and 6.4001 Gb/s (16QAM); 0 LLRs lost or wrong on carriers 0 to 2; mean latency 103.98 to 104.32 us (QPSK) and 52.72 to 53.04 us (16QAM), spread 392 to 417 ns and 345 to 389 ns |
| Long runs, capture of carrier 1 until the HyperRAM is full | 4,194,304 symbols in 52,439.3 us on both images, 159.97 MB/s, bus occupancy 66.55%, longest CS_N low 1,065 ns, read back over QSPI without a difference |

## What went unchecked

- Only seed 1 of the simulations ran.
- The receive capture path is not timed by nextpnr (runs/rx-capture-timing.md).
- The fingerprint cannot tell some symmetric structures apart
  (runs/shell-check.md).
