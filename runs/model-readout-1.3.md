# Link quality readout (model revision 1.3)

Release 1.3 adds a per-carrier readout of the input level, the clipped
inputs, the error power of the derotated symbols and the residual carrier
offset, over statistics blocks of 65,536 real symbols (specification,
section Link quality). These runs fix the calibration of the error-vector
estimate and check targets 3 and 4 of the release: the calibrated estimate
within 0.5 dB of the channel's Es/N0 from the noisiest point to 25 dB, and
the averaged offset readout within 200 Hz rms at -10, 0 and +10 kHz at both
noisiest points. A fade checks the offset flag.

Every figure below comes from one script, which builds the model from
clean, runs the `readout` command of the model and fails on a missing
result or a missed target:

```
python3 flow/readout_runs.py --build build/readout13-model --jobs 4 --out build/readout-tables.md
```

The figures were first taken on the readout branch, with the revision 1.2
detector and no gain stage (model of commit 8d3f8c9, `readout runs: 0
failures`). They were all run again after the merge, at model revision 1.3
(the default) of the integration at commit d383cf0, in about 3 minutes on
four cores. That run printed `readout runs: 2 failures`, both the fade
check below, and the tables here are its own. One case by hand:

```
build/model/demod_model readout --variant qam16 --point 3 --offset 1.25e-4 --blocks 60 \
    --fade-at 30 --fade-length 4000000
```

## Calibration

The first table was made at the noisiest point's own linewidth. It met the
target along that sweep, but taken to the other 16QAM points at 25 dB it
read 0.63 to 0.83 dB high, because the phase noise of `qam16-noisy` (8e-6)
adds error that a lower linewidth does not have. A table from `qam16-high`
(2e-7) missed the other way. The tables are therefore taken at
`qpsk-short` and `qam16-low`, and the target was judged on
the mean of 4 blocks (3.3 ms), which the register guide tells you to take,
because single 16QAM blocks read 0.53 to 0.58 dB low at 24.5 to 25 dB
before the merge. Both are given here.

After the merge the gain stage sits ahead of the demapper, and the loop
holds the signal below nominal by the noise that its power measure counts
(0.68 dB at 7 dB in QPSK, 0.13 to 0.15 dB at 14 dB in 16QAM). The raw
estimates moved with it, and 16QAM spreads more from block to block at
high Es/N0.

| Variant, sweep linewidth | Worst 4-block mean error | Worst single block | Target (0.5 dB) |
|---|---:|---:|---|
| QPSK, qpsk-short (table) | 0.03 dB | 0.09 dB | met |
| QPSK, qpsk-long (7 to 25 dB) | 0.06 dB at 25 dB | 0.11 dB at 25 dB | met |
| 16QAM, qam16-low (table) | 0.44 dB at 25 dB | 0.97 dB low at 25 dB | met on 4-block means, single blocks missed from 22 dB |
| 16QAM, qam16-noisy (14 to 25 dB) | 0.46 dB at 25 dB | 0.64 dB low at 25 dB | met on 4-block means, single blocks missed from 24.5 dB |

Before the merge the same sweeps gave 0.21 and 0.44 dB on 4-block means
and 0.58 dB on single blocks in 16QAM. A single 16QAM block now reads 0.50
to 0.64 dB low at 24 to 25 dB at the linewidth of `qam16-noisy`, and 0.51
to 0.97 dB low at 22 to 25 dB at that of `qam16-low`. The likely cause is
the level loop's own wander (0.09 to 0.12 dB rms about its final gain, in
the level record), which scales the constellation and adds error power
that is comparable to the noise at 25 dB. This was not traced, for example
with the loop frozen.

Raw estimates of the tables (seed 1, 64 blocks per row) after the merge,
with the figures before it:

| Channel Es/N0 (dB) | 7 | 10 | 14 | 17 | 20 | 22 | 25 |
|---|---:|---:|---:|---:|---:|---:|---:|
| QPSK raw (dB) | 7.90 | 10.34 | 14.11 | 17.07 | 19.99 | 21.93 | 24.84 |
| QPSK raw before the merge | 7.42 | 10.09 | 14.02 | 17.02 | 20.01 | 22.00 | 24.96 |
| 16QAM raw (dB) | | | 14.52 | 17.10 | 19.91 | 21.74 | 24.29 |
| 16QAM raw before the merge | | | 14.52 | 17.17 | 20.04 | 21.93 | 24.64 |

The register guide in the interface document now gives the raw estimates
of the merged model for every dB.

