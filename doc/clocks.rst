Clock and reset plan
====================

The demodulator runs from one 25 MHz board oscillator, buffered to the
dedicated reference input of three PLLs, and from the clocks that arrive on
its receive and host pins. No receive clock feeds a PLL, so a carrier that
drops cannot disturb any other clock. Both images use exactly the same
clocks, primitives and settings. ``clock_reset`` holds every PLL, edge clock
primitive and reset synchronizer of the core, transmit and HyperRAM domains.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
     - Users
   * - ``core_clk``
     - 90 MHz
     - PLL UL, CLKOP, from ``osc_ul``
     - primary
     - carrier pipelines, registers, output FIFO write side, capture write
   * - ``tx_eclk``
     - 300 MHz
     - PLL UR, CLKOP, from ``osc_ur``, through ECLKBRIDGECS and ECLKSYNCB
     - edge clocks of banks 2 and 3
     - ECLK of the 14 ODDRX2F cells
   * - ``tx_clk``
     - 150 MHz
     - CLKDIVF (DIV 2.0) of ``tx_eclk``
     - primary
     - framer, output FIFO read side, SCLK of the ODDRX2F cells
   * - ``hram_clk``
     - 133.3 MHz, 0 degrees
     - PLL LR, CLKOP, from ``osc_lr``
     - primary
     - HyperRAM controller and its I/O cells
   * - ``hram_clk90``
     - 133.3 MHz, 90 degrees
     - PLL LR, CLKOS
     - primary
     - ODDRX1F cells that drive CK and CK_N
   * - ``rx_clk[c]``
     - 160 MHz, far-end timing
     - forwarded clock on a PCLK pin
     - primary
     - IDDRX1F, symbol assembly and input FIFO write side of carrier c
   * - ``qspi_sck``
     - up to 50 MHz, host timing
     - host pin on PCLKT1_0
     - primary
     - QSPI shift logic

In ``demod_top`` the 150 MHz word clock is called ``tx_sclk``, because the
top-level port ``tx_clk`` is the forwarded clock lane of the transmit link.

PLL settings
~~~~~~~~~~~~

All three PLLs use internal feedback from CLKOP (``FEEDBK_PATH`` ``INT_OP``),
so no output has to be routed back to CLKFB. The VCO runs at the reference
divided by ``CLKI_DIV`` and multiplied by ``CLKFB_DIV`` and ``CLKOP_DIV``.
Every setting stays inside the PLL limits that ecppll applies: reference 8
to 400 MHz, phase detector 3.125 to 400 MHz, VCO 400 to 800 MHz and outputs
10 to 400 MHz.

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - CLKI_DIV
     - CLKFB_DIV
     - Output dividers
     - Phase detector
     - VCO
     - Outputs
   * - ``core_pll``
     - EHXPLL_UL
     - 5
     - 18
     - CLKOP 7
     - 5 MHz
     - 630 MHz
     - 90 MHz
   * - ``tx_pll``
     - EHXPLL_UR
     - 1
     - 12
     - CLKOP 2
     - 25 MHz
     - 600 MHz
     - 300 MHz
   * - ``hram_pll``
     - EHXPLL_LR
     - 3
     - 16
     - CLKOP 5, CLKOS 5
     - 8.33 MHz
     - 666.7 MHz
     - 133.3 MHz at 0 and 90 degrees

CLKOS of ``hram_pll`` is set 1.25 VCO periods after CLKOP (one
``CPHASE`` step and two ``FPHASE`` eighths), which is 1.875 ns or 90 degrees
of the 7.5 ns output period. ``constraints/check_plls.py`` recomputes these
figures from the source, checks them against the limits and the required
frequencies and phases, and asks ecppll for each requirement in turn.

Transmit edge clock
~~~~~~~~~~~~~~~~~~~

The 14 transmit pairs span banks 2 and 3, and each bank has edge clocks of
its own. The ECLKBRIDGECS on the right side is the one path that drives the
edge clocks of both banks from one source with matched skew, so the 300 MHz
clock takes this chain:

#. CLKOP of PLL UR reaches both inputs of ECLKBRIDGECS on dedicated wires.
   ``SEL`` is tied low. Both inputs take the PLL output, because a constant
   on ``CLK1`` has no dedicated route and nextpnr then refuses the bridge.
#. The bridge output feeds the ECLKSYNCB of the bridge, whose output is
   ``tx_eclk``. ``STOP`` is tied low, so the edge clock is never stopped.
#. nextpnr promotes ``tx_eclk`` to edge clock 0 of bank 3 and edge clock 0
   of bank 2, which reach the 10 and 4 ODDRX2F cells of those banks.
#. CLKDIVF divides ``tx_eclk`` by two into ``tx_clk``, which goes onto the
   primary network.

CLKDIVF is held in reset while PLL UR is unlocked. Its ``ALIGNWD`` input is
tied low. The project's CLKDIVF model stops the simulation on any other
value, because the ECP5 and ECP5-5G High-Speed I/O Interface technical note
gives no timing for the word alignment. Every ODDRX2F takes its ECLK and
SCLK from this one divider, so the lanes stay in step whatever phase the
divider starts in, and the frame lane gives the receiver the word boundary.

Each lane sends D0 first, then D1, D2 and D3, on successive edges of
``tx_eclk``. Lane n of the data carries word bits 4n to 4n+3, the frame lane
repeats the first-word flag on all four bits and the clock lane sends 1010,
a 300 MHz clock edge-aligned with the data.

Clock constraints
~~~~~~~~~~~~~~~~~

The LPF gives a frequency only for the clocks that enter on pins: the three
references at 25 MHz, the four receive clocks at 160 MHz and ``qspi_sck`` at
50 MHz. nextpnr derives every other clock from the PLL and divider settings.
You can confirm the derivation in the packer log, which must contain these
lines for both images:

.. list-table::
   :header-rows: 1

   * - Net
     - Derived constraint
   * - ``core_clk``
     - 90.0 MHz
   * - ``clocks.tx_pll_clk``, ``clocks.tx_bridge_clk``, ``tx_eclk``,
       ``tx_eclk$eclk2_0``, ``tx_eclk$eclk3_0``
     - 300.0 MHz
   * - ``tx_sclk``
     - 150.0 MHz
   * - ``hram_clk``, ``hram_clk90``
     - 133.3 MHz

Resets
------

Every reset inside the fabric is synchronous and active high. Each domain
has its own ``reset_sync``, three flops that assert as soon as their
asynchronous input rises and release on the third clock edge after it
falls. The inputs of the synchronizers are built from the board reset, the
PLL lock flags and the reset bits of the ``CONTROL`` register.
``clock_reset`` holds five of them: ``register_reset_sync`` (``reg_rst``),
``transmit_reset_sync`` (``tx_rst``), ``lane_reset_sync``
(``tx_lane_rst``), ``frame_count_reset_sync`` (``tx_count_rst``) and
``hyperram_reset_sync`` (``hram_rst``). Each ``rx_carrier`` holds one more,
``receive_reset``. The register reset synchronizer has two last flops that
release together, one for the host port and one for the core reset below.
``core_rst`` is a flop of its own, not a synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted by
     - Users
   * - ``global_reset``
     - none (asynchronous level)
     - ``reset_n`` low, or PLL UL unlocked
     - every synchronizer below, and those of the receive domains
   * - ``reg_rst``
     - ``core_clk``
     - ``global_reset``
     - register file, QSPI request handshake, status LEDs, core side of the
       capture unit and its two FIFOs, soft reset counter (second flop)
   * - ``core_rst``
     - ``core_clk``
     - ``reg_rst``, or the core soft reset pulse
     - ``demod_core`` (input FIFO read sides, receive reset requests
       included), output FIFO write side, counters and ``LAST_SLIP_*`` of
       the register file
   * - ``tx_rst``
     - ``tx_clk``
     - ``global_reset``, PLL UR unlocked, or ``CONTROL`` bit 1
     - framer, output FIFO read side, clock lane stop, each through a flop
       of its own
   * - ``tx_lane_rst``
     - ``tx_clk``
     - ``global_reset``, or PLL UR unlocked
     - ODDRX2F cells
   * - ``tx_count_rst``
     - ``tx_clk``
     - ``global_reset``
     - frame count of the framer
   * - ``hram_rst``
     - ``hram_clk``
     - ``global_reset``, PLL LR unlocked, or ``CONTROL`` bit 2
     - HyperRAM controller through a flop of its own in the capture unit,
       and one cycle later the HyperRAM side of the capture and read-out
       FIFOs
   * - receive resets
     - ``rx_clk[c]``
     - ``global_reset``, ``core_rst``, ``CONTROL`` bits 7 to 4, the carrier
       being down, or ``LANE_APPLY`` (about 16 core cycles)
     - ``rx_carrier`` c, with its own synchronizer

