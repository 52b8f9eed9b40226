# Release 1.3 runs (level control, link-quality readout, detector refinements)

## Release run of commit c29501c

`make release` ran from a fresh clone of commit c29501c with an empty HOME,
alone on the machine, and every step passed. Against the run of 974c9a5
below, that commit adds the core reset tree (da616b9), the QPSK
whole-netlist fingerprint written again in a commit of its own (dc45127),
the corrected long-run test (cae1bd9), the registered table index of the
gain stage (fbd422a), the R46 block RAM columns (2d70e4d) and the slip
detector regions of 428e4ec and c29501c (record Place and route of the
integrated release 1.3 images). Its synthesis gave the same netlists as the
layout trials (16QAM `demod.json` md5 7b297d78..., QPSK a604de32...), and
every place and route figure equals trial RS10.

```
git clone <repository> rel && cd rel && git checkout c29501c && make release
```

| Step | Result | Seconds |
|---|---|---:|
| synth-qpsk, synth-16qam | pass, pass | 243, 297 |
| shell-netlists | pass, every shell unit and the whole QPSK netlist equal to the committed fingerprints | 58 |
| pnr-qpsk-seed1 to seed4 | pass, pass, pass, pass | 1,058, 1,103, 1,075, 1,054 |
| pnr-16qam-seed1 to seed4 | pass, pass, pass, pass | 1,382, 1,449, 1,540, 1,603 |
| four-state | pass, 96 passed, 0 failed | 35 |
| coverage | pass, 96.2% (2,650 of 2,754 lines), 74 of 74 runs clean, 48,917,684 checks | 1,238 |
| netlist-sim-qpsk, netlist-sim-16qam | pass, pass: 172,384 and 117,547 checks | 863, 1,077 |
| long-sim | pass, 27 of 27 runs clean, 165,487,617 passed, 0 failed | 3,363 |
| shell-constraints | pass, the same in both images | 0 |
| fault-tests | pass, 6 of 6 runs clean, 2,844,817 checks | 222 |
| faults-noisy, faults-limits, faults-benches13 | pass: 6 of 6, 4 of 4, 7 of 7 planted inputs caught | 195, 77, 84 |
| faults-window | pass, three faults caught on both images | 795 |
| faults-reset | pass, both planted faults stopped the test on their assertion | 474 |
| faults-level | pass, seven faults caught on both images (14 of 14 runs) | 3,178 |

The whole run took 7,134 s (119 minutes) on 15 cores and ended
`25 passed, 0 failed`. The level faults set the last 53 minutes.

### Both images

| Image, seed | core_clk (90) | tx_sclk (150.01) | hram_clk (133.33) | rx_clk worst (160) | qspi_sck (50) | Hold |
|---|---:|---:|---:|---:|---:|---|
| QPSK 1 | 107.75 | 176.71 | 164.04 | 217.53 | 186.95 | met |
| QPSK 2 | 108.70 | 183.18 | 176.06 | 212.36 | 204.29 | met |
| QPSK 3 | 105.34 | 158.48 | 171.88 | 198.49 | 178.67 | met |
| QPSK 4 | 112.79 | 180.73 | 167.81 | 207.08 | 190.59 | met |
| 16QAM 1 | 107.20 | 182.48 | 164.45 | 202.76 | 198.61 | met |
| 16QAM 2 | 105.16 | 173.40 | 153.33 | 206.31 | 171.73 | met |
| 16QAM 3 | 103.67 | 172.59 | 154.39 | 214.04 | 170.68 | met |
| 16QAM 4 | 102.89 | 161.79 | 151.77 | 181.62 | 181.65 | met |

