# RTL line coverage of the top-level testbench

The top-level tests of both images reach 1,921 of the 2,021 RTL lines that
Verilator instruments, 95.1%, against the 90% the release needs. Every one
of the 100 lines left is listed below with the reason it is not hit. 84 of
them cannot be counted by any test (constant functions, Verilator's count of
`return` in a case branch, defaults of complete case statements), so the
figure is conservative. No line is excluded from the count.

## Run

| Item | Value |
|---|---|
| Commit | c9f3409, with the working tree of the day on top (the RTL had uncommitted changes in 10 files; `rtl/core/unwrap_detector.sv` changed again during the run, and has no unhit line) |
| Build | `bash sim/run_top.sh -j 2 -i both -b <build>/coverage/top -c <build>/coverage/data`, the commands of `make coverage`, Verilator 5.046 with `--coverage-line`, one binary per image beside the normal ones |
| Tests | the runner's 25 default tests on both images, seed 1: dropout_long, basic, slip, slip_overlap, reset_rx, reset_core, reset_tx, reset_hram, dropout_short, deskew, ppm200, core_reset_access, marker_burst, capture, reset_hram_capture, qspi_abort, index_wrap, llr_scale_change, reset_together, lane_cfg_stepping, lane_apply_down, bit_slip_apply, core_reset_capture, dropout_acquire, capture_read_error |
| Merge | `python3 flow/coverage.py --all-files --runs <build>/coverage/top/summary-coverage.txt --out <build>/coverage/record.md <build>/coverage/data/*.dat` |
| Test results | 46 of 50 runs clean. reset_together failed on both images (a test still being written); capture_read_error failed on both images in its last check, a wait of the testbench that was corrected after the run (see Tests added) |
| Time | build 904 s, tests 1,499 s with two at a time, on a machine at load 20 |

Without the four failing runs the figure is 1,902 of 2,021 lines (94.1%).
The 19 lines between the two figures are the read-out error path of the
HyperRAM controller and capture unit, which capture_read_error reaches before
its failing check.

`flow/coverage.py` merges the files with `verilator_coverage --write-info`,
counts a line as hit when any coverage point on it was hit, and keeps only
files under `rtl/`. It fails on a missing or empty coverage file, on a run
of the runner's summary that left no file, on a file with procedural code
and no coverage point, on a `verilator coverage_off` with no reason comment
above it, and below the minimum. `tests/cases/coverage/run.sh` (check
`coverage-tool` of `make test`) shows each of these failing once.

## Figure per unit

| File | Lines hit | Lines | Coverage |
|---|---:|---:|---:|
| rtl/core/blind_phase_search.sv | 97 | 134 | 72.4% |
| rtl/core/carrier_monitor.sv | 37 | 39 | 94.9% |
| rtl/core/cordic_vectoring.sv | 26 | 40 | 65.0% |
| rtl/core/demod_core.sv | 27 | 27 | 100.0% |
| rtl/core/derotate_demap.sv | 53 | 61 | 86.9% |
| rtl/core/fourth_power_estimator.sv | 24 | 24 | 100.0% |
| rtl/core/pacer.sv | 42 | 42 | 100.0% |
| rtl/core/phase_estimator.sv | 38 | 38 | 100.0% |
| rtl/core/span_buffer.sv | 170 | 171 | 99.4% |
| rtl/core/unwrap_detector.sv | 278 | 278 | 100.0% |
| rtl/core/window_sum.sv | 39 | 42 | 92.9% |
| rtl/shell/clock_reset.sv | 10 | 10 | 100.0% |
| rtl/shell/dc_fifo.sv | 107 | 107 | 100.0% |
| rtl/shell/event_sync.sv | 21 | 21 | 100.0% |
| rtl/shell/fifo_reset_side.sv | 16 | 17 | 94.1% |
| rtl/shell/framer.sv | 188 | 188 | 100.0% |
| rtl/shell/hyperram_capture.sv | 135 | 140 | 96.4% |
| rtl/shell/hyperram_controller.sv | 249 | 255 | 97.6% |
| rtl/shell/hyperram_io.sv | 8 | 8 | 100.0% |
| rtl/shell/lane_stepper.sv | 35 | 35 | 100.0% |
| rtl/shell/marker_aligner.sv | 37 | 37 | 100.0% |
| rtl/shell/output_fifos.sv | 11 | 11 | 100.0% |
| rtl/shell/qspi_target.sv | 76 | 76 | 100.0% |
| rtl/shell/register_file.sv | 143 | 166 | 86.1% |
| rtl/shell/reset_sync.sv | 8 | 8 | 100.0% |
| rtl/shell/rx_carrier.sv | 17 | 17 | 100.0% |
| rtl/shell/rx_lane.sv | 8 | 8 | 100.0% |
| rtl/shell/sync_bits.sv | 7 | 7 | 100.0% |
| rtl/top/demod_top.sv | 14 | 14 | 100.0% |
| Total | 1,921 | 2,021 | 95.1% |

