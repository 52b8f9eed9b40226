# Transmit reset swept over one frame

The top-level test `reset_tx` passed at its fixed reset point, but failed at
other points of the frame. The test now takes the reset point as a
plus-argument (`+tx_reset_offset_ns=`, default 310 ns after a rising edge of
the frame lane), and `sim/tx_reset_sweep.sh` runs it at 62 points 7 ns apart,
which covers 434 ns, a little more than one frame (426.7 ns). A step is
1.05 words, so each point puts the reset in a different word of the frame.

```
bash sim/run_top.sh -b build/txreset/top -j 3 -i both reset_tx
bash sim/tx_reset_sweep.sh -b build/txreset/top -i both -j 2 -s 7 -n 62
```

Commit state. Before: HEAD cab7cdb with the uncommitted working-tree
changes of 21:00 UTC (framer and output FIFO loss counting among them) and
the plus-argument, copied aside and built as it was. After: the working
tree of 21:34 UTC. HEAD is now 498ddbc, whose parent 90c1577 holds the
testbench changes of this record. The RTL and document changes below are
still uncommitted (`rtl/shell/lvds_transmit.sv`,
`rtl/shell/clock_reset.sv`, `rtl/shell/framer.sv`, `rtl/top/demod_top.sv`,
`doc/clocks.rst`, `doc/spec.rst`, `doc/crossings.rst`). Seed 1 throughout.

## Results

| Image | Points | Before | Old RTL, new testbench | After |
|---|---:|---:|---:|---:|
| QPSK | 62 | 35 pass | 0 pass | 62 pass |
| 16QAM | 62 | 37 pass | not run | 62 pass |

`OUTPUT_FIFO_ERROR_COUNT` equalled the entries lost on every carrier of every
run, before (496 of 496, 258 to 293 entries) and after (496 of 496, 256 to
291 entries).

| Failure before (a point can show two) | QPSK points | 16QAM points | Class |
|---|---:|---:|---|
| `clock lane bit 2 is 0` | 21 | 21 | RTL |
| `first frame after the transmit reset has count 50, the frame cut short was 49` | 6 | 5 | RTL |
| `carrier 0 latency spread 3336.8 ns above 527.9 ns` | 3 | 0 | testbench |

## Causes and fixes

Shortened clock pulse. The ODDRX2F cells took `tx_rst`, which asserts
asynchronously, so the reset cut the bit in progress on every lane. When it
cut a high bit of the clock lane within 0.4 ns, the receiver in the
testbench saw a clock edge and then a low level. The failure is at the
reset, not after the release (133.175 us, release at 135.55 us). A runt
pulse on a forwarded clock is outside anything the specification allows. A
soft transmit reset now leaves the cells running. The framer sends zero
words from the cycle after it takes the reset, and the clock lane inputs are
zeroed on the same word (`clock_stop` in `lvds_transmit`), so every lane stops
on a word boundary after a whole `1010`. The cells are reset only by the new
`tx_lane_rst` (board reset or PLL UR unlocked).

Frame count one ahead. The framer counted a frame when its word counter
passed word 63, but that word still had three output stages and the ODDRX2F
to go. A reset in those 6 cycles (40 ns) cut a frame that was already
counted, so the first frame after the release carried the next count. The
frame count now steps when the frame's last word has reached the
serializers, at the same point where the loss counting treats the frame as
sent (`frame_sent`, now framer word 1). The header adds the frame still in
the pipeline, so the header counts are unchanged in steady traffic.

Late symbol. At QPSK points 182 to 196 the first symbol after the release
(LLR `2f7`) equalled by chance the model's first lost entry (index 2121).
The resynchronization started only on a mismatch, so the testbench took the
symbol as entry 2121 and measured 107,088.8 ns from its tap, then skipped
265 entries at the next mismatch. The RTL sent the right symbols. After a
pause of the link the testbench now requires a run of 16 entries to match,
even at the head of the queue (`pause_region` in `demod_tb.sv`).

