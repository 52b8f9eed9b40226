# Place and route of the integrated release 1.3 images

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
every other clock met with hold. The 16QAM image and seeds 3 and 4 were
not finished.

## Rail flags registered (commit b5bca01)

The readout now registers the two rail flags of each symbol before the
clipped count adds them. The count is read only at the snapshot, which
waits for the detector and the demapper, so the extra cycle changes no
register value. The readout bench and the top-level tests clipped_input,
snapshot_boundary and core_window stayed clean on both images.

On the netlist of commit e988a96, with the release 1.2 core regions, QPSK
seeds 1, 3 and 4 met every clock with hold (core_clk 103.65, 105.29 and
106.50 MHz). Seed 2 stalled in the router with about 88,000 arcs left for
more than 20 minutes and was stopped. The logs of these runs were lost with
the machine that ran them, so only the figures noted at the time remain.

## 16QAM image: the static placer does not legalise

The 16QAM image holds 60,487 TRELLIS_COMB cells before packing (72% of the
device), 44,776 FF, 88 EBR and 96 multipliers. With the release 1.2 core
regions the static placer's LUT overlap stayed at about 24% for more than
3,000 iterations and never ended, and the heap placer stopped with a
legalisation failure in carrier 1's detector region. A flow count over the
tiles that the overlapping boxes share found the boxes of detectors 0 and
1 and carrier 2's estimator short by about 1,700 LUTs at a fill of 75%.
The stage now stops nextpnr after two hours (`PNR_TIMEOUT`), so that a
release run ends with exit status 124 instead of hanging; a run with a
limit of 5 s was seen to fail that way.

## Wider core regions

The slip detectors of carriers 0 to 2 were widened to the right and down,
and carrier 2's estimator first to X120 (trial C):

| Region | Release 1.2 | Trial C | Committed |
|---|---|---|---|
| detector_0 | X30-63 Y1-26 | X30-85 Y1-22 | X30-85 Y1-22 |
| detector_1 | X30-63 Y24-46 | X30-63 Y24-52 | X30-63 Y24-52 |
| estimator_2 | X49-100 Y33-46 | X49-120 Y33-52 | X49-100 Y33-57 |
| detector_2 | X45-95 Y40-64 | X45-110 Y44-64 | X45-110 Y44-64 |

Trial C on the netlist of commit 796a604 (split error square, registered
rail flags, retimed detector), all eight runs side by side:

| Image, seed | core_clk MHz | Other clocks | Result |
|---|---:|---|---|
| QPSK 1 | 99.08 | met | met, hold met |
| QPSK 2 | 106.76 | met | met, hold met |
| QPSK 3 | 112.80 | tx_sclk 145.26 | failed tx_sclk |
| QPSK 4 | 110.53 | met | met, hold met |
| 16QAM 1 | 90.47 | met | met, hold met |
| 16QAM 2 | | | stopped in the static placer's final legalisation after 14 minutes there |
| 16QAM 3 | | | stopped in the router with 78,037 arcs left |
| 16QAM 4 | 90.08 | met | met, hold met |

The QPSK seed 3 miss lies in the shell's output FIFO of carrier 0 (6.88
ns from the read-side reset flag through the frame builder's pop back to
the FIFO head, 5.77 ns of it routing), whose cells spread over rows 30 to
62 of the framer region. Carrier 2's estimator box reached X120 there and
crowded that region and carrier 1's span buffer. The 16QAM seed 1 path
runs from carrier 1's span buffer queue to its `queue_valid`:

```
routing  2.53  5.14 Net core.carriers[1].pipeline.detector.span_valid_LUT4_B_D_LUT4_D_Z_LUT4_C_1_Z[2] (91,45) -> (105,11)
11.05 ns, 2.17 ns logic, 8.89 ns routing
```

The queue's comparator and the LUTs after it carry the detector's name
`span_valid`, but all their loads lie in the buffer, so the region script
left them free, and the placer put them at X105 Y11, 22 rows from the
buffer. Seed 4's path runs from carrier 2's staged input to the gain
stage's manual-code flops (9.16 ns of routing), which have no region.

