# GAIN_START at the 16QAM level edges (model revision 1.3)

At the 16QAM lower level edge (-8 dB) the level loop acquires from
`GAIN_START` = 0 dB after every core reset. While the gain still slews, the
estimator slips after about two resets in three, near entry 1,800 to 2,100,
inside the blind zone, so no decision corrects the slip. The level
statistics of release 1.3 (section Clear sky) give a clear-sky BER of
1.07e-4 for it, and 40 uncorrected natural slips in the false-slip run at
qam16-noisy. These runs ask whether a start near the level, as the host
would take it from the `LEVEL` readout, removes those slips, and what a
start that is 2 dB wrong does.

## Option and runs

`demod_model` takes `--gain-start DB` from commit c324112. The value is
rounded to the register's code of 1/256 dB (`round(DB * 256)`, +8 dB is
2,048) and set as the `GAIN_START` of every pipeline that the command
builds, so it acts at every reset of `ber`, `stats`, `level`, `readout` and
`run`. A value that the signed 16-bit field cannot hold is refused, and a
code beyond +-3,072 is clamped by the loop as the specification says
(section Gain code and gain word), which the run header shows. Before
revision 1.3 the option is refused, because there is no loop.

```
$ demod_model ber --variant qam16 --point 3 --symbols 1000 --gain-start 128
demod_model: --gain-start 128 dB lies outside the GAIN_START register (-128 to +127.996 dB, codes -32768 to 32767)
(exit 2)
```

Without the option the output is unchanged. A `ber` run (2x10^6 symbols)
and a false-slip run (2x10^7 symbols) at qam16-noisy and -8 dB gave
byte-identical logs from commit 36a3f7c and from commit c324112, with and
without `--gain-start 0`. The unit tests pass (`46 passed, 0 failed`), and
the new test of a pipeline configured with a start code was seen to fail
with the code not passed to the loop.

Every run below comes from the group `start` of the level script at commit
bb1e1e9, which builds the model from clean. It ran 44 runs in 13.5 minutes
on five threads, with model revision 1.3 and seed 1, and the same arguments
as the recorded level runs:

```
LEVEL_GROUPS=start model/stats/level_runs.sh build/start 5
demod_model ber --variant qam16 --point 3 --es-n0 E --symbols 20000000 --chunks 4 --seed 1 --gain-db L --gain-start S
demod_model stats --variant qam16 --point 3 --es-n0 E --mode false --symbols 100000000 --chunks 10 --seed 1 --gain-db L --gain-start S
demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 50 --seed 1 --gain-db L --offset 0 --gain-start S
demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --seed 1 --gain-db L --offset 0 --gain-start S
demod_model level --variant qam16 --point 3 --symbols 4000000 --gain-db -8 --tolerance 64 --gain-start S
```

The 10^9 false-slip runs took 91 to 101 s each, so none was shortened.

## Lower edge

| -8 dB, seed 1 | Start 0 dB, record | Start 0 dB | Start +6 dB | Start +8 dB | Start +10 dB |
|---|---|---|---|---|---|
| BER, clear sky 25 dB | 1.0674e-04 | 1.0674e-04 | 1.4625e-06 | 1.4625e-06 | 1.7250e-06 |
| False in 10^8, clear sky 25 dB | 0 (6 natural) | 0 (6 natural, 0 corrected) | 0 (0 natural, 1 in the first N) | 0 (0 natural) | 0 (0 natural) |
| BER, clear sky 30 dB | 1.0570e-04 | 1.0570e-04 | 1.4625e-06 | 1.4625e-06 | 1.6375e-06 |
| False in 10^8, clear sky 30 dB | 0 (7 natural) | 0 (7 natural, 0 corrected) | 0 (0 natural, 1 in the first N) | 0 (0 natural) | 0 (0 natural) |
| BER, qam16-noisy | 1.7748e-02 | 1.7748e-02 | 1.7645e-02 | 1.7643e-02 | 1.7647e-02 |
| Injected, localized and corrected | 9,890 of 9,901 | 9,890 of 9,901 | 9,893 of 9,906 | 9,893 of 9,906 | 9,893 of 9,906 |
| False in 10^9, qam16-noisy, 0 Hz | 1 (40 natural, 0 corrected) | 1 (40 natural, 0 corrected) | 1 (0 natural, 7 in the first N) | 1 (0 natural) | 1 (0 natural, 2 in the first N) |
| Gain within 0.25 dB after the reset | | 2,688 entries | not run | 32 entries | not run |

