Host port and capture
=====================

The host port gives you the registers of the Demodulator interface document
(Register port, Register map) over QSPI, and the HyperRAM capture of one
carrier's pacer output. It is one unit, ``host_interface``, built from the
parts below. The register block is reset only by the global reset, so the
configuration survives a core soft reset.

.. list-table::
   :header-rows: 1

   * - Part
     - Clocks
     - Contents
   * - ``qspi_target``
     - ``qspi_sck``, ``core_clk``
     - shift logic, request registers, toggle synchronizer, held response,
       output registers in the I/O cells
   * - ``register_file``
     - ``core_clk``
     - registers, event counters (LUT RAM and 6-bit pre-counters), interrupt,
       two-stage read pipeline
   * - ``hyperram_capture``
     - ``core_clk``, ``hram_clk``
     - carrier tap, capture sequence, window fill, window buffer (2 EBR),
       command and read-out FIFOs (``dc_fifo``, 1,024 x 18, 1 EBR each)
   * - ``hyperram_controller``
     - ``hram_clk``
     - device initialization, write and read bursts, RWDS receiver
   * - ``hyperram_io``
     - ``hram_clk``, ``hram_clk90``
     - ODDRX1F and IDDRX1F cells of CK, CK_N, CS_N, RWDS and DQ, output
       enable registers

Register port
-------------

The transaction format is given in the Demodulator interface document
(Register port). In this guide the rising SCK edges of a transaction are
numbered from 0, the first one after CS_N falls, so the command is taken on
edges 0 and 1, the address on edges 2 to 5, and a read drives its status on
edges 11 and 12 for the host to sample on edges 12 and 13.

Requests
~~~~~~~~

Every word is one request to the core domain. On the edge that completes a
request, the target copies the address, the data and a 4-bit sequence number
into request registers and toggles the lowest bit of the sequence number.
The core synchronizes the toggle in two flops, takes the request registers
when it sees a change, and answers a read by writing the status byte, the
data and the sequence number into a held response register. On the sampling
edge the target accepts the response only if its sequence number is the
current one, and otherwise sends a status and data of zero.

.. list-table::
   :header-rows: 1

   * - Request
     - Issued on edge
     - Response sampled on edge
     - Time at 50 MHz
   * - Read word 0
     - 5
     - 11
     - 120 ns
   * - Read word 1
     - 11
     - 21
     - 200 ns
   * - Read word n, n of 2 or more
     - 5 + 8n
     - 13 + 8n
     - 160 ns
   * - Write word n
     - 13 + 8n
     - (none)
     - held for at least 120 ns

A read fetches the next word while the host shifts out the current one.
Reads have no side effects, so the word fetched after the last one the host
takes is simply discarded. The one exception is ``SNAPSHOT_BLOCK`` in a
carrier's core register window, whose read latches a snapshot (Demodulator
interface, section Link quality readout). A write word that CS_N cuts short is dropped.
A command other than ``0x02`` or ``0x0B`` is ignored until CS_N rises.

While the core is in reset (``core_in_reset``), a read returns a status with
ready clear and bit 2 set, and data zero, and a write is dropped and sets the
sticky error
(``STATUS`` bit 4). The request is judged in the core cycle in which the
toggle is seen, so a request seen in the first cycle after the reset ends is
served normally.

Status byte
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - ready: the core answered and the data is valid
   * - 1
     - sticky error (``STATUS`` bit 4)
   * - 2
     - the core was in reset when the request arrived
   * - 7 to 3
     - zero

Ready is also clear when the first word of a read lies in
``CAPTURE_WINDOW`` while the window is being filled (see Capture).

Register behaviour
~~~~~~~~~~~~~~~~~~

The Demodulator interface document (Register map) gives the fields. These
points complete it.

.. list-table::
   :header-rows: 1

   * - Register
     - Behaviour
   * - ``CONTROL``
     - A write of 1 to bit 0 gives one ``soft_core_reset`` pulse. Bit 0 then
       reads 1 until the core reset ends (reads during the reset are blanked,
       so you see it only if you read before the reset starts). The other
       bits are levels on ``soft_tx_reset``, ``soft_hram_reset`` and
       ``soft_rx_reset``.
   * - ``STATUS``
     - PLL lock bits and carrier up bits are synchronized copies.
   * - ``FRAME_COUNT``
     - The Gray count from the transmit domain, synchronized bit by bit and
       converted to binary in two steps, four core cycles behind the framer.
   * - ``LANE_APPLY``
     - A write with bit 0 set gives one ``lane_apply`` pulse. Reads return 0.
   * - ``SLIP_INJECT_CTRL``
     - Reset value ``0x200`` (r = 2). The r field is stored as written.
   * - Counters, ``LAST_SLIP_*``
     - Cleared by a core reset. ``LAST_SLIP_*`` take ``slip_k0``,
       ``slip_kd`` and ``slip_sign`` with each slip event.
   * - Unmapped addresses
     - Read zero with ready set, writes are ignored.