Two changes were tried next. In trial E carrier 2's estimator ends at X100
again and reaches down to Y57 instead, and in both E and G (trial C's boxes)
a core LUT whose loads all lie in one other core unit joins that unit's
region (185 of the 569 free LUTs in 16QAM). E ran on all eight seeds, G on
three, beside each other on the same netlist:

| Image, seed | Trial E core_clk MHz | Trial E other clocks | Trial G core_clk MHz | Trial G other clocks |
|---|---:|---|---:|---|
| QPSK 1 | 106.16 | met | | |
| QPSK 2 | 112.82 | met | | |
| QPSK 3 | 102.46 | met | 111.37 | met (tx_sclk 177.62) |
| QPSK 4 | 104.14 | met | | |
| 16QAM 1 | 85.34, failed | met | 103.09 | met (tx_sclk 168.89) |
| 16QAM 2 | 104.08 | tx_sclk 141.84, failed | | |
| 16QAM 3 | 82.54, failed | tx_sclk 127.50, failed | not finished before the release run | |
| 16QAM 4 | 101.71 | tx_sclk 147.25, failed | | |

Hold was met and the crossing check found 38 of 38 crossings within bound
in every finished run. In trial E the 16QAM static placer took about 27
minutes to legalise seeds 1 and 3, against about 15 in G.

Both trial E tx_sclk misses lie in the Gray-to-binary decoder of carrier
0's output FIFO, a shell path of eight LUTs in a row:

```
Source output_fifo.carrier[0].fifo.write_pointer_sync.stage[0]_TRELLIS_FF_Q_10.Q
routing 1.22 Net output_fifo.carrier[0].fifo.wr_gray_seen[8] (102,32) -> (112,35)
...
Sink output_fifo.carrier[0].fifo.wr_ptr_seen_TRELLIS_FF_Q_1.DI
1.65 ns logic, 5.39 ns routing (16QAM seed 2)
```

Its LUTs bounce between X102 and X115 on rows 32 to 36, next to carrier
0's span buffer, which writes the FIFO. Trial E's seed 3 also missed
core_clk in carrier 2's carrier monitor (`monitor.idle` to the reset input
of `monitor.run`, 84.55 MHz), which has no region either. The shell is fixed, so only the
core boxes around it can change. With G's boxes the same path met on both
runs, so G's boxes were kept.

The 16QAM seed 1 miss of trial E runs from carrier 0's `GAIN_MANUAL`
register to the gain stage's sampled manual code, through the code's clamp
(a carry chain that nextpnr names, placed at X121, and three LUTs back at
X59): 11.43 ns, 9.63 ns of it routing. The gain stage has no region, and a
region for it was not tried, because a flow count over the boxes showed
that the estimator boxes cannot take the gain stages (a fill of 84%). The
stage now samples the register at the block end unchanged and clamps it in
the next cycle, since the update reads the code no earlier than 10 cycles
after the block end. A simulation assertion checks that the clamped code
has settled whenever the update reads it; a copy with the clamp 30 cycles
late failed it in the gain stage bench.

## Release run and trial H

`make release` on commit 974c9a5 placed G's boxes on seeds 1 to 4 (runs/release-1.3.md).
Seven runs met every clock with hold; 16QAM seed 3 missed tx_sclk at
141.98 MHz in the output FIFO of carrier 1, whose block RAM sat on R70
while its control logic sat on rows 33 to 38. On seed 1 the framer held
only 1 block RAM of R46, against 7 in release 1.2, because R46 right of
X86 held the block RAMs of carrier 2's estimator and slip detector and of
carrier 1's span buffer.

Trial H kept G's boxes but let carrier 2's estimator take R46 block RAMs
only left of X86 (its region built bel by bel with `addBelToRegion`). On
the same netlist, all eight seeds side by side:

| Image, seed | core_clk MHz | tx_sclk MHz | Result |
|---|---:|---:|---|
| QPSK 1 | 103.84 | 158.70 | met, hold met |
| QPSK 2 | 104.99 | 164.85 | met, hold met |
| QPSK 3 | 106.92 | 166.22 | met, hold met |
| QPSK 4 | 103.91 | 162.00 | met, hold met |
| 16QAM 1 | 97.66 | 160.49 | met, hold met |
| 16QAM 2 | 93.38 | 154.58 | met, hold met |
| 16QAM 3 | 98.92 | 144.03 | failed tx_sclk |
| 16QAM 4 | 105.57 | 168.10 | met, hold met |

