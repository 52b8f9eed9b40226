# Top-level test of the core register window

The register file passes words 0x180 to 0x1FC of each carrier block to the
core. The new test `core_window` (sim/tb/window_tests.svh, in the default
list of `sim/run_top.sh`) checks that window from the QSPI pins. A monitor
compares the strobes with the register request of the same core cycle, on
every cycle in which either is present: a request to a window word outside
a core reset must raise exactly one strobe, of its carrier and its kind,
with its word address and write data, and any other request none. The test
writes and reads every word of every carrier, single words and bursts, and
reads the registers beside each window. A testbench responder forces
`core_register_read_data` with a word made of the carrier, the word and a
count, for the one cycle after each read strobe, and another word around it.
Every word read over QSPI must equal what the core drove in that cycle. The
responder is switchable (`+window_responder=0`), and the test reads every
word a second time with the core's own answer, where reserved words must
read zero. Writes to words 0 to 2 carry their reset value, so the test
keeps the model's LLRs when the core has its level registers.

Accesses in a core reset are made with the reset held by the testbench,
because the 16-cycle pulse is shorter than one QSPI write. The end of the
reset is then swept across a write and a read in 4 ns steps. Each access
must be dropped in the reset (no strobe, the sticky error set by a write,
ready clear and data zero for a read) and served from the first cycle after
it.

## Fetch ahead raises strobes that the host never asked for

The QSPI target fetches the next word while the host shifts out the
current one (host port guide, section on read timing), so a read of one
window word raises read strobes for the two words after it, and a burst of
n words raises n + 2. The first run counted three strobes for each single
read. The test now expects one strobe for each request that the target
issues, and checks that the first requests are the words the host named.
In the run below 756 of 2,046 strobes were fetched ahead. The host port
guide says that reads have no side effects, but the plan's snapshot latches
on a read of word 8, so a read of word 6 or 7 will latch a snapshot that
the host did not ask for. This is open for the core register block.

## Results, QPSK image, seed 1

```
bash sim/run_top.sh -j 3 -i qpsk core_window
  15.835 us  accesses in a core reset dropped
 129.630 us  writes: 3 in the first cycle after the core reset, 22 dropped; reads: 3 and 29
 737.861 us  2046 window strobes, each checked against its request, 756 of them fetched ahead of the host
```

| Run | Window checks | Result |
|---|---|---|
| First run | three read strobes for each one-word read | fail |
| Responder changed at the rising edge | answers not seen in the cycle after the strobe | fail |
| Fetch ahead expected, reset sweep in traffic | window checks pass, LLR mismatches after about 100 core resets | fail |
| Reset sweep before the carriers start | window checks pass, LLR mismatches after the one core reset in traffic | fail, 636,196 passed, 34,297 failed |

In the last run every failure is an LLR of the link after the core reset
in traffic (`carrier 0 link entry 26501 (epoch 100): LLR 000, model 128`).
The test had not told the link check to resynchronize at that reset. With
that fix, the run with the planted write strobe in reset gave 54 failures,
all window strobe or sticky error checks, and no link failure. A clean run
with the fix was not made.

## Planted faults

```
bash tests/cases/window/run_faults.sh <build>/window-faults qpsk
qpsk carrier caught: 666882 passed, 3611 failed
  FAIL  window strobes read 0000 write 1000, the request to 0x0180 (write, 9 cycles after the core reset) expects 0000 and 0001
qpsk reset caught: 670439 passed, 54 failed
  FAIL  window strobes read 0000 write 0001, the request to 0x01fc (write, -1 cycles after the core reset) expects 0000 and 0000
qpsk late caught: 670058 passed, 435 failed
  FAIL  read of carrier 0 words 0 to 0: word 0 reads dead0070, the core drove c0000070
3 passed, 0 failed
```

`tests/cases/window/run_faults.sh` plants each fault in a copy of
`rtl/shell/register_file.sv`, builds the testbench on the copy and passes
only when the test fails with the message of that fault. `flow/release.sh`
runs it as the step `faults-window` on both images.

