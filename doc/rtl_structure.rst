RTL structure
=============

The design is one SystemVerilog source under ``rtl/``. ``rtl/demod_pkg.sv``
holds every size and the configuration and status records. Each module below
is in a file of its own name. All resets inside the FPGA fabric are
synchronous, active high, and come from the reset synchronizer of the
module's own clock domain. The exceptions are the synchronizers themselves,
the QSPI shift logic, which CS_N high resets asynchronously, and the
ODDRX2F cells, which take ``tx_lane_rst`` on their asynchronous ``RST``.
Flops that an I/O cell or a handshake samples before the first reset edge
have power-up values (``initial``), for example ``cs_n`` and ``ck_pattern``
of ``hyperram_controller`` and the CK pattern register of ``hyperram_io``,
which has no reset.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock domain
     - Contents
   * - ``demod_top``
     - all
     - pins, I/O cells, the units below
   * - ``clock_reset``
     - all
     - three EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, global reset,
       reset synchronizers of the register, transmit, transmit lane, frame
       count and HyperRAM resets, core soft reset pulse
   * - ``rx_carrier`` (x4)
     - rx_clk[c], core
     - DELAYF and IDDRX1F per lane, lane stepping controller, marker
       alignment, symbol assembly, input FIFO, receive reset synchronizer
   * - ``dc_fifo``
     - two
     - dual-clock EBR FIFO with Gray pointers and a unit reset handshake
       (``fifo_reset_side`` on each side)
   * - ``demod_core``
     - core
     - per carrier: ``rx_carrier``, ``pacer``, ``carrier_monitor``,
       ``level_control``, ``carrier_pipeline``, ``link_quality``,
       ``carrier_registers``, entry index, registered carrier status
   * - ``level_control``
     - core
     - gain stage (fabric multipliers, rounding and saturation to 8 bits)
       and the level loop with its power measure, fast mode and hold
   * - ``link_quality``
     - core
     - statistics block of 2^16 real symbols: level, clipped count, error
       sum, offset average and flags, snapshot
   * - ``carrier_registers``
     - core
     - one carrier's core register window: level registers, snapshot latch,
       read data registered one cycle after the strobe
   * - ``carrier_pipeline``
     - core
     - ``phase_estimator``, ``unwrap_detector`` (with ``drift_history``),
       ``derotate_demap`` (with the error square), ``span_buffer``
   * - ``phase_estimator``
     - core
     - ``fourth_power_estimator`` (QPSK) or ``blind_phase_search`` (16QAM)
   * - ``output_fifos`` and ``framer``
     - core, tx
     - four output FIFOs that count their lost entries, ping-pong region
       staging, header, 48-bit words, loss report of staged symbols
   * - ``lvds_transmit``
     - tx, tx_eclk
     - ODDRX2F for 12 data lanes, frame and clock, clock lane stop
   * - ``host_interface``
     - qspi_sck, core, hram_clk
     - ``qspi_target``, ``register_file`` and ``hyperram_capture``
   * - ``qspi_target``
     - qspi_sck, core
     - shift logic, toggle handshake to the core domain, request registers
   * - ``register_file``
     - core
     - request decode registers, registers, counters, interrupt, core
       register window
   * - ``hyperram_capture``
     - core, hram_clk
     - capture and read-out FIFOs, ``hyperram_controller`` and its I/O
       cells (``hyperram_io``), read-out

Core-domain entry stream
------------------------

Entries move between the core stages with a valid flag. No stage stalls, and
each stage either passes an entry on after a fixed number of cycles or, for
the estimator, emits one entry for each entry it accepts once its window has
filled.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``valid``
     - 1
     - an entry is present this cycle
   * - ``erased``
     - 1
     - the entry is an erasure
   * - ``up``
     - 1
     - the carrier was up when the pacer issued the entry
   * - ``i``, ``q``
     - 8, 8
     - symbol components, zero for an erasure

Stage interfaces
----------------

``pacer`` to ``carrier_pipeline``: the entry stream above (prefix ``in_``).

``phase_estimator`` output (prefix ``est_``): the entry stream plus
``est_ok`` and ``est_phase`` (12 bits, signed, in [-2048, 2047]).

``unwrap_detector`` output (prefix ``unw_``): the entry stream plus
``theta`` (18 bits) and ``index`` (32 bits). It also emits the span record
``span_valid``, ``span_k0``, ``span_kd`` (32 bits each) and ``span_sign``
(0 for +1, 1 for -1) once per accepted decision, and the pulses
``slip_overflow`` and ``inject_started``.