Other reset values are zero, except ``LLR_SCALE`` (16).

Event counters
~~~~~~~~~~~~~~

The 32 event counters, eight for each carrier, are kept in a LUT RAM of
32 words. Each counter has a 6-bit pre-counter in the fabric that counts
its events. In every core cycle a sweep clears one pre-counter and registers
its count, the event of that cycle and the counter's word. One cycle later
it writes back the word plus the count and the event, so the sweep visits
every counter once in 32 cycles. A host read of a counter takes the sweep
slot for that counter, and the sum written back is the value returned. A
read therefore gives the exact count of the events up to and including the
cycle in which the request is taken, as one 32-bit value.

Requests are at least 10 core cycles apart, so the sweep reaches every
counter within 36 cycles and a pre-counter holds at most 35 events before
its flush. The simulation asserts that no pre-counter wraps, and that the
pre-counter cleared is the one whose word is written back. A core reset
clears the pre-counters and marks every word stale, and a stale word counts
as zero until its next write-back. A word read in the cycle after its
write-back is taken from a forwarding register, because the LUT RAM still
gives the word from before that write.

The counter to flush is chosen from ``request_valid`` and registers only,
as a word index and as a one-hot copy that clears the pre-counter and
selects its count, its event and its stale flag. The sum is formed in the
second cycle from registers only.

Requests that meet
~~~~~~~~~~~~~~~~~~

The outcome of every meeting of a host request with an internal event (a
write in the cycle a bit is set, a counter read as it increments, an arm
during a capture and so on) is given in the Demodulator interface document,
section Requests that meet, with the test that covers it.

Capture
-------

The capture stores every pacer entry of one carrier in the HyperRAM, in the
order the pacer issued them, one 16-bit word per entry with I in bits [7:0]
and Q in bits [15:8]. It taps the pacer output and never holds the carrier
back. You read the result through a window of 2,048 symbols.

Stored values
~~~~~~~~~~~~~

An erasure is stored as ``0x8080`` (I = Q = -128). A real symbol equal to
``0x8080`` is stored as ``0x8081`` (I = -127), so the code always means an
erasure. Storing erasures keeps the capture aligned with the entry index:
capture symbol n is the n-th entry the pacer issued after the arm. No
entries are issued during a core reset, so a capture that spans one goes on
with the first entry after it.

Operation
~~~~~~~~~

#. Wait until ``CAPTURE_STATUS`` shows the HyperRAM ready (bit 5) and the
   window ready (bit 3). After power-up or a HyperRAM reset this takes
   about 150 us.
#. Write ``CAPTURE_READ_BASE`` with the first symbol you want in the window
   when the capture ends, normally 0, and poll bit 3 until the fill that
   this write starts has ended.
#. Write ``CAPTURE_CTRL`` with bit 0 set and the carrier in bits [5:4].
   Read ``CAPTURE_STATUS``: bit 0 shows that the arm was accepted.
#. Write ``CAPTURE_CTRL`` with bit 1 set, or let the capture fill the
   memory (4,194,304 symbols, 52.4 ms at 80 MBd).
#. Poll ``CAPTURE_STATUS`` until bit 0 is clear and bits 1 and 3 are set,
   and read ``CAPTURE_LENGTH``.
#. Read ``CAPTURE_WINDOW``. To move the window, write ``CAPTURE_READ_BASE``
   and poll bit 3 again.

An arm is ignored while a capture runs, while the window is being filled or
a fill is pending, and until the HyperRAM is ready. The carrier is taken at
the arm. Bits 0 and 1 of ``CAPTURE_CTRL`` are commands and read zero, while
bits [5:4] read back. A new arm clears the done, full, overflow and read
error bits and the window ready bit.

``CAPTURE_STATUS``
~~~~~~~~~~~~~~~~~~

