# Unchanged-shell check

The shell units are synthesized alone and put into each image as modules of
their own (`flow/synth_unit.tcl`, `flow/synth.tcl`). `make check-shell`
proves that the shell has not moved. Its first part fingerprints every shell
unit of both images and the whole QPSK netlist and compares them with
`constraints/shell-fingerprints.txt`. Its second part compares the shell
constraints that `constraints/regions.py` writes for both images on the
committed seed. `make release` runs the first part after synthesis and the
second after place and route, and CI runs the first part on the netlists that
it synthesizes anyway. When a unit moves, the check names it:

```
check-shell: FAILED: qpsk shell unit demod_top.host.registers (shell_register_file) moved: fingerprint 0d102e175586336b to 926a4a14ff8d89a3, cells 2796 to 2811, net bits 3665 to 3680
```

When you change the shell on purpose, regenerate the file with
`make shell-fingerprints`. It synthesizes both images and rewrites the file.

## Fingerprint

`flow/shell_fingerprint.py` builds a graph of each module with one node per
cell and one per net bit. A cell is labelled by its type, its sorted
parameters, its attributes other than source and naming ones (`src`,
`hdlname`, `module_not_derived` and the like) and its constant inputs. An
edge is labelled by the cell pin (direction, port name and bit index). A net
bit is labelled by the module ports it reaches (direction, name and bit
index) and by the `keep`, `async_reg`, `syn_useioff` and `init` attributes of
its names. `$scopeinfo` cells only record the source hierarchy and are left
out. A kept instance inside a module takes its module's fingerprint as its
type. Weisfeiler-Lehman refinement then runs until the number of distinct
labels stops growing, and the fingerprint is the SHA-256 of the sorted final
labels of cells and of bits, together with the counts. No cell name, net
name, bit number or JSON order enters it.

| Netlist | Cells | Net bits | Rounds | Seconds |
|---|---:|---:|---:|---:|
| QPSK framer, the largest unit | 3,225 | 3,798 | 7 | 0.5 |
| QPSK, whole netlist with its units | 33,754 | 47,611 | 31 | 14 to 25 |
| 16QAM, whole netlist with its units | 46,275 | 68,220 | 25 | 15 to 25 |

The times are from a machine shared with other jobs. `make
check-shell-netlists` took 34 s for both images.

## Runs with the shell units synthesized alone

Each run synthesized a copy of the working tree (commit 3008ad6 with the
register file, FIFO and reset changes of the shell update, not yet
committed) in a folder of its own under `build/fingerprint/`, with the same
`flow/synth_unit.tcl` and `flow/synth.tcl` as `make synth`, run from the
copy's folder so that the source paths matched a normal build. The first run
of each image was the reference.

| Run | What differed | Shell units, QPSK | Shell units, 16QAM | Whole QPSK netlist |
|---|---|---|---|---|
| (a) `make shell-fingerprints` | repository folder, source copied a few minutes earlier (register file source lines shifted) | unchanged | unchanged | unchanged |
| (a) second synthesis | other source folder, `read_slang --threads 1`, TMPDIR in the build folder | unchanged | unchanged | unchanged |
| (b) 16QAM-only change | `THRESHOLD_PHASE` 1,900 for 16QAM, `DISTANCE_WIDTH` 13 in the blind phase search (16QAM +56 LUT4, +184 FF, +62 CCU2C) | unchanged | unchanged | unchanged |
| (c) one bit in the register file | `ID_VALUE` bit 4 set | shell_register_file moved (2,796 to 2,811 cells) | shell_register_file moved (2,792 to 2,800 cells) | moved |

The check passed on (a) and (b) and failed on (c), naming
`demod_top.host.registers (shell_register_file)` in both images and the whole
QPSK netlist. The second synthesis, and the QPSK run of (b), gave JSON
netlists byte-identical to the reference. The `make shell-fingerprints` netlists differ in
bytes (source line numbers) but not in any fingerprint. All four receive
units share one netlist, and the HyperRAM capture unit is the same in both
images.

A script renamed every cell and net of a QPSK netlist, shuffled its cells,
nets, ports and connections, renumbered its bits and rewrote every `src`.
Every fingerprint stayed the same.

The unit tests (`tests/cases/shell/run.sh`, 20 cases) cover the same ground
on a hand-written netlist: renamed and shuffled gives the same fingerprints,
and a changed LUT INIT, two swapped LUT inputs, an added LUT and a removed
LUT each fail the check and name the unit. A change outside the unit moves
only the whole netlist. The region part passed on the two dumps of a
place-and-route run of the region work (seed 1 of both images, cell counts
different, constraints equal) and failed when the register file box of a
copy was grown by one row.

## Runs with the shell units synthesized in context

The first version of the shell update kept the shell hierarchy but
synthesized every unit inside its image. The same three tests ran on the RTL
of commit 3008ad6 with that flow, and the check gave the same verdicts:
unchanged on reruns and on the 16QAM-only change, and the register file
named on the one-bit change. The netlists showed why the units are now
synthesized alone:

| Observation | In context | Alone |
|---|---|---|
| Netlists of the four receive units in one image | 3 (810, 813, 815 cells) | 1 |
| HyperRAM capture, QPSK and 16QAM | different (2,074 and 2,076 cells) | the same |
| QPSK capture after shifting yosys's automatic name counter, no source change | moved (2,074 to 2,076 cells) | not run |

The counter was shifted by reading and discarding a dummy module of 20,000
or 200,000 gates first, or by starting yosys with `--autoidx 1000000` or
`--autoidx 1200000`. All four shifts gave the same capture netlist, and the
16QAM image did not move under any of them. In context, a core change could
therefore have moved a shell unit with no change to the shell.

## Limits

- Weisfeiler-Lehman refinement cannot tell some non-isomorphic graphs apart.
  A ring of six identical flip-flops on one clock and two rings of three give
  the same fingerprint. Swapping nets between such fully symmetric structures
  goes unseen. Logic around the shell's registers normally breaks the
  symmetry, and a swap that gives an isomorphic graph does not change the
  circuit.
- The neighbour labels are combined by a 128-bit weighted sum, so two
  different units could in principle collide. The chance is negligible beside
  the other limits.
- A netlist that differs only in LUT input order with a matching INIT is
  reported as moved, although its logic is the same.
- The fingerprints depend on the yosys version and on the synthesis scripts.
  A tool update moves every unit and needs a new `make shell-fingerprints`.
- The shell constraints part compares the regions, boxes, instance paths and
  membership rule that the region script writes. It does not prove where
  nextpnr placed the cells, which each run reports in its summary.

## Not run

The check has not run inside `make release`, and the region part has not run
on release place-and-route output. The committed fingerprints come from the
working tree while the register file and FIFO sources were still changing,
so they must be regenerated at the commit that fixes the shell. The counter
shift was not repeated with the units synthesized alone.