`carrier_pipeline.sv`, `host_interface.sv`, `lvds_transmit.sv` and the two
packages hold only instances and continuous assignments, so Verilator puts
no line point in them. The unit benches (`sim/unit/*`) were not merged in.

## Lines not hit

| File | Lines | What they are | Should a test reach them |
|---|---|---|---|
| blind_phase_search.sv | 27-36, 42-51 | cosine and sine tables, one `return` per case branch, called with constant arguments | Not countable. Verilator 5.046 counts no hit on a `return` inside a case branch of a function, though the branch runs (`tests/cases/coverage/function_return.sv`, checked by `coverage-tool`) |
| blind_phase_search.sv | 63-78 | shift-add recipe of each coefficient in `scale()`, one `return` per branch | They run for every 16QAM symbol, but cannot be counted, as above |
| blind_phase_search.sv | 115 | `default` of the leading-one encoder, which gives X | No, every input value has its own branch |
| carrier_monitor.sv | 94-95 | `default` of the state case | No, every state has its branch |
| cordic_vectoring.sv | 25-38 | arctangent table, `return` per branch | They run in every CORDIC stage, but cannot be counted |
| derotate_demap.sv | 25-31, 33 | `make_table()`, which fills a localparam | No, it runs during elaboration only |
| span_buffer.sv | 228 | rotation by two quadrants, for an entry inside two spans of the same sign | Yes. slip_overlap injects same-sign pairs on carriers 0 and 3, but the second span starts after the first has closed. No test was added |
| window_sum.sv | 27-28, 30 | `extend()`, a `return` in each branch of an `if` | They run for every entry, but cannot be counted |
| fifo_reset_side.sv | 49 | from WAIT to REQUEST, a side reset again while the other side still acknowledges the last reset | Yes, by two resets of one side in quick succession. reset_together, which aims at resets meeting, failed in this run and did not reach it either |
| hyperram_capture.sv | 245-247 | discard at the capture FIFO, which sets overflow | No. The HyperRAM writes faster than one carrier's symbols arrive, and the host port guide (CAPTURE_STATUS) calls the bit not expected in operation |
| hyperram_capture.sv | 287, 377 | `default` of two state cases | No |
| hyperram_controller.sv | 383-387 | link drop while the controller is out of reset | Not from the pins. The capture FIFOs reset with the global or HyperRAM reset, and both put the controller in reset first. The host port unit bench drops the link directly; its coverage was not measured |
| hyperram_controller.sv | 493 | `default` of the state case | No |
| register_file.sv | 404-415, 423-433 | register read multiplexers, `return` per branch | They run on every register read (every test reads ID, STATUS and LLR_SCALE), but cannot be counted |