Bits 3 to 6 are additions to the Demodulator interface document (Register
map), needed to use the window and to see the HyperRAM state.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - running
     - from an accepted arm until every captured symbol is in the HyperRAM
   * - 1
     - done
     - the last capture is complete in the HyperRAM
   * - 2
     - full
     - the last capture stopped because the memory was full
   * - 3
     - window ready
     - the window holds the symbols from ``CAPTURE_READ_BASE``
   * - 4
     - overflow
     - entries were lost at the capture FIFO (not expected in operation)
   * - 5
     - HyperRAM ready
     - the memory is initialized and the link to it is out of reset
   * - 6
     - read error
     - a read burst ended without all its words, which read as zero

Window
~~~~~~

The window is a buffer in the core domain. A fill copies symbols
``CAPTURE_READ_BASE`` to ``CAPTURE_READ_BASE`` + 2,047 into it, and writes
zero for every symbol at or beyond ``CAPTURE_LENGTH``. A fill starts:

- at the end of every capture, from the base held at that moment,
- on a write to ``CAPTURE_READ_BASE`` while no capture is running,
- at the end of a reset of the core or HyperRAM side, with zeros only.

While a fill runs, window ready is clear. A read whose first word lies in
the window then returns a status with ready clear and data zero, and any
later word of a burst that lies in the window reads zero, so poll window
ready before you read it. A base written during a fill or a capture waits
for the next fill, and only the last one written is used.

A fill reads the HyperRAM in bursts of at most 64 words that never cross a
64-word boundary, so a full window takes 32 or 33 bursts, about 80 us. Past
the end of the capture a fill writes a word of zeros every core cycle, so a
window that lies wholly past the capture is ready in 12 us. Reading all
1,024 window words takes at least 164 us at 50 MHz.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Register port
     - Registers and counters
     - Capture
   * - CS_N high
     - shift logic cleared, a partial word dropped
     - unchanged
     - unchanged
   * - Core reset
     - reads not ready, writes dropped with the sticky error
     - registers kept, counters and ``LAST_SLIP_*`` cleared
     - goes on, no entries arrive during the reset
   * - HyperRAM reset
     - normal
     - unchanged
     - ends a capture or fill, clears running, done, full and the length,
       pulses RESET_N, re-initializes the memory, refills the window with
       zeros, ignores an arm until HyperRAM ready
   * - Global reset
     - no requests are taken
     - reset values
     - as a HyperRAM reset

Both capture FIFOs reset as units, so a reset of either side ends every
transfer between them. A HyperRAM reset loses the memory contents.

Timing budgets
--------------

Figures marked "assumed" are board, host or device values that no run has
measured. The release run replaces the FPGA figures with routed delays.

QSPI output
~~~~~~~~~~~

Each nibble is launched from an output register in the I/O cell on the SCK
rising edge one cycle before the host samples it, so the path has a full SCK
period instead of half of one. The register is a fabric flop with the
``syn_useioff`` attribute, which nextpnr packs into the IOLOGIC of the pin.
Output enable comes from a fabric flop on the same edge, one cycle before
the first status nibble is sampled.

An ODDRX1F cannot take this place, because it does not present D0 after the
edge that takes it. In Lattice's simulation model of the ECP5 ODDRX1F
(Diamond simulation library, ECP5U), D0 and D1 are taken on a rising SCLK
edge and pass two more rising-edge register stages, so D0 appears at Q
after the second rising edge that follows and D1 in the low half of that
cycle. A nibble sent through an ODDRX1F would reach the host two SCK
cycles late.

.. list-table::
   :header-rows: 1

   * - Item
     - Maximum
     - Minimum
   * - SCK trace, host to FPGA (assumed)
     - 1.0 ns
     - 0.5 ns
   * - SCK input and primary clock tree to the I/O register (assumed)
     - 4.0 ns
     - 2.5 ns
   * - I/O register and LVCMOS33 output (assumed)
     - 3.7 ns
     - 1.5 ns
   * - Data trace, FPGA to host (assumed)
     - 1.0 ns
     - 0.5 ns
   * - Total, host SCK edge to data at the host
     - 9.7 ns
     - 5.0 ns
   * - Host setup (assumed) and slack in a 20 ns period
     - 2.0 ns, slack 8.3 ns
     -
   * - Host hold (assumed) and slack
     -
     - 1.0 ns, slack 4.0 ns

Launching on the falling edge instead would leave 10 - 9.7 - 2.0 = -1.7 ns.

QSPI input
~~~~~~~~~~

The host drives on the falling edge and the target samples in fabric flops
on the rising edge, which leaves half a period, 9 ns at 45/55 duty.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Host clock to output (assumed)
     - 4.0 ns maximum, 1.0 ns minimum
   * - IO and SCK traces, equal (assumed)
     - 1.0 ns
   * - Input buffer and routing to the flop (assumed)
     - 3.0 ns maximum, 1.5 ns minimum
   * - Setup slack before flop setup, not counting the SCK clock tree
     - 9 - 4.0 - 3.0 = 2.0 ns
   * - Hold slack with a 4.0 ns SCK clock tree
     - 10 + 1.0 + 1.5 - 4.0 = 8.5 ns

