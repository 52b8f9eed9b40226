Clock domain crossings
======================

The design runs on the clocks below. Every signal that passes from one of
them to another goes through one of the structures of the next section, and
every such path of the routed design is an entry of the crossing list. The
crossing check (``flow/crossings.py``) finds the paths in the routed netlist
by their structure, matches each one to its entry and compares its routed
delay with the entry's bound. ``make pnr`` runs it after nextpnr and packs
the bitstream only when it passes.

Clocks
------

The check names a clock after its net, walked back through the global and
edge clock buffers. The word clock of the transmit side is therefore
``tx_sclk``, because the top-level port ``tx_clk`` is the forwarded clock
lane. An asynchronous source without a clock, a PLL lock flag, is ``async``.
The check takes the periods from this table and stops if a period disagrees
with the constraint that nextpnr reports for the clock.

.. list-table:: Clocks
   :header-rows: 1
   :class: crossing-clocks

   * - Clock
     - Frequency
     - Period
   * - ``rx_clk[c]``
     - 160 MHz, forwarded by the front end, c = 0 to 3
     - 6.25 ns
   * - ``core_clk``
     - 90 MHz
     - 11.11 ns
   * - ``tx_sclk``
     - 150 MHz
     - 6.67 ns
   * - ``tx_eclk``
     - 300 MHz
     - 3.33 ns
   * - ``hram_clk``
     - 133.3 MHz
     - 7.5 ns
   * - ``hram_clk90``
     - 133.3 MHz, 90 degrees after ``hram_clk``
     - 7.5 ns
   * - ``qspi_sck``
     - up to 50 MHz, from the host
     - 20 ns

Structures
----------

Each entry of the list names one of these structures. The last column says
what the check verifies on the routed netlist and which routed figure it
compares with the entry's bound.

.. list-table::
   :header-rows: 1

   * - Structure
     - Where
     - Check on the routed netlist
   * - two-flop
     - ``sync_bits``
     - Each destination flop takes its data input straight from exactly one
       source register, through routing only, and its output goes only to
       data inputs of flops of its own clock (the second stage). The bits of
       one destination register come from different source registers, so
       they are independent. Figure: the routed arrival at the first stage.
   * - handshake
     - ``fifo_reset_side``
     - The request and acknowledge flags of a FIFO unit reset, each checked
       as a two-flop bit. Figure: the skew across the bits of one
       destination register, the latest arrival less the earliest.
   * - Gray
     - ``dc_fifo``, ``event_sync``, ``framer``
     - A Gray-coded pointer or counter, every bit checked as a two-flop bit.
       Figure: the skew across the bus. The reader takes either the old or
       the new value only while the skew stays below the shortest time
       between two steps of the value. The check bounds the skew by the
       lesser of that step interval and one destination period.
   * - quasi-static
     - ``rx_carrier``
     - A multi-bit value synchronized bit by bit that the protocol keeps
       stable from well before its use, every bit checked as a two-flop bit.
       Figure: the routed arrival, against the time the value is stable.
   * - held
     - ``qspi_target``
     - A register loaded when a synchronized strobe says that the source has
       settled. Logic may sit in the path. A LUT RAM read by another clock
       while its pointers keep the entry stable is listed the same way.
       Figure: the routed arrival, against the hold window that the protocol
       gives.
   * - reset synchronizer
     - ``reset_sync``
     - The source enters on the asynchronous reset of flops of one clock
       that form a chain shifting a constant. Assertion is asynchronous and
       release takes three destination edges, so there is no bound.
   * - dual-clock RAM
     - ``dc_fifo``
     - A block RAM written on the source clock and read on the destination
       clock. The data crosses inside the RAM, and the Gray pointers keep
       an entry from being read earlier than three reader edges after it
       was written.
   * - related clocks
     - ``hyperram_io``
     - Both clocks come from one PLL. Figure: the routed arrival, against
       the time between the two edges.
   * - I/O gearing
     - ``lvds_transmit``
     - An ``ODDRX2F`` whose edge clock and word clock come from one PLL
       through ``CLKDIVF``. The word moves between them inside the cell.

A two-flop entry that meets several bits of one source register fails:
such a bus needs Gray code, a handshake or a quasi-static protocol. The
check cannot tell from the netlist that a bus is Gray-coded, so a Gray
entry rests on the RTL that forms the code (``value ^ (value >> 1)`` in
``dc_fifo``, ``event_sync`` and ``framer``). The simulation assertions of
``dc_fifo`` and the transmit unit testbench check that the FIFO pointers and
the frame count move one bit at a time. Nothing checks ``event_sync`` in the
same way.