Every false-slip bound is 4.74e-09 over 10^9 and 3.00e-08 over 10^8. "In
the first N" counts the slips within N entries after a detector restart,
which the statistics judge apart from the natural slips. Note that the
0 dB start reproduces every recorded figure, including the clear-sky BER
of 1.07e-4.

```
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=1 natural=40 false=1 bound95=4.74e-09 overflow=0   start 0 dB
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=1 natural=0 false=1 bound95=4.74e-09 overflow=0    start +8 dB
  natural slip at 5 step +1 after a restart: 0 decisions (seed 1531065)                                                               start +6 dB
```

With the 0 dB start the 40 natural slips of the 10^9 run fall in 40 of the
60 resets, one each, at entries 1,765 to 2,133. A start of +6, +8 or +10 dB
leaves no natural slip in any of the 60 resets at qam16-noisy or the 10
resets at each clear-sky Es/N0. The clear-sky BER falls by a factor of 73,
and the BER at qam16-noisy by 0.6%. The false decision, injected slips and
the bound equal those at a level of 0 dB (below).

The clear-sky bits still lost come from the 31 judged symbols of each reset
before the start code applies at the 33rd real symbol (specification,
section Reset and registers), which the stage scales at 0 dB. With 32
symbols per reset (`ber ... --symbols 128 --chunks 4`) the BER is 2.3589e-01
at every start, 117 of 496 bits. With 2,048 symbols per reset it is
3.5723e-03 at +6 and +8 dB, again 117 bits, and 4.2135e-03 at +10 dB, 138
bits. These are the whole error counts of the 2x10^7-symbol runs at 25 dB
(117 and 138 bits), so from the 33rd symbol on no bit is lost at +6 or +8 dB, and
at +10 dB the extra 21 bits lie in the first 2,048 symbols while the loop
pulls the clipped outer points back.

A start 2 dB below the level (+6 dB) gives slips in the first 200 entries
of 7 of the 60 resets (entries 5 to 198), a start 2 dB above (+10 dB) in 2
(entries 1 and 154). No decision follows them, because the detector holds
fewer than N entries there. The same happens with the 0 dB start when the
level itself is 2 dB low, so it is the scale the estimator first locks at,
not the start:

| qam16-noisy, 10^9, 0 Hz, start 0 dB | Level 0 dB | Level -2 dB |
|---|---|---|
| False slips, natural (corrected) | 1, 2 (2) | 1, 2 (2) |
| Slips in the first N | 0 | 16 |

The 0 dB level equals the detector record (1 false slip, 2 natural, both
corrected). At the clear-sky points such a slip was seen once in 10 resets
at +6 dB, and it cost no bit (the BER equals that of +8 dB).

A second seed confirms the lower edge, with `--seed 2` and the same
commands by hand on the script's build:

| -8 dB, seed 2 | Start 0 dB | Start +8 dB |
|---|---|---|
| BER, clear sky 25 dB | 1.0953e-04 | 1.5750e-06 |
| False in 10^8, clear sky 25 dB | 0 (5 natural, 0 corrected) | 0 (0 natural) |
| False in 10^9, qam16-noisy, 0 Hz | 0 (45 natural, 0 corrected), bound 3.0e-09 | 0 (0 natural), bound 3.0e-09 |

The edges at -10 and +10 kHz (`--offset -1.25e-4`, `1.25e-4`) were run by
hand on the script's build with the injected and the 10^9 commands above,
at starts of 0 and +8 dB. The 0 dB start gives the recorded figures.