CS_N is the asynchronous reset of the shift logic. It must rise at least
one SCK period after the last falling edge and fall at least half a period
before edge 0 (host figures, assumed), which covers the reset recovery of
the flops.

Request and response crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core sees a toggle at most one period after it changes, plus one more
period if the first synchronizer flop misses it. It takes the request
fields two edges later and raises the request valid flag one edge after the
fields, so that the register file decodes the address from registers of its
own. The held response is written two edges after the flag. The response
is therefore written at most 7 x 11.1 = 77.8 ns after the request edge.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value at 50 MHz
   * - Shortest time from request to sample (read word 0)
     - 6 x 20 = 120 ns
   * - Latest response write
     - 77.8 ns
   * - Stability of the held response at the sample, before routing
     - 120 - 77.8 = 42.2 ns
   * - Margin checked in simulation
     - 3 core cycles, 33.3 ns
   * - Left for the routed response paths and clock insertion
     - 8.9 ns
   * - Shortest spacing of two requests (read after write)
     - 120 ns, against 33.3 ns to see each toggle
   * - Request registers: skew to the toggle path
     - under 11.1 ns (one core period)

The simulation asserts, at every sample, that the response answers the
current request and was written at least three core cycles earlier. The
fastest SCK that keeps this margin is 6 / (77.8 + 33.3 ns) = 54 MHz. The
routed response path (crossing X31) must stay within 42.2 ns less the
toggle path, which the crossing check compares on every routed image.

HyperRAM writes
~~~~~~~~~~~~~~~

Writes run at CK = ``hram_clk`` = 133.3 MHz. DQ and RWDS come from ODDRX1F
cells on ``hram_clk``, so every byte lasts 3.75 ns, and CK comes from an
ODDRX1F on ``hram_clk90``, so each CK edge falls 1.875 ns into its byte. The
CK cell takes its pattern from a register on the falling edge of
``hram_clk``, which gives that crossing 5.6 ns.

Every ODDRX1F presents its inputs two cycles of its own clock after taking
them (see QSPI output), so CK, CK_N, CS_N, DQ and RWDS are all delayed by
two ``hram_clk`` cycles and CK stays centred in its byte. The output enables
of DQ and RWDS are fabric flops, so they pass three registers instead of
one, and each pin is driven from its first byte to its last.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Half a byte, CK edge to either data edge
     - 1.875 ns
   * - Device tIS and tIH (assumed)
     - 0.8 ns each
   * - Output skew between CK and DQ cells in bank 4 (assumed)
     - 0.35 ns
   * - PLL phase error between the two clocks (assumed)
     - 0.1 ns
   * - Board trace mismatch (assumed)
     - 0.1 ns
   * - Duty cycle distortion (assumed)
     - 0.15 ns
   * - Setup and hold slack
     - 1.875 - 0.8 - 0.35 - 0.1 - 0.1 - 0.15 = 0.375 ns

The transaction drives CS_N one cycle before the first CK edge (9.4 ns
against tCSS of 3 ns, assumed), sends the command and address in CK cycles
1 to 3, drives DQ and RWDS low from cycle 13 as a preamble, and writes 128
words in cycles 14 to 141, since the device starts data 2 + 2 x 6 = 14
cycles after CS_N with its default latency count of 6 and fixed doubled
latency (assumed device defaults, not written by the controller). RWDS low
enables every byte. CS_N rises 1.875 ns after the last CK falling edge
(tCSH 0 ns, assumed) and stays high for 60 ns (tRWR 40 ns, assumed).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - CS_N low per 256-byte burst
     - 142 cycles, 1,065 ns
   * - Burst period with recovery
     - about 1,140 ns
   * - Write rate
     - 256 B / 1.14 us = 225 MB/s, against 160 MB/s captured
   * - Capture FIFO
     - 1,024 entries, at most 143 in use in simulation (host unit
       benches, short run)

HyperRAM reads
~~~~~~~~~~~~~~

