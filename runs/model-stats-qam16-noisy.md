# 16QAM statistics at qam16-noisy

These runs added the operating point `qam16-noisy` to the model and measured
release 1.0 there. At this point release 1.0 misses the false-slip bar of at
most one false slip per 10^8 symbols. Feeding the detector the channel phase
instead of the estimate removes almost none of its false slips, so the
detector threshold, not the estimator, sets the limit.

## Inputs

| Input | Value |
|---|---|
| Point 3, `qam16-noisy` | Es/N0 14.0 dB, linewidth x T 8.0e-6, offset 5.0e-6 cycles/symbol, LLR_SCALE 80 |
| Model sizes | as in the 16QAM record (L = 64, B = 16, W = 2,048, N = 1,024, D = 4,096, G = 16, restart run 64) |
| Model | release 1.0, commit 3008ad6 with this point added |
| Channel, injected slips | as in the 16QAM record |

The linewidth is the first one of the phase-noise margin table in the
operating points document at which release 1.0 gave more than one false slip
in 10^8 symbols (16). The other figures are those of `qam16-low`.

Commands, run with the model's command-line tool on six threads:

```
demod_model ber --variant qam16 --point 3 --symbols 10000000 --chunks 10 --threads 6
demod_model stats --variant qam16 --point 3 --mode inject --slips 10000 --chunks 50 --threads 6 --seed 1
demod_model stats --variant qam16 --point 3 --mode false --symbols 1000000000 --chunks 60 --threads 6 --seed 1
```



## Release 1.0

| Figure | Value | Run time |
|---|---|---|
| BER, ideal-phase BER, mutual information | 1.84e-2, 1.57e-2, 0.9294 bit | 3.5 s |
| Same, AWGN only | 1.80e-2, 1.57e-2, 0.9308 bit | |
| Injected slips localized and corrected | 10,000 of 10,000 (100.00%), k0 - k0_true -12 to +12, mean +0.27 | 20 s |
| Decisions in 10^9 symbols | 85, one of them at the single natural slip | 153 s |
| False slips | 84 in 9.999x10^8 exposed symbols, 95% bound 1.01x10^-7 | |

```
operating point: BER 1.8350e-02, ideal-phase BER 1.5735e-02, mutual information 0.9294 bit
RESULT inject variant=qam16 point=3 slips=10000 localized=10000 (100.0000%) corrected=10000 (100.0000%)
RESULT false variant=qam16 point=3 symbols=1000000000 exposed=999875320 decisions=85 natural=1 false=84 bound95=1.01e-07 overflow=0
  natural slip at 8049119 step -1: 1 decisions, k0 - k 0, corrected (seed 1531032)
```

The false-slip rate is 8.4 per 10^8 symbols, against the 16 per 10^8 of the
margin table's shorter run.

