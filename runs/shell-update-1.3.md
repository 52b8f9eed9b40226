# Shell update of release 1.3: the core register window

The register file now passes words 0x180 to 0x1FC of each carrier block to
the core (Demodulator interface, section Core register window), and the
core answers with zeros. Both images were placed and routed on seeds 1 to 4
with `make shell-fingerprints` and `make pnr VARIANT=... SEED=...` in a
build folder of their own.

## First run (commit 9c2e321)

Every clock except one met with hold on all eight runs, but the 16QAM image
failed hram_clk on seed 4, and core_clk fell on every seed:

```
ERROR: Max frequency for clock                '$glbnet$hram_clk': 129.90 MHz (FAIL at 133.33 MHz)
routing  4.75  5.15 Net hram_rst (74,21) -> (102,92)
```

The HyperRAM reset left the clock unit, which has no region, from X74 Y21
and crossed the die to the controller at X102 Y92. Release 1.2 placed it
closer by chance. On every seed the worst core_clk path ran from the
capture window EBR (4.26 ns clock to output) through five LUTs of the read
response to the QSPI response register. The window data is a port of the
separately synthesized register file, so the mapper took its arrival as
zero and put it at the far end of the AND-OR chain, which the new core
window made one LUT longer.

## Fix

- The capture unit registers `hram_rst` for the controller in a flop of
  its own, inside its region, and the FIFO resets follow one cycle later as
  before (Clock and reset plan, section Resets).
- The read response keeps every source except the capture window on a kept
  net, so the window data enters at the last LUT.

Both change only the capture unit's and the register file's fingerprints.

## Second run

| Image, seed | core_clk | hram_clk | tx_sclk | Lowest rx_clk | qspi_sck | Hold | Worst shell path (core_clk) |
|---|---:|---:|---:|---:|---:|---:|---|
| QPSK 1 | 110.29 | 176.90 | 177.87 | 219.35 | 198.93 | 0 | capture length to fill state |
| QPSK 2 | 101.67 | 173.19 | 174.00 | 235.68 | 197.04 | 0 | capture length to fill state |
| QPSK 3 | 106.87 | 164.66 | 185.01 | 207.64 | 205.97 | 0 | capture window to QSPI response |
| QPSK 4 | 104.25 | 164.64 | 177.59 | 212.77 | 199.64 | 0 | reg_rst to capture fill state |
| 16QAM 1 | 113.95 | 175.25 | 173.55 | 198.37 | 202.14 | 0 | capture length to fill state |
| 16QAM 2 | 108.72 | 175.16 | 176.83 | 220.22 | 182.25 | 0 | capture length to fill state |
| 16QAM 3 | 105.24 | 175.72 | 173.49 | 183.45 | 201.53 | 0 | reg_rst to capture fill state |
| 16QAM 4 | 109.40 | 175.99 | 177.12 | 204.71 | 176.96 | 0 | reg_rst to capture fill state |

| Image, seed | core_clk, first run | core_clk, second run | hram_clk, first run | hram_clk, second run |
|---|---:|---:|---:|---:|
| QPSK 1 | 97.07 | 110.29 | 158.08 | 176.90 |
| QPSK 2 | 101.72 | 101.67 | 158.15 | 173.19 |
| QPSK 3 | 108.03 | 106.87 | 152.00 | 164.66 |
| QPSK 4 | 100.98 | 104.25 | 163.69 | 164.64 |
| 16QAM 1 | 103.27 | 113.95 | 152.14 | 175.25 |
| 16QAM 2 | 100.42 | 108.72 | 157.33 | 175.16 |
| 16QAM 3 | 100.09 | 105.24 | 167.00 | 175.72 |
| 16QAM 4 | 99.73 | 109.40 | 129.90 | 175.99 |

Every clock is met with hold on all eight runs, and core_clk keeps the 5%
margin (94.5 MHz) on every seed. The worst core path of each seed stays
between 112.40 and 121.62 MHz. The crossing check found 38 of 38 entries
within bound on every run, with nothing unlisted, and both bitstreams pack.
`make check-shell` passed: every shell unit equal to the rewritten
fingerprints, and the shell constraints of the two images equal (10 lines).
Seed 1 uses 37,876 LUT4 and 28,359 FF (QPSK) and 46,787 LUT4 and 37,415
FF (16QAM), with EBR and DSP rows as in release 1.2 (76 and 88 EBR, rows
16/8/16 and 32/32/32).

QPSK seed 2 (101.67 MHz) is 7 MHz below release 1.2's worst QPSK seed, on
a path inside the capture unit that this update did not change. Only the
placement moved it.