In all, 76 lines run but cannot be counted, 8 run only during elaboration, 6
are defaults that no state reaches, 5 cannot be reached from the pins, 3 are
the overflow path that operation does not reach, and 2 (span_buffer.sv 228,
fifo_reset_side.sv 49) should be reached by a test and are not.

## Tests added

Four tests in `sim/tb/coverage_tests.svh` aim at lines that the first run of
the day left unhit. In this run they alone reach 23 lines: without their
files the figure is 1,898 of 2,021 (93.9%).

| Test | Lines only it reaches | What it checks |
|---|---|---|
| bit_slip_apply | `rx_lane.sv` 53-54, bit slips 2 and 3 | Lanes skewed by 6.75 ns and 9.875 ns and set to slips 2 and 3 with 20 taps, LANE_APPLY in mid-traffic, every LLR against the model |
| dropout_acquire | `carrier_monitor.sv` 83-84, a drop while acquiring | A second 2 us clock drop 14 us after the first returned, and the carrier's return within 1 ms |
| capture_read_error | `hyperram_capture.sv` 200, 293, 367 (full window, read error), `hyperram_controller.sv` 466-484 and 518-521 (READ_PAD, READ_ERROR) | A full 2,048-symbol window, a fill with the HyperRAM silent on RWDS (read error set, words zero) and a fill after it that matches the first |
| core_reset_capture | none | A core reset in mid-capture leaves the capture running, as the host port guide states, and a stop then completes it. It was meant for the link drop of the controller, which a core reset does not cause |

capture_read_error failed its last check in the run above: it waited for the
window with the routine that also stops on read error, which stays set until
the next arm. The test now waits for window ready alone, and passed on both
images after the change (597,106 and 597,149 checks, normal RTL build of the
same working tree, `sim/run_top.sh -i qpsk|16qam capture_read_error`).

## Release 1.1

The release 1.1 run (commit 5773014) reached 2,020 of 2,120 lines, 95.3%,
and its list of lines not hit was not kept. The coverage target was run
again on an export of that commit and gave the same figure and the same
check count as the release run (22,854,044 checks, 52 of 52 runs clean,
the 25 default tests of both images and the two qam16-noisy tests).

```
git archive 5773014 | tar -x -C <copy>
make -C <copy>/model
make -C <copy> coverage BUILD=<build> SIM_JOBS=2
```

The model library is built first because the runner of that commit links
it from the checkout's own `build/model`, which `make release` builds in
its model step.

The 100 lines fall in the same classes as above, at the line numbers of
release 1.1:

| File | Lines | Class |
|---|---|---|
| blind_phase_search.sv | 34-43, 49-58, 70-85 | `return` in a case branch, runs but cannot be counted (36) |
| cordic_vectoring.sv | 25-38 | the same (14) |
| window_sum.sv | 27-28, 30 | the same (3) |
| register_file.sv | 111-121, 127-135, 141, 149, 156 | address map functions, called with constant arguments only (23) |
| derotate_demap.sv | 25-31, 33 | `make_table()`, elaboration only (8) |
| blind_phase_search.sv | 122 | `default` of the leading-one encoder (1) |
| carrier_monitor.sv | 94-95 | `default` of the state case (2) |
| hyperram_capture.sv | 297, 387 | `default` of two state cases (2) |
| hyperram_controller.sv | 493 | `default` of the state case (1) |
| hyperram_controller.sv | 383-387 | link drop with the controller out of reset, not reachable from the pins (5) |
| hyperram_capture.sv | 255-257 | discard at the capture FIFO, not reached in operation (3) |
| span_buffer.sv | 228 | two overlapping spans of the same sign, should be reached by a test (1) |
| fifo_reset_side.sv | 50 | a side reset again while the other side still acknowledges, should be reached by a test (1) |

In all, 76 lines run but cannot be counted, 8 run only during elaboration,
6 are defaults that no state reaches, 5 cannot be reached from the pins, 3
are the overflow path, and 2 should be reached by a test and are not. The
working tree of release 1.2 was not measured.
