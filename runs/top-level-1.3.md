# Top-level test of the core register window

The register file passes words 0x180 to 0x1FC of each carrier block to the
core. The new test `core_window` (sim/tb/window_tests.svh, in the default
list of `sim/run_top.sh`) checks that window from the QSPI pins. A monitor
compares the strobes with the register request of the same core cycle, on
every cycle in which either is present: a request to a window word outside
a core reset must raise exactly one strobe, of its carrier and its kind,
with its word address and write data, and any other request none. The test
writes and reads every word of every carrier, single words and bursts, and
reads the registers beside each window. A testbench responder forces
`core_register_read_data` with a word made of the carrier, the word and a
count, for the one cycle after each read strobe, and another word around it.
Every word read over QSPI must equal what the core drove in that cycle. The
responder is switchable (`+window_responder=0`), and the test reads every
word a second time with the core's own answer, where reserved words must
read zero. Writes to words 0 to 2 carry their reset value, so the test
keeps the model's LLRs when the core has its level registers.

Accesses in a core reset are made with the reset held by the testbench,
because the 16-cycle pulse is shorter than one QSPI write. The end of the
reset is then swept across a write and a read in 4 ns steps. Each access
must be dropped in the reset (no strobe, the sticky error set by a write,
ready clear and data zero for a read) and served from the first cycle after
it.

## Fetch ahead raises strobes that the host never asked for

The QSPI target fetches the next word while the host shifts out the
current one (host port guide, section on read timing), so a read of one
window word raises read strobes for the two words after it, and a burst of
n words raises n + 2. The first run counted three strobes for each single
read. The test now expects one strobe for each request that the target
issues, and checks that the first requests are the words the host named.
In the run below 756 of 2,046 strobes were fetched ahead. The host port
guide says that reads have no side effects, but the plan's snapshot latches
on a read of word 8, so a read of word 6 or 7 will latch a snapshot that
the host did not ask for. This is open for the core register block.

## Results, QPSK image, seed 1

```
bash sim/run_top.sh -j 3 -i qpsk core_window
  15.835 us  accesses in a core reset dropped
 129.630 us  writes: 3 in the first cycle after the core reset, 22 dropped; reads: 3 and 29
 737.861 us  2046 window strobes, each checked against its request, 756 of them fetched ahead of the host
```

| Run | Window checks | Result |
|---|---|---|
| First run | three read strobes for each one-word read | fail |
| Responder changed at the rising edge | answers not seen in the cycle after the strobe | fail |
| Fetch ahead expected, reset sweep in traffic | window checks pass, LLR mismatches after about 100 core resets | fail |
| Reset sweep before the carriers start | window checks pass, LLR mismatches after the one core reset in traffic | fail, 636,196 passed, 34,297 failed |

In the last run every failure is an LLR of the link after the core reset
in traffic (`carrier 0 link entry 26501 (epoch 100): LLR 000, model 128`).
The test had not told the link check to resynchronize at that reset. With
that fix, the run with the planted write strobe in reset gave 54 failures,
all window strobe or sticky error checks, and no link failure. A clean run
with the fix was not made.

## Planted faults

```
bash tests/cases/window/run_faults.sh <build>/window-faults qpsk
qpsk carrier caught: 666882 passed, 3611 failed
  FAIL  window strobes read 0000 write 1000, the request to 0x0180 (write, 9 cycles after the core reset) expects 0000 and 0001
qpsk reset caught: 670439 passed, 54 failed
  FAIL  window strobes read 0000 write 0001, the request to 0x01fc (write, -1 cycles after the core reset) expects 0000 and 0000
qpsk late caught: 670058 passed, 435 failed
  FAIL  read of carrier 0 words 0 to 0: word 0 reads dead0070, the core drove c0000070
3 passed, 0 failed
```

`tests/cases/window/run_faults.sh` plants each fault in a copy of
`rtl/shell/register_file.sv`, builds the testbench on the copy and passes
only when the test fails with the message of that fault. `flow/release.sh`
runs it as the step `faults-window` on both images.

| Fault | Planted | Result (QPSK) |
|---|---|---|
| carrier | each carrier's window decoded as carrier 3 - c | caught, 666,882 passed, 3,611 failed |
| reset | write strobe not blocked in a core reset | caught, 670,439 passed, 54 failed |
| late | read data taken one cycle after the core drives it | caught, 670,058 passed, 435 failed |

## Not checked

The 16QAM image was not run, and the runner ran on the QPSK image only.
The test ran at seed 1 only. The clean run with the link fix was not made,
so the test is not yet shown to pass. The netlist run leaves the test out,
because it reads nets inside the design.