| Fault | Planted | Result (QPSK) |
|---|---|---|
| carrier | each carrier's window decoded as carrier 3 - c | caught, 666,882 passed, 3,611 failed |
| reset | write strobe not blocked in a core reset | caught, 670,439 passed, 54 failed |
| late | read data taken one cycle after the core drives it | caught, 670,058 passed, 435 failed |

## Not checked

The 16QAM image was not run, and the runner ran on the QPSK image only.
The test ran at seed 1 only. The clean run with the link fix was not made,
so the test is not yet shown to pass. The netlist run leaves the test out,
because it reads nets inside the design.

# Top-level tests of the level control and the link quality readout

Six tests in `sim/tb/level_top_tests.svh` drive the gain stage and the
snapshot through the pins of both images and compare every LLR with the
model at the core outputs and on the transmit pins. Each test also reads
`GAIN` over QSPI and compares it with the model's word at the entry of the
read strobe (any entry from 12 before to 2 after it), and every snapshot
read is compared word for word with the model's snapshot of the block that
`SNAPSHOT_BLOCK` names (`dm_snapshot_word`). A monitor checks that each
write of `LEVEL_CONTROL`, `GAIN_START` or `GAIN_MANUAL` reaches the gain
stage's inputs in the core cycle after its window strobe, and the level
follower of the testbench tells the model the controls from that entry.

| Test | What it does | Time per image |
|---|---|---:|
| `level_step_ramp` | carriers 0 and 1 step by -2.5/+2 dB and back, carriers 2 and 3 ramp over 4 dB at 0.012 and 0.015 dB/us, one injected slip per carrier after each step; every slip judged against a model run without injections | 25 to 44 s |
| `level_start` | `GAIN_START` of +768, -1,024, 0x7FFF (clamped to 3,072) and -200 written through the pins, then a core reset in mid-traffic; the three level words must read back unchanged after it and the loop starts from the code in fast mode | 14 to 19 s |
| `level_fade` | carriers 1 and 2 dropped for 30 and 40 us, their level changed by +3 and -4 dB while they are down; `GAIN` held (bit 17) with an unchanged code while down, fast mode after the return, settled within 0.5 dB of the change | 17 to 23 s |
| `level_host` | freeze with a 3 dB level step behind it, manual codes 384, -32,768 (clamped) and manual over freeze, then release, a new manual code written six times in one block, and freeze after manual | 21 to 22 s |
| `snapshot_boundary` | carriers started 20 us apart; zero snapshot before the first block end, then single reads (carriers 0 and 2) and bursts (1 and 3) across the end of block 1, the bursts timed from the lag measured on carrier 0 | 36 to 38 s |
| `clipped_input` | carriers at +6, +2, 0 and -1 dB; `CLIPPED` of block 1 against the model and against the testbench's own count of components at -128 or 127 at the pacer tap | 34 to 37 s |

All six are in the default list of `sim/run_top.sh`, so `make test` runs
them. The times are wall-clock seconds of one test process with two
processes at a time.

## The integration branch without the fast blocks of the RTL

The first run was made on the branch merged with the first integration
(commit 8b280f1). Every test of both images failed from the first real
entries on, and so would `basic`, for example
`carrier 0 core output entry 1566: LLR 077 up 1 slip 0 gap 0, model 078 1 0 0`
(`level_start`, QPSK). That integration held the model's blocks of 32 real
symbols in fast mode (commit c28aa63) but not the gain stage that
implements them (commit d2c9b73). The tests were then run on a copy of the
branch with that one RTL file, and the branch merged with the later
integration (commit d383cf0) has exactly that RTL, model and testbench.

## Results

Command: `sim/run_top.sh -b <build> -j 2 -i both level_step_ramp level_start level_fade level_host snapshot_boundary clipped_input`
(seed 1, RTL of commit d383cf0 of the integration).