Crossing list
-------------

The tables below are the committed list. The check reads every list-table
of this file with the class ``crossing-list`` and stops if one of them does
not have exactly these columns:

- Id, a letter and a number, unique.
- From and To, one clock each, named as in the clock table.
- Source and Destination, the names of the registers, memories or I/O
  cells at the two ends, each in double back quotes and separated by
  commas. ``[c]`` stands for a carrier and ``[n]`` for any index, and
  ``*`` for part of one name level. A name matches a register's output
  net or its cell, with or without the bit index.
- Structure, one of the structures above.
- Bits, the number of destination flops, memories or I/O cells that the
  entry covers in the routed netlist, all carriers together. Where the two
  images differ, the cell gives a count for each (``qpsk 4, 16qam 8``), and
  ``make pnr`` names the image with ``--variant``.
- Bound, in ns: ``period`` is one period of the destination clock,
  ``pair`` the bound of the clock pair in ``CROSSING_BOUNDS`` of
  ``flow/settings.mk``, ``N ns less Xn`` is N less the routed figure of
  entry Xn, and ``none`` means no bound. A Gray entry takes only
  ``step N cycles``: its value steps at most once every N cycles of the
  source clock, and the bound is the lesser of N source periods and one
  destination period. The check stops on a Gray entry with any other
  bound, and on a step interval given for any other structure.

Every crossing that the check finds must match exactly one entry, in its
clocks, its destination and all of its source registers. Every entry must
match at least one crossing and exactly its number of bits.

Receive, rx_clk[c] and core_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Receive crossings
   :header-rows: 1
   :class: crossing-list

   * - Id
     - From
     - To
     - Source
     - Destination
     - Structure
     - Bits
     - Bound
   * - X1
     - ``rx_clk[c]``
     - ``core_clk``
     - ``core.carriers[c].receive.input_fifo.wr_gray``,
       ``core.carriers[c].receive.input_fifo.wr_ptr[9]``
     - ``core.carriers[c].receive.input_fifo.write_pointer_sync.stage[0]``
     - Gray
     - 40
     - step 2 cycles
   * - X2
     - ``core_clk``
     - ``rx_clk[c]``
     - ``core.carriers[c].receive.input_fifo.rd_gray``,
       ``core.carriers[c].receive.input_fifo.pop_ptr[9]``
     - ``core.carriers[c].receive.input_fifo.read_pointer_sync.stage[0]``
     - Gray
     - 40
     - step 1 cycle
   * - X3
     - ``rx_clk[c]``
     - ``core_clk``
     - ``core.carriers[c].receive.input_fifo.lane[n].memory``
     - ``core.carriers[c].receive.input_fifo.lane[n].memory``
     - dual-clock RAM
     - 4
     - none
   * - X4
     - ``rx_clk[c]``
     - ``core_clk``
     - ``core.carriers[c].receive.input_fifo.wr_req``,
       ``core.carriers[c].receive.input_fifo.wr_ack``
     - ``core.carriers[c].receive.input_fifo.read_reset.handshake_sync.stage[0]``
     - handshake
     - 8
     - period
   * - X5
     - ``core_clk``
     - ``rx_clk[c]``
     - ``core.carriers[c].receive.input_fifo.rd_req``,
       ``core.carriers[c].receive.input_fifo.rd_ack``
     - ``core.carriers[c].receive.input_fifo.write_reset.handshake_sync.stage[0]``
     - handshake
     - 8
     - period
   * - X6
     - ``rx_clk[c]``
     - ``core_clk``
     - ``core.carriers[c].receive.activity_divider[3]``,
       ``core.carriers[c].receive.rx_locked``
     - ``core.carriers[c].receive.status_sync.stage[0]``
     - two-flop
     - 8
     - period
   * - X7
     - ``rx_clk[c]``
     - ``core_clk``
     - ``core.carriers[c].receive.discard_count.count_gray``,
       ``core.carriers[c].receive.discard_count.count[3]``
     - ``core.carriers[c].receive.discard_count.count_sync.stage[0]``
     - Gray
     - 16
     - step 2 cycles
   * - X8
     - ``core_clk``
     - ``rx_clk[c]``
     - ``carrier_cfg``
     - ``core.carriers[c].receive.lane_cfg_sync.stage[0]``
     - quasi-static
     - 180
     - 387.5 ns
   * - X9
     - ``core_clk``
     - ``rx_clk[c]``
     - ``core.carriers[c].receive.reset_request``
     - ``core.carriers[c].receive.receive_reset.chain``,
       ``core.carriers[c].receive.receive_reset.copy[0].last``
     - reset synchronizer
     - 12
     - none

