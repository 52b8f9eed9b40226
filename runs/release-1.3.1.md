# Release 1.3.1 runs (fast-mode loop step, clock plan checks, Gray bounds)

Release 1.3.1 is release 1.3 (commit c29501c) with three faults mended:

- The gain stage kept the rounded loop step in 11 bits. In fast mode
  `12 |e| / 2` reaches 7,776, so blocks with e = 342 to 345, 683 to 686 and
  1,024 to 1,027 stepped 0 to 22 codes where the specification clamps the
  step to 25 (commit 2fe8cdd). The register is now 16 bits wide, and so is
  the compare with the limit. The other casts of the update were checked
  over the whole range of e by the level sweeps of the gain stage bench
  (record Unit benches of release 1.3, section Fast-mode step wrap).
- `constraints/check_plls.py` and `constraints/check_clock_routes.py` were
  never run. The first now runs in `make test`, the second after every
  place and route run in `make pnr`, and both fail their target
  (commit a86fef5). `tests/cases/clocks/run.sh` plants five PLL faults and
  six clock route faults, in `make test` on the route netlist that it
  writes and in the release run on the routed clock nets of seed 1.
- The crossing check bounded a Gray bus by the destination period. It now
  takes the lesser of the source's step interval, stated in the crossing
  list, and that period (merge 2618c13). X11, X19, X22, X37 and X38 step
  faster than the core period and are bounded by their step.

The top-level test level_deep_start (merge 2228f4e) drives the wrap from
the pins: four carriers at 30 dB, 3.5 to 6 dB below nominal, GAIN_START at
-3,072 and a core reset. It passes on both images at seeds 1 to 5 and fails
at the same seeds with the gain stage of 0971565 (runs/top-level-1.3.md,
section Top-level test of a deep start of the level loop). A carrier can
step over the window of e that wraps, so on some seeds only one or two
carriers catch it. The gain stage bench catches the wrap on every fast
block.

The same commits correct ten statements of the documents, and the
receive document's count of entries with `up` = 0 after a return comes
from a simulation of 6,432 returns (commit 82b6bcf).

## Layout trial of the working tree

Before the release run, both images were placed and routed on seeds 1 to
4 from the netlists of 2fe8cdd with the Makefile and crossing list of
a86fef5, eight runs side by side. The release run below synthesized the
same netlists (QPSK `demod.json` md5 e38a33a5..., 16QAM 9e7fd80c...), so
its figures equal the trial's.

## Release run of commit 4f81220

`make release` ran from a fresh clone of commit 4f81220 with an empty HOME,
alone on the machine. That commit is 2228f4e (below) with the level fault
runner's plant of slow_rise corrected.

```
git clone <repository> rel && cd rel && git checkout 4f81220 && make release
```

| Step | Result | Seconds |
|---|---|---:|
| synth-qpsk, synth-16qam | pass, pass; `demod.json` md5 e38a33a5... and 9e7fd80c..., as in the trial | 292, 341 |
| shell-netlists | pass, every shell unit of both images and the whole QPSK netlist equal to the fingerprints of a2b2289 | 50 |
| pnr-qpsk-seed1 to seed4 | pass, pass, pass, pass | 1,168, 1,128, 1,189, 1,128 |
| pnr-16qam-seed1 to seed4 | pass, pass, pass, pass | 1,677, 1,601, 1,616, 1,639 |
| four-state | pass, 96 passed, 0 failed | 39 |
| coverage | pass, 96.2% (2,650 of 2,754 lines), 76 of 76 runs clean, 49,430,333 checks | 1,295 |
| netlist-sim-qpsk, netlist-sim-16qam | pass, pass: 172,384 and 117,547 checks | 957, 1,181 |
| long-sim | pass, 27 of 27 runs clean, 165,487,617 passed, 0 failed | 3,530 |
| shell-constraints | pass, the same in both images, 10 lines | 0 |
| clock-checks-qpsk, clock-checks-16qam | pass, pass: the committed PLL settings and the routed clock nets of seed 1 pass, and each of the five PLL faults and the six route faults planted into those nets fails its check | 3, 4 |
| fault-tests | pass, 6 of 6 runs clean, 2,844,817 checks | 255 |
| faults-noisy, faults-limits, faults-benches13 | pass: 6 of 6, 4 of 4, 8 of 8 planted inputs caught; level-step-wrap gave 265 mismatches in the fast-mode step wrap scenario, 0 on the unchanged core | 218, 79, 112 |
| faults-reset | pass, both planted faults stopped the test on their assertion | 575 |
| faults-window | pass, three faults caught on both images | 980 |
| faults-level | pass, seven faults, 14 of 14 runs caught, slow_rise among them | 3,844 |