| -8 dB, seed 1 | Start 0 dB | Start +8 dB |
|---|---|---|
| Injected, -10 kHz | 9,889 of 9,901 (38 natural) | 9,891 of 9,904 (0 natural) |
| Injected, +10 kHz | 9,888 of 9,900 (37 natural) | 9,893 of 9,906 (0 natural) |
| False in 10^9, -10 kHz | 0 (50 natural, 1 corrected), bound 3.0e-09 | 0 (1 natural, 1 corrected), bound 3.0e-09 |
| False in 10^9, +10 kHz | 1 (46 natural, 1 corrected), bound 4.7e-09 | 1 (1 natural, 1 corrected), bound 4.7e-09 |

## -6 dB

At -6 dB and clear sky 25 dB the 0 dB start gives 5 natural slips in 10
resets (entries 1,204 to 1,298), none corrected, which the level record
did not measure. A start of +6 dB removes them.

| -6 dB, clear sky 25 dB, seed 1 | Start 0 dB | Start +6 dB |
|---|---|---|
| BER | 7.4225e-05 | 1.4625e-06 |
| False in 10^8 | 0 (5 natural, 0 corrected) | 0 (0 natural) |

## Upper edge

At +0.5 dB the loop starts 0.5 dB from its final gain either way, and a
start of -0.5 dB changes no figure.

| +0.5 dB, seed 1 | Start 0 dB | Start -0.5 dB |
|---|---|---|
| BER, qam16-noisy | 1.8005e-02 | 1.8005e-02 |
| False in 10^8, qam16-noisy, 0 Hz | 0 (0 natural) | 0 (0 natural) |
| False in 10^9, qam16-noisy, 0 Hz | 1 (4 natural, 4 corrected), record | 1 (4 natural, 4 corrected) |
| Injected, localized and corrected | 9,893 of 9,906, record | 9,893 of 9,906 |
| BER, clear sky 25 dB | 0.0000e+00 | 0.0000e+00 |
| False in 10^8, clear sky 25 dB | 0 (0 natural) | 0 (0 natural) |

## Conclusion

A `GAIN_START` within 2 dB of the level removes the acquisition slips at
the 16QAM lower edge: none in 60 resets at qam16-noisy at +6, +8 or +10 dB
(seed 1) and at +8 dB (seed 2), against 40 and 45 with the 0 dB start, none
at clear sky, and at +8 dB none at -10 and +10 kHz, where the 0 dB start
gives 50 and 46. The one natural slip at each offset lies millions of entries after
its reset and is corrected. The clear-sky BER at -8 dB falls from 1.07e-4 to
1.5e-6, which is the 31 symbols before the start code applies, and both
slip bars keep their figures. At the upper edge a start of -0.5 dB does no
harm. A start 2 dB off the level gives a few slips in the first 200
entries after a reset, as a level 2 dB below nominal does with the 0 dB
start.

## What failed or was not run

- The first call of the group failed 32 of its first 40 runs (exit 2,
  `--gain-start 1797996334`), because the group's loop variable `start` is
  also the clock that `run` sets. It was stopped, the loop now uses
  `gain_start`, and the second call gave every figure above with `44 runs,
  0 failed, 0 skipped`.
- The offsets of -10 and +10 kHz were run at starts of 0 and +8 dB only.
  The ramp, the steps and the long simulations (which see the acquisition
  slip as a missed first slip at -6 and -8 dB) were not run with a start
  near the level.
- The settling after the reset was run at 0 and +8 dB only. A second seed
  was run only for the 0 and +8 dB starts at -8 dB.
- The upper edge was run at 0 Hz only, and QPSK not at all.
- The RTL was not simulated at -8 dB with a start near the level. The
  top-level test `level_start` runs starts of -4 to +3 dB (and one clamped
  code) at levels of -3 to +1 dB against the model.
- The slips in the first N entries after a reset were not traced further.