Reads run at CK = ``hram_clk`` / 4 = 33.3 MHz. CK is high for two
``hram_clk`` cycles and low for two, and the command bytes last 15 ns with
the CK edge 9.4 ns into each. IDDRX1F cells on ``hram_clk`` sample RWDS and
DQ every 3.75 ns, four times per read byte. The device holds RWDS low from
the end of the CA phase until the first data byte (assumed). The receiver
listens from CK cycle 12, takes the first rising RWDS edge as byte A of the
first word, and
for every RWDS change takes the DQ sample after the first sample that shows
the change. That sample lies 3.75 to 7.5 ns after the RWDS edge, or up to
11.25 ns if the sample at the edge resolves to the old level.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Read byte
     - 15 ns
   * - RWDS to DQ skew, tDSS and tDSH (assumed)
     - 0.8 ns
   * - RWDS to DQ skew on the board and in the cells (assumed)
     - 0.2 ns
   * - Early slack, 3.75 - 0.8 - 0.2
     - 2.75 ns
   * - Late slack, 15 - 0.8 - 0.2 - 11.25
     - 2.75 ns
   * - CK to data, tCKD (assumed 1 to 7 ns)
     - does not enter, the sample follows RWDS

A burst of 64 words holds CS_N low for 4 + (13 + 64) x 4 cycles plus the
receive pipeline, 2.38 us. A 128-word burst would take 4.3 us, above tCSM.
If RWDS stops, the burst ends 8 CK cycles after the last one (2.58 us),
the missing words are replaced with zero and read error is set.

.. list-table::
   :header-rows: 1

   * - Transaction
     - CS_N low, computed
     - Limit tCSM (assumed)
   * - Write, 128 words at 133.3 MHz
     - 1.07 us
     - 4 us
   * - Read, 64 words at 33.3 MHz
     - 2.38 us
     - 4 us
   * - Read ended by the time-out
     - 2.58 us
     - 4 us

Initialization
~~~~~~~~~~~~~~

After a HyperRAM reset the controller holds RESET_N low for 32 cycles
(240 ns, tRP 200 ns, assumed) and then waits 20,000 cycles (150 us, tVCS
150 us, assumed) before the first transaction.

Controller timing
~~~~~~~~~~~~~~~~~

Every signal that pops the command FIFO, starts a burst or feeds an I/O
register comes from flops through one or two LUTs, so the controller
closes at 133.3 MHz. Both FIFO levels are carry-chain subtractions inside
``dc_fifo``, so the controller registers each level and compares the copy
one cycle later. Each decision below is therefore taken from state that is
up to three cycles old, and the rule in the last column keeps it exact.

.. list-table::
   :header-rows: 1

   * - Decision
     - Taken from
     - Rule
   * - Start a write burst
     - command level two cycles old
     - at least 128 entries counted and nothing popped since
   * - Start a read burst
     - read-out level two cycles old
     - at most 953 entries, which leaves room for 64 words, a message and
       three cycles of pushes
   * - Take a command or parameter entry
     - the FIFO head two cycles before
     - nothing popped since, so the head cannot change; one entry is taken
       every three cycles at most
   * - Take a stop
     - read-out level three cycles old
     - at most 953 entries, as for a read burst
   * - Drive CA, preamble, data, CK and CS_N
     - the burst step of the cycle before
     - the timing flags are zero outside their burst
   * - Push a received word
     - the receiver state
     - pushed one cycle after the word completes, ahead of any padding

The FIFO hold flags follow the resets combinationally, so the controller
sees the link one cycle late. In the first cycle of a drop it carries on,
and whatever it pops, pushes or drives then is discarded, because a reset
of either side resets both FIFOs and a transaction cut short writes nothing
that is read later. In the second cycle it drives the pins idle, pops
nothing and abandons the transaction. The pins therefore show the same
sequence as they would if the drop were seen at once. The ready message
leaves one cycle after the link returns.

The ``hram_clk`` sides of both FIFOs take their reset from a register in
``hyperram_capture`` rather than from the clock unit, because each FIFO
turns its reset into the hold flag that gates the command FIFO's pop, and
the reset net from the clock unit is long and heavily loaded. The FIFOs
therefore enter and leave reset one cycle after the controller, which waits
through RESET_N and the power-up time before it uses them.