The specification did not say what the pins do. `doc/clocks.rst`,
`doc/spec.rst` and `doc/interface.rst` now say that the lanes stop on a word
boundary at most 27 ns after the reset, that the frame in progress is cut,
not completed, that the clock lane restarts with a whole word in the same
word phase, two words before word 0 of the first frame, and that a PLL lock
loss or board reset can still shorten a bit. `reset_tx` checks the two-word
restart. The third column of the results is the old RTL under the new
testbench. The restart check failed at all 62 points there (the clock lane
restarted 26.67 ns, four words, before word 0), the runt and count failures
stayed at 21 and 6 points, and the late symbol was gone, which places that
one in the testbench.

## Other runs

| Run | Result |
|---|---|
| `sim/unit/transmit` bench (own build folder), QPSK and 16QAM | PASS, 267 entries skipped and 267 discards counted per carrier at the transmit reset |
| `verilator --lint-only -Wall` of `demod_top` | clean |
| yosys `read_slang` and `hierarchy -check` of `demod_top` | no errors or warnings |
| the 25 default tests of `sim/run_top.sh` on the after binaries (working tree of 21:34 UTC), both images, seed 1 | 50 of 50 runs clean |
| `sim/four_state.sh` (Icarus), both images, working tree of 22:06 UTC | 48 passed, 0 failed on each |

## Not checked

The 27 ns stop time is derived from the pipeline (one `tx_clk` edge to take
the reset and two words already in the cells), not measured. The PLL UR lock
loss path, where the cells are reset, was not simulated. Only seed 1 was
swept. Synthesis, place and route and the crossing check were not run; the
crossing list row X34 now expects the three flops of `lane_reset_sync`. The
`clock_stop`, `frame_rst`, `carrier_rst` and `read_rst` flops each sample
`tx_rst` as it asserts asynchronously, so in silicon they can take it one
cycle apart, which the simulation cannot show.

## Repeat after the output FIFO read-side change

The sweep above ran before the output FIFO read side was reworked (empty
flag from a registered queue flag, the core reset taken through a flop
beside each FIFO) and before the shell units were synthesized alone. It was
run again on both images at stimulus seeds 1 and 2. The sweep script now
takes the seed (`-r`, default 1) and writes each seed to a folder of its
own.

```
bash sim/run_top.sh -b build/stale/top -j 3 -i both reset_tx
bash sim/tx_reset_sweep.sh -b build/stale/top -i both -j 3 -s 7 -n 62 -r 1
bash sim/tx_reset_sweep.sh -b build/stale/top -i both -j 3 -s 7 -n 62 -r 2
```

Commit state. HEAD b3021d6, whose RTL under `rtl/shell` and `rtl/top` is
that of release 1.1 (commit 5773014), with the uncommitted release 1.2 work
in the working tree (the slip detector's drift term in `rtl/core` and
`rtl/demod_pkg.sv`, and testbench changes in `sim/tb`). The shell and top
level had no uncommitted change. The seed sets the carrier stimulus
(`seed * 4 + carrier`), so the two seeds put different symbols and
different frame fills at each reset point.

| Image | Seed | Points | Clean | Checks per point | Entries lost per carrier |
|---|---:|---:|---:|---|---|
| QPSK | 1 | 62 | 62 | 186,860 to 187,294 | 256 to 291 |
| QPSK | 2 | 62 | 62 | 186,813 to 187,244 | 257 to 292 |
| 16QAM | 1 | 62 | 62 | 131,999 to 132,420 | 256 to 290 |
| 16QAM | 2 | 62 | 62 | 131,953 to 132,379 | 257 to 291 |

```
qpsk: 62 of 62 points clean
16qam: 62 of 62 points clean
124 passed, 0 failed
```

Both seeds gave that summary. `OUTPUT_FIFO_ERROR_COUNT` equalled the entries
lost on every carrier of every run (992 of 992). The latency spread after the
reset was at most 435.0 ns, against the test's limit of 527.9 ns. The
testbench's note of the word in which the reset fell (the word count of its
link receiver) named 38 (QPSK) and 39 (16QAM) of the 64 words, because that
count steps by zero to two words between points 7 ns apart.

Still not checked: the PLL UR lock loss path, where the serializer cells
are reset, and flops that take `tx_rst` a cycle apart on the device, which
simulation cannot show. The sweep script's own failure paths were tried on
planted inputs. A build folder with no testbench binary gave
`0 passed, 1 failed` and exit 1, and a binary replaced by a program that
prints a clean result line but exits with status 1 was counted as a failed
point at every offset.