The marker aligner passes a symbol at most every second receive cycle, so
the write pointer (X1) and the discard count (X7) step at most every
12.5 ns. The core can pop the input FIFO on every core cycle (X2).

The lane settings of X8 are loaded by the stepping controller at the end of
its load phase and, for the bit slips, until the end of the stepping
sequence. ``LANE_APPLY`` holds the receive domain in reset for 17 core cycles
(189 ns) and the load phase ends 11 receive cycles (69 ns) after the release.
A ``LANE_CFG`` write reaches the core at least one QSPI word (160 ns at
50 MHz) before the ``LANE_APPLY`` write that follows it, so every setting is
stable at least 0.4 us before it is loaded. The first stage must settle two
receive cycles before that, which leaves 400 - 2 x 6.25 = 387.5 ns for the
route. A receive reset for another reason (a carrier drop) loads the settings
at a time that no write is synchronized to. That is why every write of
``LANE_CFG`` must be followed by a write of ``LANE_APPLY``, which runs the
sequence again on settled values.

Transmit, core_clk and tx_sclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Transmit crossings
   :header-rows: 1
   :class: crossing-list

   * - Id
     - From
     - To
     - Source
     - Destination
     - Structure
     - Bits
     - Bound
   * - X10
     - ``core_clk``
     - ``tx_sclk``
     - ``output_fifo.carrier[c].fifo.wr_gray``,
       ``output_fifo.carrier[c].fifo.wr_ptr[9]``
     - ``output_fifo.carrier[c].fifo.write_pointer_sync.stage[0]``
     - Gray
     - 40
     - step 1 cycle
   * - X11
     - ``tx_sclk``
     - ``core_clk``
     - ``output_fifo.carrier[c].fifo.rd_gray``,
       ``output_fifo.carrier[c].fifo.pop_ptr[9]``
     - ``output_fifo.carrier[c].fifo.read_pointer_sync.stage[0]``
     - Gray
     - 40
     - step 1 cycle
   * - X12
     - ``core_clk``
     - ``tx_sclk``
     - ``output_fifo.carrier[c].fifo.lane[n].memory``
     - ``output_fifo.carrier[c].fifo.lane[n].memory``
     - dual-clock RAM
     - qpsk 4, 16qam 8
     - none
   * - X13
     - ``core_clk``
     - ``tx_sclk``
     - ``output_fifo.carrier[c].fifo.wr_req``,
       ``output_fifo.carrier[c].fifo.wr_ack``
     - ``output_fifo.carrier[c].fifo.read_reset.handshake_sync.stage[0]``
     - handshake
     - 8
     - period
   * - X14
     - ``tx_sclk``
     - ``core_clk``
     - ``output_fifo.carrier[c].fifo.rd_req``,
       ``output_fifo.carrier[c].fifo.rd_ack``
     - ``output_fifo.carrier[c].fifo.write_reset.handshake_sync.stage[0]``
     - handshake
     - 8
     - period
   * - X15
     - ``tx_sclk``
     - ``core_clk``
     - ``frame_count_gray``
     - ``host.registers.frame_count_sync.stage[0]``
     - Gray
     - 32
     - step 64 cycles
   * - X16
     - ``core_clk``
     - ``tx_sclk``
     - ``soft_tx_reset``
     - ``clocks.transmit_reset_sync.chain``,
       ``clocks.transmit_reset_sync.copy[0].last``
     - reset synchronizer
     - 3
     - none
   * - X17
     - ``tx_sclk``
     - ``tx_eclk``
     - ``tx_data[n]$tr_io$IOL``, ``tx_frame$tr_io$IOL``,
       ``tx_clk$tr_io$IOL``
     - ``tx_data[n]$tr_io$IOL``, ``tx_frame$tr_io$IOL``,
       ``tx_clk$tr_io$IOL``
     - I/O gearing
     - 14
     - none
   * - X37
     - ``tx_sclk``
     - ``core_clk``
     - ``output_fifo.carrier[c].fifo.rd_gray``,
       ``output_fifo.carrier[c].fifo.pop_ptr[9]``
     - ``output_fifo.carrier[c].fifo.flush_count.final_pointer_sync.stage[0]``
     - Gray
     - 40
     - step 1 cycle
   * - X38
     - ``tx_sclk``
     - ``core_clk``
     - ``output_fifo.carrier[c].framer_loss_sync.count_gray``,
       ``output_fifo.carrier[c].framer_loss_sync.count[7]``
     - ``output_fifo.carrier[c].framer_loss_sync.count_sync.stage[0]``
     - Gray
     - 32
     - step 1 cycle