16QAM seed 3 failed again in the same FIFO, now with its read-side logic
spread over rows 31 to 51 at X117 to X121 (6.94 ns, 5.65 ns of it
routing, into `memory_q_valid`). Trial H changed which path of the FIFO
is worst but not the miss, so it was not committed. The output FIFOs of
carriers 0 and 1 lie in the part of the framer region (X86-125, Y30-84)
that carrier 1's span buffer, carrier 2's estimator and carrier 2's slip
detector also cover, and in release 1.3 that part is far fuller than in
release 1.2. Keeping the core boxes off the FIFOs' rows, for example by
moving carrier 1's span buffer, was not tried.


## Trials I to P after the release run

All on the netlists of the release run (the same files as the release's
`demod.json`, md5 1fe48cc0... and d99ab647...), with `--placer static`
unless named, 8 to 12 runs side by side on 15 cores. The region files
were scratch copies of the committed one; only I's block RAM columns are
committed.

**Trial I: block RAM columns.** Carrier 2's estimator and slip detector take
R46 block RAMs only left of X86, and carrier 1's span buffer only the six
sites X87 to X98 (its six RAMs), so the ten R46 sites from X100 stay free
for the output FIFOs of carriers 0 and 1 (regions built bel by bel with
`addBelToRegion`). 16QAM:

| Seed | core_clk MHz | tx_sclk MHz | Result |
|---|---:|---:|---|
| 1 | 102.85 | 162.65 | met, hold met |
| 2 | 89.07 | 164.42 | failed core_clk |
| 3 | 94.88 | 167.36 | met, hold met |
| 4 | 102.76 | 166.11 | met, hold met |

tx_sclk met with 8 to 12% margin on every seed (release run: 141.98 on
seed 3). Seed 2 failed core_clk inside carrier 0's gain stage, from the
new code through the add that forms the table index and the coarse table
lookup (`level.next_code` to `level.coarse`, 2.08 ns logic and 9.15 ns
routing, with hops from X63 Y20 to X116 Y7 and on to X116 Y86). The gain
stages have no region: in that run the middle 90% of each stage's cells
spread over 36 to 89 columns and 18 to 51 rows. The same path limited
16QAM seed 1 of the release run (101.63 MHz) and of trial H (97.66 MHz).

**Trials K, L, M, N: regions for the gain stages.** Each added a region per
carrier's `level` instance on top of I.

| Trial | Gain stage boxes | QPSK core_clk / tx_sclk, seeds 1 to 4 | 16QAM |
|---|---|---|---|
| K | inside each estimator box | 99.89 / 152.95, 102.46 / 177.02, 98.63 / 152.42, 105.25 / 178.70; all met | LUT overlap still 32% after about 4,200 iterations (40 min); stopped |
| L | X1-63 Y1-30, X1-63 Y24-52, X45-100 Y33-64, X1-71 Y48-90 | 104.72 / 155.38, 103.86 / 183.39, 106.28 / 162.47, 109.43 / 160.59; all met | overlap 24 to 25% after 6,600 iterations (60 min); stopped |
| M | X1-100 Y1-22, X1-63 Y24-64, X45-112 Y33-72, X1-80 Y48-94 | 110.78 / 171.20, 105.72 / 152.25, 100.26 / 162.97, 109.97 / 166.11; all met | overlap 20 to 21% after 7,500 to 11,700 iterations, two seeds in strict legalisation after 90 min; stopped |
| N | half-die boxes (X1-125 Y1-22, X1-63 Y1-94, X1-125 Y33-94, X1-125 Y40-94) | not run | seeds 1 and 3 failed strict legalisation; seeds 2 and 4 met (core_clk 94.89 and 93.62, tx_sclk 169.81 and 172.15) |
| P | M with `--placer heap` | not run | every seed failed: no legal site for a LUT of carrier 1's slip detector after 10,001 attempts |