``derotate_demap`` output (prefix ``abs_``): ``valid``, ``erased``, ``up``,
``index`` and ``llr`` (``SYMBOL_LLR_BITS``). The LLR order is ``li``, ``lq``
in QPSK and ``li``, ``lq``, ``mi``, ``mq`` in 16QAM, the first in the low
bits.

``span_buffer`` output (prefix ``out_``): ``valid``, ``llr``
(``SYMBOL_LLR_BITS``, laid out as the output symbol), ``up``, ``slip`` and
``gap``.

Dual-clock FIFO
---------------

``dc_fifo`` has these parameters and ports. The read side is first-word
fall-through.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``WIDTH``
     - 16
     - entry width, stored in block RAMs of at most 18 bits each
   * - ``DEPTH_LOG2``
     - 9
     - log2 of the depth in entries
   * - ``READ_REGISTER``
     - 0
     - 1 registers the block RAM output once more in the fabric, for a fast
       reader (the output FIFOs at 150 MHz)
   * - ``COUNT_FLUSHED``
     - 0
     - 1 also reports on ``wr_discard`` every entry that a reset of the
       read side flushes (the output FIFOs)

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``wr_clk``, ``wr_rst``
     - in
     - write clock and its synchronous reset
   * - ``wr_en``, ``wr_data``
     - in
     - write request and data
   * - ``wr_discard``
     - out
     - one pulse for each lost entry: a write refused while the write side
       is out of reset (FIFO full, or held by the reset handshake), and with
       ``COUNT_FLUSHED`` each entry flushed by a read side reset
   * - ``wr_level``
     - out
     - entries as seen by the writer
   * - ``wr_ready``
     - out
     - both sides are out of reset
   * - ``rd_clk``, ``rd_rst``
     - in
     - read clock and its synchronous reset
   * - ``rd_en``
     - in
     - pop the head entry
   * - ``rd_data``, ``rd_empty``
     - out
     - head entry and empty flag
   * - ``rd_level``
     - out
     - entries as seen by the reader
   * - ``rd_ready``
     - out
     - both sides are out of reset

A reset on either side clears both pointers. Neither side leaves reset until
the other side has seen the reset through its synchronizer and acknowledged.
A write offered while the write side's own reset is high is not counted.
Without ``COUNT_FLUSHED`` the pulse follows the refused write by one
cycle. With it, refused writes and flushed entries go through a backlog
counter that gives at most one pulse a cycle, two cycles later than
without. The flushed entries are the difference between the write pointer
before the clear and the read pointer that the reader froze at its reset,
taken through a synchronizer that the hold does not clear.

``fifo_reset_side`` runs the handshake on each side. Besides ``req``,
``ack``, ``hold`` and ``clear`` it has the output ``answering``, high while
the side clears its pointer for the other side's reset alone. The write
side uses it to start the flushed count, so a reset of the write side
itself is never counted as flushed.

Transmit reset and loss ports
-----------------------------

A transmit reset from ``CONTROL`` leaves the ODDRX2F cells running, so every
lane stops on a word boundary. The cells take a reset of their own, and the
frame count keeps its value across the transmit reset.

.. list-table::
   :header-rows: 1

   * - Module
     - Port
     - Direction
     - Meaning
   * - ``clock_reset``
     - ``tx_rst``
     - out
     - transmit reset: global reset, PLL UR unlocked or ``CONTROL`` bit 1
   * - ``clock_reset``
     - ``tx_lane_rst``
     - out
     - serializer reset: global reset or PLL UR unlocked only
   * - ``clock_reset``
     - ``tx_count_rst``
     - out
     - frame count reset: global reset only
   * - ``lvds_transmit``
     - ``tx_rst``
     - in
     - stops the clock lane on the word on which the framer's zero words
       start
   * - ``lvds_transmit``
     - ``lane_rst``
     - in
     - ``RST`` of the 14 ODDRX2F cells, driven by ``tx_lane_rst``
   * - ``framer``
     - ``count_rst``
     - in
     - clears the frame count, driven by ``tx_count_rst``
   * - ``framer``
     - ``symbol_lost``
     - out, per carrier
     - high for as many ``tx_clk`` cycles as there were symbols that the
       framer had popped and a transmit reset cut off before they were
       sent, starting as the reset takes effect, also while it lasts
   * - ``output_fifos``
     - ``core_rst``
     - in
     - copied into one flop per carrier beside its FIFO, so the write side,
       the loss count and the framer loss crossing of each carrier enter and
       leave reset one cycle after the core
   * - ``output_fifos``
     - ``framer_lost``
     - in, per carrier
     - ``symbol_lost`` of the framer, carried to ``core_clk`` by an 8-bit
       ``event_sync`` and merged with the FIFO's own ``wr_discard`` pulses
       into ``output_fifo_error``, one pulse a cycle for each lost entry

