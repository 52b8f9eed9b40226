# Full-length simulation runs, release 1.2

`make long-sim` runs the top-level testbench of both images for full
lengths: link runs of all four carriers at every operating point and three
seeds, a capture of one carrier that fills the HyperRAM, and a short capture
that builds a backlog in front of the HyperRAM controller. Every LLR that
leaves the core and the transmit pins is compared with the bit-exact model,
and every pacer entry with the symbols the carrier source sent, as in
release 1.1 (record Full-length simulation runs).

## What the runs do

The runner (`sim/run_long.sh`) builds both images through
`sim/run_top.sh`, runs the `basic` test of each as a smoke run, and then
works through a list of 25 runs, the longest first, three at a time by
default (`-j`, `LONG_JOBS` in the Makefile).

| Run | Image | Seeds | Operating points | Simulated |
|---|---|---|---|---|
| `long_link_pointP_seedS` | both | 1, 2, 3 | QPSK 0 to 2, 16QAM 0 to 3 | about 2.2 ms each |
| `long_capture_seed2`, `long_capture_seed3` | QPSK, 16QAM | 2, 3 | 0 | 54.4 ms each |
| `long_capture_backlog` | both | 1 | 0 | 7.0 ms each |

Each run sets the residual carrier offset of every carrier from the pattern
0, +10 kHz, -10 kHz, +10 kHz, turned by one carrier per seed, so that each
carrier runs at the nominal 400 Hz and at both signs of 10 kHz across the
seeds. The link and capture runs use the drifting clocks of release 1.1
(200, -200, 150 and -150 ppm with 20 to 60 ppm of drift, oscillator at
+40 ppm).

**Link runs.** After start-up the test waits out the blind zone of the drift
term, then injects one slip per carrier in rounds, both signs and ramps of 4
to 32 symbols, two detector windows apart. In every round carrier 0 or 1
gets a clock stall between its slip and the decision, at N/4, 5N/8, N - 48
or 5N/4 entries after the slip in turn. The stall asks for 76 erasures and
must give 72 to 78 without a declaration. After the third round the clocks
of carriers 2 and 3 stop together for 1 ms. The test checks that both are
down at once while 0 and 1 stay up, that each returns within 1 ms of its
clock with `DROP_COUNT` moved by one, and then runs until carriers 0 and 1
have each delivered 160,000 real symbols and 2 ms of link time have passed.
At the end the model's drift term of every carrier is checked against its
offset (within a quarter of the threshold) and the design's against the
model's. The slip, rate, loss and counter checks are those of release 1.1,
with the stall erasures allowed on carriers 0 and 1.

**Capture runs.** As in release 1.1, with the HyperRAM model taking the
worst refresh timing (below). The capture command FIFO's peak fill is
reported against its depth and must stay at or below the depth less the 9
entries that the capture keeps free, and in a capture without a hold also
below two bursts.

**Backlog capture.** The testbench forces the controller's `burst_waiting`
flag low for 10 us, 100 us after the arm, so that the carrier fills the
capture FIFO, and then watches the write bursts that drain the backlog. The
rate of those back-to-back bursts is the controller's highest write rate. It
must reach at least 186 MB/s (the usable figure of the requirements), the
backlog must reach 90% of the entries that arrive during the hold, and the
FIFO must keep its room. The capture stops by register after 400,000
symbols, and the windows are read back and compared as in the full capture.

## HyperRAM refresh

The device refreshes only while CS_N is high. A transaction that starts
during a refresh gets the doubled initial latency, and the first latency
count must then cover the rest of the refresh. With
`+hyperram_worst_refresh` the HyperRAM model takes a refresh to start just
before every CS_N fall, the latest moment at which it can still collide, so
every transaction collides. At the first data cycle the model measures the
CK period on the bus and checks that the first latency count (6 cycles after
the CA phase) ends after a refresh of tRFH = 40 ns (data sheet figure,
assumed) that began at the CS_N fall. `+hyperram_refresh_ns` sets another
refresh time. The model counts the collisions of write transactions.

