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
