# Release 1.1 16QAM estimator out of context

One 16QAM `phase_estimator` was synthesized alone with `flow/ooc/run_ooc.sh`
(yosys 0.69, `synth_ecp5 -nowidelut`) and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq
120` on seeds 1 to 4, at release 1.0 (commit 3008ad6) and at the RTL of
commit 0885d85 (interpolation between test phases and the estimate hold).
The runs shared the machine with other jobs.

```
sh flow/ooc/run_ooc.sh phase_estimator 16qam <seed> 120
```

## Before and after

| Count | Release 1.0 | Release 1.1 | Limit, a tenth over release 1.0 |
|---|---:|---:|---:|
| LUT4, yosys logic count | 629 | 682 (+8.4%) | 691 |
| CCU2C, yosys | 1,133 | 1,080 | |
| LUT4 with carry and RAM halves, nextpnr count | 3,015 | 2,970 (-1.5%) | 3,316 |
| FF | 3,261 | 3,415 (+4.7%) | 3,587 |
| EBR (DP16KD) | 6 | 6 | 6 |
| MULT18X18D | 16 | 16 | 17 |
| Fmax, seeds 1 / 2 / 3 / 4, MHz | 168.0 / 172.7 / 162.0 / 169.7 | 172.3 / 171.4 / 163.3 / 169.1 | target 120 |

Every count stays within a tenth of release 1.0 under either LUT4 count.
The yosys logic count is the tight one, 9 LUT4 under its limit. The
critical path on every seed is the release 1.0 multiplier path (operand
register, MULT18X18D, product register, about 5.9 ns). With the
multipliers stubbed out in a trial, the next worst path was the block RAM
read of the window sums (174 and 191 MHz), so the interpolation and hold
logic is not the limit.

## Candidates

The change was chosen in the model by BER and mutual information at
qam16-noisy (10^7 symbols, seed 1, release 1.0 detector) against the
release 1.0 estimator and the ideal phase. The candidates ran in a harness
that was not kept, so the table cannot be reproduced from the repository.
Only the release 1.0 and built rows and the ideal phase can be run again,
with the model's own channel. Their figures differ slightly from the table
(ideal-phase BER 1.572e-2 against 1.574e-2), so the harness did not draw
exactly the channel of `demod_model ber --point 3`:

```
demod_model ber --variant qam16 --point 3 --symbols 10000000 --threads 1 --revision 1.0|1.1
```

| Model, commit 5773014 | BER | Ideal-phase BER | Mutual information, bit |
|---|---:|---:|---:|
| `--revision 1.0` | 1.8337e-2 | 1.5724e-2 | 0.9295 |
| `--revision 1.1` (built, estimate hold included) | 1.7517e-2 | 1.5724e-2 | 0.9331 |

The model of commit a9101a2, where the point was added, gives the same
release 1.0 figures. The other rows of the table below stand as recorded
and were not checked.

| Candidate | BER | Mutual information, bit |
|---|---:|---:|
| Release 1.0 (nearest test phase, L = 64) | 1.835e-2 | 0.9294 |
| L = 48 | 1.844e-2 | 0.9287 |
| L = 32 | 1.880e-2 | 0.9263 |
| Triangular weights, L = 64 | 1.818e-2 | 0.9291 |
| Sign of the neighbours' difference, a quarter step | 1.765e-2 | 0.9325 |
| Decision-directed refinement, floating point | 1.753e-2 | 0.9329 |
| Parabolic vertex, floating point | 1.741e-2 | 0.9334 |
| Parabolic, keys S >>> 6, 7-bit rises | 1.743e-2 | 0.9334 |
| Parabolic, keys S >>> 9, 4-bit rises (built) | 1.752e-2 | 0.9330 |
| Ideal phase | 1.574e-2 | |

Shorter windows lose, because noise rather than phase wander dominates at
14 dB. The keys S >>> 6 gain 1e-4 in BER but take the yosys LUT4 count 25%
over release 1.0, so the built design uses S >>> 9, which fits under
either count.