The max-flow count of the LUT sites that the overlapping boxes can share
(the count of the design review's density finding) needs 80.5% fill for L,
because its boxes overload the upper half, and 73.6% for M, against 73.3%
with the gain stages free. M passes that count and still did not converge,
so the count is necessary but not enough for the static placer. The 16QAM
static placer converged on I in about 1,230 iterations, at a LUT overlap
near 18%.

**Decision.** The gain stage's table index is now registered in the RTL
(one more state of the update, next section), and the gain stages stay
without a region. I's block RAM columns are committed.

## Closure of commit 9ad8020 (registered table index, I's block RAM columns)

Synthesis and place and route of both images on seeds 1 to 4 through the
flow (`make BUILD=build/close14 synth|pnr VARIANT=... SEED=n`), eight runs
side by side with a CI run beside them. The QPSK netlist has 58,722 cells
(58,563 before). Figures as of 12:00 UTC:

| Image, seed | core_clk MHz | tx_sclk MHz | Result |
|---|---:|---:|---|
| QPSK 1 | 90.67 | 172.71 | met |
| QPSK 2 | 106.03 | 172.15 | met |
| QPSK 3 | 109.42 | 151.06 | met |
| QPSK 4 | 104.91 | 170.04 | met |
| 16QAM 1 | | | strict legalisation not finished after 50 minutes |
| 16QAM 2 | 86.51 | 168.72 | failed core_clk |
| 16QAM 3 | | | strict legalisation not finished after 50 minutes |
| 16QAM 4 | | | strict legalisation not finished after 50 minutes |

The gain stage's path is gone from the worst paths, but the netlist change
moved the placement, and two reset paths of the shell now limit core_clk:
16QAM seed 2 from the register file's reset `reg_rst` at X31 Y21 to the
capture unit's fill pointer at X93 Y78 (5.81 ns on the reset net alone,
1.65 ns logic and 9.90 ns routing), and QPSK seed 1 from `core_rst` across
the die to carrier 2's FIFO pop (5.94 ns on that net). Both are nets of the
shell's clock and reset unit, which has no region. The 16QAM seeds whose
legalisation had not finished were left running; their outcome is not
part of this record. Release 1.3 stays open on closure: no layout tried
so far meets every clock with hold on all eight runs.

## Core reset tree and detector regions

### Layout trials on the netlist of 9ad8020

Same netlists as the closure above (16QAM `demod.json` md5 1e48d204...),
`--placer static` unless named, up to 13 runs side by side. Region files
were scratch copies of the committed one.

| Trial | Core regions | 16QAM core_clk / tx_sclk MHz, seeds 1 to 4 | QPSK core_clk / tx_sclk MHz, seeds 1 to 4 |
|---|---|---|---|
| committed | as committed | seeds 1 and 3 still in the final legalisation 60 minutes after it began; stopped | |
| Q | as committed, `--placer heap` | every seed stopped after about 150 s: no legal site for a LUT of carrier 1's slip detector after 10,001 attempts | |
| S | no slip detector regions | 90.75 / 160.36, 96.92 / 168.38, 101.14 / 179.95, 91.75 / 181.19; all met | 93.33 / 169.72, 100.55 / 165.98, 96.45 / 150.58, 104.74 / 153.96; all met |
| T | no core regions (row check switched off in the copy) | seeds 1 and 2: 103.90 / 173.43, 92.10 / 156.59; met | |

Hold was met in every finished run. Without detector boxes every 16QAM
seed legalised and finished in 19 to 21 minutes, against more than an hour
with them. The limit of S moved into carrier 1's slip detector, whose cells
then spread from X72 to X117 (`taken` to `c2_step_decided_drift`, 2.91 and
3.65 ns on two nets of 16QAM seed 1). On QPSK the shell's `reg_rst` net to
the capture unit's fill state limited seeds 1 to 3.

### Core reset tree (commit da616b9)

