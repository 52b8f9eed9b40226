Floorplan
=========

The pins fix where the shell sits: the four receivers on the left edge, the
transmitter on the right edge, the HyperRAM at the bottom right and the host
port at the top. The shell units are held near their pins by placement
regions, the same in both images. The core units of each carrier have
regions of their own, which split the multipliers over the three DSP rows
and keep room in every row for the growth of the 16QAM estimator. Both sets
of regions are made by one pre-place script, ``constraints/regions.py``.

Device
------

The LFE5U-85F fabric is a grid of 127 columns (X0 to X126) and 96 rows
(Y0 to Y95). Columns X0 and X126 and rows Y0 and Y95 hold the I/O.

.. list-table::
   :header-rows: 1

   * - Resource
     - Rows
     - Sites
   * - MULT18X18D
     - R10, R34, R58
     - 52 a row, 156 in all
   * - DP16KD (EBR)
     - R22, R46, R70, R82
     - 52 a row, 208 in all
   * - EHXPLLL
     - the four corners
     - 4

Pins
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Pins
     - Tiles
   * - receive, carriers 0 and 1
     - bank 7, left edge, forwarded clocks on PCLKT7_1 and PCLKT7_0
     - X0, Y14 to Y44
   * - receive, carriers 2 and 3
     - bank 6, left edge, forwarded clocks on PCLKT6_1 and PCLKT6_0
     - X0, Y47 to Y86
   * - LVDS transmit
     - banks 2 and 3, right edge
     - X126, Y35 to Y56 and Y71 to Y86
   * - HyperRAM
     - bank 4, bottom edge
     - X107 to X121, Y95
   * - QSPI target
     - bank 1, top edge
     - X71 to X80, Y0
   * - reset and status LEDs
     - bank 0, top edge
     - X4 to X11, Y0

Shell regions
-------------

``constraints/regions.py`` creates one rectangular region for each shell
unit and constrains every fabric cell of the unit into it (``--pre-place``).
It runs unchanged for both images, so work on either core never moves the
shell. I/O and clock cells sit where their pins put them.

Synthesis keeps every shell unit as a module of its own (``keep_hierarchy``
in ``flow/synth.tcl``), and nextpnr keeps that hierarchy when it flattens
the netlist. A shell region holds exactly the fabric cells inside its kept
instances, as listed by nextpnr's ``ctx.hierarchy``, and no other cell. The
rule reads no core cell and no net, so both images give a shell region the
same units whatever the core holds. Two kinds of cell that the packer adds
are filed at the top level rather than in their instance, and the script
gives them to the instance they belong to:

* the write port cells of a LUT RAM (``<ram>$RAMW_SLICE``,
  ``<ram>$RAMW_BLOCK0`` and ``<ram>$RAMW_BLOCK1``), when the instance holds
  that RAM's ``<ram>$DPRAM_COMB`` cells;
* the carry cells ``$nextpnr_CCU2C_*`` chained to the instance's carry
  chains.

The script stops before placement when a listed instance is not a kept
module (for example when synthesis flattened it), or when any other cell
outside the instance carries the instance's name.

.. list-table::
   :header-rows: 1

   * - Region
     - Box
     - Contents
     - Why
   * - ``receive_upper``
     - X1 to X40, Y11 to Y46
     - receive units of carriers 0 and 1
     - next to their IDDRX1F cells, so the 160 MHz paths and the input FIFO
       write side stay short
   * - ``receive_lower``
     - X1 to X40, Y47 to Y90
     - receive units of carriers 2 and 3
     - as above
   * - ``framer_transmit``
     - X86 to X125, Y30 to Y84
     - framer and output FIFOs
     - next to the ODDRX2F cells of both transmit banks, so the 150 MHz
       word path stays on the right edge
   * - ``hyperram``
     - X80 to X125, Y56 to Y94
     - HyperRAM capture, controller and its FIFOs
     - beside bank 4 and PLL LR, which gives hram_clk
   * - ``qspi``
     - X60 to X100, Y1 to Y30
     - QSPI target
     - under bank 1
   * - ``register_file``
     - X64 to X100, Y22 to Y32
     - register file
     - between the QSPI target and the framer, with the HyperRAM capture
       and the carriers below it

The clock and reset unit and the LVDS transmit cells have no region. Their
few fabric cells are reset synchronizers and the transmit clock stop, which
sit next to the domains and pins they serve.