Every clock met with hold on all eight runs, core_clk with 14.3% margin
at worst (102.89 MHz) and tx_sclk with 5.6% (158.48 MHz). The worst
core_clk path of every seed ends in the shell's capture unit, except 16QAM
seed 1, where it lies in carrier 1's span buffer (107.20 MHz), and QPSK seed
4, where it is the capture window's block RAM to the QSPI response. On QPSK
seeds 1 and 3 the shell's `reg_rst` net still starts the worst path.
The crossing check found 38 listed crossings, none unlisted and no failure
on every run.

| Resource | QPSK | 16QAM |
|---|---:|---:|
| LUT4 (carry and RAM halves included) | 52,482 | 61,338 (73.3%) |
| FF | 36,231 | 45,259 |
| EBR (DP16KD) | 76 | 88 |
| DSP rows R10, R34, R58 placed | 16, 8, 16 | 32, 32, 32 |

The region check counts 33, 34 and 33 of 52 multipliers per row with one
more per estimator, under the limit of 40.

`runs/placement-qpsk.png` and `runs/placement-16qam.png` show seed 1 of
this run, drawn by `flow/placement_picture.py` from its `routed.json`.

### A first attempt on commit 428e4ec

A release run of 428e4ec (carrier 2's whole detector in its box) was
started with nine layout trials of nextpnr beside it. The machine ran out
of memory, the kernel killed Verilator and compiler processes, and the
netlist smoke tests and every long run failed to build; the run was
stopped. Its synthesis gave the same netlists as above, so its place and
route would have repeated trial RS8, whose 16QAM seed 2 did not leave the
static placer's legalisation. No other run shared the machine with the
release run of c29501c, except a CI check started after place and route
and the long runs had finished.

## Release run of commit 974c9a5

`make release` ran from a fresh clone of commit 974c9a5 with an empty HOME
and did not pass. That commit holds the RTL, model, constraints and flow
settings of the release 1.3 work: the gain stage with its level loop, the
link-quality readout and the core register window of every carrier, the
refined drift term, the retimed slip detector, the split error square,
the wider core regions with the free LUTs joining their units, and model
revision 1.3. Three steps failed: 16QAM seed 3 missed tx_sclk, the long
runs kept the misses of known issue 25, and the netlist smoke test did not
build.

```
git clone <repository> rel && cd rel && git checkout 974c9a5 && make release
```

### Steps

| Step | Result | Seconds |
|---|---|---:|
| synth-qpsk, synth-16qam | pass, pass | 213, 256 |
| shell-netlists | pass, every shell unit unchanged; whole QPSK netlist as written in commit abdc2fc | 44 |
| pnr-qpsk-seed1 to seed4 | pass, pass, pass, pass | 1,020, 1,193, 986, 2,399 |
| pnr-16qam-seed1 to seed4 | pass, pass, FAILED (tx_sclk 141.98 MHz), pass | 1,427, 1,523, 2,168, 1,657 |
| four-state | pass, 96 checks | 29 |
| coverage | pass, 96.2%, 74 of 74 runs clean, 48,917,684 checks | 989 |
| netlist-sim-qpsk, netlist-sim-16qam | FAILED, FAILED: the testbench did not build (below) | 38, 41 |
| long-sim | FAILED, 17 of 27 runs clean, 165,424,708 passed and 135 failed | 3,066 |
| shell-constraints | pass, the same in both images, 10 lines | 0 |
| fault-tests | pass, 2,844,817 checks, every clean run of the planted-input tests | 272 |
| faults-noisy | FAILED, 5 of 6 planted inputs caught (below) | 338 |
| faults-limits, faults-benches13, faults-window | pass: 4 of 4, 7 of 7, every window fault caught | 119, 125, 1,687 |
| faults-level | FAILED, 12 of 12 runs of six faults caught, the seventh not planted (below) | 3,291 |

The whole run took 6,945 s (116 minutes) on 15 cores, against 59 minutes
for release 1.2, and ended `18 passed, 6 failed`. Place and route and the
long runs set the first hour, the planted-input builds the second.

Place and route ran eight seeds side by side with the simulations, on 15
cores. The 16QAM seeds took 24 to 36 minutes, against 20 to 21 for release
1.2, and QPSK seed 4 took 40 minutes in the router.

### Both images

Targets: core_clk 90, rx_clk 160, tx_sclk 150, hram_clk 133.33, qspi_sck
50 MHz. Release 1.2 is commit 778df87 (runs/release-1.2.md).

| | QPSK 1.2 | QPSK 1.3 | 16QAM 1.2 | 16QAM 1.3 |
|---|---:|---:|---:|---:|
| LUT4 (seed 1, carry and RAM halves included) | 37,776 | 52,506 | 46,626 | 61,252 (73.2%) |
| FF | 28,350 | 36,036 | 37,406 | 45,064 |
| EBR | 76 | 76 | 88 | 88 |
| MULT18X18D | 40 | 40 | 96 | 96 |
| DSP rows R10 / R34 / R58 placed (seed 1) | 16 / 8 / 16 | 16 / 8 / 16 | 32 / 32 / 32 | 32 / 32 / 32 |
| EBR rows R22 / R46 / R70 / R82 (seed 1) | 16 / 28 / 19 / 13 | 15 / 24 / 18 / 19 | 18 / 32 / 26 / 12 | 17 / 27 / 27 / 17 |
| core_clk, seeds 1 / 2 / 3 / 4 | 112.03 / 111.32 / 112.07 / 108.73 | 105.15 / 95.37 / 108.90 / 109.36 | 115.17 / 113.28 / 113.33 / 109.72 | 101.63 / 94.15 / 96.30 / 100.08 |
| rx_clk, worst receive clock, seeds 1 to 4 | 202.84 / 210.93 / 201.41 / 210.57 | 196.31 / 201.01 / 207.60 / 202.59 | 206.87 / 205.09 / 206.23 / 198.61 | 188.89 / 202.27 / 192.38 / 202.06 |
| tx_sclk, seeds 1 to 4 | 180.21 / 178.32 / 181.75 / 172.32 | 157.06 / 166.39 / 158.43 / 154.44 | 177.65 / 185.98 / 170.13 / 179.60 | 157.70 / 168.32 / **141.98** / 174.25 |
| hram_clk, seeds 1 to 4 | 148.15 / 162.00 / 169.98 / 156.32 | 163.00 / 176.90 / 165.86 / 173.40 | 163.59 / 161.03 / 151.49 / 150.22 | 149.68 / 164.66 / 155.55 / 161.34 |
| qspi_sck, seeds 1 to 4 | 193.69 / 200.28 / 197.51 / 202.39 | 180.64 / 186.60 / 164.93 / 189.43 | 182.45 / 184.71 / 210.13 / 195.81 | 178.41 / 164.15 / 153.28 / 168.29 |
| Hold violations | 0 on every seed | 0 on every seed | 0 on every seed | 0 on every seed |

Seven of the eight runs meet every clock with hold and packed their
bitstream. The EBR count and the multipliers are those of release 1.2: the
gain stage and the readout use fabric products and LUT RAM only. The DSP
rows stay at 16/8/16 and 32/32/32 placed, 17/10/17 and 33/34/33 of 52 with
one more multiplier per estimator, inside the row limit of 40.

The core_clk margin is 4.6% at worst (94.15 MHz, 16QAM seed 2), against
the 5% that release 1.2 kept, and tx_sclk keeps 3 to 16% where it meets,
against 11 to 25% in release 1.2.

### tx_sclk on 16QAM seed 3

```
clk-to-q  0.40  Source output_fifo.carrier[1].fifo.fetch_ptr_TRELLIS_FF_Q.Q
routing   1.39  Net output_fifo.carrier[1].fifo.fetch_ptr[0] (122,36) -> (112,33)
...
routing   2.55  Net output_fifo.carrier[1].fifo.advance_LUT4_Z_D[2] (121,38) -> (102,70)
setup     0.26  Sink output_fifo.carrier[1].fifo.lane[1].memory.0.0.CEB
1.37 ns logic, 5.67 ns routing
```

The output FIFO of carrier 1 keeps its control logic near the span buffers
that write it (rows 33 to 38) and its block RAM on R70, 32 to 37 rows away.
The same net is the worst tx_sclk path of 16QAM seeds 1 and 2 (157.70 and
168.32 MHz). On seed 1 the framer and transmit unit holds 1 block RAM of
R46, against 7 in release 1.2, because R46 right of X86 now holds the block
RAMs of carrier 2's estimator and slip detector besides carrier 1's span
buffer (placement picture and row table below). The QPSK tx_sclk paths run
from carrier 0's FIFO empty flag to the framer's pop and back, across rows
32 to 62 of the framer region.

### Critical paths (core_clk)

| Image | Seed | Worst ending in the shell (MHz) | Worst ending in the core (MHz) |
|---|---:|---|---|
| QPSK | 1 | 105.15, the capture unit's `length` into its `fill_state` | 108.84, into `carriers[3].input_pacer.erasure_mode` |
| QPSK | 2 | 99.51, into the clock enable of `carriers[3].receive.input_fifo.second` | 95.37, `core_rst` into `carriers[3].input_pacer.erasure_mode` |
| QPSK | 3 | 108.90, `length` into `fill_state` | 116.55, into `carriers[3].registers.read_data` |
| QPSK | 4 | 109.36, `core_rst` into `carriers[2].receive.input_fifo.memory_q_valid` | 113.80, into `carriers[3].input_pacer.erasure_mode` |
| 16QAM | 1 | 105.54, into `fill_state` | 101.63, `carriers[1].level.next_code` into `carriers[1].level.coarse` |
| 16QAM | 2 | 94.15, `reg_rst` into `fill_state` | 101.95, into the clock enable of `carriers[1].readout.sample_held` |
| 16QAM | 3 | 96.30, `reg_rst` into `fill_state` | 105.63, into `carriers[1].pipeline.buffer.b4_change` |
| 16QAM | 4 | 101.88, into `fill_state` | 103.04, `core_rst` into the reset of `carriers[2].input_pacer.idle` |

The core reset and the register reset cross the die to the pacers and the
capture unit on four seeds. The gain stage and readout, which have no
region, end the worst core path on two 16QAM seeds.

### Rows (seed 1)

Placed, by unit and carrier (`flow/placement_picture.py --table`):

QPSK:

| Type | Row | Used | By unit and carrier |
|---|---|---:|---|
| MULT18X18D | R10 | 16 of 52 | demapper 0 6, demapper 1 6, estimator 0 4 |
| MULT18X18D | R34 | 8 of 52 | estimator 1 4, estimator 2 4 |
| MULT18X18D | R58 | 16 of 52 | demapper 2 6, demapper 3 6, estimator 3 4 |
| DP16KD | R22 | 15 of 52 | demapper 0 1, demapper 1 1, estimator 0 1, slip path 0 6, span buffer 0 6 |
| DP16KD | R46 | 24 of 52 | estimator 1 1, estimator 2 1, framer and transmit 2, receive 0 1, receive 1 1, slip path 1 6, slip path 2 6, span buffer 1 6 |
| DP16KD | R70 | 18 of 52 | HyperRAM 2, demapper 2 1, demapper 3 1, estimator 3 1, framer and transmit 5, receive 2 1, receive 3 1, span buffer 2 6 |
| DP16KD | R82 | 19 of 52 | HyperRAM 2, framer and transmit 5, slip path 3 6, span buffer 3 6 |

16QAM:

| Type | Row | Used | By unit and carrier |
|---|---|---:|---|
| MULT18X18D | R10 | 32 of 52 | demapper 0 8, demapper 1 8, estimator 0 16 |
| MULT18X18D | R34 | 32 of 52 | estimator 1 16, estimator 2 16 |
| MULT18X18D | R58 | 32 of 52 | demapper 2 8, demapper 3 8, estimator 3 16 |
| DP16KD | R22 | 17 of 52 | demapper 0 1, demapper 1 1, estimator 0 6, slip path 0 3, span buffer 0 6 |
| DP16KD | R46 | 27 of 52 | estimator 1 6, estimator 2 6, framer and transmit 1, receive 0 1, receive 1 1, slip path 1 3, slip path 2 3, span buffer 1 6 |
| DP16KD | R70 | 27 of 52 | HyperRAM 2, demapper 2 1, demapper 3 1, estimator 3 6, framer and transmit 9, receive 2 1, receive 3 1, span buffer 2 6 |
| DP16KD | R82 | 17 of 52 | HyperRAM 2, framer and transmit 6, slip path 3 3, span buffer 3 6 |

The placement pictures `runs/placement-qpsk.png` and
`runs/placement-16qam.png` come from seed 1 of this run.

### Crossings and shell

All 38 entries of the crossing list matched and were within their bounds on
all eight runs, with nothing unlisted. Every shell unit of both images
equals its fingerprint, the whole QPSK netlist equals the fingerprint of
commit abdc2fc, and the shell constraints of both images are equal.

### Simulation

| Run | Result |
|---|---|
| Line coverage, every short top-level test of both images | 2,637 of 2,741 RTL lines, 96.2%; 74 of 74 runs clean, 48,917,684 checks. carrier_registers.sv, drift_history.sv and unwrap_detector.sv are hit in full, level_control.sv 186 of 187 lines and link_quality.sv 122 of 125 |
| Four-state run | 96 passed, 0 failed |
| Netlist smoke test | did not build on either image. `model_push` calls the level follower, whose body reads nets inside the core and which a netlist build leaves out, so Verilator found no such task. The call is now left out of netlist builds as well, and the basic test then passes on the synthesized netlists of this commit's RTL (below) |
| Long runs | 17 of 27 runs clean, 165,424,708 passed and 135 failed, no LLR lost or wrong; the failures are those of the link runs with the corrected settling measure, all in 16QAM (runs/long-sim-1.3.md, section Release run). Latency QPSK 103.84 to 106.07 us and 16QAM 52.64 to 55.01 us over the link runs, spread at most 2,243.6 ns on a carrier that met the worst-case monitor pattern, within its limit |

Two planted-input runners missed, both from faults of the runners:

- faults-noisy: the planted input `+noisy_fault=point` (the test at the
  wrong operating point) passed `noisy_natural_slip` with 844,468 checks.
  Release 1.3's channel for that test sets its own linewidth (1.2e-5,
  known issue 28), which kept the natural slip at any point. The plant now
  takes the wrong point's own linewidth too, and the runner then caught 6 of
  6 (commit 093565a, `noisy_natural_slip` and `noisy_slips` clean with
  1,327,117 checks).
- faults-level: the fault `no_freeze` found no line to plant, because the
  gain stage's clamp change realigned the line it edits. Its expression now
  matches the new line, and run alone (`LEVEL_FAULTS=no_freeze`, commit
  de48661) the fault is caught by level_host on both images (41,104 and 55,067
  failed checks).

The netlist smoke test was run again after the fix, on the synthesized
netlists of the same RTL (commit 27ea45c, `make netlist-sim` in a build
folder of its own): QPSK 172,384 passed, 0 failed; 16QAM 117,547 passed,
0 failed.

### What went unchecked

- The receive capture path is not timed by nextpnr (runs/rx-capture-timing.md).
- The statistics runs of the model are not part of `make release`; their
  records are runs/model-stats-1.3-detector.md, runs/model-level-1.3.md,
  runs/model-readout-1.3.md and runs/model-gain-start-1.3.md.
- The netlist smoke test of the release commit itself did not run; the
  rerun used the same RTL with the testbench fix.