```
16qam level_step_ramp: 488128 passed, 0 failed (25 s)
qpsk level_step_ramp: 840720 passed, 0 failed (44 s)
qpsk level_start: 300631 passed, 0 failed (19 s)
16qam level_start: 220994 passed, 0 failed (14 s)
qpsk level_fade: 329441 passed, 0 failed (23 s)
16qam level_fade: 329476 passed, 0 failed (17 s)
qpsk level_host: 428474 passed, 0 failed (22 s)
16qam level_host: 428512 passed, 0 failed (21 s)
qpsk snapshot_boundary: 942736 passed, 4 failed (38 s)
16qam snapshot_boundary: 942734 passed, 0 failed (36 s)
qpsk clipped_input: 893212 passed, 1 failed (37 s)
16qam clipped_input: 893247 passed, 1 failed (34 s)
9 of 12 runs clean
7038305 passed, 6 failed
```

| Test | First run (integration 8b280f1) | With the fast blocks in the RTL |
|---|---|---|
| `level_step_ramp` | fail, 35,870 (QPSK) and 145,641 (16QAM) LLR checks | pass on both images |
| `level_start` | fail, 31,490 and 49,217 | pass |
| `level_fade` | fail, 39,021 and 76,010 | pass (after the gain tolerance below) |
| `level_host` | fail, 31,281 and 53,091 | pass |
| `snapshot_boundary` | fail, 29,510 and 73,968 | miss, `OFFSET` (QPSK) |
| `clipped_input` | fail, 39,748 and 83,843 | miss, `OFFSET` (both images) |

Some figures from the logs (QPSK unless named):

| Test | Figure |
|---|---|
| `level_step_ramp` | 2 slips per carrier, every one localized within 32 entries, 0 other decisions, 0 LLRs differing from the run without injections outside the ramps (both images); carrier 0 gain -153 before the -2.5 dB step, 456 after 2W entries |
| `level_start` | `GAIN` 0 with fast and held set while the carriers lock again, then 718 (start 768), -949 (start -1,024), 2,897 (start clamped to 3,072) in fast mode |
| `level_fade` | carrier 1 code 559 held while down, 16QAM 697; after +3 dB the code settles at -153 (16QAM 51) |
| `level_host` | frozen code 396 unchanged over the 3 dB step, manual 384, -3,072 and 1,000, last of six manual writes (-456) taken |
| `snapshot_boundary` | a burst strobes word 8 14 entries and word 13 78 entries after the call; the design's snapshot changes 70 (QPSK) and 65 (16QAM) real symbols after the block's last; every carrier crossed the block end on its first attempt, single reads and bursts, and the latched words stayed those of block 0 |
| `clipped_input` | `CLIPPED` of block 1: 58,605, 18,490, 4,971 and 1,099 at +6, +2, 0 and -1 dB, equal to the tap count and the model on every carrier of both images (16QAM 57,939, 24,538, 8,966, 1,735) |

The first run of `level_fade` on the 16QAM image failed two checks of the
test's own expectation, that the settled code moves by the level change
within 0.25 dB (`carrier 1: GAIN 00033 after the return, 002b9 before a
3.0 dB change`). The design and the model agreed on every `GAIN` word. The
loop measures the clipped total power, and at 0 dB the 16QAM outer points
clip, so the settled gain moves by 2.5 dB for a 3 dB change. The tolerance
is now 0.5 dB.

## Miss: OFFSET of block 1 differs from the model

In `snapshot_boundary` and `clipped_input` every snapshot word matches the
model except word 12 (`OFFSET`) on some carriers:

```
carrier 2 single snapshot reads: word 12 of block 1 reads 00000000, the model's 000049fc   (QPSK)
carrier 3 burst snapshot read: word 12 of block 1 reads 0000653c, the model's 00006377     (QPSK)
carrier 1 burst snapshot read: word 12 of block 1 reads ffff64d8, the model's 000014cd     (16QAM, clipped_input)
```