X37 takes the read pointer a second time, to count the entries that a
transmit reset flushes from the FIFO. X38 carries the symbols that the
framer had taken and a transmit reset cut off.

The framer pops a FIFO on up to 36 consecutive ``tx_sclk`` cycles, and
after a transmit reset it reports one lost symbol a cycle until its count
runs out. X11, X37 and X38 therefore step every 6.67 ns, and their step
interval, not the core period, bounds their skew. The frame count (X15)
steps once a frame of 64 words.

X17 names the I/O cells into which nextpnr packs the ``ODDRX2F`` of each
lane. nextpnr times the fabric path into them on ``tx_sclk``.

HyperRAM, core_clk, hram_clk and hram_clk90
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: HyperRAM crossings
   :header-rows: 1
   :class: crossing-list

   * - Id
     - From
     - To
     - Source
     - Destination
     - Structure
     - Bits
     - Bound
   * - X18
     - ``core_clk``
     - ``hram_clk``
     - ``host.capture.command_fifo.wr_gray``,
       ``host.capture.command_fifo.wr_ptr[10]``
     - ``host.capture.command_fifo.write_pointer_sync.stage[0]``
     - Gray
     - 11
     - step 1 cycle
   * - X19
     - ``hram_clk``
     - ``core_clk``
     - ``host.capture.command_fifo.rd_gray``,
       ``host.capture.command_fifo.pop_ptr[10]``
     - ``host.capture.command_fifo.read_pointer_sync.stage[0]``
     - Gray
     - 11
     - step 1 cycle
   * - X20
     - ``core_clk``
     - ``hram_clk``
     - ``host.capture.command_fifo.lane[n].memory``
     - ``host.capture.command_fifo.lane[n].memory``
     - dual-clock RAM
     - 1
     - none
   * - X21
     - ``core_clk``
     - ``hram_clk``
     - ``host.capture.command_fifo.wr_req``,
       ``host.capture.command_fifo.wr_ack``,
       ``host.capture.readout_fifo.rd_req``,
       ``host.capture.readout_fifo.rd_ack``
     - ``host.capture.command_fifo.read_reset.handshake_sync.stage[0]``,
       ``host.capture.readout_fifo.write_reset.handshake_sync.stage[0]``
     - handshake
     - 4
     - period
   * - X22
     - ``hram_clk``
     - ``core_clk``
     - ``host.capture.readout_fifo.wr_gray``,
       ``host.capture.readout_fifo.wr_ptr[10]``
     - ``host.capture.readout_fifo.write_pointer_sync.stage[0]``
     - Gray
     - 11
     - step 1 cycle
   * - X23
     - ``core_clk``
     - ``hram_clk``
     - ``host.capture.readout_fifo.rd_gray``,
       ``host.capture.readout_fifo.pop_ptr[10]``
     - ``host.capture.readout_fifo.read_pointer_sync.stage[0]``
     - Gray
     - 11
     - step 1 cycle
   * - X24
     - ``hram_clk``
     - ``core_clk``
     - ``host.capture.readout_fifo.lane[n].memory``
     - ``host.capture.readout_fifo.lane[n].memory``
     - dual-clock RAM
     - 1
     - none
   * - X25
     - ``hram_clk``
     - ``core_clk``
     - ``host.capture.command_fifo.rd_req``,
       ``host.capture.command_fifo.rd_ack``,
       ``host.capture.readout_fifo.wr_req``,
       ``host.capture.readout_fifo.wr_ack``
     - ``host.capture.command_fifo.write_reset.handshake_sync.stage[0]``,
       ``host.capture.readout_fifo.read_reset.handshake_sync.stage[0]``
     - handshake
     - 4
     - period
   * - X26
     - ``core_clk``
     - ``hram_clk``
     - ``soft_hram_reset``
     - ``clocks.hyperram_reset_sync.chain``,
       ``clocks.hyperram_reset_sync.copy[0].last``
     - reset synchronizer
     - 3
     - none
   * - X27
     - ``hram_clk``
     - ``hram_clk90``
     - ``host.capture.io.ck_pattern_fall``
     - ``hram_ck$tr_io$IOL``, ``hram_ck_n$tr_io$IOL``
     - related clocks
     - 2
     - pair