The transmit and HyperRAM bits of ``CONTROL`` are levels in the core domain.
They enter their synchronizers as asynchronous inputs, so they assert at
once and release on the destination clock. A PLL that loses lock resets only
its own domain, except PLL UL, whose ``core_clk`` runs the register file and
so takes the whole design into reset.

``pll_lock`` carries the three raw LOCK outputs (core, transmit, HyperRAM) to
the register file, which synchronizes them to ``core_clk`` for ``STATUS``
bits 10 to 8.

Core soft reset
~~~~~~~~~~~~~~~

A write of 1 to ``CONTROL`` bit 0 gives ``clock_reset`` a one-cycle request.
``core_rst`` rises on the next ``core_clk`` edge and stays high for exactly 16
cycles (178 ns). A new request during the pulse starts the 16 cycles again.
``core_in_reset`` is ``core_rst`` itself, so the register file sees the core
in reset from the cycle after the request until the cycle in which the core
leaves it. The register file stays on ``reg_rst``, so the host port keeps
answering during a core reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A transmit reset (``CONTROL`` bit 1, or PLL UR unlocked) resets the framer
and the read side of the four output FIFOs. The framer takes the reset on the
first ``tx_clk`` edge after it asserts and sends zero words from the next
cycle on, and the clock lane stops with the same word. Every lane therefore
stops on a word boundary. The clock lane's last word is a whole ``1010``, so
the forwarded clock never sends a shortened pulse, and all lanes are 0 at
most 27 ns (four words) after the reset asserts. The frame in progress is cut
there and is not completed. While the reset lasts, every lane drives 0 and
the frame lane stays low.

After the release the clock lane starts again with a whole ``1010`` word,
two words before word 0 of the first frame. The word clock divider is not
reset, so the words keep the gearing phase that they had before the reset.
The receiver finds word 0 again from the frame lane.

The ODDRX2F cells are reset only with the global reset or when PLL UR loses
lock (``tx_lane_rst``). They then drive 0 at once, and the bit in progress
on each lane, the clock lane included, can be cut short.

Each output FIFO resets as a unit and drops its contents. Until its read
side is out of reset again, the core-side writer discards every output
symbol and counts it in ``OUTPUT_FIFO_ERROR_COUNT``. After the release the
first frame carries empty regions, because nothing was staged for it, and
symbols follow from the second frame on, in order. The frame count is not
cleared. It counts only complete frames, so the header of the first frame
after the release carries the count of the frame that the reset cut short.
The count, in the header and in ``FRAME_COUNT``, restarts from 0 only with
the global reset, when the register file is in reset too. A transmit reset
therefore never makes the 32-bit Gray count jump while the register file
samples it.

A core reset resets the write side of the output FIFOs, which again drop
their contents as a unit. The framer keeps running and sends regions with a
count of 0 until the core delivers symbols again. The frame count carries
on. Inside the core the reset restarts every carrier pipeline from entry 0,
clears the carrier counters and ``LAST_SLIP_*``, resets the input FIFOs and
asserts every receive reset. Each carrier monitor then starts in Down and
holds its receive domain in reset until the clock has run for 10 us. The
register file and the capture unit stay on ``reg_rst`` and keep running.