The flags word (13) matches, so the design and the model agree on when the
drift term was valid and held. The readout keeps its own copy of the drift
term by adding `drift_update_step` when `drift_update` is set, but it does so
only in a cycle with `drift_entry_valid`. In the integrated detector
`drift_update` is the apply strobe of a later stage (`c2_valid`), so an
apply that falls in a pacer gap would be lost from the copy. This cause was
read from the RTL and not confirmed by a probe. The fix would be to add
the step in any cycle with `drift_update`, or to sample the detector's own
`drift` register. The RTL and the model were not changed.

## Planted faults

`tests/cases/level/run_faults.sh` plants each fault in a copy of the RTL,
builds the testbench on the copy and runs the one test named for it. It
passes only when that test fails with the message of its fault on every
image. `flow/release.sh` runs it as the step `faults-level` on both images.

The runner was run on a copy of the branch with the RTL of the later
integration, with one fault at a time on each image
(`LEVEL_FAULT_JOBS=1 bash tests/cases/level/run_faults.sh <work> qpsk`, and
the same with `16qam`). The 16QAM runner was stopped after its second fault
to free cores, so four faults were not run on that image. The re-arm fault was run again
on both images after its plant was corrected.

```
qpsk slow_rise:     741650 passed, 99070 failed   carrier 1 core output entry 6316: LLR 31b ..., model 31a
16qam slow_rise:    379271 passed, 108857 failed  carrier 1 core output entry 5899: LLR c9e27 ..., model c2228
qpsk no_start:      288275 passed, 12356 failed   carrier 0 when every carrier is up: GAIN 10064 at entry 1514, the model's word there 000102ce
16qam no_start:     203498 passed, 17496 failed   carrier 0 when every carrier is up: GAIN 10064 at entry 1515, the model's word there 00010325
qpsk no_freeze:     387366 passed, 41108 failed   carrier 0 frozen: GAIN 0016d at entry 9880, the model's word there 0000018c
qpsk swapped_controls: 428466 passed, 8 failed    carrier 0: LEVEL_CONTROL 1 written, the gain stage has manual 1 freeze 0 in the next cycle
qpsk live_error_sum: 942732 passed, 8 failed      carrier 0 single snapshot reads: word 11 of block 0 reads 052f7f8d, the model's 00000000
qpsk no_reacquire:  300605 passed, 28836 failed   carrier 1 while down: GAIN 2022f at entry 7445, the model's word there 0003022f
qpsk clip_high_only: 893204 passed, 9 failed    carrier 0 burst snapshot read: word 10 of block 1 reads 00007327, the model's 0000e4ed
16qam no_reacquire: 284381 passed, 45095 failed   carrier 1 while down: GAIN 202b9 at entry 7445, the model's word there 000302b9
```

| Fault | Planted | Test | QPSK | 16QAM |
|---|---|---|---|---|
| `slow_rise` | the loop's normal-mode step rounded with a shift of 6, not 5 | `level_step_ramp` | caught | caught |
| `no_start` | a core reset starts the loop from 0, not from `GAIN_START` | `level_start` | caught | caught |
| `no_reacquire` | a declared loss does not set fast mode again | `level_fade` | caught (the first plant did not build, because the deleted line left an `if` without a statement, so it is now a held count) | caught |
| `no_freeze` | the loop never sees freeze | `level_host` | caught | not run |
| `swapped_controls` | freeze and manual swapped in the register block | `level_host` | caught, only by the check of the gain stage's inputs, because the level follower tells the model the swapped values | not run |
| `live_error_sum` | `ERROR_SUM` read from the live snapshot, not the latch | `snapshot_boundary` | caught, only by the reads across the block end | not run |
| `clip_high_only` | only 127 counted as clipped | `clipped_input` | caught | not run |

`snapshot_boundary` (QPSK) and `clipped_input` fail on the clean design
too, because of `OFFSET`, so the runner asks for the message of the fault
itself, not only for a failure.