The register file serves the QSPI target and the capture unit and reads the
frame count of the framer and the counters and status of every carrier, so
its region is compact and lies right of centre. Its box is sized from the
trial synthesis of the shell update (about 1,360 LUT4, 1,160 FF and one
DP16KD), plus 15% for the flush path rework and an EBR site. The 370 logic
tiles hold 2,960 LUT and 2,960 FF sites, so 15% growth on the trial
synthesis (about 1,870 LUT sites with the carry cells) fills 63% of them.
The box includes 16 EBR sites of row R22. It shares tiles only with the
lightly filled ``qspi`` region, the three top rows of ``framer_transmit``
and, on row R22, the block RAM sites of carrier 1's demapper. No core box
covers its logic tiles, because carrier 0's slip detector has no region,
carrier 1's starts at Y33 and carrier 0's span buffer starts at X101.

Multipliers and block RAMs per unit
-----------------------------------

The counts below are those of the synthesized netlists (``make synth``) of
both images, per carrier. The unwrap and slip detector has no multiplier.

.. list-table::
   :header-rows: 1

   * - Unit, per carrier
     - MULT18X18D, QPSK
     - MULT18X18D, 16QAM
     - DP16KD, QPSK
     - DP16KD, 16QAM
   * - phase estimator
     - 4
     - 16
     - 1
     - 6
   * - unwrap and slip detector
     - 0
     - 0
     - 6
     - 3
   * - derotation and demapper
     - 6
     - 8
     - 1
     - 1
   * - span buffer and re-encode
     - 0
     - 0
     - 6
     - 6
   * - carrier, all units
     - 10
     - 24
     - 14
     - 16

The 16QAM estimator grows by at most a tenth after the first release. The
built estimator has 16 multipliers, and 16 x 1.1 = 17.6, so the grown one
has at most 17 and you must keep room for one more multiplier in each
estimator. The 16QAM image then needs 25 multipliers per carrier and 100 in
all, against 156 sites. The region script adds the one to whatever count
the estimator has. The release 1.1 estimator interpolates between test
phases with no new multiplier, so it keeps 16 and the rows still count 33,
34 and 33 with the spare. An estimator that did take its 17th multiplier
would make them 34, 36 and 34, still under the limit of 40.

DSP row split
-------------

A carrier cannot have a DSP row of its own, because there are four carriers
and three rows, and no DSP row lies below R58. Two whole 16QAM carriers in
one row would nearly fill it (48 of 52 now, 50 after the growth). The
carriers are therefore split at their estimators, which are the largest
multiplier groups:

.. list-table::
   :header-rows: 1

   * - DSP row
     - Contents
     - QPSK
     - 16QAM
     - 16QAM after growth
   * - R10
     - carrier 0, demapper of carrier 1
     - 16
     - 32
     - 33
   * - R34
     - estimators of carriers 1 and 2
     - 8
     - 32
     - 34
   * - R58
     - demapper of carrier 2, carrier 3
     - 16
     - 32
     - 33

No row holds more than 34 of its 52 multipliers after the growth, 6 under
the limit of 40 that the region script checks, which keeps 12 sites of every
row free. This is the split of the architecture. Carrier 1's
estimator sits on R34 next to its receiver, and its demapper on R10, so its
unwrapped phase and delayed symbol cross about 20 rows from the slip
detector to the demapper. Carrier 2 does the same downwards, from R34 to
R58.

Core regions
------------

Each unit of each carrier pipeline has one region, except the slip
detectors of carriers 0 and 3 (below). A region that holds
multipliers covers exactly one DSP row, and a span buffer's region covers its
carrier's EBR row, so the row of every multiplier and every buffer RAM is
fixed before placement. Within a row, the units follow the data flow from
the receivers on the left to the framer on the right: estimator, slip
detector, demapper, span buffer.

.. list-table::
   :header-rows: 1

   * - Carrier
     - Estimator
     - Slip detector
     - Demapper
     - Span buffer
   * - 0
     - X1-50, Y1-24 (R10, R22)
     - none
     - X48-72, Y1-24 (R10, R22)
     - X101-120, Y12-30 (R22)
   * - 1
     - X1-48, Y25-46 (R34, R46)
     - X25-70, Y33-58
     - X72-96, Y3-22 (R10, R22)
     - X86-120, Y33-48 (R46)
   * - 2
     - X49-120, Y33-52 (R34, R46)
     - X45-110, Y44-64, block RAMs only
     - X72-96, Y50-70 (R58, R70)
     - X80-120, Y60-76 (R70)
   * - 3
     - X1-48, Y50-72 (R58, R70)
     - none
     - X49-71, Y50-72 (R58, R70)
     - X70-120, Y74-92 (R82)