The controller pops the command FIFO on every cycle of a write burst
(X19). When a read burst times out before every word has arrived, it pushes
a padding word on every cycle (X22). Both step every 7.5 ns, less than the
core period.

The register of X27 runs on the falling edge of ``hram_clk``, 3.75 ns into
the cycle, and the next rising edge of ``hram_clk90`` comes at 9.375 ns, so
the ``ODDRX1F`` cells that drive CK and CK_N (packed as ``hram_ck$tr_io$IOL``
and ``hram_ck_n$tr_io$IOL``) have 5.6 ns. nextpnr does not know the fixed
phase of the two PLL outputs, so the check compares the reported arrival with
the bound of the pair, ``hram_clk:hram_clk90=5.6`` in ``CROSSING_BOUNDS``.

Host port, qspi_sck and core_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Host port crossings
   :header-rows: 1
   :class: crossing-list

   * - Id
     - From
     - To
     - Source
     - Destination
     - Structure
     - Bits
     - Bound
   * - X28
     - ``qspi_sck``
     - ``core_clk``
     - ``host.qspi.sequence_number[0]``
     - ``host.qspi.toggle_sync.stage[0]``
     - two-flop
     - 1
     - period
   * - X29
     - ``qspi_sck``
     - ``core_clk``
     - ``host.qspi.write_hold``, ``host.qspi.address_hold``,
       ``host.qspi.data_hold``
     - ``host.request_write``, ``host.request_address``,
       ``host.request_data``
     - held
     - 47
     - 22.2 ns
   * - X30
     - ``qspi_sck``
     - ``core_clk``
     - ``host.qspi.sequence_number``
     - ``host.qspi.request_tag``
     - held
     - 4
     - 22.2 ns
   * - X31
     - ``core_clk``
     - ``qspi_sck``
     - ``host.qspi.response_hold``, ``host.qspi.status_hold``,
       ``host.qspi.response_tag``
     - ``host.qspi.out_shift``, ``qspi_io[n]$tr_io$IOL``
     - held
     - 40
     - 42.2 ns less X28

The request registers of X29 and X30 change on the same SCK edge as the
toggle of X28. The core takes them two core edges after the first
synchronizer stage has taken the toggle, so they may arrive up to
2 x 11.11 = 22.2 ns after it. The check applies the 22.2 ns to their whole
arrival, which is stricter. The next request comes at least 6 SCK cycles
(120 ns at 50 MHz) later (Demodulator interface, section Register port:
command and address, or the dummy cycles, or one word), so the registers
stay stable long after they are taken.