## Not checked

All runs used seed 1. The netlist run leaves these tests out, because they
read nets inside the design. The `SNAPSHOT_BLOCK` read in the very cycle
in which a block ends was not aimed at, only reads across the end. A read
of word 6 or 7 fetches word 8 ahead and so latches the snapshot, and no
test covers that. The statistics figures of the level loop (settling time,
the 10 dB/s ramp, steps every 10 ms) are the model's, and the top-level
steps and ramps are far faster and shorter than those.

# Top-level test of a deep start of the level loop

The test `level_deep_start` (sim/tb/level_top_tests.svh, in the default
list of `sim/run_top.sh` after `level_host`) starts the level loop far
below the nominal scale through the pins of both images. The four carriers
run at an Es/N0 of 30 dB (`channel_es_n0_db`, with the linewidth, offset
and LLR scale of the image's first operating point) and at -3.5, -4.5,
-5.5 and -6 dB, inside the level range of both images (Demodulator
interface, section Input requirements). `GAIN_START` is written with
-3,072 on every carrier and read back, the model takes the same start
code, and the core is reset in mid-traffic. The power after the gain then starts 15.5 to 18 dB
below nominal, so every fast block has e of 5 or more and must step by
the clamp of +25 (Demodulator specification, section Level control).

Besides the testbench's comparison of every LLR with the model at the core
outputs and on the transmit pins, the test checks:

- `GAIN` after the core reset with fast mode set;
- `GAIN` about every 4 us while fast mode holds, 12 or 13 reads per
  carrier, each against the model's word near the read strobe, with fast
  set and held clear, a code of -3,072 + 25 n, and n one less than the
  fast blocks ended at the strobe (the testbench counts the real symbols
  with up = 1 since the reset, with the read window of 12 entries before
  to 2 after the strobe that the model comparison uses);
- that each of those codes lies at least 2 dB below the carrier's level,
  where the rule holds, and that every carrier had at least 4 such reads;
- `GAIN` 16 normal blocks after fast mode, against the model, both flags
  clear, then 3,000 more real symbols compared on the link, the latency
  and the counters.

At the end the test prints the number of link LLRs that differed from the
model on each carrier, because only the first 60 failures are printed and
those are the `GAIN` reads.

## Results with the mended gain stage

Command: `bash sim/run_top.sh -b <build> -j 3 -i both level_deep_start level_start`,
seed 1, on the branch with the 16-bit rounded loop step of the gain stage.
Seeds 2 to 5 were run with the same binaries (`demod_tb +test=level_deep_start +seed=N`).

```
16qam level_deep_start: 216430 passed, 0 failed (11 s)
qpsk level_deep_start: 296219 passed, 0 failed (15 s)
qpsk level_start: 300618 passed, 0 failed (16 s)
16qam level_start: 220978 passed, 0 failed (10 s)
4 of 4 runs clean
 200.811 us  carrier 3: GAIN -172 = -3072 + 25 x 116 after 3766 real symbols
 207.316 us  carrier 0: 13 GAIN reads in fast mode, n from 1 to 123
 207.316 us  carrier 3: 12 GAIN reads in fast mode, n from 5 to 116
 230.720 us  carrier 0 in normal mode: GAIN code 440, fast 0, held 0 at entry 7499   (QPSK)
```

Every fast-mode read of both images was on the grid at the expected block
count. The last fast-mode reads gave n of 113 to 123 (codes -247 to +3),
still 3.5 to 6.7 dB below the levels. Seeds 2 to 5 passed on both images
(296,037 to 296,260 checks on QPSK, 216,394 to 216,445 on 16QAM).

## Results with the gain stage of release 1.3

A copy of the branch with `rtl/core/level_control.sv` of commit 0971565
(the gain stage of release 1.3, with the 11-bit rounded loop step) and no
other difference was built and run with the same command.

```
16qam level_deep_start: 215103 passed, 1327 failed (10 s)
qpsk level_deep_start: 294854 passed, 1365 failed (13 s)
qpsk level_start: 300618 passed, 0 failed (14 s)
16qam level_start: 220978 passed, 0 failed (13 s)
 159.340 us  FAIL  carrier 1 in fast mode: GAIN 1f514 at entry 1787, the model's word there 0001f545
 159.340 us  FAIL  carrier 1: GAIN -2796 in fast mode, not -3072 + 25 n
 159.340 us  FAIL  carrier 1: GAIN -2796 is -3072 + 25 x 11 after 14 fast blocks          (QPSK)
 105.361 us  FAIL  carrier 3 in fast mode: GAIN 1f574 at entry 1868, the model's word there 0001f577
 105.361 us  FAIL  carrier 3: GAIN -2700 in fast mode, not -3072 + 25 n
 157.862 us  FAIL  carrier 3 core output entry 1928: LLR 7bfdc up 1 slip 0 gap 0, model 7bfdb 1 0 0  (16QAM)
```

No run timed out, and every printed failure (the first 60 of each run) was
a `GAIN` read or an LLR. The carrier at -3.5 dB, which starts 15.5 dB
short, stayed on the grid and matched the model in every run. The step
wraps only in a fast block that ends with e from 342 to 345, about 16 dB
short, which that carrier never reaches.

The carriers off the grid are those with a printed grid failure.

| Image, seed | Checks passed, failed | Carriers off the grid | Link LLRs differing, carriers 0 to 3 |
|---|---|---|---|
| QPSK, 1 | 294,854, 1,365 | 1, 2, 3 | 0, 334, 58, 222 |
| QPSK, 2 | 292,616, 3,421 | 1, 2, 3 | 0, 530, 570, 526 |
| QPSK, 3 | 294,548, 1,673 | 2, 3 | 0, 0, 520, 271 |
| QPSK, 4 | 294,180, 2,080 | 1, 2, 3 | 0, 432, 447, 94 |
| QPSK, 5 | 294,128, 2,092 | 1, 2, 3 | 0, 391, 179, 423 |
| 16QAM, 1 | 215,103, 1,327 | 3 | 0, 0, 0, 640 |
| 16QAM, 2 | 197,938, 18,456 | 1, 2, 3 | 0, 3,163, 2,134, 3,818 |
| 16QAM, 3 | 208,347, 8,098 | 2, 3 | 0, 0, 2,207, 1,770 |
| 16QAM, 4 | 203,135, 13,282 | 1, 2, 3 | 0, 606, 2,646, 3,287 |
| 16QAM, 5 | 199,043, 17,365 | 1, 2, 3 | 0, 2,669, 2,499, 3,407 |

| Gain stage | `level_deep_start` QPSK | 16QAM | `level_start` |
|---|---|---|---|
| Release 1.3 (commit 0971565) | fail at seeds 1 to 5 | fail at seeds 1 to 5 | pass, both images |
| 16-bit rounded step | pass at seeds 1 to 5 | pass at seeds 1 to 5 | pass, both images |

The test takes 9 to 15 s of one process per image, about as long as
`level_start` (10 to 16 s in the same runs). Each build of the two
testbenches took 780 to 880 s with one compile job per image.

## Not checked

A wrap needs a fast block that ends with e from 342 to 345. The error
falls by about 2 a block, with a spread from the noise, the 16QAM points
and the rounding of the stage's output, so a carrier can step over that
window. The carrier at -4.5 dB missed it at seed 3 on both images, and at
seed 1 only the carrier at -6 dB wrapped in 16QAM. Every one of seeds 1 to
5 failed on at least one carrier of each image, but a seed on which no
carrier wraps would let the old gain stage pass. The wraps at e of 683 to 686 and 1,024
to 1,027 lie beyond the level range and are not reached from the pins.
No planted fault of a fault runner targets this test, and the netlist run
leaves it out, because it reads nets inside the design.