On the core side the capture unit writes padding and commands only while
fewer than 1,015 entries are in the command FIFO, from a registered flag
one cycle old, so eight entries always stay free.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - ``qspi_sck``
     - ``core_clk``
     - request toggle
     - two-flop synchronizer, never cleared, the reference always holds the
       last synchronized level
   * - ``qspi_sck``
     - ``core_clk``
     - request address, data, write flag, sequence number
     - held from the toggle until the next request, at least 120 ns
   * - ``core_clk``
     - ``qspi_sck``
     - response status, data, sequence number
     - held register, sampled at least 120 ns after the request
   * - ``core_clk``
     - ``hram_clk``
     - symbols and commands
     - ``dc_fifo``
   * - ``hram_clk``
     - ``core_clk``
     - read-out symbols and messages
     - ``dc_fifo``
   * - ``hram_clk``
     - ``hram_clk90``
     - CK pattern
     - falling-edge register, same PLL, 5.6 ns
   * - ``tx_clk``
     - ``core_clk``
     - ``frame_count_gray``
     - two flops per bit, Gray coded
   * - PLL lock
     - ``core_clk``
     - ``pll_lock``
     - two-flop synchronizer
   * - RWDS and DQ pins
     - ``hram_clk``
     - read data
     - IDDRX1F sampling, phase taken from RWDS

Commands travel in the command FIFO between the symbols, so every command
is handled after the symbols written before it. The core pads a stopped
capture with erasure codes to a whole 128-word burst before its stop
command, so the controller only starts a write burst when 128 symbols are
waiting. The controller reports its readiness, the end of a capture and read
errors as messages in the read-out FIFO.

Verification
------------

The unit testbenches run in Icarus with ECP5 cell models, a QSPI host model
at 50 MHz with a random phase to ``core_clk`` (90 MHz), and a HyperRAM model
written from the HyperBus protocol. The model checks the CA phase, the
doubled latency, tIS and tIH, tCSS, tRWR, tVCS, tRP and CS_N low time
against tCSM on every write and read, and draws a new tCKD and RWDS to DQ
skew for every transaction. The testbench also flags any cycle in which both
ends drive the bus. Its ODDRX1F model has the two extra register stages of
the cell, so an output enable that does not match its data leaves a byte
undriven, and the HyperRAM model reports it as unknown.

Run the testbenches with ``sim/unit/host/run.sh``. It runs the register
port and capture testbenches side by side, then the controller testbench,
and makes the same checks in every mode, with the sizes below.

.. list-table::
   :header-rows: 1

   * - Command
     - Capture testbench
     - Controller testbench
     - Wall time in the last run
   * - ``run.sh``
     - 1 KB memory, captures of about 350 to 450 entries, 200 to 512 symbols
       of each window read
     - 6 link drops
     - about 1 min 40 s
   * - ``run.sh full``
     - 16 KB memory, a first capture of about 3,000 entries, whole windows
       read
     - 24 link drops
     - 2 min 30 s
   * - ``run.sh plants``
     - the short run, then each planted fault, which must fail
     - the short run
     - 1 min 49 s

The last line, ``host: N passed, N failed``, totals the checks of the runs.
A run that reports assertion errors, gives no summary line or does not
compile adds a failure, and a planted fault counts as one check that passes
when its run fails. The script exits with a non-zero status on any failure.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Contents
   * - Register port
     - reset values, every register kind, bursts of 5 and 7 words, an
       aborted write, all counters against the stimulus, 48 bursts of 8
       counter reads while every counter runs (each value must lie between
       the counts before and after its read, and the forwarding path must be
       used), interrupt, core reset by register, reads and writes during a
       reset, 25 reads and 33 burst writes timed around the end of a core
       reset so that requests arrive in its first cycle, a window read
       before the first fill, and writes taken in the cycle of an internal
       event (an ``IRQ_STATUS`` clear with a new event, ``SLIP_INJECT_CTRL``
       as the ramp starts, ``CONTROL`` bit 0 as the core reset ends)
   * - Capture
     - a capture of carrier 2 with erasures and the ``0x8080`` alias, read
       out and compared with the stream; an odd read base across the end of
       the capture; a window read while filling; a capture across a core
       reset; a HyperRAM reset in a capture, an arm during it and right after
       it; a capture that fills the memory; a read-out with RWDS held still;
       arms during a capture, a fill and a pending fill, arm and stop in one
       write, a stop as an entry is tapped, and ``CAPTURE_READ_BASE`` during
       a capture and a fill
   * - Controller
     - the controller, both FIFOs, the I/O cells and the HyperRAM model,
       with the command FIFO written directly: a burst that waits for its
       128th symbol, entries arriving one at a time and a pair of parameters
       followed by an empty FIFO, symbols with random gaps, entries at the
       full core rate, a start and 127 symbols queued behind a fill, fills
       from odd bases, and core resets at random points of write and read
       bursts; every read-out word is compared with what was written, and
       assertions in the controller check each registered decision against
       the FIFOs as they are at that moment
   * - Planted faults
     - SCK at 12 ns (the response check fires), 128-word read bursts (tCSM
       check fires), one altered expected symbol (the comparison fails),
       the internal events of the register port meetings pulsed one cycle
       late (the meeting checks fail)

