# Link quality readout (model revision 1.3)

Release 1.3 adds a per-carrier readout of the input level, the clipped
inputs, the error power of the derotated symbols and the residual carrier
offset, over statistics blocks of 65,536 real symbols (specification,
section Link quality). These runs fix the calibration of the error-vector
estimate and check targets 3 and 4 of the release: the calibrated estimate
within 0.5 dB of the channel's Es/N0 from the noisiest point to 25 dB, and
the averaged offset readout within 200 Hz rms at -10, 0 and +10 kHz at both
noisiest points. A fade checks the offset flag. The gain stage is not in
this model yet, so the level reads 0 and the level flags stay clear.

Every figure below comes from one script, which builds the model from
clean, runs the `readout` command of the model and fails on a missing
result or a missed target:

```
python3 flow/readout_runs.py --build build/readout-model --jobs 3 --out readout-tables.md
```

It printed `readout runs: 0 failures` in about 3 minutes on three cores
(model of commit 8d3f8c9 with the script of this commit). One case by hand:

```
build/model/demod_model readout --variant qam16 --point 3 --offset 1.25e-4 --blocks 60 \
    --fade-at 30 --fade-length 4000000
```

## Calibration

The first table was made at the noisiest point's own linewidth. It met the
target along that sweep (worst single block 0.09 dB in QPSK and 0.24 dB in
16QAM), but taken to the other 16QAM points at 25 dB it read 0.63 to 0.83 dB
high, because the phase noise of `qam16-noisy` (8e-6) adds error that a
lower linewidth does not have. A table from `qam16-high` (2e-7) missed the
other way, with single blocks 0.53 to 0.60 dB low at 24.5 and 25 dB at the
linewidths of `qam16-low` and `qam16-noisy`. Single blocks of 16QAM also
move by up to 0.8 dB from block to block at 25 dB (24.07 to 24.88 dB raw over
16 blocks of `qam16-low`), where the phase noise and the corner points that
clip at the pins (7,470 clipped components per block at nominal level)
change the error. The final tables are taken at `qpsk-short` and
`qam16-low`, and the target is judged on the mean of 4 blocks (3.3 ms),
which the register guide tells you to take. Single blocks are reported
beside it.

| Variant | Table point | Worst 4-block mean error, table linewidth | Same, noisiest point's linewidth | Worst single block | Target |
|---|---|---:|---:|---:|---|
| QPSK | qpsk-short | 0.02 dB | 0.01 dB (0.04 dB at 25 dB) | 0.09 dB | met |
| 16QAM | qam16-low | 0.21 dB | 0.44 dB at 25 dB | 0.58 dB (qam16-noisy at 25 dB) | met on 4-block means, single blocks missed above 24 dB |

Raw estimates of the tables (seed 1, 64 blocks per row), which the register
guide in the interface document repeats:

| Channel Es/N0 (dB) | 7 | 10 | 14 | 17 | 20 | 22 | 25 |
|---|---:|---:|---:|---:|---:|---:|---:|
| QPSK raw (dB) | 7.42 | 10.09 | 14.02 | 17.02 | 20.01 | 22.00 | 24.96 |
| 16QAM raw (dB) | | | 14.52 | 17.17 | 20.04 | 21.93 | 24.64 |

At every operating point's own Es/N0 the 4-block error was within 0.03 dB,
and at 25 dB within 0.21 dB in 16QAM.

## Offset readout

The readout averages 16 samples of the drift term, one per block. Over
1,000 blocks per run (984 unflagged snapshots, which overlap 15 of 16
samples with their neighbours):

| Point | Seed | -10 kHz | 0 | +10 kHz |
|---|---:|---:|---:|---:|
| qpsk-long | 1 | 33.4 Hz | 33.4 Hz | 33.4 Hz |
| qpsk-long | 2 | 29.3 Hz | 29.3 Hz | 29.3 Hz |
| qam16-noisy | 1 | 90.2 Hz | 90.2 Hz | 90.2 Hz |
| qam16-noisy | 2 | 81.0 Hz | 81.0 Hz | 81.0 Hz |

Target 4 is met with a factor of two at `qam16-noisy`. The error is the same
at every offset of one seed, because the channel draws the same noise and
phase noise for each offset and the detector removes a constant offset
exactly. The runs therefore show two independent samples per point, not
six.

## Flag across a fade

A fade of 4,000,000 entries (50 ms) after block 30, at +10 kHz, with a
random carrier phase at the return. The first model flagged only a sample
whose drift term was held at the block's last symbol. The detector measures
the drift term again within 12 blocks of N entries after the return, well
inside the next statistics block, so that block was not flagged although
its average still held 15 samples from before the fade. The flags are now
set when the drift term was held or not valid at any entry of the block
(commit f6296c4). Both noisiest points then give:

| Block | READOUT_FLAGS | Meaning |
|---:|---|---|
| 30 | 0x000 | before the fade |
| 31 | 0x105 | held during the block, 1 of 16 samples flagged |
| 32 to 46 | 0x101 | the flagged sample still in the average |
| 47 | 0x000 | clean again |

The readout before and after the fade stays within 150 Hz of +10 kHz,
because the offset did not change across it.

## Level and clipping

The clipped count against a level error at the pins, mean per block (seed
3, 8 blocks), from the same script:

| Point | Es/N0 | -3 dB | -2 dB | -1 dB | 0 dB | +1 dB | +2 dB | +3 dB |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| qpsk-long | 7 | 28 | 240 | 1,245 | 4,044 | 9,658 | 18,028 | 28,442 |
| qpsk-long | 25 | 0 | 0 | 0 | 0 | 0 | 19 | 9,904 |
| qam16-noisy | 14 | 6 | 252 | 2,354 | 7,362 | 14,532 | 24,318 | 35,308 |
| qam16-noisy | 25 | 0 | 0 | 151 | 7,470 | 12,183 | 20,344 | 37,217 |

16QAM clips at nominal level even at 25 dB, because a corner point (96, 96)
turned by the carrier phase reaches 136 on one component.

## RTL against the model

The RTL of both variants matched the model on every snapshot word and every
error square in a bench that drives `carrier_pipeline`, `link_quality` and
`carrier_registers` with channel symbols, erasure bursts, a declared fade
and a core reset in mid-block, 20 blocks and 1,470,753 checks per variant,
with reads of the window. Two planted faults (a QPSK level of 63 in the
error, and a held flag that stays set past its block) made it fail. That
bench was a scratch file and is not in the repository. The top-level tests
(`make sim`) pass with the readout in place, 41,382,036 checks, but none of
them reads the window yet.

## What failed or went unchecked

- A single 16QAM block above 24 dB misses 0.5 dB (0.58 dB low at 25 dB),
  so the guide asks for a mean of 4 blocks.
- The tables are made at nominal level with no gain stage. The effect of
  a gain code on the error power is not measured.
- At the linewidth of `qam16-noisy` above 20 dB, which is no operating
  point, the 4-block error grows to 0.44 dB at 25 dB.
- The offset runs hold only the operating points' offsets and no offset
  step. A change of the offset is seen after the drift term's own history
  (64 blocks of N) plus the 16-block average.
- Everything here is at model revision 1.2 of the detector. The final
  figures must be run again once the detector's and the level control's
  changes are merged.
