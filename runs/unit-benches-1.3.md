# Unit benches of release 1.3

Three unit benches check the release 1.3 units against the bit-exact model at
revision 1.3, in both variants. They were written from the specification
(sections Level control, Link quality and Drift term) and the interface
document (sections Core register window and Link quality readout), not from
the RTL. `make test` runs each of them through its `run.sh`. A copy of the
core with a planted fault is run by `tests/cases/benches13/run_faults.sh`,
which demands that each bench fails on its fault.

## What each bench checks

| Bench | Design under test | Checks |
|---|---|---|
| sim/unit/level | `level_control` | Every output entry (I, Q, erased, up) against `LevelControl` of the model, and its latency of 4 cycles. The gain, fast and held outputs in the cycle an entry is presented, against the code that scales that entry and the loop state before it, which is where the readout takes them. Scenarios: random entries with erasures, inputs at -128 and 127 with a start code of +12 dB, zeros, level steps of -6 to +3 dB, carrier losses in fast mode, after a block end and in mid-block, core resets with start codes of -1,000, 0x9000 (clamped to -3,072) and 2,500 with the code changed during and after the reset, freeze and manual gain written in the cycle of a block's last real symbol and in the cycle after it, manual codes 0x7FFF and 0x8000, sparse entries with random controls. |
| sim/unit/readout | `link_quality` and `carrier_registers` | Every snapshot (count, level, clipped count, error sum, offset average, flags) against `LinkQuality` of the model as it appears, and every read of all 32 window words one cycle after its strobe against the register rules of the interface document. The level controls are checked every cycle. Scenarios: writes and reads of every word from the first cycle after a reset, blocks of clipped inputs (131,072 components), error squares of 27,848 for a whole block, a gain of -32,768, the offset average over 57 blocks across a loss of 5,000 entries and with terms at both ends of the 32-bit range, reads of `SNAPSHOT_BLOCK` from three cycles before to three cycles after a block end, bursts of words 8 to 15 across a block end, bursts of words 6, 7 and 8 as the host port's fetch ahead gives them, a core reset in mid-block and a register reset alone. |
| sim/unit/pipeline | `unwrap_detector`, `drift_history`, `derotate_demap`, `span_buffer` | Four scenarios added to the slip path bench, compared entry by entry (D', decisions, LLRs) with the model: a drift term due at 21N + 16 and at 37N + 16 while a candidate is armed, an undecided slip at 8N + N/4 whose refused sum moves the first drift term to 14N + 16, a core reset at +10 kHz with a slip at 12N + 81, and a fade return with the offset changed from +7.5 to +10 kHz and a slip 2N + 300 entries after the return. |

The readout bench drives the link quality block itself, with streams delayed
as the pipeline delays them (gain stage 4 cycles, detector 70, demapper 78
after the pacer). The drift term reaches the block as the change of the term
at the entry that takes it, because the detector subtracts that change from
its running difference. This port meaning was taken from the detector's
connection in the carrier pipeline, since the specification does not state
it.

## Results

Runs on the merged release 1.3 sources with the gain stage of fast blocks of
32, seed 1. The level bench's before-and-after figures below come from the
same bench on the earlier gain stage and on this one.

| Bench | QPSK | 16QAM | Time per variant |
|---|---|---|---|
| sim/unit/level | 6 of 7 scenarios, 105,370 entries, 0 wrong outputs, 28 entries with a wrong held output | 6 of 7, the same 28 | under 20 s with the build |
| sim/unit/readout | 5 of 5, 85 blocks, 5,589,518 real entries, 25,922 reads | 5 of 5, 85 blocks | under 15 s with the build |
| sim/unit/pipeline | 25 of 25 | 25 of 25 | under 30 s with the build |

The level bench failed at first on every scenario, because the gain stage
then kept blocks of 128 in fast mode while the model and the specification
take 32. The stage with fast blocks of 32 clears every output entry.

| Level bench, QPSK | Gain stage with fast blocks of 128 | Gain stage with fast blocks of 32 |
|---|---|---|
| Scenarios passed | 0 of 7 | 6 of 7 |
| Entries with a wrong output | 68,319 | 0 |
| Entries with a wrong gain, fast or held | 104,007 | 28 |

## Planted faults

`tests/cases/benches13/run_faults.sh` copies rtl/core, plants one fault per
copy and runs the bench of that fault. A fault is caught when its target
scenario fails with more mismatches than the unchanged copy gives. The run
below took 138 s on three cores (QPSK, the variant that the release run
uses).

| Fault | File | Change | Target scenario | Mismatches unchanged / planted | Result |
|---|---|---|---|---|---|
| level-saturation | level_control.sv | Q saturates at 126 | extreme input | 0 / 1,941 | caught |
| level-freeze | level_control.sv | freeze ignored at a block end | freeze and manual at block ends | 0 / 2,119 | caught |
| readout-clipped | link_quality.sv | 127 no longer counted as clipped | clipped counts and error sums | 0 / 159 | caught |
| readout-gain-word | carrier_registers.sv | fast and held swapped in `GAIN` | register window | 0 / 41 | caught |
| readout-latch | carrier_registers.sv | a read of `LEVEL` also latches | snapshot latch at block ends | 0 / 27 | caught |
| drift-armed | unwrap_detector.sv | the drift term taken while armed | drift term due while armed | 0 / 47,363 | caught |
| drift-outlier | drift_history.sv | refuse limit raised from QN/2 to 2QN | undecided slip in the blind zone | 0 / 22,863 | caught |

```
level-saturation caught: 'extreme input' 0 mismatches unchanged, 1941 planted; 2 passed, 5 failed
  mismatch: entry 12032 erased 0 up 1 (127, 126), expected 0 1 (127, 127) from (127, 127) with code 3072
readout-latch caught: 'snapshot latch at block ends' 0 mismatches unchanged, 27 planted; 0 passed, 5 failed
  mismatch: word 12 read 00c74342, expected 00e52c65
drift-outlier caught: 'undecided slip in the blind zone' 0 mismatches unchanged, 22863 planted; 24 passed, 1 failed
  mismatch: entry 26640 D' -639610, shadow 440686
7 passed, 0 failed
```

## Findings

**Held output of the gain stage.** `gain` and `fast` change with the entry
at the stage input, but `held` is set 1 to 5 entries after the first entry
with up = 0 reaches the input, and cleared 1 to 5 entries late after the
return (28 entries in the loss scenario, both variants). This fits a flag
that follows the entries at the output, 4 cycles after the input. The core takes all three with the pacer entry for
the readout, so the snapshot's held flag (`READOUT_FLAGS` bit 4) can differ
from the model when a block's last real symbol lies within a few entries of
a loss or a return. The proposed fix is to drive `held` from the same stage
as `gain`, so that it is set by the entry with up = 0 itself.

**Fast and held in the snapshot.** The model gives the readout the loop's
fast and held state after the block's last real symbol, and the core the
state before it. They differ when that symbol ends the last fast block (fast
turns off after it) or is a real symbol with up = 0 (held turns on with it).
The specification says "at the same symbol", which leaves both readings
open. It should state which one, and the model or the core should follow it.
No bench runs the two together, so this was found by reading, not by a
mismatch.

**Fetch ahead into `SNAPSHOT_BLOCK`.** The Host port and capture document
(section Requests) says that a read fetches the next word while the host
shifts out the current one and that reads have no side effects. A read of
`SNAPSHOT_BLOCK` does have one, so a burst that ends at word 7 (0x19C) also
fetches word 8 and latches a newer snapshot, which the host never sees
counted. A later read of words 9 to 15 then returns a block other than the
one whose count the host last read. The readout bench shows that a strobe
sequence of words 6, 7 and 8 moves the latch in exactly this way, which is
what the interface document's rule gives. The fetch depth of the register
file was not simulated here. The proposed fix is to state in the interface
document (section Link quality readout) that a burst ending at 0x198 or
0x19C latches a new snapshot and that the host should read 0x1A0 to 0x1BC
in one burst starting at 0x1A0, or to stop the register file fetching ahead
into 0x1A0.

**16QAM chirp cases at revision 1.3.** Chirp cases 1, 2 and 3 of the slip
path bench failed in 16QAM at revision 1.3, because no decision fell at 1, 2
or 3 entries remaining. They passed at revision 1.2 with the same falls, so
the release 1.3 drift term rules had moved the decisions. A sweep of the
fall from 0.0003935 to 0.0003965 per entry at revision 1.3 gave case 1 from
0.0003943 to 0.0003944, case 2 from 0.00039445 to 0.0003947 and case 3 from
0.00039475 to 0.000395. The bench now takes 0.00039435, 0.0003946 and
0.0003949 at revision 1.3, and all 25 scenarios pass in 16QAM (22 of 25
before).

**Full pipeline mode of the slip path bench.** With the mode's
`FULL_PIPELINE` define the bench drives `carrier_pipeline` with pacer
entries. At revision 1.3 it failed 20 of 25 scenarios in QPSK, the first
mismatch at entry 33 with theta off by one, because the model scales every
entry by the gain stage and the bench fed the pipeline raw entries. The
bench now places `level_control` in front of the pipeline as the core does,
frozen at its start code of 0 dB below revision 1.3, where the stage is
exact. The mode then passes 25 of 25 scenarios in both variants
(`sim/unit/pipeline/run.sh qpsk pipeline` and `16qam pipeline`), which also
runs the gain stage with its loop in a closed pipeline against the model.

## Not checked

- The gain stage, the readout and the register block were not run together
  in the core, so the wiring of `demod_core` is left to the top-level tests.
- The demapper's error square was not checked against its formula. The
  readout bench drives error squares of 0 to 27,848 directly.
- Whether a register reset alone changes the snapshot words was not checked,
  because the interface document does not say.
- The snapshot appears about 2 cycles after the demapper's last entry of a
  block (80 cycles after the pacer in the bench). No limit is specified, so
  this was measured, not judged.
- The blind zone extended by 2N, with both parts of an undecided slip
  refused, was not run.
- The bench's full pipeline mode, which `make test` does not run, was run
  once per variant and not timed against the limit of a minute.
- Only seed 1 was run.

## Fast-mode step wrap

In fast mode the specification (section Level control, Loop) clamps the
step of every error e of 5 or more to +25. The gain stage at commit 0971565
held the rounded step, 6e in fast mode, in 11 bits, so blocks with e = 342
to 345, 683 to 686 and 1,024 to 1,027 stepped 0 to 22. Commit 2fe8cdd keeps
the step at 16 bits. Three scenarios were added to the level bench for it.

| Scenario | Stimulus | Blocks per variant | Entries |
|---|---|---|---|
| fast-mode step wrap | Every block sum whose fast-mode e is 342 to 345, 683 to 686 or 1,024. Each is one fast block after a core reset with `GAIN_START` 0 (code 0, output equal to input), then a block of zeros and one entry whose gain shows the step. | 265 (64 for each of e = 342 to 345, 2 for each of 683 to 686, 1 for 1,024) | 17,225 |
| level sweep, fast mode | One block for each of the 960 levels L that a fast block can give, in the same way | 960, e from -128 to 1,152 (QPSK) and -112 to 1,168 (16QAM) | 62,400 |
| level sweep, normal mode | Manual gain 0 through the 128 fast blocks. Then each of the 1,088 levels of a normal block, with manual clear at the measured block's last symbol and set again for the two blocks of zeros after it, so every measured block meets code 0. | 1,088, e from -128 to 1,280 (QPSK) and -112 to 1,296 (16QAM) | 421,888 |

The bench splits a block sum S into 64 or 256 values of at most 128 by
greedy integer square roots, with random signs and 128 driven as -128. It
computes L(S) from the symbols it drove, fails if the model's e differs, and
fails unless each measured block starts at p = 0 in the wanted mode and
every entry of it meets code 0. Each sweep fails unless it drove every level
that a sum from 0 to 64 or 256 times 128^2 gives. The wrap scenario fails
unless each of e = 342 to 345, 683 to 686 and 1,024 was driven. No block sum
gives e = 1,025 to 1,027, because those need L = 125 to 127 (QPSK) or 141
to 143 (16QAM). With the highest set bit of S at bit 1 the level is 64 or
96, and at bit 2 it is 128, 144, 160 or 176. The scenario prints these three
errors and drives nothing for them.

| Level bench, seed 1 | rtl/core of 0971565, QPSK | 0971565, 16QAM | rtl/core of 2fe8cdd, QPSK | 2fe8cdd, 16QAM |
|---|---|---|---|---|
| fast-mode step wrap | FAIL, 265 of 265 blocks with a wrong step | FAIL, 265 of 265 | pass | pass |
| level sweep, fast mode | FAIL, 9 of 960 levels with a wrong step | FAIL, 9 of 960 | pass | pass |
| level sweep, normal mode | pass | pass | pass | pass |
| The seven earlier scenarios | pass | pass | pass | pass |
| Bench | 8 of 10 | 8 of 10 | 10 of 10 | 10 of 10 |

The normal-mode sweep passes on both cores, because rsym(12e, 5) is at most
486 there and fits 11 bits. The nine wrong steps of the fast sweep are those
of the wrap scenario: 4, 10, 16 and 22 at e = 342 to 345, 2, 8, 14 and 20 at
683 to 686, and 0 at 1,024, where 25 was expected. Lines from the QPSK run
on the core of 0971565:

```
scenario fast-mode step wrap: drive rate 90%, GAIN_START 0
  mismatch: entry 105434 at the input with gain 4 fast 1 held 0, expected 25 1 0 (fast block e = 342, S = 6784)
  e = 342: L = 810, 64 block sums from 6784, 0 not built, 64 entries with a wrong gain
  e = 686: L = 466, 2 block sums from 164, 0 not built, 2 entries with a wrong gain
  e = 1024: L = 128, 1 block sums from 4, 0 not built, 1 entries with a wrong gain
  e = 1025: no block sum gives L = 127
  FAIL (265 mismatches, 0 entries with wrong output, 265 with wrong gain, fast or held, 265 of them in fast mode)
scenario level sweep, fast mode: drive rate 100%, GAIN_START 0
  mismatch: entry 122854 at the input with gain 0 fast 1 held 0, expected 25 1 0 (fast block e = 1024, S = 4)
  mismatch: entry 132279 at the input with gain 2 fast 1 held 0, expected 25 1 0 (fast block e = 683, S = 170)
  mismatch: entry 154379 at the input with gain 10 fast 1 held 0, expected 25 1 0 (fast block e = 343, S = 6720)
  960 of 960 levels, e from -128 to 1152
  FAIL (9 mismatches, 0 entries with wrong output, 9 with wrong gain, fast or held, 9 of them in fast mode)
8 passed, 2 failed
```

The 16QAM run gives the same steps at S = 7,808 (e = 342), 196 (e = 686)
and 5 (e = 1,024). On the core of 2fe8cdd both variants end with
`10 passed, 0 failed` and `0 entries with a wrong gain` at every e.

The bench takes 24.5 s (QPSK) and 25.2 s (16QAM) with its build, of which
the simulation is 0.65 s and 0.70 s. The new scenarios add about 0.6 s of
simulation to each variant.

The fault runner has an eighth fault, level-step-wrap. It puts back the
11-bit register, its two casts and the 11-bit compare, which gives the
level_control.sv of 0971565 apart from one comment line. The runner now also
stops a fault whose sed expressions do not each change the file, and builds
the model library in `MODEL_BUILD` when that is set.

| Runner | Benches | Faults caught | Time |
|---|---|---|---|
| QPSK | level | 3 of 3, level-step-wrap 0 / 265 mismatches | 67 s |
| 16QAM | level | 3 of 3, level-step-wrap 0 / 265 mismatches | 65 s |
| QPSK | level, readout, pipeline | 8 of 8, the seven earlier faults with the mismatch counts of the table above | 108 s |

The two level-only runs ran at the same time, three jobs each, and the
whole run alone on three jobs. A copy of the runner with a fault whose
second expression matches nothing stopped with `the planted line was not
found` and failed.

Not run or not checked:

- e = 1,025 to 1,027, which no block gives.
- The sweeps drive one sum for each level (the lowest that the split
  builds), and all at code 0, so the multiply at other codes is left to the
  earlier scenarios.
- The same wrap driven from the pins (a carrier 3 to 6 dB below nominal with
  `GAIN_START` -3,072) was not run, since it needs the top-level testbench.
- Only seed 1.