The HyperRAM read path samples RWDS and DQ at no fixed phase, so some
samples fall on an edge. The script closes the IDDRX1F model's sampling
window, because the model would turn such a sample into X, while a real flop
resolves it to either side and the random tCKD of the HyperRAM model
already places edges on both sides of the samples.

Results of the last runs, on commit bc9c2bd with
``HOST_BUILD=build/docs/host bash sim/unit/host/run.sh`` and the same with
``full`` and ``plants``. They ended with ``host: 460 passed, 0 failed``
(short), ``host: 509 passed, 1 failed`` (full, the same in a second run)
and ``host: 464 passed, 0 failed`` (plants). With the capture testbench
corrected as described below, on commit eb173ee, the short and full runs
ended with ``host: 461 passed, 0 failed`` and ``host: 509 passed, 0
failed`` (capture 107 and 137 passed):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Register port
     - 311 passed, 0 failed, responses sampled at least 4 core cycles after
       they were written, 7 writes and 8 reads in the first cycle after a
       reset, 17 counter reads through the forwarding register
   * - Capture, short
     - 106 passed, 0 failed, CS_N low at most 1,065 ns writing and 2,580 ns
       reading, at most 143 entries in the capture FIFO
   * - Capture, full
     - 137 passed, 1 failed, CS_N low at most 1,065 ns writing and 2,580 ns
       reading, at most 142 entries in the capture FIFO. The failed check
       is "arm taken while a capture runs" (below)
   * - Controller, short
     - 43 passed, 0 failed, 6 of 6 link drops made while CS_N was low, CS_N
       low at most 1,065 ns writing and 2,392.5 ns reading
   * - Controller, full
     - 61 passed, 0 failed, 24 of 24 link drops made while CS_N was low
   * - SCK at 12 ns
     - 4 checks failed and 344 assertion errors, as required
   * - 128-word read bursts
     - CS_N low 4,312.5 ns, tCSM check failed, as required
   * - Altered expected symbol
     - comparison failed, as required
   * - Meeting events one cycle late
     - 18 checks failed, as required

The failed check of the full capture run is a race in the testbench, not
an RTL fault. The check reads the capture status that the testbench latched
at the last arm as soon as the QSPI write ends, without waiting for the arm
to reach the capture unit. In the full run it read the status latched at
the first arm of that test (``0x6e``, the previous capture had ended full)
4.5 ns before the second arm arrived, and that arm found the capture
running (``0x21``) as required, as a probe of ``capture_status`` in a
scratch run showed. The 4.5 ns are less than the core cycle by which the
register file now takes a request later (commit bc9c2bd). The short run
passes the same check because its timing differs. The check, and the one
for an arm while the window fills, now wait eight core cycles for the arm,
as the read base check next to them does.

``tests/cases/regfile/run.sh`` (the CI check ``regfile-cases``) drives
``register_file`` alone with random events on all 32 counters, up to one a
cycle, and counter reads 10 to 43 cycles apart, with two core resets and a
read in the first cycles after each. Every read must return exactly the
count of the events up to the cycle in which it is taken. The script then
plants four faults in copies of the RTL, and each must be caught: the event
of the flush cycle dropped and the forwarding register bypassed (reads
wrong), the one-hot sweep started one counter late (the flush select
assertion fires), and the pre-counter clear removed (the wrap assertion
fires). On the RTL it gave 1,967 checks passed, with 45 of 1,966 reads
taking a forwarded word.

The forwarding check fails when the forwarding register is bypassed, and
the HyperRAM model reports unknown CA bytes and write data when the output
enables pass one register instead of three. The controller testbench fails
when a write burst may start at 100 symbols, when the burst count ignores a
pop two cycles back, and when an entry may be taken in the cycle after a
pop. These were run once by hand and are not planted faults.

``register_file`` was synthesized alone with ``read_slang rtl/demod_pkg.sv
rtl/shell/sync_bits.sv rtl/shell/register_file.sv --top register_file`` and
``synth_ecp5 -nowidelut``, and placed and routed with ``nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context --freq 120`` on seeds 1 to 3.
The unit target is 120 MHz. Before is commit 3008ad6, with the counters in
a block RAM. After is commit b40f968, with the counters in LUT RAM, the
selected pre-count registered before the add, the one-hot decode of the
register words and the frame count converted in two steps.