The whole run took 8,047 s (134 minutes) on 15 cores and ended
`27 passed, 0 failed`.

### Both images

Targets: core_clk 90, rx_clk 160, tx_sclk 150, hram_clk 133.33, qspi_sck
50 MHz.

| Image, seed | core_clk | tx_sclk | hram_clk | rx_clk worst | qspi_sck | Hold |
|---|---:|---:|---:|---:|---:|---|
| QPSK 1 | 102.05 | 176.37 | 177.43 | 202.59 | 195.77 | met |
| QPSK 2 | 104.95 | 156.30 | 164.66 | 217.53 | 186.39 | met |
| QPSK 3 | 108.20 | 155.67 | 175.10 | 209.38 | 164.80 | met |
| QPSK 4 | 108.11 | 181.23 | 176.09 | 205.30 | 205.59 | met |
| 16QAM 1 | 110.22 | 176.03 | 155.16 | 198.65 | 191.83 | met |
| 16QAM 2 | 104.24 | 173.31 | 158.23 | 190.51 | 176.83 | met |
| 16QAM 3 | 111.61 | 168.58 | 158.38 | 206.87 | 165.76 | met |
| 16QAM 4 | 114.08 | 170.74 | 160.36 | 192.27 | 172.98 | met |

Every clock met with hold on all eight runs. The summaries of all eight
runs equal those of the trial. core_clk keeps 13.4% margin at worst
(102.05 MHz, QPSK seed 1) and tx_sclk 3.8% (155.67 MHz, QPSK seed 3,
against 158.48 MHz in release 1.3). The worst core_clk path of every seed
ends in the shell's capture unit (`host.capture.fill_state`), on four
seeds starting at the shell's `clocks.reg_rst` flop. The worst tx_sclk path
of every seed lies in the shell as well: carrier 0's output FIFO or the
framer, about 5.3 of 6.4 ns in routing on QPSK seeds 2 and 3. The worst
path that ends in the core reaches 114.77 to 119.66 MHz.

| Resource (seed 1) | QPSK | 16QAM |
|---|---:|---:|
| LUT4 (carry and RAM halves included) | 52,538 | 61,444 (73.5%) |
| FF | 36,247 | 45,275 |
| EBR (DP16KD) | 76 | 88 |
| DSP rows R10, R34, R58 placed | 16, 8, 16 | 32, 32, 32 |

### Clock routes

`constraints/check_clock_routes.py` passed on all eight routed netlists.
From QPSK seed 1:

```
check_clock_routes: osc_ul reaches the core PLL on the dedicated path (JPADDIA_PIO > JREFCLK0_4 > REFCLK0 > CLK0_PLLREFCS > PLLCSOUT_PLLREFCS > CLKI_PLL)
check_clock_routes: osc_ur reaches the transmit PLL on the dedicated path (JPADDIA_PIO > JREFCLK0_4 > REFCLK0 > CLK0_PLLREFCS > PLLCSOUT_PLLREFCS > CLKI_PLL)
check_clock_routes: osc_lr reaches the HyperRAM PLL on the dedicated path (JPADDIC_PIO > JREFCLK0_3 > REFCLK0 > CLK0_PLLREFCS > PLLCSOUT_PLLREFCS > CLKI_PLL)
check_clock_routes: PLL UR CLKOP reaches ECLKBRIDGECS on dedicated wires (6 wires)
check_clock_routes: bridge output drives the bridge ECLKSYNCB
check_clock_routes: bank 2 edge clock tx_eclk$eclk2_0 reaches 4 ODDRX2F
check_clock_routes: bank 3 edge clock tx_eclk$eclk3_0 reaches 10 ODDRX2F
check_clock_routes: PASS
```

