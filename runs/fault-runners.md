# Planted inputs of the qam16-noisy and limit tests in the release run

`tests/cases/noisy/run_faults.sh` and `tests/cases/limits/run_faults.sh` run
a top-level test with a plusarg that gives one of its checks a bad input,
and pass only when the test fails with the message of that check. Both
were run by hand until now. `make release` now builds the top-level
testbench in a folder of its own, runs the four tests that the runners
plant into, then both runners side by side. Each is a step of the release
summary, so it is counted in the closing `N passed, N failed` line, and a
failed step fails the release. The steps come after the shell constraint
check, once place and route and the long runs have finished.

| Step | Command | Passes when |
|---|---|---|
| fault-tests | `bash sim/run_top.sh -b <build>/faults/top -j <jobs> -i both noisy_slips noisy_natural_slip index_wrap llr_scale_change` | the six runs are clean (the noisy tests run on the 16QAM image only) |
| faults-noisy | `bash tests/cases/noisy/run_faults.sh <build>/faults/top` | each of its six planted inputs fails with its own message |
| faults-limits | `bash tests/cases/limits/run_faults.sh <build>/faults/top` | each of its two planted inputs fails with its own message on both images |

The runners alone do not check that the test passes without the planted
input, so the fault-tests step comes first and is counted on its own.

## Trial of the release steps

A whole release run was not made. The steps were tried by running
`flow/release.sh` with a stand-in for `make` first on the path, which
passes every other step at once and gives the seeds, while `sim/run_top.sh`
and the runners ran for real:

```
PATH=<stand-in>:$PATH bash flow/release.sh <build> 1
```

Commit state: HEAD b3021d6 with the uncommitted release 1.2 work in the
working tree (the drift term of the slip detector and its testbench
changes), seed 1.

| Run | fault-tests | faults-noisy | faults-limits | Tally |
|---|---|---|---|---|
| First trial | fail, `sim/run_top.sh` was changed while it ran | 5 passed, 1 failed | 4 passed, 0 failed | 19 passed, 2 failed |
| Second trial, runner row corrected | fail, 4 of 6 runs clean (`index_wrap` on both images) | 6 passed, 0 failed | 4 passed, 0 failed | 20 passed, 1 failed |
| Planted runner copies | stand-in | 0 passed, 2 failed | 0 passed, 2 failed | 19 passed, 2 failed |

Each trial exited with status 1, which fails `make release`.

### A planted input out of date

The sixth row of the noisy runner gave the test a natural-slip symbol one
short of the model's (`+natural_symbol=67426`). That symbol belongs to the
channel of release 1.0 (channel seed 525, carrier 0, symbol 67427). Since
release 1.1 the test uses the slip of channel seed 2218 on carrier 1 at
symbol 122164, so with 67426 the test stopped at entry 71859 and failed on
another check, and the runner counted a miss:

```
902.704 us  FAIL  carrier 1: no natural slip in the channel phase by entry 71859
16qam noisy_natural_slip +natural_symbol=67426
  MISSED: 950493 passed, 1 failed
```

The row now plants 122163, one short of the current slip, and the test
fails on the intended check:

```
1586.240 us  FAIL  carrier 1: natural slip at symbol 122164, the model's search found 122163
16qam noisy_natural_slip +natural_symbol=122163
  caught: 1647247 passed, 1 failed
```

### Results of the second trial

| Runner | Test | Planted input | Result |
|---|---|---|---|
| noisy | noisy_slips | `+noisy_fault=k0` | caught, 482,481 passed, 8 failed |
| noisy | noisy_slips | `+noisy_fault=window` | caught, 482,996 passed, 117 failed |
| noisy | noisy_slips | `+noisy_fault=correction` | caught, 482,473 passed, 8 failed |
| noisy | noisy_natural_slip | `+noisy_fault=k0` | caught, 1,647,246 passed, 2 failed |
| noisy | noisy_natural_slip | `+noisy_fault=point` | caught, 1,633,854 passed, 1 failed |
| noisy | noisy_natural_slip | `+natural_symbol=122163` | caught, 1,647,247 passed, 1 failed |
| limits | index_wrap, QPSK | `+index_fault=model` | caught, 603,531 passed, 112 failed |
| limits | llr_scale_change, QPSK | `+scale_fault=late` | caught, 336,381 passed, 38 failed |
| limits | index_wrap, 16QAM | `+index_fault=model` | caught, 350,063 passed, 130 failed |
| limits | llr_scale_change, 16QAM | `+scale_fault=late` | caught, 231,695 passed, 40 failed |

The steps took 585 s (of which 460 s to build both testbenches), 222 s and
55 s with one job.

The clean runs of the fault-tests step:

```
16qam noisy_slips: 482481 passed, 0 failed (14 s)
16qam noisy_natural_slip: 1647248 passed, 0 failed (56 s)
qpsk index_wrap: 603641 passed, 2 failed (20 s)
16qam index_wrap: 350190 passed, 3 failed (13 s)
qpsk llr_scale_change: 336419 passed, 0 failed (13 s)
16qam llr_scale_change: 231735 passed, 0 failed (9 s)
```

`index_wrap` fails on both images of the release 1.2 working tree, without
any planted input:

```
404.457 us  FAIL  carrier 3: injection at index 4294967196 armed too late, 32137 entries tapped
560.877 us  FAIL  carrier 3: 1 model decisions, 2 expected
```

and on the 16QAM image also `carrier 2: 0 model decisions, 1 expected`. It
stays open as a failing test of the release 1.2 work. The limit runner still
counted both of its `index_wrap` inputs as caught, because their own
message appeared beside these failures.

### Planted failures of the steps

Copies of the two runners were run in place of the real ones, through the
same `flow/release.sh`, on the testbench binaries built for the transmit
reset sweep (runs/tx-reset-sweep.md) from the same working tree. The noisy copy
planted nothing (`+noisy_fault=none`) and, in a second row, expected the
correction message from the window fault. The limit copy planted nothing
into `index_wrap`. Every row was counted as missed, both steps failed and
the tally counted them:

```
16qam noisy_slips +noisy_fault=none
  MISSED: 482481 passed, 0 failed
16qam noisy_slips +noisy_fault=window
  MISSED: 482996 passed, 117 failed
qpsk index_wrap +index_fault=none
  MISSED: 603641 passed, 2 failed
16qam index_wrap +index_fault=none
  MISSED: 350190 passed, 3 failed
faults-noisy: 0 passed, 2 failed
faults-limits: 0 passed, 2 failed
19 passed, 2 failed
```

The first trial showed the other path. The fault-tests step failed when the
runner script it ran was edited under it (`syntax error near unexpected
token`), and the release counted the failure.

## Not checked

A full `make release` was not run with the new steps, so their time beside
place and route is estimated from the trial only. The planted inputs were
run at seed 1 only.
