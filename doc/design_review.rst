Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix now in the design,
and the test or run that covers it. Rows DR-1 to DR-11 come from the first
review of the architecture. Rows SR-1 to SR-4 come from a second review of
the same plan. Rows SP-1 to SP-3 were found while the specification was
written. Row ST-1 comes from the slip statistics with carrier drops, and
rows FP-1 to FP-4 from a review of the core floorplan (core regions, the
DSP row check and the rule that leaves LUTs free of a region) by a
reviewer who had the requirements and the changed plan only. Rows CR-1 to
CR-5 come from the review of the plan for the shell update and the 16QAM
estimator change, and rows CR-6 to CR-9 from a review of the changed
specification by a reviewer who had the requirements and that
specification only. Rows RR-1 to RR-4 come from the review of the plan for
the input envelope change (release 1.2), and rows RR-5 to RR-9 were found
while its specification was written and its statistics and benches were
run. Rows LQ-1 to LQ-5 come from the review of the plan for level control
and link quality (release 1.3). The status of each covering test is in the
README's known issues.
Top-level tests run with ``sim/run_top.sh`` and model unit tests with
``make -C model test``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One +1 slip at k0 = 20,000 (QPSK). Changing only the derotation
       offset leaves the step in the detector window, so it fires again,
       or the correction is taken for a -1 slip.
     - high
     - The decision subtracts s quadrants from the unwrap state at kd and
       from the stored phases of [k0, kd), with the window sums adjusted.
     - Model unit test "single slip (DR-1, DR-2)"; top-level test ``slip``
   * - DR-2
     - k0 = 1,000, decision at 3,100. Symbol 3,100 falls in neither the
       span nor the corrected state and leaves two wrong LLRs at full
       confidence.
     - high
     - kd is the first entry unwrapped with the corrected state and the
       span is [k0, kd).
     - Model unit test "single slip (DR-1, DR-2)", which compares kd-2 to
       kd+2 with the slip-free run; top-level test ``slip``
   * - DR-3
     - 16QAM needs more multipliers for carriers 2 and 3 than DSP row R58
       holds (56 of 52 after the estimator grows).
     - high
     - Core regions place carrier 0 and carrier 1's demapper in R10, the
       estimators of carriers 1 and 2 in R34, and carrier 2's demapper and
       carrier 3 in R58, checked before placement against 46 of 52 with
       two more multipliers per estimator.
     - Per-row DSP and EBR counts by unit and carrier in
       runs/release-1.0.md (32/32/32 in 16QAM on every seed);
       ``constraints/test_regions.py``; the grown 16QAM estimator has no
       run
   * - DR-4
     - Carrier 2 fades with both FIFO pointers at 700. The receive reset
       clears only the write pointer and the reader replays 324 stale
       symbols at full confidence.
     - high
     - Every dual-clock FIFO resets as a unit with a handshake, and the
       writer discards and counts while the reader is in reset.
     - Top-level tests ``reset_rx``, ``reset_core``, ``reset_tx``,
       ``reset_hram``, ``reset_hram_capture``; ``dc_fifo_tb`` in
       sim/unit/receive/run.sh; transmit, core and board resets in
       sim/unit/transmit/run.sh
   * - DR-5
     - The forwarded clock stops. Erasures start only at the 1 us down
       declaration, so buffered symbols leave 1 us late and a 500 ns
       dropout gives no erasures.
     - high
     - The pacer issues erasures as soon as a symbol is late and keeps the
       issued count on 80 MBd.
     - Top-level tests ``dropout_short`` (200 ns and 2 us) and
       ``dropout_long`` (5 ms)
   * - DR-6
     - Lane 3 of carrier 1 has a bit slip of 1. After a receive reset the
       lane sends wrong bits until the host writes again, and DELAYF has
       no load port.
     - high
     - Lane settings live in core registers and a stepping controller
       applies them after every receive reset, before marker lock.
     - Top-level test ``deskew``
   * - DR-7
     - A core reset returns the span buffer pointers to 0 and D entries of
       stale LLRs leave at full confidence.
     - high
     - Fill entries until D writes have happened, and the span list and
       previous-symbol state are cleared.
     - Top-level test ``reset_core``; model unit test "erasure and fill
       rules"
   * - DR-8
     - 35 symbols must fill a region at 2.4 symbols a cycle, the count can
       reach 36, and the output stage latency was understated.
     - medium
     - Regions are staged one frame ahead and the count is limited to 36.
       The latency table is restated in the specification.
     - Top-level test ``ppm200`` in the 16QAM image
   * - DR-9
     - The SCK-side toggle is 1 when the host writes the core reset bit.
       On release the edge detector sees an edge and replays the write.
     - medium
     - The edge reference loads the synchronized level on leaving reset,
       CS_N resets the shift logic, and accesses during reset are refused.
     - Top-level tests ``core_reset_access`` and ``qspi_abort``
       (transactions cut by CS_N); register port bench in
       sim/unit/host/run.sh
   * - DR-10
     - QSPI read data launched on the falling edge reaches the host in
       about 9.7 ns (assumed figures) against a 10 ns half period.
     - medium
     - Read data and output enable launch from I/O registers on the rising
       edge one cycle ahead of the sampling edge.
     - QSPI output budget in the host port guide, section Timing budgets;
       register port bench in sim/unit/host/run.sh (planted SCK at 12 ns)
   * - DR-11
     - A 128-word read burst at 33.3 MHz holds CS_N low for 4.3 us, above
       tCSM.
     - low
     - Read bursts are at most 64 words.
     - CS_N low-time check in sim/models/hyperram_model.sv, run by the
       top-level tests ``capture`` and ``reset_hram_capture`` and by
       sim/unit/host/run.sh
   * - SR-1
     - Slips at 10,000 and 12,000 give spans [10,000, 13,000) and
       [12,000, 15,000). The overlap needs a rotation of two, and a queue
       served from its head rotates it by one.
     - high
     - Spans may overlap and arrive out of order of k0. Every symbol is
       rotated by the sum of s over the spans that contain it, modulo 4.
       The span list holds 8 live spans and a further decision is refused
       and counted.
     - Model unit tests "overlapping slips", "live span limit" and "live
       span boundary"; top-level test ``slip_overlap``
   * - SR-2
     - One lost forwarded clock cycle misaligns every symbol. The marker
       fails at once but the carrier is declared down only after 16
       symbols, so 16 garbage symbols leave at full confidence.
     - high
     - A marker-good bit travels with each symbol through the input FIFO
       and the pacer issues an erasure in place of any symbol whose marker
       failed.
     - Top-level test ``marker_burst``
   * - SR-3
     - kd defined as the first symbol to meet the corrected state depends
       on the idle-cycle phase, so the model cannot know it.
     - high
     - kd = k_trig + G by entry index in the model and the RTL. The
       derotation table and symmetric rounding also make a quadrant
       rotation of the LLRs exact, so either choice gives the same LLRs.
     - Model unit test "quadrant rotation exactness"; top-level test
       ``slip``
   * - SR-4
     - The header status is about 100 us ahead of the LLRs beside it,
       because the status bypasses the span buffer.
     - medium
     - The up, slip and gap flags travel with each entry through the span
       buffer and output FIFO, and a header describes its own region.
     - Top-level tests ``dropout_long`` and ``slip`` (header flags of
       every region)
   * - SP-1
     - An injected slip added to the unwrap state as a full quadrant is a
       step the unwrap itself can never make, and a quadrant step of the
       channel phase is invisible to a blind estimator.
     - medium
     - A slip is injected as a ramp of one quadrant over 4 to 32 entries
       on the estimate, which the unwrap follows as a real slip does.
     - Slip statistics runs in runs/model-stats-qpsk.md and
       runs/model-stats-qam16.md; model unit test "injection ramp"
   * - SP-2
     - Round-half-up in the derotation makes 2.5 round to 3 and -2.5 to -2,
       so LLRs rotated by a quadrant differ from LLRs derotated directly.
     - medium
     - Every rounding on the LLR path rounds half away from zero.
     - Model unit test "quadrant rotation exactness"
   * - SP-3
     - After a long gap the estimate returns on an arbitrary branch and the
       detector window holds the jump.
     - medium
     - The detector restarts after L consecutive erasures and decides only
       with a full window of 2N entries.
     - Model unit test "detector restart"; top-level test
       ``dropout_long``
   * - ST-1
     - A carrier drop of 2,400 to 3,000 erasures once every 3.3 ms: the
       detector kept deciding inside the drop (123 QPSK and 408 16QAM false
       decisions in 10^9 symbols), and some spans reached real entries
       before the drop.
     - high
     - The detector's window fill is held from the L-th erasure of a run,
       so no decision is made inside a drop.
     - runs/model-stats-erasures.md; top-level test ``index_wrap``
       (no decision inside its dropout)
   * - FP-1
     - The rule that frees a LUT whose loads all lie in the register file
       or another unit decides per netlist, and through LUTs of the core
       that it freed first: ``host.capture.hram_ready_LUT4_B`` is free in
       QPSK and held in the HyperRAM region in 16QAM, so the cells the
       shell regions hold differ between the images and can change with
       the core.
     - medium
     - Shell units are kept as modules in synthesis, and each shell
       region holds exactly the cells inside its kept instances, by
       nextpnr's hierarchy, with no rule that reads the core. The region
       script stops when a shell instance was flattened or a cell outside
       it carries its name, and writes the generated shell constraints
       for comparison between the images.
     - ``constraints/test_regions.py`` (flattened instance, stray cell);
       flow test ``regions-flat-shell``; runs/shell-regions-1.0.1.md
   * - FP-2
     - The pre-placement DSP check compares each region with the sites of
       its own box, so two regions placed on one box of 22 multiplier
       sites (24 multipliers, 26 after growth) pass it.
     - medium
     - The check counts each region, each DSP row and every set of
       regions that share multiplier sites against the union of their
       sites, and fails on a multiplier outside every region. The
       committed boxes overlap only at X49 to X50 on R10 (30 sites for
       25 multipliers with growth).
     - ``constraints/test_regions.py`` with
       ``tests/cases/regions/stacked_regions.py`` (two regions on one box
       of 22 sites, which must fail)
   * - FP-3
     - The growth room is counted as two more multipliers on the current
       estimator count, 18 per estimator, against 20 in the architecture,
       and counted again once the estimator has grown.
     - low
     - One figure: the built estimator has 16 multipliers and grows by at
       most a tenth (17.6), so the check reserves one more per estimator
       (17) and the rows hold at most 33, 34 and 33 of 52, under the limit
       of 46. The release 1.1 estimator keeps 16 multipliers, so the
       rows stay at 33, 34 and 33. One of 17 would give 34, 36 and 34.
     - ``constraints/test_regions.py`` (an estimator box of 16 sites must
       fail, one of 17 must pass)
   * - FP-4
     - The core reset reaches carrier 3's output FIFO logic across the
       die (4.0 ns of routing on the failing path of 16QAM seed 1 in
       runs/pnr-closure-3.md).
     - low
     - Each output FIFO takes the core reset through a flop of its own
       and enters and leaves reset one cycle after the core. Nothing is
       written in that cycle, because the span buffer's output flag is
       cleared by the core reset itself (assertion in ``output_fifos``).
     - ``tests/cases/regfile`` reset skew bench; top-level tests
       ``reset_core``, ``reset_together``, ``core_reset_capture``; the
       release 1.0.1 run names the worst core_clk path of every seed
   * - CR-1
     - At linewidth x T 8e-6 the half-window mean difference has a
       standard deviation of 483 units, so the threshold of 2,048 lies
       4.2 standard deviations out and release 1.0 gives 84 false slips
       in 10^9 symbols at qam16-noisy. A perfect estimator sees the same
       wander.
     - high
     - The model measured both shares (detector fed the channel phase: 79
       of the 84 remain). THRESHOLD_PHASE is a per-variant constant,
       2,560 in 16QAM from release 1.1 and 2,048 in QPSK.
     - runs/model-stats-qam16-noisy.md (0 false slips in 10^9 symbols at
       qam16-noisy, injected slips at all four 16QAM points)
   * - CR-2
     - Natural slips pooled with injected ones cap the localized share at
       98.9%, and a 700-symbol excursion localizes up to 324 symbols early
       and counts as a miss and a false slip.
     - high
     - A natural slip is an offset to the channel phase that holds a new
       quadrant for N entries outside drops, reported apart from injected
       slips. Decisions on shorter excursions are reported and not
       counted as false.
     - model unit test of the labels (``tests/cases/model``); top-level
       test ``noisy_natural_slip``; runs/model-stats-qam16-noisy.md
   * - CR-3
     - The shell region rule read each netlist, and the 16QAM core_clk
       limit was the register file's counter flush (92.24 MHz, 0.27 ns
       of slack), so a changed core could force a shell change.
     - high
     - Shell update (release 1.0.1): shell units synthesized alone and
       held by hierarchy, a register file region, the flush path
       pipelined, and ``make release`` fails when a shell unit's
       fingerprint or the shell constraints move.
     - runs/release-1.0.1.md; runs/shell-check.md; the release 1.1 run's
       shell check
   * - CR-4
     - The detector's restart run equalled the estimator window L, so a
       shorter window would restart on the erasure bursts of the
       statistics (1.6% of slips lost at L = 48, 24% at L = 32).
     - medium
     - RESTART_RUN is a detector constant of 64 whatever L is. The
       release 1.1 estimator keeps L = 64.
     - model unit test (restart run 64 with L = 32); erasure runs in
       runs/model-stats-qam16-noisy.md
   * - CR-5
     - Three growth figures (20, 18 and 17 multipliers per estimator) and
       an EBR figure of 108 or more in the budgets.
     - low
     - One figure: at most 17 multipliers and 6 EBRs per estimator,
       rows of 33, 34 and 33 of 52, and one multiplier reserved per
       estimator in the region check. The release 1.1 estimator has 16
       multipliers and 6 EBRs.
     - ``constraints/test_regions.py``; DSP rows of runs/release-1.1.md
   * - CR-6
     - With keys S_b >>> 9, a window of one or two symbols gives K_b = 0
       for every b, so the estimate falls to -2,048 whatever the phase.
       Erasure runs of 49 to 63 entries (a clock stall under 1 us) do not
       restart the detector, and at qam16-noisy 398 bursts of 63 entries
       gave 81 slips (release 1.0 gave 97 on its own).
     - medium
     - From release 1.1 the 16QAM estimate holds its last value while
       the window has fewer than 32 symbols (L/2), so the unwrap keeps
       its state. Bursts of 40 to 80 entries then leave 7 slips in about
       64,000 bursts per point.
     - model unit test "estimate hold on a short window"; estimator unit
       bench with erasure runs of 32 to 63 (a hold of 16 fails it);
       burst sweeps in runs/model-stats-qam16-noisy.md
   * - CR-7
     - After a detector restart at r, a slip at r + x is never decided for
       x below 640 and is placed at r + 1,024 up to about x = 990, but the
       natural-slip label excluded only the L entries after a return.
     - low
     - The specification states the blind zone, and the statistics report
       slips within N entries of a detector restart apart. Restarts from
       erasure runs of 64 to 80 entries still lose slips (README known
       issues).
     - model unit test "slips after a detector restart"; label cases in
       ``tests/cases/model``
   * - CR-8
     - The margin at qam16-noisy was stated as 1.25 in linewidth from one
       false slip in 10^8 symbols, whose 95% bound is 4.7 times the bar.
     - low
     - 10^9 symbols at 9e-6 (0 false slips) and 1.0e-5 (11, a miss) put
       the margin at 1.125 or more and below 1.25. Raising the threshold
       cannot buy more, because misses rise.
     - runs/model-stats-qam16-noisy.md
   * - CR-9
     - Derived figures that did not follow from their inputs: the release
       1.1 latency range, a loss figure and a miss ratio.
     - low
     - The latency is derived as the release 1.0 figure plus 44 ns and
       measured in the release 1.1 run (52.590 to 53.301 us), and the
       other two figures are corrected.
     - the release 1.1 latency in runs/release-1.1.md
   * - RR-1
     - QPSK at +10 kHz (2.05 phase units per entry) and a 50 ms fade. A
       drift term measured over the held entries of the fade falls towards
       zero, and for 1.6 ms after the return the detector sees the whole
       offset, well past the 4.9 kHz at which it sees a permanent slip. A
       history that joins blocks from both sides of the fade takes in the
       return jump.
     - high
     - At a declared loss the drift term keeps its value and its history
       is emptied. After the return the detector decides with the held
       value, and the drift term is measured again from blocks after the
       return only.
     - model unit test "drift term held over a declared loss"; fades of 1 ms to 1 s at 400 Hz and
       +-10 kHz (operating points document, section Release 1.2 detector);
       top-level test ``fade_return``
   * - RR-2
     - QPSK at zero offset with drops every 3.3 ms. A detector that
       restarts once, about 80 entries into the run, counts its fill
       through the fade, and the first full window holds the held stretch
       and the return jump. About 3% of drops give a false slip, and most
       do at +10 kHz.
     - high
     - Every declared entry restarts the detector, and so does the first
       entry after a declared run, with the fill counting from that entry.
       Erasure runs in which the carrier stays up keep the window.
     - model unit test "declared run and the fill after it"; drop statistics at 0 and +-10 kHz
       (section Release 1.2 detector); top-level test ``fade_return``
   * - RR-3
     - No decision until the drift history holds 32 windows means 131,072
       entries (1.64 ms) without a decision after a core reset in QPSK,
       and each statistics chunk loses 7 or 8 of its 200 slips.
     - medium
     - The drift term is formed from a growing history (8, 16, 32 and 64
       block sums) and decisions start at 8 (four windows). The
       specification gives the blind zone (slips at x < 12N + 17), and
       the statistics report slips inside it apart.
     - model unit test "blind zone after a core reset"; injected statistics with the
       blind-zone slips listed apart; top-level test ``blind_zone``
   * - RR-4
     - A decision comes 1.4N to 2N entries after its slip. Blocks
       completed in between already hold the phases after the slip, so a
       drift term formed from them rises, D' falls before its peak, and
       best_c is placed up to 37 entries early at qpsk-long for about 1.5%
       of slips.
     - low
     - Only block sums older than the span buffer depth (four blocks)
       enter the history. Younger sums are corrected by every accepted
       decision, as the stored phases are.
     - localization spread beside release 1.1's (section Release 1.2 detector);
       slip path unit bench (sim/unit/pipeline)
   * - RR-5
     - The residual offset steps by 5 kHz while the carrier stays up, or
       differs by as much after a fade. Until the history has taken in
       the new blocks (about 70 blocks, 1.8 ms in QPSK and 0.9 ms in
       16QAM), the detector sees the step as release 1.1 saw a constant
       offset of that size, and gives false slips.
     - medium
     - The input requirements of the interface document bound the change
       of the residual offset, over the history span and across a fade,
       by the constant offset that release 1.1 tolerates at the noisiest
       point of each variant.
     - runs/model-offset-steps-1.2.md; model unit test "channel offset step";
       input requirements in the interface document
   * - RR-6
     - A carrier is lost and declared before its first drift term is
       valid (within 13N + 16 entries of a core reset). Its history is
       emptied and the drift term stays invalid, so no decision is made
       after the return until eight block sums have been taken again.
     - low
     - The specification states that the blind zone then starts again
       at the return.
     - model unit test "drift term held over a declared loss" (loss at 5N + 100)
   * - RR-7
     - A receive clock that pauses for just under 1 us again and again, or
       glitches, is never declared down. Each return writes symbols, so
       every erasure run ends within L_U = 475 entries, but the detector
       never restarts and takes whatever symbols arrive.
     - low
     - None in release 1.2: the carrier monitor checks clock activity, not
       its rate, as in release 1.0. The specification states the bound,
       and a dead carrier whose symbols fail the marker is still declared
       after 16 of them.
     - ``sim/unit/monitor`` (192 clock stops, 984 chained patterns, the
       worst pattern one step longer declared)
   * - RR-8
     - A new drift term takes effect while a candidate is armed. A slip
       inside the blind zone after a core reset is never decided, and its
       quadrant step enters the history, so P carries Q N / count (T/4 at 8
       block sums in QPSK) until that block leaves the ring about 68 blocks
       later, and each update of P steps D'. A step just after a candidate
       arms ends it at once, with k0 about N early, and the correction then
       arms the opposite sign, so a pair of decisions is made. Smaller
       steps of P in steady state do the same more rarely.
     - low
     - None in release 1.2. The statistics count every slip after the
       blind zone, so the slips this moves are inside their figures (3 to
       11 of 9,950 at the QPSK points, where release 1.1 misses none), which
       meet the bar. From release 1.3 a new drift term is dropped while a
       candidate is armed, and a final block sum far from the median of its
       neighbours is left out of the history (LQ-1).
     - injected statistics at every point (sections Release 1.2 detector
       and Release 1.3); slip path bench scenarios of a drift update while
       armed and an undecided slip in the blind zone
   * - RR-9
     - QPSK has no estimate hold. Once the detector keeps its window over
       erasure runs of up to 475 entries, windows with a few noisy
       fourth-power terms at the ends of a run slip the unwrap, and these
       natural slips are decided. With bursts of 1 to 475 entries at
       qpsk-long the model gives 936 natural slips and 82.0% of injected
       slips localized.
     - high
     - From release 1.2 the QPSK estimate holds while its window has fewer
       than 32 symbols, as the 16QAM estimate does from release 1.1 (no
       natural slip and 99.6% in the same run).
     - model unit test "estimate hold on a short window"; estimator unit
       bench (sim/unit/estimator) at revision 1.2, which fails at revision
       1.1; erasure statistics at every point
   * - LQ-1
     - An outlier test of the drift history against P refuses every block
       sum after a core reset at +10 kHz in QPSK, where P is 0 and each sum
       is about a quadrant times N, so the history never fills. After a
       return the held P refuses an offset change that the interface
       allows.
     - high
     - Each final sum is tested against the median of itself and its four
       younger neighbours, from the first sum after a reset or a return,
       with a limit of Q N / 2 (specification, section Drift term).
     - refused-sum counts at constant +-10 kHz, 2.5 kHz steps, core resets
       and fade returns (runs/model-stats-1.3-detector.md); slip path bench
       scenarios of a reset at +10 kHz and a return with a 2.5 kHz change
   * - LQ-2
     - At qam16-noisy +2 dB about a third of the outer samples saturate at
       the 8-bit pins, and a gain after the pins cannot undo it.
     - high
     - The level range extends below nominal, the interface recommends a
       set point below nominal, and each statistics block counts the
       clipped inputs.
     - level range at the noisiest points (runs/model-level-1.3.md);
       top-level test clipped_input; readout bench
   * - LQ-3
     - Over the drift term's own span the phase noise of qam16-noisy moves
       the offset estimate by about 350 Hz rms.
     - medium
     - The readout averages the drift term over 16 statistics blocks and
       flags the average while the drift term is held or not valid.
     - offset readout at -10, 0 and +10 kHz at both noisiest points and the
       flag across a fade (runs/model-readout-1.3.md); readout bench
   * - LQ-4
     - Gain multipliers and squares in MULT18X18D cells put the 16QAM rows
       at 41, 42 and 41, above the limit of 40.
     - medium
     - The gain stage, its power measure and the error square are in
       fabric, and the region check's row limit is 40 of 52.
     - DSP rows of both images in the release run and the region check
   * - LQ-5
     - Registers added to the register file before the model fixed them
       would reopen the shell, and a burst read can mix two statistics
       blocks.
     - high
     - The shell passes a generic register window per carrier to the core,
       and the level registers, the snapshot and its latch are in the core.
     - shell check after the core change; top-level tests core_window and
       snapshot_boundary; readout bench
