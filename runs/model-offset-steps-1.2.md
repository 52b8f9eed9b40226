# Steps of the residual offset (release 1.2 model)

The release 1.2 detector subtracts a drift term measured over the last 64
final block sums, so a change of the residual offset reaches the detector
at once and the drift term only over the next 68 blocks (1.7 ms in QPSK,
0.9 ms in 16QAM). Until then the detector sees the change as release 1.1
saw a constant offset. The same holds after a fade, because the drift term
of the last history before the loss is held over it.

These runs step the offset of the channel up and back every 262,144
symbols (3.3 ms), far more often than a front end would retune, and count
false slips in 10^8 symbols at the noisiest point of each variant. The
offset between steps is the point's 400 Hz (5e-6 cycles per symbol), and
1 kHz is 1.25e-5 cycles per symbol.

```
make -C model
build/model/demod_model stats --variant qpsk --point 0 --mode false --symbols 100000000 \
    --threads 3 --offset-step STEP --offset-step-period 262144
build/model/demod_model stats --variant qam16 --point 3 --mode false --symbols 100000000 \
    --threads 3 --offset-step STEP --offset-step-period 262144
```

Seed 1, model revision 1.2 (the default), 60 chunks.

| Step | qpsk-long false slips | qam16-noisy false slips |
|---|---:|---:|
| 1 kHz (1.25e-5) | 0 | 0 |
| 2 kHz (2.5e-5) | 0 | 0 |
| 2.5 kHz (3.125e-5) | 0 (1 natural slip, localized and corrected) | not run |
| 3 kHz (3.75e-5) | 7 (and 1 natural slip) | 0 |
| 4 kHz (5e-5) | 322 | 0 |
| 5 kHz (6.25e-5) | not run | 6 |
| 6 kHz (7.5e-5) | not run | 22 |
| 8 kHz (1e-4) | not run | 238 |

A step of 2.5 kHz in QPSK and 4 kHz in 16QAM meets the false-slip bar, and
3 kHz and 5 kHz miss it. With release 1.2, 4 kHz steps at qpsk-long give 45
false slips in 2x10^7 symbols against 435 with release 1.1
(`--revision 1.1`, same step and period), because the drift term removes
the step after 1.7 ms.

Injected slips were not run with steps. The interface document's input
requirements take these steps as the limit on a change of the residual
offset within 1.7 ms (QPSK) or 0.9 ms (16QAM), and across a fade.