The slip detectors of carriers 0 to 2 and carrier 2's estimator were
widened for release 1.3, whose 16QAM image fills 72% of the device's LUT
sites. With the release 1.2 boxes (detector 0 X30-63 Y1-26, detector 1
X30-63 Y24-46, estimator 2 X49-100 Y33-46, detector 2 X45-95 Y40-64) the
static placer's LUT overlap stayed near 24% for more than 3,000 iterations
and never legalised, and the heap placer failed legalisation in detector 1
(record Place and route of the integrated release 1.3 images). A count
of the LUT sites that the overlapping boxes can share found these three
regions short by about 1,700 LUTs at 75% fill. The wider boxes take LUT
sites to the right of the detectors and below carrier 2's estimator, stay
off the register file's logic tiles, and leave every multiplier on its row.
Carrier 2's estimator reaches X120, over carrier 1's span buffer and the
top of the framer region. A trial that kept it at X100 and took rows 53 to
57 instead legalised more slowly and failed tx_sclk on two of three 16QAM
seeds, in the Gray decoder of carrier 0's output FIFO.

With those boxes the netlist of the gain stage's registered table index
legalised slowly: three of four 16QAM seeds were still in the static
placer's final legalisation after 50 minutes, and with carrier 1's box
alone kept and the other detectors free, two seeds stopped with no legal
site. Without any detector region every 16QAM seed legalised within about
ten minutes, but carrier 1's detector then spread from X72 to X117 and
limited core_clk (89.96 to 100.20 MHz on four seeds). Carrier 1's detector
now takes X25-70, Y33-58, below the top rows of its estimator box.
Carrier 2's box holds only its three block RAMs (``CELL_TYPES`` in the
script), left of the output FIFOs' sites, because with its logic inside
too one 16QAM seed was still legalising 80 minutes after it began. The
detectors of carriers 0 and 3, whose paths never limited a run, have no
region (record Place and route of the integrated release
1.3 images, section Core reset tree and detector regions).

Three core regions cover R46 inside the framer region (X86-125), and they
take only part of its block RAMs: carrier 2's estimator and slip detector
the sites left of X86, carrier 1's span buffer the six sites X87 to X98.
The ten sites from X100 stay for the output FIFOs of carriers 0 and 1,
whose control logic lies at X117 to X122. When the core took them, a FIFO's
block RAM went to R70 and failed tx_sclk (141.98 MHz, record of the release
1.3 run). The script builds these regions bel by bel with
``addBelToRegion``.

Every estimator region holds 20 to 32 multiplier sites for at most 17
multipliers. The regions overlap one another and the shell regions, which
nextpnr allows. The pacer, carrier monitor and entry counter of each
carrier have no region.

No core box covers the logic tiles of the register file region. When
carrier 2's estimator and the span buffers of carriers 0 and 1 covered that
area (``runs/pnr-closure-2.md``), the register file, which then had no
region, moved away, and its counter flush path failed core_clk on three
16QAM seeds.

The core units are flattened in synthesis, so a core region takes its cells
by name. Yosys names a LUT after one of its nets, so a LUT that serves
another unit can carry the name of the core unit whose signal it reads. The
script keeps a core LUT out of its named unit when none of its loads is in
that unit, and a LUT that feeds only such LUTs as well. Such a LUT joins
the one core unit that all its loads lie in, unless its carry chain has
cells in another region, and stays free otherwise. Release 1.2 left all of
them free; in release 1.3 the comparator of a span buffer's queue, named
after the detector's ``span_valid``, was then placed 22 rows from its
buffer and limited core_clk. This rule never touches a shell cell.

The script stops before placement when a unit has no cells, a region is too
small, a carry chain spans two regions, a multiplier region covers more than
one DSP row, a multiplier lies in no region, or the multipliers do not fit
with one more per estimator. The multipliers are counted in each region,
in each set of regions that share multiplier sites against the union of
their sites, and in each DSP row against the limit of 40. It prints the
count of every row and every overlapping set as it runs, for example::

   regions: DSP row R10: 33 of 52 multipliers with growth, limit 40
   regions: demapper_0, estimator_0 share multiplier sites: 25 with growth on 30 sites

