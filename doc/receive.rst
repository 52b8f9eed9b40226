Receive and input pacing
========================

Each carrier arrives on its own forwarded clock and is captured in a receive
domain of its own (``rx_carrier``). The receive domain deskews the five lanes,
finds the symbol boundary from the marker lane and writes one entry per symbol
into the input FIFO. In the core domain the ``pacer`` turns the FIFO contents
into the entry stream of the carrier pipeline, one entry at most per 90 MHz
cycle, and the ``carrier_monitor`` decides whether the carrier is up. The
three units are instantiated once per carrier in ``demod_core``.

Receive path
------------

Every lane (four data lanes and the marker) passes through a ``DELAYF`` input
delay and an ``IDDRX1F`` clocked by the forwarded clock, so a lane gives two
bits per 160 MHz cycle. ``Q0`` holds the earlier bit in time. The bits of a
lane are then delayed by its bit slip. A bit slip of s delays the lane by s bit
times (3.125 ns each), so you set it on a lane that arrives s bits earlier than
the latest lane. The input delay covers the fraction of a bit. It has 128 taps
of about 25 ps, and you set it on a lane whose edges fall too close to the
clock edges.

.. list-table:: Lane settings (``LANE_CFG`` n, one register per lane)
   :header-rows: 1

   * - Field
     - Range
     - Effect
   * - Input delay
     - 0 to 127 taps
     - ``DELAYF`` delay, about 25 ps a tap
   * - Bit slip
     - 0 to 3
     - delays the lane by that many bit times

The marker aligner keeps the last seven bits of every lane and judges the
marker every second cycle, in a four-bit window at one of four bit offsets.
While it is hunting, every failed window moves the offset on by one bit.
Eight consecutive good markers (``1000``) at one offset lock it. While it is
locked, it writes every symbol into the input FIFO and drops the lock after 16
consecutive marker failures, then hunts again. A symbol is assembled from the
same window on the four data lanes (I from data 0 and 1, Q from data 2 and 3)
and written as 17 bits: I, Q and a marker-good bit. A symbol with a bad marker
is written with the bit clear. Nothing is written while the aligner hunts.

The input FIFO is a ``dc_fifo`` of 512 entries in one EBR. At 80 MBd in and
up to 90 MHz out it runs nearly empty, so it holds a symbol for about 60 ns
(the pointer synchronizer and the prefetch) plus the time the pacer waits for a
refill after a gap.

Lane settings and the stepping controller
-----------------------------------------

``DELAYF`` cannot load a value at run time. It returns to zero while ``LOADN``
is low and moves one tap on every falling edge of ``MOVE``. After every
receive reset the stepping controller runs this sequence on the receive clock:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles of 6.25 ns
     - Action
   * - Load
     - 8
     - ``LOADN`` low, the lane settings are sampled
   * - Settle
     - 8
     - ``LOADN`` high
   * - Step
     - 127 x 8
     - one ``MOVE`` pulse (4 cycles high, 4 low) per tap, on every lane whose
       setting is above the step number
   * - Ready
     -
     - the bit slips are frozen and the marker aligner starts hunting

The sequence takes 1,032 cycles (6.45 us) whatever the settings are. The
settings live in the core registers and cross to the receive domain as
quasi-static values, so they are applied again after every receive reset and
never lost by one. A write of 1 to ``LANE_APPLY`` holds the receive domain in
reset for 16 core cycles, so new settings take effect through the same
sequence. Write every ``LANE_CFG`` register of the carrier before you write
``LANE_APPLY``.

Receive reset
-------------

Each receive domain has a reset synchronizer of its own, asserted at once and
released on the receive clock. It is asserted while any of these holds:

- the global reset,
- the carrier's receive reset bit in ``CONTROL``,
- the carrier monitor holds the carrier down (this includes every core reset),
- the 16 cycles after a ``LANE_APPLY`` write.

The core-domain sources are combined in a register, so that the asynchronous
assertion never sees a glitch. A receive reset clears the stepping controller,
the marker aligner and the write side of the input FIFO. It does not stop the
clock activity divider, which runs without a reset.

Dual-clock FIFO
---------------

``dc_fifo`` (ports in the RTL structure document) stores its entries in block
RAM and passes Gray-coded pointers through two-flop synchronizers. Each
synchronized pointer is converted to binary in a register of its own before
use, so the full and empty decisions are plain equalities. The read side is
first-word fall-through. A fetch moves the next entry into the EBR output
register and from there into a two-entry queue, and ``rd_data`` comes from the
head of that queue. The fetch decision never depends on ``rd_en``, which keeps
the reader's logic off the memory enable, and the reader can still pop one
entry every cycle.