For X31 the response is written into the held registers at most 7 core
cycles after the toggle reaches the first synchronizer stage: up to two
cycles for the first stage to take the toggle, one for the second stage,
one for the request registers, one for the request valid flag (which the
QSPI target raises a cycle after the fields, so that the register file
decodes the address from its own registers), one for the register file and
one for the held registers. The SCK edge that loads ``out_shift`` and the output
registers comes 6 SCK cycles after the request for the first word of a
read and 8 after every later one, 120 ns or more at 50 MHz. The response
path therefore has 120 - 7 x 11.11 = 42.2 ns, less the routed delay of the
toggle (X28). Earlier versions of this document gave 53 ns, without
subtracting the toggle path and before the request valid flag was delayed. The simulation assertion in ``qspi_target``
requires the response to be at least 3 core cycles old when it is loaded.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table:: Clock and reset crossings
   :header-rows: 1
   :class: crossing-list

   * - Id
     - From
     - To
     - Source
     - Destination
     - Structure
     - Bits
     - Bound
   * - X32
     - ``async``
     - ``core_clk``
     - ``clocks.core_pll.LOCK``, ``clocks.tx_pll.LOCK``,
       ``clocks.hram_pll.LOCK``
     - ``host.registers.pll_lock_sync.stage[0]``
     - two-flop
     - 3
     - none
   * - X33
     - ``async``
     - ``core_clk``
     - ``clocks.core_pll.LOCK``
     - ``clocks.register_reset_sync.chain``,
       ``clocks.register_reset_sync.copy[n].last``
     - reset synchronizer
     - 4
     - none
   * - X34
     - ``async``
     - ``tx_sclk``
     - ``clocks.core_pll.LOCK``, ``clocks.tx_pll.LOCK``
     - ``clocks.transmit_reset_sync.chain``,
       ``clocks.transmit_reset_sync.copy[0].last``,
       ``clocks.frame_count_reset_sync.chain``,
       ``clocks.frame_count_reset_sync.copy[0].last``,
       ``clocks.lane_reset_sync.chain``,
       ``clocks.lane_reset_sync.copy[0].last``
     - reset synchronizer
     - 9
     - none
   * - X35
     - ``async``
     - ``hram_clk``
     - ``clocks.core_pll.LOCK``, ``clocks.hram_pll.LOCK``
     - ``clocks.hyperram_reset_sync.chain``,
       ``clocks.hyperram_reset_sync.copy[0].last``
     - reset synchronizer
     - 3
     - none
   * - X36
     - ``async``
     - ``rx_clk[c]``
     - ``clocks.core_pll.LOCK``
     - ``core.carriers[c].receive.receive_reset.chain``,
       ``core.carriers[c].receive.receive_reset.copy[0].last``
     - reset synchronizer
     - 12
     - none

A PLL lock flag has no clock, so nextpnr reports no arrival that could be
compared with a period, and X32 has no bound. The ``reset_n`` pin enters the
same reset synchronizers as X33 to X36. The lock flag of PLL UR also resets
``CLKDIVF``, a clock cell that the check does not treat as a register.

Inputs from pins
~~~~~~~~~~~~~~~~

Pins are external interfaces, so the check traces no path from them. Their
budgets are in the documents below.

.. list-table::
   :header-rows: 1

   * - Pins
     - Destination
     - Budget
   * - ``rx_data``, ``rx_marker``
     - ``IDDRX1F`` on rx_clk[c]
     - Link timing budgets, section Receive link
   * - ``qspi_io``
     - SCK shift logic
     - Host port and capture, section Timing budgets
   * - ``qspi_cs_n``
     - asynchronous reset of the SCK shift logic (SCK does not run while it
       is high)
     - Host port and capture, section Timing budgets
   * - ``hram_dq``, ``hram_rwds``
     - ``IDDRX1F`` on hram_clk, sample picked from the RWDS transitions
     - Host port and capture, section HyperRAM reads
   * - ``reset_n``
     - reset synchronizers (X33 to X36)
     - none, asynchronous by design

The crossing check
------------------

``make pnr`` runs the check on the routed netlist and the nextpnr report of
the image:

.. code-block:: sh

   python3 flow/crossings.py --netlist build/qpsk/seed1/routed.json \
     --report build/qpsk/seed1/report.json --synthesized build/qpsk/demod.json \
     --variant qpsk --list doc/crossings.rst --bound hram_clk:hram_clk90=5.6 \
     --out build/qpsk/seed1/crossings.md

The list file and the bounds come from ``CROSSING_LIST`` and
``CROSSING_BOUNDS`` in ``flow/settings.mk``. ``--list`` may be given more
than once.

It works in four steps.

#. It classifies every cell of the netlist. Flops, both ports of each block
   RAM, LUT RAM, registered multipliers and the I/O cells
   (``IOLOGIC``, ``SIOLOGIC``) are sequential: their inputs are sinks and
   their outputs are launched by their clock. LUTs, carry cells and
   unregistered multipliers are combinational. A PLL lock flag is an
   asynchronous source. A cell type it does not know stops the check.
#. It names each clock after its net, walked back through ``DCCA`` and the
   edge clock buffers, and takes two clocks as the same domain when
   ``ECLKSYNCB`` and ``ECLKBRIDGECS`` lie between them. Two domains are
   related when their nets lead back through these cells and ``CLKDIVF``
   to one PLL.
#. For every data, enable and reset input of every sequential cell it
   traces the net back through combinational cells to the registers that
   launch it. Every source of another domain makes a crossing. So does a
   block RAM whose ports run on two domains, and an I/O cell whose edge
   clock and word clock differ.