The controller always uses the fixed doubled latency (2 + 2 x 6 = 14 CK
cycles to the first data word), because it never reads RWDS in the CA
phase. A refresh collision therefore costs it nothing: the bus timing with
the worst refresh is the same as without it, and every write burst keeps
21.9 ns of margin over the 40 ns refresh. The highest write rate can only
be seen with a backlog, hence the backlog capture.

## Results

The run of record is

```
sim/run_long.sh -j 3 -b build/long-1.2/final
```

in the working tree on top of commit f06b799 (RTL of release 1.2 with the
QPSK estimate hold), with the model revision 1.2 of the working tree
(including the QPSK hold of 32 symbols in `model/src/config.h`) and the
testbench and runner of this change. It started at 15:07 UTC on 2026-12-22
and ended `27 of 27 runs clean`, `164524181 passed, 0 failed` after 2,607 s.
`flow/count_ok.sh` judges it `[long-sim] 164524181 passed, 0 failed`.

### Link runs

Every run gave the expected payload rate (QPSK 3.2001 Gb/s, 16QAM
6.4002 Gb/s, within 0.05% of the carriers' rate), one decision within 32
symbols for every injected slip, no LLR lost or wrong on any carrier, and
only the stall erasures on carriers 0 and 1. The figures depend on the seed
and not on the operating point, because the clocks, slips and drops follow
the seed, so the table gives one row per image and seed. All seven points
(QPSK 0 to 2, 16QAM 0 to 3) ran at each seed.

| Image, seed | Checks per run | Slips per carrier, decided within 32 | Latency, all carriers | Spread, carriers 0 / 1 (stalled) | Spread, carriers 2 / 3 (dropped) | Back after the 1 ms drop, carriers 2 / 3 |
|---|---:|---|---|---|---|---|
| QPSK, 1 | 2,017,452 | 6 of 6 | 103.777 to 105.249 us | 1,331.1 / 1,330.7 ns | 415.3 / 414.8 ns | 18.09 / 18.60 us |
| QPSK, 2 | 2,017,285 | 6 of 6 | 103.777 to 105.222 us | 1,259.5 / 1,298.8 ns | 416.4 / 406.5 ns | 18.05 / 18.56 us |
| QPSK, 3 | 2,017,465 | 6 of 6 | 103.777 to 105.150 us | 1,249.3 / 1,226.6 ns | 420.8 / 416.5 ns | 18.07 / 18.58 us |
| 16QAM, 1 | 1,955,553 | 12 of 12 | 52.578 to 53.907 us | 1,265.8 / 1,209.3 ns | 369.9 / 366.9 ns | 18.09 / 18.60 us |
| 16QAM, 2 | 1,955,568 | 12 of 12 | 52.578 to 53.944 us | 1,287.9 / 1,240.1 ns | 366.8 / 365.0 ns | 18.05 / 18.56 us |
| 16QAM, 3 | 1,955,739 | 12 of 12 | 52.578 to 53.935 us | 1,265.8 / 1,230.9 ns | 368.6 / 369.2 ns | 18.07 / 18.58 us |

The 198 stalls (6 per QPSK run, 12 per 16QAM run) gave 75 or 76 erasures
each, none was declared, and the slip that each stall followed was decided
as without it. Each 1 ms drop gave 81,336 to 81,341 erasures and moved
`DROP_COUNT` by one, and both carriers were down together while 0 and 1
stayed up. At the end the model's drift term stood within 89,657 units of
N^2 F at 10 kHz and within 132,572 units at the nominal offset (the limit is
a quarter of the threshold, 1,048,576 in QPSK and 655,360 in 16QAM), and
the design's drift term equalled the model's on every carrier.

The latency spread of carriers 0 and 1 is the spread of release 1.1 (345 to
394 ns) plus the 937.5 ns of one stall. The testbench times a symbol from
its first bit, and a clock stop can fall inside a symbol, so that symbol
reaches the pins one stall later. The spread limit of the stalled carriers
is therefore the usual limit (one frame, four symbols and the span buffer
stretched by the worst clock offset) plus the longest stall. The dropped
carriers show 20 to 44 ns more spread than in the capture runs, as in
release 1.1. Every latency is fixed within these bounds and far below the
200 us limit.

### Captures

| Figure | QPSK, seed 2 | 16QAM, seed 3 |
|---|---|---|
| Symbols captured, entries tapped, words written | 4,194,304, the same, the same | the same |
| `CAPTURE_STATUS` after the capture | 0x2E | 0x2E |
| Capture time, arm to full | 52,439.3 us | 52,439.3 us |
| Write rate | 159.97 MB/s, 86.0% of 186 MB/s and 70.5% of 227 MB/s | the same |
| Write bursts, each with a refresh collision | 32,768 of 32,768 | 32,768 of 32,768 |
| Smallest margin of the first latency count over a 40 ns refresh | 21.9 ns | 21.9 ns |
| CS_N low, occupancy, longest | 34,896.5 of 52,438.8 us, 66.55%, 1,065.0 ns | the same |
| Shortest CS_N high between write bursts | 532.5 ns | 532.5 ns |
| Capture FIFO peak | 143 of 1,024 entries | 143 of 1,024 |
| Windows read, words different | 7, 0 of 7,168 | 7, 0 of 7,168 |
| Latency, spread | 103.788 to 104.524 us, at most 393.9 ns | 52.590 to 53.255 us, at most 349.1 ns |
| Checks | 54,277,749 passed, 0 failed | 54,277,481 passed, 0 failed |

With a refresh at every burst the capture is exactly that of release 1.1
(same occupancy, burst length, gap and FIFO peak), because the controller
already waits for the doubled latency.

### Highest write rate

| Figure | QPSK | 16QAM |
|---|---|---|
| Capture FIFO at the release, after 10 us of hold | 903 entries | 903 entries |
| Peak (limit 1,015, the depth less the 9 kept free) | 915 of 1,024 | 915 of 1,024 |
| Back-to-back bursts that drained the backlog | 18 | 18 |
| Highest write rate | 223.1 MB/s, 98.3% of 227 MB/s | 223.1 MB/s |
| CS_N high between those bursts | 82.5 ns | 82.5 ns |
| Write rate over the capture, symbols | 159.97 MB/s, 404,787 | 159.97 MB/s, 404,786 |
| Checks | 7,027,422 passed, 0 failed | 7,027,465 passed, 0 failed |

A burst period at the highest rate is 256 bytes in 1.147 us, 153 cycles of
`hram_clk`: 142 with CS_N low, 8 of recovery and 3 of decision. At 223.1 MB/s
the controller drains a backlog at 63.1 MB/s more than the carrier fills it,
so the FIFO's 1,015 usable entries cover a stall of the controller of about
(1,015 - 128) / 80 = 11 us at 80 MBd. Every refresh collision that the data
sheet allows is absorbed inside the doubled latency and costs no time.

### Before the QPSK estimate hold

A first run of the same list (`sim/run_long.sh -j 3 -b build/long-1.2/full`,
started at 14:14 UTC on the tree before commits ffb0c56 and f06b799, with
the release 1.2 detector but no QPSK estimate hold in the RTL or the model)
ended `164651413 passed, 30 failed`, 22 of 27 runs clean. Every failure was
on a stalled QPSK carrier. In the seed 1 run at `qpsk-long`, a stall 515
entries after an injected slip left the slip with no decision, and the same
run with `+stall_entries=0` on a scratch build of the same tree decided it
at k0 27,142, exactly on the slip.
The design matched the model bit for bit throughout, so the model itself
lost the slip. Without a hold, the QPSK estimate at the edges of a run of
64 or more erasures comes from a window of a few symbols, which at 7 dB can
move the unwrapped phase by a quadrant, and such a move next to an injected
slip cancels it or adds a decision. The 16QAM estimate holds below 32
symbols and passed everywhere.

| Run | Before (no QPSK hold) | After (QPSK hold of 32 symbols) |
|---|---|---|
| QPSK `qpsk-long`, seeds 1 / 2 / 3 | 13 / 6 / 5 failed | 0 / 0 / 0 failed |
| QPSK `qpsk-medium`, seeds 1 / 2 / 3 | 0 / 5 / 1 failed | 0 / 0 / 0 failed |
| QPSK `qpsk-short`, seeds 1 / 2 / 3 | 0 / 0 / 0 failed | 0 / 0 / 0 failed |
| 16QAM, every point and seed | 0 failed | 0 failed |
| Captures and backlog captures | 0 failed | 0 failed |

The failures before the hold were wrong decision counts and k0 more than 32
symbols from the slip, for example `carrier 0 round 0: 0 model decisions for
one slip` and `carrier 1 round 3: 2 model decisions for one slip`. The test
notes, after each stall, how many quadrants the model's unwrapped phase moved
against the channel phase across it. In the first run that note rounded
wrongly (a real-to-int cast that already rounds, plus 0.5) and printed plus
or minus one for every stall, so its lines in that run's logs are wrong. It
was corrected before the final run, where it prints 0 for all 198 stalls.
It is a note, not a check, and was not seen to report a real quadrant move.

## Cost and split

The runs were made on the build machine while other jobs ran on it (load
average 9 to 20 on 15 cores). The simulations are single-threaded and ran
at 28 to 34 us of simulated time per second.

| Step | Final run, -j 3 | First run, -j 3 | Simulated |
|---|---:|---:|---:|
| Build of both images side by side, with the two basic runs | 510 s | 479 s | |
| Full capture, QPSK / 16QAM | 2,091 / 2,062 s | 1,917 / 1,958 s | 54.4 ms each |
| Backlog capture, QPSK / 16QAM | 258 / 259 s | 254 / 244 s | 7.0 ms each |
| Link run, each of 21 | 64 to 75 s, 1,429 s in all | 58 to 69 s | 2.13 to 2.30 ms |
| `sim/run_long.sh` in total | 2,607 s (43 min 27 s) | 2,443 s (40 min 43 s) | |

The two full captures set the wall clock. With three jobs, two of them run
the captures and the third runs the backlog captures and all 21 link runs
in 1,946 s, before the captures end, so a fourth job would not shorten the
run. `make long-sim` therefore passes `-j 3` (`LONG_JOBS`, the runner's
default too), about 6,100 s of one core after the build. That is less wall
time than release 1.1's five runs took (3,173 s, record Full-length
simulation runs), because the 21 link runs fit beside the captures and the
captures simulated 28 us a second against 20 then.