.. list-table:: FIFO behaviour
   :header-rows: 1

   * - Item
     - Behaviour
   * - Capacity
     - exactly 2^DEPTH_LOG2 entries, prefetched entries included
   * - Write to readable
     - 2 reader cycles of synchronizer, 1 of conversion, 2 of prefetch (3
       with ``READ_REGISTER``)
   * - ``wr_discard``
     - one-cycle pulse, one writer cycle after a write that was refused
       while the writer's own reset input was low. With ``COUNT_FLUSHED``
       also one pulse for each entry that a reader reset flushed, and every
       pulse comes two cycles later, at most one a cycle
   * - ``wr_level``, ``rd_level``
     - entries as seen by that side, zero while that side is in reset
   * - ``rd_empty``
     - set while the reader is in reset

Unit reset
~~~~~~~~~~

A reset on either side clears both pointers. The side whose reset input rises
(the initiator) raises a request, freezes its pointer and stays in reset. The
other side (the responder) sees the request through its synchronizer, enters
reset, clears its pointer and acknowledges. The initiator clears its own
pointer when it sees the acknowledge and drops the request when its reset
input has fallen. The responder leaves reset when it sees the request fall.
Each side clears a pointer only while the other side is in reset, because the
other side would otherwise sample a multi-bit jump.

The writer always leaves reset last. A writer initiator waits until it sees
the acknowledge fall, and a writer responder leaves only after the reader has
left. While the writer is held, every write is refused and reported with a
``wr_discard`` pulse, except a write offered while the writer's own reset
input is high. Such a write comes from logic that is itself in reset and is
not counted. A side that starts a new reset while an old acknowledge
is still visible waits for it to fall first.

Two cases need care:

- Writes accepted in the two writer cycles before the writer sees a reader's
  request are flushed by the writer's pointer clear. By default flushed
  entries are not reported. With ``COUNT_FLUSHED`` set (the output FIFOs),
  the writer reports every entry that a reset of the reader flushes. It
  keeps its write pointer from the cycle its clear starts and takes the
  reader's final pointer two cycles later, through a synchronizer that the
  hold does not clear. The reader froze that pointer before it raised its
  request and clears it only after seeing the acknowledge, so the value is
  stable when it is sampled. Entries flushed by a reset of the writer's own
  side are not reported, because that reset (the core reset) clears the
  counters anyway.
- A side whose partner's clock has stopped stays in reset until that clock
  runs again. For the input FIFO this means that a core reset during a clock
  loss leaves the reader empty, and the pacer issues erasures.

Simulation assertions check that neither side sees more than the capacity,
that the fetch pointer stays inside the written entries and at most three
entries ahead (four with ``READ_REGISTER``), that the prefetch count matches
its valid flags and that each published Gray pointer changes by at most one
bit per cycle outside reset.

Pacer
-----

The pacer works in two modes and starts in erasure mode after a core reset.

In running mode it issues the head entry of the input FIFO whenever there is
one, at most one per cycle. An entry with its marker-good bit clear is issued
as an erasure (I and Q zero) in its own place, and a marker error is reported
for it. When no entry has been issued for LATE = 6 cycles, the pacer switches
to erasure mode.

In erasure mode the pacer issues erasures so that the number of entries keeps
following 80 MBd from the last entry taken from the FIFO. A credit
accumulator gains 8 a cycle and pays 9 for a slot, which gives 8 slots in
every 9 cycles. The slots that passed while the pacer waited for the late
symbol are owed and caught up at one erasure per cycle while new slots keep
accruing. When the FIFO holds 4 entries, the pacer switches back to running
mode and any slots still owed are dropped.

.. list-table:: Pacer figures
   :header-rows: 1

   * - Quantity
     - Value
   * - Late limit
     - 6 cycles (67 ns) without an issued entry
   * - First erasure after the last symbol
     - 7 cycles (78 ns), with 5 slots owed
   * - Catch-up rate
     - one slot per 9 cycles net (one erasure every cycle while 8 slots
       accrue)
   * - Refill target
     - 4 entries
   * - Erasure rate after catching up
     - exactly 8 entries per 9 cycles

Because a symbol arrives every 1.125 core cycles and the FIFO is read as soon
as an entry shows up, the latency of symbols already in flight does not move
when the pacer switches mode. Symbols that arrive after a gap wait for the
refill, about 4 symbol times, and the FIFO drains back to near empty within a
few symbols because the pacer can read at 90 MHz.