`core_rst` had 4,210 loads across the die (QPSK seed 1 of the closure
above), 439 in each slip detector, 192 in each estimator and 116 in each
span buffer, and its net limited QPSK seed 1 through the shell's input
FIFO. Synthesis had also merged the four staged resets of the gain stages
and readouts into one flop, so that net crossed the die as well, and the
four register windows put 136 loads on the shell's `reg_rst`. Each
carrier's estimator, slip detector and demapper now take `core_rst` from
flops of their own, the staged resets carry `keep`, and each window clears
its host-set words on a registered copy of `reg_rst`. A first version also
reset the span buffer from a flop; then the output ran one cycle into the
core reset and the top-level tests found an output entry with no model
entry after each core reset (643 checks in 18 runs), so the span buffer
keeps `core_rst`. With that, the top-level tests gave 74 of 74 runs clean
on both images (48,917,684 checks), and both planted faults of
`tests/cases/reset/run_faults.sh` were caught by their assertions.

### Layout trials on the reset-tree netlist

Netlists of commit da616b9 (16QAM md5 7b297d78..., QPSK a604de32...; the
release run's synthesis gave the same files). RS and RS2 ran on the first
version of the reset tree (span buffer on a flop too).

| Trial | Slip detector regions | 16QAM core_clk / tx_sclk MHz, seeds 1 to 4 | QPSK core_clk / tx_sclk MHz, seeds 1 to 4 |
|---|---|---|---|
| RS | none | 100.20 / 172.27, 91.20 / 182.12, 95.72 / 178.79, 89.96 / 185.39 (failed core_clk) | 106.13 / 161.26, 98.36 / 181.49, 92.10 / 174.40, 106.12 / 170.13 |
| RS2 | all four, larger (X20-100 Y1-22, X20-63 Y20-58, X40-120 Y40-70, X20-90 Y60-94) | seeds 1 and 4 still legalising after 20 minutes, seeds 2 and 3 still routing after 380,000 router iterations with 25,316 of 241,766 arcs left; stopped | |
| RSQ | none | | 101.19 / 168.07, 98.86 / 164.07, 104.42 / 172.68, 106.88 / 163.48 |
| RS5 | carrier 1 only, committed box X30-63 Y24-52 | seeds 1 and 4: "Unable to find legal placement for all cells" after 606 and 676 s; seeds 2 and 3 stopped | |
| RS7 | carrier 1 only, X25-70 Y33-58 | 107.54 / 139.47 (failed tx_sclk), 108.55 / 162.58, 100.54 / 175.90, 102.42 / 167.93 | 105.80 / 172.21, 105.89 / 172.41, 110.75 / 160.67, 108.25 / 163.05 |
| RS9 | committed boxes, carrier 1's as in RS7 | seed 1 95.29 / 141.84 (failed tx_sclk), seed 4 95.17 / 155.40; seeds 2 and 3 stopped | |
| RS8 | carrier 1 as in RS7, carrier 2's committed box | 108.15 / 175.56, seed 2 see below, 109.18 / 167.76, 104.82 / 174.22 | 104.24 / 182.72, 102.44 / 177.21, 108.05 / 173.01, 101.15 / 175.41 |
| RS10 | as RS8, but carrier 2's box holds only the detector's three block RAMs | 107.20 / 182.48, 105.16 / 173.40, 103.67 / 172.59, 102.89 / 161.79 | 107.75 / 176.71, 108.70 / 183.18, 105.34 / 158.48, 112.79 / 180.73 |

Every finished run met hold. The RS7 seed 1 miss is a shell path of the
framer region: carrier 0's output FIFO empty flag to the frame builder's
pop at X120 Y62 and back to the FIFO at rows 32 to 53 (7.17 ns, 6.05 ns of
it routing). RS8's boxes were committed first (commit 428e4ec), but its
16QAM seed 2 entered the static placer's final legalisation 8 minutes after
it started and was still there about 95 minutes later, when it was stopped. RS10
(commit c29501c) keeps carrier 2's detector box for its block RAMs only, so
they stay left of the output FIFOs' sites on R46 while its logic is free.
On all eight runs every clock and hold met. Its 16QAM runs took 33 to 36 minutes, beside a release attempt's place
and route and simulations, and its QPSK runs 17 to 18 minutes.