A HyperRAM reset (``CONTROL`` bit 2, or PLL LR unlocked) resets the
controller and, one ``hram_clk`` cycle later, the HyperRAM side of the
capture and read-out FIFOs. Both FIFOs reset as units, so a running capture
or window fill ends, and the controller pulses RESET_N and waits out the
power-up time before it reports the memory ready. The carriers and the
transmit link are not affected.

A receive reset of carrier c resets its stepping controller, marker aligner
and the write side of its input FIFO. The pacer issues erasures meanwhile,
so the other carriers and the latency of carrier c are unaffected. When the
reset ends, the stepping controller applies the lane settings again before
the marker is hunted.

The global reset (``reset_n`` low, or PLL UL unlocked) asserts every reset
above, the register file included, and is the only reset that clears the
frame count and the registers.

Clock crossings of the shell
----------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Data
     - Method
   * - ``core_clk``
     - ``tx_clk``
     - output symbols with their flags
     - one ``dc_fifo`` per carrier, Gray pointers, unit reset handshake
   * - ``tx_clk``
     - ``core_clk``
     - frames sent
     - 32-bit Gray count, one bit change per frame (427 ns), two-flop
       synchronizer in the register file
   * - asynchronous
     - ``core_clk``
     - PLL lock flags
     - two-flop synchronizer in the register file
   * - ``core_clk``, asynchronous
     - ``tx_clk``, ``hram_clk``, ``core_clk``
     - reset requests and lock loss
     - reset synchronizers, asynchronous assertion
   * - ``core_clk``
     - ``tx_clk``
     - output FIFO discards
     - none needed, counted on the write side in the core domain
   * - ``tx_clk``
     - ``core_clk``
     - entries flushed from an output FIFO by a transmit reset
     - read pointer frozen by the reset, taken a second time through a
       two-flop synchronizer that the reset hold does not clear
   * - ``tx_clk``
     - ``core_clk``
     - symbols that the framer had taken and a transmit reset cut off
     - 8-bit Gray event counter (``event_sync``) per carrier

Transmit framing schedule
-------------------------

The framer counts the 64 words of a frame on ``tx_clk``. At word 16 it samples
the read level of each output FIFO, limits it to 36 and pops that many
symbols into the idle half of the region's ping-pong buffer, one per cycle.
A symbol that completes a 48-bit word is written to the buffer in the next
cycle, and the last partial word, padded with zero, follows the last pop.
Staging ends by word 60 at the latest, so the next frame's header, which
gives each region's count and flags, is always complete. A word reaches the
ODDRX2F cells three ``tx_clk`` cycles after its buffer address is set, because
the block RAM output is registered once more before the word multiplexer.

In the transmit unit testbench, at 80.016 MBd on every carrier, a symbol
reaches the last bit of its word at the receiver 818 ns to 1,243 ns after it
is written into its output FIFO. The 425 ns spread is the one-frame wait.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
   * - ``sim/unit/transmit/run.sh qpsk`` and ``16qam``
     - PLL output periods and the 90 degree HyperRAM phase with the project's
       primitive models, the 16-cycle soft reset pulse, every symbol, count,
       flag and zero bit of about 450 frames taken from the serial lanes,
       single steps of the Gray frame count, and transmit, core and board
       resets in mid-traffic
   * - ``constraints/check_plls.py``, in ``make test``
     - PLL dividers, VCO and phase detector limits, output frequencies and
       phases, cross-checked with ecppll
   * - ``constraints/check_clock_routes.py``, in ``make pnr`` on every run
     - on the routed netlist: each reference reaches its PLL on the dedicated
       path, and PLL UR reaches the bridge and both bank edge clocks, with
       10 and 4 ODDRX2F loads
   * - ``tests/cases/clocks/run.sh``, in ``make test``
     - each of the two checks above fails on planted faults: a VCO out of
       range at the same output frequency, a wrong frequency, a wrong phase, a
       missing PLL, and a netlist in which a reference, the bridge or a bank
       edge clock takes another route