`make release` starts the long runs beside place and route of eight images,
coverage, the two netlist runs and the four-state run, which together hold
about 15 cores for the first 25 to 30 minutes (record Release 1.1 run, where
long-sim took 4,003 s). With the same slowdown as then, about 25%, the long
runs take about 55 minutes there (2,607 s x 1.26), and the release about 65
minutes before the fault runners that follow, well inside 2.5 hours. This is an
estimate: `make release` was not run with this change.

## Planted faults

Every check of the three tests was seen to fail. `sim/run_long.sh -f` runs
short versions on the binaries of the last full run (a link run of 20,000
symbols with a 20 us drop after the first round, seed 2, and captures of
about 20,000 symbols with the worst refresh, without and with the 10 us
hold). Each run sets `+long_fault=name`, which gives one check a bad input or
a wrong expectation, and must fail with that check's message. A clean short
run of each test must pass, and a capture cut off by a 20 s time-out must
count as a failure. The list ran on the QPSK binary of the final run:

```
sim/run_long.sh -f -j 3 -i qpsk -b build/long-1.2/final
```

| Fault | Check that must fail | Result |
|---|---|---|
| none, link run | all pass | 504,905 passed, 0 failed |
| `round_decisions` | one model decision for each injected slip | caught, 4 failed |
| `rate` | payload rate within 0.05% of the carriers' rate | caught, 1 failed |
| `decisions` | decisions equal injected slips over the run | caught, 4 failed |
| `k0` | each decision within 32 symbols of its slip | caught, 8 failed |
| `lost` | no LLR lost or wrong on a carrier that stayed up | caught, 2 failed |
| `+model_llr_scale=15` | the same, on real mismatches | caught, 253,352 failed |
| `erasures` | only the stall erasures on carriers 0 and 1 | caught, 2 failed |
| `traffic` | 160,000 real symbols compared on each carrier that stayed up | caught, 2 failed |
| `dropout` | the drop happened before the end | caught, 1 failed |
| `offset` (every carrier at the nominal offset) | drift term within a quarter of the threshold of N^2 F | caught, 3 failed |
| `together` (second drop 50 us late) | both carriers down at once, the others up | caught, 1 failed |
| `spread` (limit 1 us lower) | latency spread within the limit of each carrier | caught, 4 failed |
| `stall` (40 entries longer) | stall not declared, 72 to 78 erasures | caught, 6 failed |
| none, capture | all pass | 1,545,636 passed, 0 failed |
| `hram_ready` | HyperRAM ready before the arm | caught, 12 failed |
| `arm` | the arm is accepted | caught, 3 failed |
| `running_length` | `CAPTURE_LENGTH` during the capture inside the monitor's count | caught, 2 failed |
| `status` | done, no overflow, no read error after the capture | caught, 1 failed |
| `full` | full bit set only when the memory filled | caught, 1 failed |
| `length` | `CAPTURE_LENGTH` equals the entries tapped | caught, 1 failed |
| `memory_full` | `CAPTURE_LENGTH` is 4,194,304 (forced on in the short run) | caught, 1 failed |
| `words` | words written equal the length padded to a burst | caught, 1 failed |
| `bursts` | write bursts equal words / 128 | caught, 1 failed |
| `write_rate` | write rate 159 to 161 MB/s | caught, 1 failed |
| `tcsm` | longest CS_N low within 4 us | caught, 1 failed |
| `fifo_peak` | FIFO peak below two bursts | caught, 1 failed |
| `fifo_depth` (depth 128) | FIFO peak within the depth less 9 | caught, 1 failed |
| `collisions` | every write burst met a refresh | caught, 1 failed |
| `+hyperram_refresh_ns=70` | the model's refresh check (8.1 ns short) | caught, 1 failed |
| `window` | every window word equals the tapped stream | caught, 4,096 failed |
| `read_error` | no read error after the read-out | caught, 1 failed |
| none, backlog capture | all pass | 1,555,587 passed, 0 failed |
| `backlog` (twice the backlog expected) | the hold built a backlog | caught, 1 failed |
| `highest_rate` (286 MB/s required) | highest write rate at least 186 MB/s | caught, 1 failed |
| `fifo_depth` in the backlog capture | FIFO peak within the depth less 9 | caught, 1 failed |
| capture with a 20 s time-out | the runner counts it as a failure | caught, no result line |