An entry the core writes in the first cycle of its reset is taken, and the
unit reset that the write side starts one cycle later drops it with the
other entries. No entry arrives in the cycle after the core reset ends,
because ``out_valid`` comes from a flop of ``span_buffer`` that
``core_rst`` clears. The FIFO would drop such an entry without counting
it, so a simulation assertion in ``output_fifos`` also checks that none is
written then. The bench
of ``tests/cases/regfile/run.sh`` resets the core at 45 phases of
``tx_clk`` with every FIFO empty and popped at once, and checks that no
entry written in the first cycle of the reset leaves.

The framer counts a frame as sent when framer word 1 of the next frame
starts (``frame_sent``). By then the last word of the frame has passed the
output pipeline, so a later reset no longer cuts it. The frame count and the
count of popped, unsent symbols both step there.

Register requests
-----------------

``qspi_target`` loads ``request_write``, ``request_address`` and
``request_data`` in one ``core_clk`` cycle and raises ``request_valid`` for
one cycle in the next. ``register_file`` copies the fields and the address
decode into registers of its own on every cycle, so the decode stays beside
the register file and is ready when ``request_valid`` is high. The decode
is a one-hot select over every register word (and over the 32 counters),
so a read of a register is one AND-OR tree and a write enable one LUT.
``qspi_target`` holds the response to a read two cycles after
``request_valid``. Its parameter ``MIN_RESPONSE_AGE`` (3 core cycles) is
used only by a simulation check that each response was written that long
before the host samples it.

A request to words 32 to 63 of a carrier block goes to that carrier's core
register window. ``register_file`` drives ``core_register_address`` (the
word, 0 to 31) and ``core_register_write_data`` from its own decode
registers, and raises ``core_register_read[c]`` or ``core_register_write[c]``
in the cycle of ``request_valid``, never while the core is in reset. The
core must drive ``core_register_read_data[c]`` from a register in the next
cycle, whatever the word, because the register file takes it into the
response then. ``demod_core`` also gets ``reg_rst``, so core registers that
the host sets can keep their values over a core reset. Each carrier clears
those words on a copy of ``reg_rst`` registered in the carrier, one cycle
after ``reg_rst``, so that the shell's ``reg_rst`` net has four loads in the
core instead of 136 across the die. The host port's first request comes at
least two cycles after ``reg_rst`` ends, because ``qspi_target`` takes a
request and raises ``request_valid`` only in cycles with ``reg_rst`` low,
and a simulation assertion in ``demod_core`` checks that no window write
meets the added cycle.

Core reset inside a carrier
---------------------------

The phase estimator, the unwrap and slip detector and the demapper of each
carrier take ``core_rst`` from flops of their own in ``carrier_pipeline``
(parameter ``REGISTERED_RESET``), so each unit's reset net starts among its
loads, about 200, 440 and 120 flops per carrier, instead of crossing the
die from the shell. The three units enter and leave reset together, one
cycle after ``core_rst``, as the gain stage and the readout do from the
staged reset. No entry reaches them in the added cycle, because the gain
stage, reset from the same cycle, delivers its first entry later; a
simulation assertion in ``carrier_pipeline`` checks it. The span buffer
keeps ``core_rst`` itself, so ``out_valid`` stops in the first cycle of the
reset as before, and what the demapper still delivers in the next cycle
meets a buffer in reset. The pacer, the carrier monitor, the entry counter
and the window's snapshot latch stay on ``core_rst``, because they meet the
shell's input FIFO and register file in the same cycle. Every one of these
flops carries ``keep``: without it synthesis merged the staged resets of
the four carriers into one flop, whose net crossed the die.

Simulation-only index start
---------------------------

``demod_core``, ``unwrap_detector`` and ``span_buffer`` each hold a variable
``index_start``, the entry index after a core reset. When ``SYNTHESIS`` is
defined it is a constant 0, so the netlists are unchanged. A testbench sets
all three of a carrier to one value before a core reset ends, to reach the
32-bit index wrap in a short run.

Cell models
-----------

The testbenches simulate the ECP5 cells with behavioural models written in
the project, in ``sim/primitives``: CLKDIVF, DCCA, DELAYF, DP16KD,
ECLKBRIDGECS, ECLKSYNCB, EHXPLLL, IDDRX1F, MULT18X18D, ODDRX1F and ODDRX2F.
The RTL infers its block RAMs and multipliers, so DP16KD and MULT18X18D
serve the netlist smoke test (the ``-n`` option of ``sim/run_top.sh``),
where synthesis has mapped them to those cells. The MULT18X18D model covers
the multiplier alone and stops if its registers or its shift chain are
selected. The CLKDIVF model stops on any ``ALIGNWD`` value but 0.