`constraints/check_plls.py` passes on the committed settings (core VCO 630,
transmit 600, HyperRAM 666.667 MHz, each output at its frequency and phase,
cross-checked with ecppll) and is run by `make test`.

### Crossings with the step bound

All eight runs found 38 listed crossings, none unlisted and no failure. The
entries bounded by their step keep at most 0.77 ns of skew (X11, QPSK
seed 4) against 6.67 ns, and X19 and X22 at most 0.61 ns (X22, 16QAM seed
4) against 7.5 ns.
The worst Gray skew against its bound stays X2 (0.73 of 6.25 ns, bounded
by the rx_clk period). The table by structure is in the crossing document,
section Routed results.

`runs/placement-qpsk.png` and `runs/placement-16qam.png` show seed 1 of
this run, drawn by `flow/placement_picture.py` from its `routed.json`.

### Release run of commit 2228f4e (failed)

`make release` ran from a fresh clone of commit 2228f4e with an empty HOME,
alone on the machine, and ended `26 passed, 1 failed` in 6,542 s. Its
synthesis, place and route, crossing, clock and simulation figures are
those given above for 4f81220, which built the same netlists. The level
fault runner could not plant slow_rise: the fault edits the normal-mode
rounding of the loop step, and 2fe8cdd had removed the `11'(...)` cast
that its sed expression matched. The runner reports a fault that does not
plant as a miss, so faults-level failed; the six other level faults were
caught on both images (12 of 12 runs). Commit 4f81220 matches the line as
it now reads.

```
git clone <repository> rel && cd rel && git checkout 2228f4e && make release
```

| Step | Result | Seconds |
|---|---|---:|
| synth-qpsk, synth-16qam | pass, pass | 222, 272 |
| shell-netlists | pass, every shell unit of both images and the whole QPSK netlist equal to the fingerprints of a2b2289 | 45 |
| pnr-qpsk-seed1 to seed4 | pass, pass, pass, pass | 980, 940, 1,015, 930 |
| pnr-16qam-seed1 to seed4 | pass, pass, pass, pass | 1,452, 1,412, 1,386, 1,448 |
| four-state | pass, 96 passed, 0 failed | 33 |
| coverage | pass, 96.2% (2,650 of 2,754 lines), 76 of 76 runs clean, 49,430,333 checks | 1,136 |
| netlist-sim-qpsk, netlist-sim-16qam | pass, pass: 172,384 and 117,547 checks | 801, 986 |
| long-sim | pass, 27 of 27 runs clean, 165,487,617 passed, 0 failed | 3,141 |
| shell-constraints | pass, the same in both images, 10 lines | 0 |
| clock-checks-qpsk, clock-checks-16qam | pass, pass: the committed PLL settings and the routed clock nets of seed 1 pass, each of the five PLL faults and the six route faults planted into those nets fails its check | 3, 3 |
| fault-tests | pass, 6 of 6 runs clean, 2,844,817 checks | 252 |
| faults-noisy, faults-limits, faults-benches13 | pass: 6 of 6, 4 of 4, 8 of 8 planted inputs caught; level-step-wrap gave 265 mismatches in the fast-mode step wrap scenario, 0 on the unchanged core | 201, 82, 103 |
| faults-reset | pass, both planted faults stopped the test on their assertion | 564 |
| faults-window | pass, three faults caught on both images | 927 |
| faults-level | FAILED: slow_rise not planted, the six other faults caught on both images (12 of 12 runs) | 2,810 |

### A first attempt on commit a86fef5

A release run of a86fef5 was started while another top-level simulation
build shared the machine. The Verilator build of the 16QAM netlist smoke
test was killed for lack of memory (signal 9), and the run was stopped
during place and route. Commit 2228f4e adds the top-level test
level_deep_start and changes nothing else that the run builds, and its
release run had the machine to itself.