It ended `37 passed, 0 failed` after 523 s. The same list on the binary of
the first run gave 36 of 37: `bad_model` fired (253,352 failed) but its
pattern looked for the release 1.1 wording of the carrier line, which the
link run no longer prints, so it was changed to the new wording. Some faults
also fail neighbouring checks: `stall` makes a declared run of 1,448
erasures, which restarts the detector and loses that round's slip, and
`offset` fails the drift check on the three carriers that should run at
10 kHz.

## Not run or open

- The longest undeclared erasure run is 475 entries, but only when the
  clock stops are broken by short clock bursts with failed markers in a
  particular timing. A plain clock stop gives at most 78 undeclared
  erasures (73 with the least favourable phase of the clock-activity
  divider). The long runs stall with plain clock stops of 75 and 76
  erasures and do not reproduce the 475-entry run at the top level.
- The highest write rate is measured with the controller held off by a
  `force` in the testbench. No device behaviour within the data sheet
  figures makes a backlog, so nothing else can show it.
- The refresh collision is modelled only as the latency it needs. The
  refresh time (40 ns) and tCSM (4 us) are assumed data sheet figures. At a
  junction temperature of 85 to 125 C the distributed refresh interval, and
  with it tCSM, is 1 us, which every 1,065 ns write burst would exceed. The
  runs take the 4 us of the industrial range.
- The stall note (quadrants moved across a stall) was never seen to report
  a real move, because the only run that had such moves printed the note
  with the rounding fault described above.
- The planted faults ran on the QPSK binary only, as in release 1.1.
- Each operating point ran with one offset pattern per seed. The
  statistics at the offsets and the drops are the model's statistics runs,
  not these runs.
- `make release` was not run with this change, so its time is estimated
  from the release 1.1 run.