.. list-table::
   :header-rows: 1

   * - Design
     - core_clk, seeds 1 / 2 / 3
     - Critical path
     - LUT sites
     - FF
     - EBR
   * - Before
     - 103.4 / 105.1 / 104.7 MHz
     - counter RAM output (4.10 ns clock to output) through the 32-bit
       adder into the RAM write data
     - 1,798
     - 1,161
     - 1
   * - After
     - 199.0 / 205.7 / 193.1 MHz
     - registered counter decode, sweep select or frame count groups into
       the flushed pre-count, the stale flag or the frame count, 5 LUT
       levels
     - 1,813, LUT RAM included
     - 1,317
     - 0

LUT sites are the TRELLIS_COMB cells that nextpnr places. In the
synthesized netlists the path into the flushed pre-count is 8 levels
before, counting its carry chain as one (the path that limited 16QAM seed 1
of the release run), and 5 LUT levels with no carry chain after. The
read multiplexer went from 8 levels to 5.

The QPSK image was placed and routed with this controller on seeds 1 and
2, with and without the shell regions (run record "HyperRAM clock closure on
the QPSK image"). Every clock met on the four runs, ``hram_clk`` at 156.5 to
171.9 MHz against 133.3 MHz, and the crossing from the falling edge of
``hram_clk`` to ``hram_clk90`` took at most 1.71 ns of its 5.6 ns. The other
routed bounds above were not compared with those runs.

Not run: Verilator; a gate-level simulation.

Resources
---------

The unit was synthesized alone with the options of the image flow:

.. code-block:: sh

   TMPDIR=/tmp yosys -p "read_slang --top host_interface \
     -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/demod_pkg.sv \
     rtl/shell/capture_pkg.sv rtl/shell/sync_bits.sv rtl/shell/fifo_reset_side.sv \
     rtl/shell/dc_fifo.sv rtl/shell/qspi_target.sv rtl/shell/register_file.sv \
     rtl/shell/hyperram_io.sv rtl/shell/hyperram_controller.sv \
     rtl/shell/hyperram_capture.sv rtl/shell/host_interface.sv; \
     synth_ecp5 -top host_interface -nowidelut; stat"

For the 16QAM image add ``-D DEMOD_16QAM`` after ``--top host_interface``.
For one part, put its module name in place of ``host_interface`` in both
places. LUT4 below counts each CCU2C as two, and the carry column gives
those. The figures before are those of the same command on the design with
the counters in the fabric and the QSPI outputs in ODDRX1F cells.

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4 before
     - LUT4 after
     - of which carry, after
     - FF before
     - FF after
     - EBR before
     - EBR after
   * - ``host_interface``, QPSK
     - 4,450
     - 3,216
     - 774
     - 2,917
     - 2,177
     - 4
     - 5
   * - ``host_interface``, 16QAM
     - 4,438
     - 3,213
     - 774
     - 2,917
     - 2,177
     - 4
     - 5
   * - ``register_file``
     - 2,918
     - 1,630
     - 268
     - 1,858
     - 1,110
     - 0
     - 1
   * - ``qspi_target``
     - 208
     - 204
     - 28
     - 255
     - 259
     - 0
     - 0
   * - ``hyperram_capture``
     - 1,372
     - 1,383
     - 478
     - 804
     - 808
     - 4
     - 4

``host_interface`` also contains 12 ODDRX1F cells (16 before) and 9 IDDRX1F
cells. ``clock_reset``, synthesized the same way from
``rtl/demod_pkg.sv``, ``rtl/shell/sync_bits.sv``,
``rtl/shell/reset_sync.sv`` and ``rtl/shell/clock_reset.sv``, takes 11 LUT4
and 17 FF besides its three PLLs. The QSPI registers, counters, clock and
reset therefore take 1,845 LUT4 and 1 EBR against the customer's estimate of
3,000 LUT4 and 2 EBR, and the HyperRAM controller and capture 1,383 LUT4 and
4 EBR against 2,600 LUT4 and 6 EBR.

The table predates the registered decisions of the controller. Measured
with the same command and one version of ``dc_fifo``, those decisions, the
room flag and the FIFO reset register of the capture unit take
``hyperram_capture`` from 828 to 911 FF and from 1,372 to 1,368 LUT4,
counting each CCU2C as two.

For ``register_file`` the same command gives 1,652 LUT4 (268 of them
carry), 1,161 FF and 1 EBR on commit 3008ad6, with the counters in a block
RAM. On commit b40f968 it gives 1,579
LUT4 (232 carry), 1,317 FF, 16 TRELLIS_DPR16X4 cells and no EBR, so the
register file no longer needs a block RAM row beside it.