Carrier monitor
---------------

The carrier monitor has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Receive reset
     - ``up``
     - Leaves when
   * - Down
     - held
     - 0
     - the clock has run for 10 us, then to Acquire
   * - Acquire
     - released
     - 0
     - the marker is locked and the pacer is back in running mode, then to
       Up, or the carrier fails, then to Down
   * - Up
     - released
     - 1
     - the carrier fails, then to Down with a ``drop`` pulse

The monitor starts in Down after every core reset. A carrier fails when any of
these holds:

- its clock has not toggled for 90 core cycles (1 us),
- 16 consecutive entries taken from its FIFO had marker errors,
- in Up, the synchronized marker lock has fallen (a receive reset or a
  ``LANE_APPLY`` write stops the symbols without any marker failure).

Clock activity is seen through a divider that toggles every 8 receive cycles
(50 ns) and a two-flop synchronizer. The clock counts as running while the
toggle changes at least every 16 core cycles (178 ns), and the 10 us run count
(900 core cycles) starts again whenever it does not. Entering Down restarts the
run count, so a marker failure with the clock present holds the receive domain
in reset for 10 us.

The ``up`` status travels with every entry: the pacer samples it when it
issues the entry. The monitor enters Up in the cycle after the pacer leaves
erasure mode, so the first entry taken from the FIFO after a return is issued
with ``up`` = 0, as a symbol or, after a marker error, as an erasure. Every
later entry carries ``up`` = 1. Only the step from Up to Down gives a ``drop`` pulse, which
the register file counts in ``DROP_COUNT`` and reports as a carrier down
event. A receive reset by register and a ``LANE_APPLY`` write each take an Up
carrier down and give one drop.

Recovery
~~~~~~~~

After the clock returns, a carrier is up again after the 10 us run count, the
stepping sequence (6.45 us), the marker hunt and lock (at most 12 symbols) and
the refill of 4 entries. In the receive testbench this took 16.7 us after a
2 us clock loss, well under the 1 ms the requirements allow. The erasures keep
flowing at 80 MBd through the whole time.

A clock dropout leaves ``INPUT_FIFO_ERROR_COUNT`` unchanged. The receive reset
asserts while the clock is stopped, so the symbol valid that the marker
aligner registered before the stop is still high at the first edge after
the clock returns. The FIFO takes no write attempt from a writer whose own
reset is high, so this stale valid is not counted as a discard. The symbols
lost in the dropout show only as erasures (``ERASURE_COUNT``).

Status
------

``demod_core`` fills ``carrier_status_t`` for each carrier in the core
domain. Levels follow the units, and events are one-cycle pulses. The
record leaves ``demod_core`` from a register, because it crosses the die to
the register file, so every field arrives one core cycle after the unit
that sets it.

.. list-table::
   :header-rows: 1

   * - Field
     - Kind
     - Source
   * - ``up``, ``clock_active``
     - level
     - carrier monitor
   * - ``marker_locked``
     - level
     - marker aligner through a two-flop synchronizer
   * - ``erasure_mode``
     - level
     - pacer
   * - ``symbol``, ``erasure``
     - pulse
     - pacer entry, real or erased, one cycle after ``tap_valid``
   * - ``marker_error``
     - pulse
     - pacer, with the erasure that replaces the symbol
   * - ``drop``
     - pulse
     - carrier monitor, Up to Down
   * - ``input_fifo_error``
     - pulse
     - one per input FIFO discard, through a Gray event counter
   * - ``output_fifo_error``
     - constant 0
     - driven by the output FIFOs outside the core
   * - ``slip``, ``slip_sign``, ``slip_k0``, ``slip_kd``, ``slip_overflow``,
       ``inject_started``
     - pulse and data
     - carrier pipeline
   * - ``entry_index``
     - count
     - pacer entries since the core reset, k of the next entry

The ``tap_valid``, ``tap_erased`` and ``tap_symbol`` outputs carry exactly the
entry stream that the carrier pipeline receives, with ``tap_symbol`` as
{Q, I}.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Structure
   * - core
     - receive
     - receive reset request
     - register, reset synchronizer (3 flops)
   * - core
     - receive
     - lane settings (45 bits)
     - quasi-static, two-flop synchronizer, sampled only by the stepping
       controller after a reset
   * - receive
     - core
     - symbols
     - input FIFO, Gray pointers, two-flop synchronizers
   * - both
     - both
     - FIFO unit reset request and acknowledge
     - registers, two-flop synchronizers
   * - receive
     - core
     - clock activity toggle, marker lock
     - two-flop synchronizer
   * - receive
     - core
     - FIFO discards
     - 4-bit Gray event counter, two-flop synchronizer, one pulse per event