``constraints/test_regions.py`` (``make test-regions``) runs the row check
on the committed regions, on the changed boxes of
``tests/cases/regions/rows.txt`` (an estimator moved to R58, an estimator box
over two rows, an estimator box without room to grow) and on the region file
``tests/cases/regions/stacked_regions.py``, whose demapper 0 shares estimator
0's box of 22 multiplier sites (25 multipliers with growth). The check must
reject each of these and pass the committed regions. The same test runs the
shell membership rule on the stand-in hierarchies of
``tests/cases/regions/membership.txt``, where a flattened instance or a
stray cell named after an instance must stop the script.

Shell constraints dump
----------------------

When the environment variable ``SHELL_CONSTRAINTS`` names a file, the script
writes the shell constraints it generated to that file. ``make pnr`` writes
``shell_constraints.txt`` beside the routed netlist of every seed. The file
is sorted and holds no cell name, so two images with the same shell give the
same text above the line ``information``:

.. code-block:: text

   shell constraints 1
   rule hierarchy 1: every placeable cell inside the listed kept instances, ...
   placeable ALU54B DP16KD MULT18X18D TRELLIS_COMB TRELLIS_FF TRELLIS_RAMW
   region <name> X<x0>-<x1> Y<y0>-<y1> <instance> [<instance> ...]
   free <kept instance in no region>
   information
   cells <region> <type> <count>

The ``cells`` lines after ``information`` give the constrained cells of each
shell region by type. They are for information only, because a shell unit
can differ in width between the images.

Row use
-------

The run recorded in ``runs/pnr-closure-3.md`` (both images, seeds 1 to 4)
placed every multiplier in the row of its region on every seed:

.. list-table::
   :header-rows: 1

   * - Image
     - R10
     - R34
     - R58
   * - QPSK (40 multipliers)
     - 16: estimator 0 (4), demappers 0 and 1 (6 each)
     - 8: estimators 1 and 2 (4 each)
     - 16: estimator 3 (4), demappers 2 and 3 (6 each)
   * - 16QAM (96 multipliers)
     - 32: estimator 0 (16), demappers 0 and 1 (8 each)
     - 32: estimators 1 and 2 (16 each)
     - 32: estimator 3 (16), demappers 2 and 3 (8 each)

Every span buffer's six block RAMs sit in its carrier's EBR row (R22, R46,
R70, R82) on every seed. The EBR rows hold 16 to 18, 26 to 31, 20 to 28 and
12 to 13 of their 52 block RAMs. The run record gives them for seed 1, with
the estimator and slip detector RAMs of each carrier.

Inside their boxes the carrier pipelines kept at least 1.95 ns of core_clk
slack on every seed of that run. The paths that limit core_clk lie in the
register file and the output FIFOs, which are not in the core regions.

The release run (``runs/release-1.0.md``, commit eb173ee, with the request
decode of the register file and the FIFO loss count registered) placed the
same multiplier rows on all eight runs and met core_clk at 92.24 to 106.29
MHz. The one run below 94.5 MHz (16QAM seed 1) is limited by the register
file's counter flush, whose LUTs are partly held in the framer region by
the free-LUT rule of that release (design review row FP-1).

A trial of the shell update (``runs/shell-regions-1.0.1.md``, seed 1 of both
images, with the register file still changing) placed every register file
cell inside its region and met core_clk at 103.17 MHz (QPSK) and 99.05 MHz
(16QAM). The limiting core_clk path of both images runs from the register
file to the capture unit's fill count. The multipliers sat in rows of
16/8/16 and 32/32/32.

Viewing a placement
-------------------

``flow/placement_picture.py`` draws a routed netlist with its cells
coloured by unit and the shell and core regions outlined, and prints the
multipliers and block RAMs of every row by unit and carrier:

.. code-block:: sh

   python3 flow/placement_picture.py --netlist build/16qam/seed1/routed.json \
       --regions constraints/regions.py --title "16QAM, seed 1" \
       --out placement-16qam.png

It needs ``rsvg-convert`` and ImageMagick's ``convert``, and writes the
netlist's name into the PNG comment. The pictures in ``runs/`` were made
this way, and their run record names the run.
