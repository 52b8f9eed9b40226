# First place and route of the release 1.3 images

The integrated release 1.3 RTL (gain stage, link-quality readout, register
block, detector rules) was placed and routed on seed 1 with `make synth`
and `make pnr VARIANT=... SEED=1` in a build folder of its own, on a
machine that ran other jobs beside it.

## First run (QPSK, RTL before the staged input)

```
ERROR: Max frequency for clock '$glbnet$core_clk': 89.24 MHz (FAIL at 90.00 MHz)
routing  7.41  7.80 Net core_in_reset (100,9) -> (8,87)
```

The worst path left `core_rst` in the clock unit at X100 Y9 and crossed the
die to the input FIFO of carrier 3 at X8 Y87, and the worst path inside the
core ended in the gain stage's first products (93.02 MHz), which took the
pacer output from across the die. The release 1.3 units added some 8,000
flops to `core_rst` and placed the clock unit far from carrier 3. The 16QAM
run of the same RTL was stopped before it finished.

## Fix

Each carrier's gain stage and readout take the pacer output and the core
reset from registers of their own (specification, section Level control
timing). The staged reset ends one cycle after `core_rst`, in the cycle in
which the first staged entry can arrive, so no entry meets a unit in reset.
One core cycle is added to the latency.

## Second run (QPSK, commit 2a51223's RTL)

| Figure | First run | Second run |
|---|---:|---:|
| core_clk (90 MHz) | 89.24, failed | 98.95, met |
| Worst shell path | 89.24 (core_rst to carrier 3 input FIFO) | 107.02 (capture fill state) |
| hram_clk (133.33 MHz) | 172.18 | 169.64 |
| tx_sclk (150 MHz) | 187.72 | 187.20 |
| Lowest rx_clk (160 MHz) | 209.91 | 204.79 |
| Hold violations | 0 | 0 |
| LUT4 | 51,675 | 51,714 |
| FF | 35,663 | 35,732 |
| EBR, MULT18X18D | 76, 40 | 76, 40 |
| DSP rows | 16/8/16 | 16/8/16 |

On seed 1 every clock meets with hold, and the crossing check found 38 of 38
entries within bound with nothing unlisted. The worst core path now runs
from the staged input to the readout's clipped count (10.11 ns, 98.95
MHz), which keeps the 5% margin (94.5 MHz) but not the 108 MHz of release
1.2.

QPSK seed 2 of the same netlist failed core_clk at 89.44 MHz on the same
path (11.18 ns from `stage_i` to the readout's clipped count, which adds the
two rail flags of a symbol into an 18-bit count in the cycle it arrives);
every other clock met with hold. Registering the rail flags before the add
would cut the path, because the block's count is read only at the
snapshot, which waits for the detector and the demapper. That change is not
made yet. The 16QAM image and seeds 3 and 4 were not finished, and the
latest commit changes the level tables' form (5 cells), so `make release`
must place both images again.