Applied at the other operating points (seed 2, 16 blocks), the 4-block
error is within 0.07 dB at each point's own Es/N0. At 25 dB it is 0.03 dB
(QPSK), 0.44 dB (`qam16-low`), 0.50 dB (`qam16-medium`, on the limit) and
0.11 dB (`qam16-high`), and the single blocks read up to 1.01 dB low
(`qam16-medium`).

```
qpsk: worst error of a 4-block mean 0.03 dB at the linewidth of qpsk-short and 0.01 dB at qpsk-long itself, against 0.5 dB, met. Worst single block 0.11 dB.
qam16: worst error of a 4-block mean 0.44 dB at the linewidth of qam16-low and 0.05 dB at qam16-noisy itself, against 0.5 dB, met. Worst single block 0.97 dB.
| qam16-medium | 5e-07 | 25.0 | -1.01 | -0.50 |
```

The script's line "at qpsk-long itself" and "at qam16-noisy itself"
checks only the noisiest point's own Es/N0. The sweep columns give the
errors up to 25 dB, quoted in the table above.

## Offset readout

The readout averages 16 samples of the drift term, one per block. Over
1,000 blocks per run (984 unflagged snapshots, which overlap 15 of 16
samples with their neighbours):

| Point | Seed | -10 kHz | 0 | +10 kHz |
|---|---:|---:|---:|---:|
| qpsk-long | 1 | 33.4 Hz | 33.4 Hz | 33.4 Hz |
| qpsk-long | 2 | 29.3 Hz | 29.3 Hz | 29.3 Hz |
| qam16-noisy | 1 | 90.5 Hz | 90.3 Hz | 90.4 Hz |
| qam16-noisy | 2 | 80.9 Hz | 80.9 Hz | 81.0 Hz |

Target 4 is met with a factor of two at `qam16-noisy`. Before the merge
the 16QAM figures were 90.2 and 81.0 Hz at every offset. The error is
nearly the same at every offset of one seed, because the channel draws the
same noise and phase noise for each offset and the detector removes a
constant offset. The runs therefore show two independent samples per
point, not six.

## Flag across a fade

A fade of 4,000,000 entries (50 ms) after block 30, at +10 kHz, with a
random carrier phase at the return. The first model flagged only a sample
whose drift term was held at the block's last symbol, so the block after
the return was not flagged although its average still held 15 samples from
before the fade. The flags were then set when the drift term was held or
not valid at any entry of the block (commit f6296c4), and with the
revision 1.2 detector both noisiest points gave the sequence below, which
the merged model still gives with `--revision 1.2`.

| Block | READOUT_FLAGS | Meaning |
|---:|---|---|
| 30 | 0x000 | before the fade |
| 31 | 0x105 | held during the block, 1 of 16 samples flagged |
| 32 to 46 | 0x101 | the flagged sample still in the average |
| 47 | 0x000 | clean again |

This check fails after the merge, at both noisiest points. From block 31
to the last block (60) the flags read 0x105, 0x205 and so on up to 0x1005,
so bit 2 (drift term held) never clears after the return and the offset
stays flagged:

```
FAIL qpsk fade: offset still flagged 30 blocks after the return
FAIL qam16 fade: offset still flagged 30 blocks after the return
  block 47: LEVEL 150 CLIPPED 4192 ERROR_SUM 86705198 OFFSET 8592969 FLAGS 0x1005, estimate 7.92 dB, offset +10003.5 Hz (flagged)
```

The cause is in the model. The readout clears its held state when the
detector reports a newly applied drift term (`drift_applied()`), and the
detector sets that only on its revision 1.2 path. At revision 1.3 a new
term is taken through the path that drops or holds it while a candidate is
armed, which never sets it, so after the first carrier loss the offset is
flagged until the next core reset. The offset value itself stays right
(within 150 Hz of +10 kHz across the fade). The model was not changed in
this work. The detector's RTL at revision 1.3 was not checked for the same
gap.

The model of commit b5bca01 marks the term on the revision 1.3 path too,
and the check then passes at both noisiest points with the sequence of the
table above (section Check on the model of commit b5bca01).

## Level and clipping

The clipped count against a level error at the pins, mean per block (seed
3, 8 blocks), from the same script:

| Point | Es/N0 | -3 dB | -2 dB | -1 dB | 0 dB | +1 dB | +2 dB | +3 dB |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| qpsk-long | 7 | 28 | 240 | 1,245 | 4,044 | 9,658 | 18,028 | 28,442 |
| qpsk-long | 25 | 0 | 0 | 0 | 0 | 0 | 19 | 9,904 |
| qam16-noisy | 14 | 6 | 252 | 2,354 | 7,362 | 14,532 | 24,318 | 35,308 |
| qam16-noisy | 25 | 0 | 0 | 151 | 7,470 | 12,183 | 20,344 | 37,217 |

The merged model gives the same counts as before the merge, because they are taken
at the pins, ahead of the gain stage. 16QAM clips at nominal level even at 25 dB, because a corner point (96, 96)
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

## Check on the model of commit b5bca01

Two changes to the model since commit d383cf0 reach the readout. The
detector marks a drift term taken on its revision 1.3 path as applied, and
the pipeline hands the readout the fast and held state of the level loop
that each entry met, read before the gain stage takes the entry. The
script was run again on the model of commit b5bca01 with the arguments
above but three jobs, and once more on the model and script of commit
d383cf0, unpacked into the build folder, to show which change moves what.

```
python3 flow/readout_runs.py --build build/readout13-model --jobs 3 --out build/readout-tables.md
git archive d383cf0 model flow | tar -x -C build/old-d383cf0
python3 build/old-d383cf0/flow/readout_runs.py --build build/readout13-old-model --jobs 3 --out build/readout-tables-old.md
```

The run at b5bca01 printed `readout runs: 0 failures` after 2 min 27 s on
three cores, and the run at d383cf0 printed `readout runs: 2 failures`
after 2 min 29 s, both the fade check, as this record states. The two
tables differ only in the fade section. Every other line (raw estimates,
calibrated errors at every Es/N0, the other operating points, clipped
counts and offset rms errors) is identical between the two runs and equal
to the figures of this record.

| Figure | Record, commit d383cf0 | Commit b5bca01 |
|---|---|---|
| Fade check, both noisiest points | failed | passed |
| READOUT_FLAGS, block 30 / 31 | 0x000 / 0x105 | 0x000 / 0x105 |
| READOUT_FLAGS, blocks 32 to 46 | 0x205 rising to 0x1005 | 0x101 |
| READOUT_FLAGS, blocks 47 to 60 | 0x1005 | 0x000 |
| Offset readout in blocks 28 to 50 | within 150 Hz of +10 kHz | identical values |
| Worst 4-block mean error, QPSK / 16QAM | 0.03 / 0.44 dB | identical |
| Worst single block, QPSK / 16QAM | 0.11 / 0.97 dB | identical |
| Raw estimates of both tables | as listed in Calibration | identical |
| Offset rms error, 12 runs | 29.3 to 90.5 Hz | identical |
| Clipped counts, 28 cells | as listed in Level and clipping | identical |

```
qpsk-long at +10 kHz, a 50 ms fade after block 30: drift term held in blocks 31 to 31, offset flagged in blocks 31 to 46
qam16-noisy at +10 kHz, a 50 ms fade after block 30: drift term held in blocks 31 to 31, offset flagged in blocks 31 to 46
readout runs: 0 failures
```

The fade now gives at revision 1.3 the sequence that revision 1.2 gave,
so the flag clears 16 blocks after the return. Bits 3 and 4 of
READOUT_FLAGS (loop in fast mode, loop held) are clear in every block that
the script prints in both models. These runs therefore do not exercise the
second change, which matters only when a block ends on an entry at which
the loop leaves fast mode or a hold. The RTL against the model and the
top-level tests were not run again for this check.

## What failed or went unchecked

- The offset flag across a fade failed at revision 1.3. After any
  carrier loss the offset stayed flagged until a core reset, because the
  detector's revision 1.3 path never reported a newly applied drift term.
  The model now marks every applied term, and the fade run of this record
  passes on the model of commit b5bca01, with the flag cleared 16 blocks
  after the return at both noisiest points.
- A single 16QAM block misses 0.5 dB above 24 dB at the linewidth of
  `qam16-noisy` (0.64 dB low at 25 dB) and above 22 dB at that of
  `qam16-low` (0.97 dB low), so the guide's mean of 4 blocks is needed.
  The 4-block mean at `qam16-medium` and 25 dB sits on the limit (0.50 dB).
- The tables are made at nominal level. The effect of a level error on the
  error power, with the loop at another gain, is not measured.
- The offset runs hold only the operating points' offsets and no offset
  step. A change of the offset is seen after the drift term's own history
  (64 blocks of N) plus the 16-block average.
- The RTL was checked against the readout before the merge only (section
  RTL against the model).
