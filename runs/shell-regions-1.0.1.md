# Shell regions by hierarchy and a register file region

This run places both images with the shell of the shell update: the shell
units are kept as modules in synthesis, each shell region holds exactly the
cells inside its kept instances, and the register file has a region of its
own (X64-100, Y22-32). The DSP row check now counts overlapping regions
against the union of their sites and reserves one more multiplier per
estimator.

Both images place with every shell cell inside its box and give the same
shell constraints. core_clk meets 90 MHz with the 5% margin in both images
(103.17 and 99.05 MHz). tx_sclk fails in both (134.26 and 146.16 MHz), on a
path from the output FIFO read side through the framer's pop back into the
FIFO. That path crosses the boundary between two kept modules and runs
through FIFO reset logic that was being changed in the same working tree,
so this run does not show whether the regions play a part.

## State and commands

Working tree on commit 3008ad6 with uncommitted changes: the kept shell
hierarchy in `flow/synth.tcl`, the region script of this change, and work in
progress on the register file, the output FIFOs and the dual-clock FIFO
reset (`rtl/shell/register_file.sv`, `output_fifos.sv`, `dc_fifo.sv`,
`fifo_reset_side.sv`). Yosys 0.69, nextpnr-ecp5 0.11.1. The two images ran
side by side on a shared machine.

```
make pnr VARIANT=qpsk BUILD=build/regions SEED=1
make pnr VARIANT=16qam BUILD=build/regions SEED=1
# nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --threads 1
#   --seed 1 --lpf constraints/demod.lpf --pre-place constraints/regions.py
#   with SHELL_CONSTRAINTS=build/regions/<variant>/seed1/shell_constraints.txt
```

The region script printed:

```
regions: register_file X64-100 Y22-32: TRELLIS_COMB 1927/2960, TRELLIS_FF 1227/2960, TRELLIS_RAMW 16/370
regions: DSP row R10: 33 of 52 multipliers with growth, limit 46
regions: DSP row R34: 34 of 52 multipliers with growth, limit 46
regions: DSP row R58: 33 of 52 multipliers with growth, limit 46
regions: demapper_0, estimator_0 share multiplier sites: 25 with growth on 30 sites
```

The first line is from QPSK, the row lines from 16QAM (QPSK gives 17, 10
and 17).

## Shell regions

The lines of `shell_constraints.txt` above `information` (rule, boxes,
kept instances, free instances) are the same in both images, checked with
`diff`. The kept instances `clocks` and `transmit` have no region. The
cells that each shell region holds, by type, as the dump gives them:

| Region | Type | QPSK | 16QAM |
|---|---|---:|---:|
| framer_transmit | DP16KD | 12 | 16 |
| framer_transmit | TRELLIS_COMB | 2,870 | 2,845 |
| framer_transmit | TRELLIS_FF | 2,989 | 3,061 |
| hyperram | DP16KD | 4 | 4 |
| hyperram | TRELLIS_COMB | 1,527 | 1,531 |
| hyperram | TRELLIS_FF | 911 | 911 |
| qspi | TRELLIS_COMB | 213 | 213 |
| qspi | TRELLIS_FF | 256 | 256 |
| receive_lower | DP16KD | 2 | 2 |
| receive_lower | TRELLIS_COMB | 888 | 888 |
| receive_lower | TRELLIS_FF | 914 | 914 |
| receive_upper | DP16KD | 2 | 2 |
| receive_upper | TRELLIS_COMB | 883 | 883 |
| receive_upper | TRELLIS_FF | 914 | 914 |
| register_file | TRELLIS_COMB | 1,927 | 1,918 |
| register_file | TRELLIS_FF | 1,227 | 1,227 |
| register_file | TRELLIS_RAMW | 16 | 16 |

The framer, the output FIFOs and the register file differ in width between
the images. The HyperRAM capture differs by four LUT sites, which comes
from synthesis (903 and 905 LUT4 in `statistics.txt`) and not from the
region rule. In every image nextpnr filed two kinds of packer cell at the
top level rather than in their instance: 48 LUT RAM write port cells of the
register file's counter RAM and the `$nextpnr_CCU2C_*` carry cells of shell
carry chains. The script gives both to their instance by the rule in the
floorplan document. No other cell outside a shell instance carries its name.

The release 1.0 script (`git show 3008ad6:constraints/regions.py`), run as
a pre-place script on the same two netlists and stopped before placement,
gave the same counts for every shell region it has except the HyperRAM
region, where it held 1,495 (QPSK) and 1,499 (16QAM) LUT sites and freed
32 capture LUTs whose loads lie in the register file or in other freed
LUTs. It left 290 and 287
LUTs free in all.

nextpnr left no register file cell outside its box, and one HyperRAM cell
(QPSK, 3 tiles away).

## Fmax in MHz

Targets: core_clk 90, rx_clk 160, tx_sclk 150, hram_clk 133.33, qspi_sck 50.

| Image | core_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | tx_sclk | hram_clk | qspi_sck | Hold violations |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| QPSK | 103.17 | 217.01 | 218.72 | 211.86 | 220.36 | 134.26 (fail) | 179.15 | 190.62 | 0 |
| 16QAM | 99.05 | 229.15 | 229.25 | 213.72 | 221.04 | 146.16 (fail) | 162.71 | 193.91 | 0 |

The 16QAM core_clk path runs from `capture_read_base` in the register file
at (83,31) to the capture unit's fill count at (83,57), 1.88 ns of routing
on the first hop and a 22-bit carry chain after it (4.00 ns logic, 6.09 ns
routing). The QPSK core_clk path starts at the same register.

The tx_sclk path of 16QAM, 9 LUT levels:

```
output_fifo.carrier[0].read_rst_TRELLIS_FF_Q.Q
output_fifo.carrier[0].fifo.rd_ready_LUT4_Z.F
output_fifo.carrier[0].fifo.rd_empty_LUT4_Z.F
frame_builder.carrier[0].pop_LUT4_Z.F
output_fifo.carrier[0].fifo.pop_LUT4_Z.F
output_fifo.carrier[0].fifo.head_TRELLIS_FF_Q_20.CE
```

| Resource | QPSK | 16QAM |
|---|---:|---:|
| LUT4 | 32,018 | 40,971 |
| FF | 24,726 | 33,538 |
| EBR | 76 | 88 |
| MULT18X18D | 40 (16/8/16) | 96 (32/32/32) |

## What failed or went unchecked

- tx_sclk fails in both images (above), so `make pnr` stopped before
  ecppack and no bitstream was packed.
- The crossing check failed in both images before it compared anything:
  `flow/crossings.py` reads only the top module of the synthesized netlist
  and misses the 7,234 (QPSK) and 7,306 (16QAM) flops inside the kept shell
  modules.
- Only seed 1 was run, and the register file and FIFO RTL were still
  changing, so these figures are not those of the shell update's release
  run.