#. It matches each crossing to its entry, checks the structure and the
   number of bits, and compares the routed figure with the bound. The
   figure is taken from ``detailed_net_timings`` of the report, which
   nextpnr writes with ``--detailed-timing-report``. For every endpoint pin
   it holds the arrival time, minimum and maximum, from the launching clock
   edge: clock to output, logic and routing. It does not include the
   insertion delay of either clock tree.

nextpnr labels each net of ``detailed_net_timings`` with the launching clock
of the first endpoint it lists, not of each endpoint. Where one clock reaches
a pin, the check takes its arrivals and stops if the label names another
clock. Where several clocks reach the pin, as in the QSPI response path and
the reset synchronizers, it takes the worst arrival over all of them, which is
never smaller than that of the crossing, and marks the figure "all clocks".

The check fails on any of these, and names the cause:

- a crossing that matches no entry, or more than one,
- an entry that matches no crossing, or a number of bits other than its own,
- a structure that does not hold, such as logic in front of a first stage, a
  first stage read by logic, or several bits of one register through
  two-flop synchronizers,
- a routed figure above its bound, or a bounded crossing with no arrival in
  the report,
- a list-table of class ``crossing-list`` or ``crossing-clocks`` that it
  cannot parse, a clock without a period, a missing or damaged netlist or
  report, and a synthesized netlist from another build.

It writes a markdown table with the routed figure beside the bound for every
entry, the unlisted crossings and every destination register, and prints a
short summary. ``tests/cases/flow/run.sh`` runs it on a small two-domain
design and on faulty versions of it (see Checks below).

Names kept through synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check matches the list against the names of the output nets and of the
cells of the routed netlist, and against every name that the synthesized
netlist (``--synthesized``) gives the output of each flop, because nextpnr
keeps only one name for a net. Synthesis keeps the name of most registers, but
it dropped the output nets of the QSPI shift register, so its flops carried
names made up from neighbouring LUTs (``host.qspi.status_hold_LUT4_B_Z...``).
The registers that the list names and that could lose their names carry a
``(* keep *)`` attribute, which ``read_slang`` passes to yosys:
``out_shift``, ``response_tag``, ``status_hold`` and ``response_hold`` of
``qspi_target``, ``wr_gray`` and ``rd_gray`` of ``dc_fifo`` and
``count_gray`` of ``event_sync``. If a register is renamed or its name is
lost again, its crossing no longer matches its entry, and the check fails
with both the unlisted crossing and the entry that matches nothing.

Some registers share their top bit: the top bit of a Gray pointer or
counter equals that of the binary one, and synthesis keeps one flop for
both, named after either. The list therefore names that bit of ``wr_ptr``,
``pop_ptr`` or ``count`` beside each Gray source.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Case in ``tests/cases/flow/run.sh``
     - Input
     - Required result
   * - ``crossings-good``, ``crossings-listed``
     - ``two_domains.sv`` and ``two_domains_crossings.rst``: Gray pointer,
       toggle, held word, reset synchronizer, two dual-clock RAMs
     - passes, 6 entries found and within their bounds, nothing unlisted,
       the Gray pointer bounded by its step of one ``clk_a`` period
   * - ``crossings-unsynchronized``
     - ``BAD_CROSSING``: a single-bit flag sampled straight into logic,
       claimed as two-flop in ``two_domains_faults.rst``
     - fails, no second stage
   * - ``crossings-unsynchronized-unlisted``
     - the same design with the clean list only
     - fails, unlisted crossing
   * - ``crossings-bus-bit-by-bit``
     - ``BAD_BUS``: a binary count crossing through two flops per bit,
       claimed as two-flop
     - fails, 4 bits of one register cross bit by bit
   * - ``crossings-bus-unlisted``
     - the same design with the clean list only
     - fails, unlisted crossing
   * - ``crossings-entry-not-found``
     - the clean design with the fault list added
     - fails, entry not found
   * - ``crossings-bound-exceeded``
     - the clean design with the held word's bound set to 0.1 ns
     - fails, routed arrival above the bound
   * - ``crossings-gray-skew-above-step``
     - the clean design with one bit of the Gray pointer delayed by 8 ns in
       the report, a skew between its step interval (6.25 ns) and the
       ``clk_b`` period (11.11 ns)
     - fails, routed skew above the bound set by the step
   * - ``crossings-gray-without-step``
     - the Gray pointer bounded by ``period`` instead of its step interval
     - fails, a Gray entry needs the step interval
   * - ``crossings-unparsable-list``
     - a list row that has lost a cell
     - fails, cannot parse the table
   * - ``crossings-missing-net-timing``, ``crossings-missing-report``
     - a report without ``detailed_net_timings``, and no report
     - fails
   * - ``crossings-other-build``
     - the faulty design checked with the names of the clean one
     - fails, flops missing from the synthesized netlist