The Gray event counter has no reset, so that a reset of either domain never
shows a jump. The core side loads its reference from the synchronized count
during a core reset, so that events from before the reset are not counted.
It sends one pulse per core cycle, which keeps up because the input FIFO
writes at most every second receive cycle (80 million a second).

Resources and timing
--------------------

Figures from ``synth_ecp5 -nowidelut`` of each unit alone:

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Flip-flops
     - EBR
   * - ``rx_carrier`` (with its input FIFO, 5 DELAYF, 5 IDDRX1F)
     - 302
     - 50
     - 457
     - 1
   * - ``dc_fifo`` (17 x 512)
     - 124
     - 25
     - 162
     - 1
   * - ``pacer``
     - 26
     - 4
     - 33
     - 0
   * - ``carrier_monitor``
     - 34
     - 12
     - 26
     - 0

``rx_carrier`` was placed and routed alone by
``sim/unit/receive/pnr_rx_carrier.sh`` (nextpnr-ecp5 0.11.1, speed 8), with
its lanes on the carrier 0 pins, its logic confined to a region beside them
and the forwarded clock on the global network. Its core-side ports have no
pins in the pin plan, so the script puts them on free pins and their pin
paths are not timed. An out-of-context run was tried first. nextpnr packs
``DELAYF`` and ``IDDRX1F`` only beside a pin-constrained I/O, and with the
pins constrained in that mode its router failed on the forwarded clock's
global buffer, so the run above is a normal one.

.. list-table::
   :header-rows: 1

   * - Seed
     - Receive clock
     - Core clock
     - Hold
   * - 1
     - 241.6 MHz
     - 183.4 MHz
     - met
   * - 2
     - 224.6 MHz
     - 179.4 MHz
     - met
   * - 3
     - 245.7 MHz
     - 185.8 MHz
     - met
   * - 4
     - 222.5 MHz
     - 176.3 MHz
     - met

The worst seed leaves 39% margin at 160 MHz and the core side about twice
90 MHz. In the out-of-context attempt without a global buffer the forwarded
clock was routed in the fabric, and hold failed by up to 0.5 ns inside the
receive domain, so the top level must bring every forwarded clock onto the
global network.

Verification
------------

The unit testbenches are in ``sim/unit/receive``, and
``sim/unit/receive/run.sh`` builds and runs them all. Each prints its checks as
it runs and ends with a line of passed and failed counts, and the script adds
them up (160 checks, all passing, in the last run).

.. list-table::
   :header-rows: 1

   * - Testbench
     - Simulator
     - Checks
   * - ``dc_fifo_tb``
     - Icarus
     - order, full, drain at one entry a cycle, a unit reset from each side
       and from both in mid-traffic, overlapping resets, discards during
       reset, a write and a read in the first cycle after each reset, no
       stale entry and the sanity assertions, with writer and reader at 160
       and 90 MHz, 90 and 150 MHz, 90 and 133 MHz (depth 16), and 50 and
       90 MHz, 160 and 90 MHz (depth 512). At 90 and 150 MHz (depths 16 and
       512) it also runs with ``COUNT_FLUSHED``, checks that the lost-entry
       pulses equal the refused writes plus the entries flushed by reader
       resets, and must fail against a FIFO that does not count them
   * - ``pacer_tb``
     - Icarus
     - erasures at 80 MBd with no input, every symbol in order, gaps of
       200 ns and 2 us, a 25 ns pause, a marker error in place
   * - ``event_sync_tb``
     - Icarus
     - every event counted at the full write rate, bursts, no replay after a
       destination reset
   * - ``receive_tb``
     - Verilator
     - four drifting carriers (-200 to +200 ppm) through ``demod_core`` with
       deskewed lanes and bit slips, one and ten marker errors, 16 marker
       failures, clock losses of 200 ns and 2 us, a receive reset by
       register, ``LANE_APPLY`` with a wrong and then a correct bit slip, a
       core reset in mid-traffic, and that every other carrier loses no
       symbol meanwhile

``receive_tb`` runs the QPSK ``carrier_pipeline`` behind the pacers but checks
only the pacer output (the tap), not the LLRs.

.. list-table:: Gap results from ``pacer_tb``
   :header-rows: 1

   * - Gap
     - Erasures
     - Slots of 80 MBd until the switch back
     - Symbols lost
   * - 200 ns
     - 15
     - 17
     - 0
   * - 2 us
     - 161
     - 161
     - 0