Routed results
--------------

The release run of commit 4f81220 ran the check after every place and
route run, seeds 1 to 4 of both images (nextpnr-ecp5 0.11.1, the static
placer and the regions). In all eight runs every one of the 38 entries was
found with all of its bits and within its bound, and nothing was unlisted.
The table gives the worst figure of the four seeds of each image.

.. list-table::
   :header-rows: 1

   * - Structure
     - Entries
     - Bits, QPSK / 16QAM
     - Worst figure against its bound, QPSK
     - Worst figure against its bound, 16QAM
   * - Gray
     - 12
     - 324 / 324
     - skew 0.73 of 6.25 ns (X2, period); 0.77 of 6.67 ns (X11, step)
     - skew 0.67 of 6.25 ns (X2, period); 0.70 of 6.67 ns (X11, step)
   * - handshake
     - 6
     - 40 / 40
     - skew 0.51 of 6.25 ns (X5)
     - skew 0.53 of 6.25 ns (X5)
   * - two-flop
     - 3
     - 12 / 12
     - arrival 1.17 of 11.11 ns (X6)
     - arrival 1.15 of 11.11 ns (X6)
   * - quasi-static
     - 1
     - 180 / 180
     - arrival 3.31 of 387.5 ns (X8)
     - arrival 3.47 of 387.5 ns (X8)
   * - held
     - 3
     - 91 / 91
     - arrival 5.97 of 41.26 ns (X31)
     - arrival 5.93 of 41.07 ns (X31)
   * - related clocks
     - 1
     - 2 / 2
     - arrival 2.00 of 5.6 ns (X27)
     - arrival 1.92 of 5.6 ns (X27)
   * - reset synchronizer
     - 7
     - 46 / 46
     - no bound, arrival at most 8.55 ns
     - no bound, arrival at most 9.08 ns
   * - dual-clock RAM
     - 4
     - 10 / 14
     - inside the RAM
     - inside the RAM
   * - I/O gearing
     - 1
     - 14 / 14
     - inside the cell
     - inside the cell

The five Gray entries bounded by their step (X11, X19, X22, X37 and X38)
keep skews of at most 0.77 ns against 6.67 and 7.5 ns. The bits of the
reset synchronizers add up the entries, and a synchronizer fed from two
clocks is counted in both. The X31 arrivals are worst over every clock that
reaches the pins (see The crossing check), and its bound is 42.2 ns less
the X28 arrival of the same image.

Findings
--------

F1, the frame count leaves the Gray code on a transmit reset
  ``framer`` cleared ``frame_count_gray`` with ``tx_rst``, which changes
  many bits at once while the register file samples the count bit by bit.
  Fixed: the Gray count is cleared only by the global reset, so a transmit
  reset no longer moves it.

F2, a request field crosses without a held name
  ``qspi_target`` loads ``request_tag`` from the SCK-domain counter
  ``sequence_number``. The value is held by the protocol exactly like the
  registers of X29, but the name-based check that this document described
  before rejected it. Fixed: the check now finds crossings by structure and
  accepts them by the list, where X30 lists this one as held data with the
  22.2 ns bound of X29.

F3, a response field crosses without a held name
  ``qspi_target`` compares the core register ``response_tag`` with
  ``sequence_number`` in the SCK domain, and the result selects the nibble
  loaded into ``out_shift`` and the output registers in the I/O cells. The
  old check rejected the 8 destinations that had no held name, and passed
  32 others only because their generated names contained ``hold``. Fixed:
  X31 lists all 40 destinations, whose names ``(* keep *)`` now keeps,
  with the bound derived above.

F4, the lock flags are synchronized twice
  ``clock_reset`` synchronized the three PLL lock flags into the core
  domain and the register file did it again. Fixed: the lock flags leave
  ``clock_reset`` raw and only the register file synchronizes them (X32).
