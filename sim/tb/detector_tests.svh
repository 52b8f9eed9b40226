// Slip detector tests

  // Residual carrier offset of 10 kHz at 80 MBd, in cycles per symbol
  localparam real OFFSET_10KHZ = 10.0e3 / 80.0e6;

  // Longest erasure run that ends with a real symbol, the carrier up
  // throughout (L_U = 475 ends in a declaration). The source's receive phase
  // gives a 4-edge gap before the first toggle, where the worst case has 5,
  // so its run can be up to two entries shorter.
  localparam int LONGEST_KEPT_RUN = 472;
  localparam int KEPT_RUN_PHASE_SLACK = 2;

  // Blind zone after a core reset with the carrier up from entry 0
  localparam longint BLIND_ZONE = 12 * HALF_WINDOW + 17;

  // A planted fault (+detector_fault=name) gives one check a bad input or a
  // wrong expectation, so a run shows that the check fails
  string detector_fault = "";

  initial void'($value$plusargs("detector_fault=%s", detector_fault));

  function automatic int detector_planted(string name);
    return detector_fault == name ? 1 : 0;
  endfunction

  // Erasure runs at the pacer tap, entries counted from the core reset
  longint tap_position [4] = '{default: 0};
  longint run_first [4] = '{default: -1};
  longint run_length [4] = '{default: 0};
  bit     run_declared [4] = '{default: 1'b0};
  longint last_run_first [4] = '{default: -1};
  longint last_run_length [4] = '{default: 0};
  bit     last_run_declared [4] = '{default: 1'b0};
  longint longest_run_length [4] = '{default: 0};
  longint longest_run_first [4] = '{default: -1};
  bit     runs_declared [4] = '{default: 1'b0};
  longint runs_ended [4] = '{default: 0};

  bit stall_trace [4] = '{default: 1'b0};

  for (genvar c = 0; c < 4; c++) begin : erasure_runs
    always @(posedge dut.core_clk) begin
      if (stall_trace[c] && dut.tap_valid[c])
        $display("%10.3f us  carrier %0d entry %0d: erased %b up %b, monitor idle %0d", $realtime / 1000.0, c,
                 tap_position[c], dut.tap_erased[c], dut.core.carriers[c].entry_up,
                 dut.core.carriers[c].monitor.idle);
      if (dut.core_rst) begin
        tap_position[c] = 0;
        run_length[c] = 0;
      end else if (dut.tap_valid[c]) begin
        if (dut.tap_erased[c]) begin
          if (run_length[c] == 0) begin
            run_first[c] = tap_position[c];
            run_declared[c] = 1'b0;
          end
          run_length[c]++;
          if (!dut.core.carriers[c].entry_up) run_declared[c] = 1'b1;
        end else if (run_length[c] > 0) begin
          last_run_first[c] = run_first[c];
          last_run_length[c] = run_length[c];
          last_run_declared[c] = run_declared[c] || !dut.core.carriers[c].entry_up;
          if (run_length[c] > longest_run_length[c]) begin
            longest_run_length[c] = run_length[c];
            longest_run_first[c] = run_first[c];
          end
          runs_declared[c] |= last_run_declared[c];
          runs_ended[c]++;
          run_length[c] = 0;
        end
        tap_position[c]++;
      end
    end
  end

  // Give each carrier a residual offset of sign[c] times 10 kHz, 0 for the
  // point's own offset
  function automatic void set_offsets(int sign [4]);
    for (int c = 0; c < 4; c++) begin
      residual_offset_set[c] = sign[c] != 0;
      residual_offset[c] = sign[c] * OFFSET_10KHZ;
    end
  endfunction

  // Check the model's drift term against the carrier's offset, of which it
  // is N^2 times the phase advance per entry. The term is the mean of eight
  // or more block sums and must stand within a quarter of the threshold.
  function automatic void check_drift(int c, real offset_cycles);
    real expected;
    real limit;
    expected = real'(HALF_WINDOW) * real'(HALF_WINDOW) * offset_cycles * 16384.0;
    limit = real'(HALF_WINDOW) * real'(THRESHOLD_PHASE) / 4.0;
    note($sformatf("carrier %0d: drift term %0d, %0.0f expected for %0.3e cycles a symbol, valid %b", c,
                   model_drift[c], expected, offset_cycles, model_drift_valid[c]));
    check(model_drift_valid[c] && real'(model_drift[c]) - expected <= limit
          && expected - real'(model_drift[c]) <= limit,
          $sformatf("carrier %0d: drift term %0d, not within %0.0f of %0.0f", c, model_drift[c], limit, expected));
  endfunction

  // Probe the design's drift term of each carrier
  logic [31:0] design_drift [4];
  logic        design_drift_valid [4];

  for (genvar c = 0; c < 4; c++) begin : drift_probes
    assign design_drift[c] = dut.core.carriers[c].pipeline.detector.history.drift;
    assign design_drift_valid[c] = dut.core.carriers[c].pipeline.detector.history.drift_valid;
  end

  // Compare the design's drift term with the model's, in the middle of a
  // block, away from the entries at which a new term is taken
  task automatic check_design_drift(int c);
    longint position;
    logic [31:0] drift;
    logic        valid;
    do begin
      #(SYMBOL_NS);
      position = model_estimated[c] % HALF_WINDOW;
    end while (position < HALF_WINDOW / 4 || position > 3 * HALF_WINDOW / 4);
    drift = design_drift[c];
    valid = design_drift_valid[c];
    check(drift == 32'(model_drift[c]) && valid == model_drift_valid[c],
          $sformatf("carrier %0d: design's drift term %0d valid %b, model's %0d valid %b", c, $signed(drift), valid,
                    model_drift[c], model_drift_valid[c]));
  endtask

  // Injected slips to judge, each with the entries that the specification
  // leaves out of the comparison with the run without injections
  longint judged_center [4][$];
  int     judged_sign [4][$];

  task automatic inject_judged(int c, longint ks, int sign, int log2_ramp);
    inject(c, ks, sign, log2_ramp);
    judged_center[c].push_back(ks + (1 << log2_ramp) / 2 - 1);
    judged_sign[c].push_back(sign);

    // An empty window is a deliberately bad input, the ramp's LLRs then differ
    window_first[c].push_back(detector_planted("window") ? ks : ks - 32);
    window_last[c].push_back(detector_planted("window") ? ks - 1 : ks + (1 << log2_ramp) + 31);
  endtask

  // Wait until every carrier has tapped the given entries, comparing the
  // outputs with the run without injections meanwhile
  task automatic wait_tapped(longint k [4]);
    bit done;
    do begin
      wait_us(5.0);
      for (int c = 0; c < 4; c++) compare_outputs(c);
      done = 1'b1;
      for (int c = 0; c < 4; c++)
        if (entries_tapped[c] < k[c]) done = 1'b0;
    end while (!done);
  endtask

  // Judge every injected slip of a carrier: exactly one decision within W,
  // with the injected sign, k0 within 32 entries of k0_true and the
  // correction at kd. Decisions far from every slip are false.
  function automatic int judge_slips(int c);
    int     near;
    int     first;
    int     good;
    int     unclaimed;
    bit     claimed;
    longint kd;
    longint center;
    good = 0;
    foreach (judged_center[c][s]) begin
      center = judged_center[c][s] + 64 * detector_planted("k0");
      near = 0;
      first = -1;
      foreach (decision_k0[c][n])
        if (decision_k0[c][n] - center <= DETECT_WINDOW && center - decision_k0[c][n] <= DETECT_WINDOW) begin
          near++;
          if (first < 0) first = n;
        end
      if (first < 0) begin
        fail_check($sformatf("carrier %0d slip %0d at %0d: no decision within W", c, s, center));
        continue;
      end
      kd = decision_kd[c][first];
      note($sformatf("carrier %0d slip %0d: sign %0d at %0d, decision k0 %0d (%0d from it) kd %0d sign %0d, drift term %0d",
                     c, s, judged_sign[c][s], judged_center[c][s], decision_k0[c][first],
                     decision_k0[c][first] - judged_center[c][s], kd, decision_sign[c][first],
                     decision_drift[c][first]));
      check(near == 1, $sformatf("carrier %0d slip %0d: %0d decisions within W", c, s, near));
      check(decision_sign[c][first] == judged_sign[c][s]
            && decision_k0[c][first] - center <= 32 && center - decision_k0[c][first] <= 32,
            $sformatf("carrier %0d slip %0d: k0 %0d sign %0d, not within 32 of %0d or not sign %0d", c, s,
                      decision_k0[c][first], decision_sign[c][first], center, judged_sign[c][s]));
      check(model_phase_k[c][kd % RING] == kd && model_correction[c][kd % RING] == judged_sign[c][s],
            $sformatf("carrier %0d slip %0d: correction at kd %0d is not %0d quadrant", c, s, kd, judged_sign[c][s]));
      if (near == 1 && decision_sign[c][first] == judged_sign[c][s]
          && decision_k0[c][first] - center <= 32 && center - decision_k0[c][first] <= 32)
        good++;
    end

    // Decisions at no injected slip
    unclaimed = 0;
    foreach (decision_k0[c][n]) begin
      claimed = 1'b0;
      foreach (judged_center[c][s])
        if (decision_k0[c][n] - judged_center[c][s] <= DETECT_WINDOW
            && judged_center[c][s] - decision_k0[c][n] <= DETECT_WINDOW)
          claimed = 1'b1;
      if (!claimed) begin
        unclaimed++;
        fail_check($sformatf("carrier %0d: decision k0 %0d kd %0d at no injected slip", c, decision_k0[c][n],
                             decision_kd[c][n]));
      end
    end
    note($sformatf("carrier %0d: %0d slips, %0d localized within 32 entries, %0d other decisions; %0d entries equal to the run without injections, %0d differ, %0d in the slip windows",
                   c, judged_center[c].size(), good, unclaimed, outputs_compared[c] - outputs_differing[c],
                   outputs_differing[c], outputs_in_windows[c]));
    return good;
  endfunction

  // Let the last spans leave the link and finish the comparison with the
  // run without injections
  task automatic finish_comparison();
    longint awaited [4];
    for (int c = 0; c < 4; c++)
      awaited[c] = decision_kd[c].size() > 0 ? decision_kd[c][$] + 200 : 0;
    wait_link_index(awaited, 600.0);
    for (int c = 0; c < 4; c++) begin
      compare_outputs(c);
      check(outputs_compared[c] > 2 * DETECT_WINDOW,
            $sformatf("carrier %0d: only %0d entries compared with the run without injections", c,
                      outputs_compared[c]));
    end
  endtask

  // Injected slips at +10 kHz and -10 kHz, two rounds with both signs
  task automatic test_offset_slips();
    int     offset_sign [4] = '{1, -1, 1, -1};
    longint ks [4];
    longint settled [4];
    int     sign;

    default_carriers();

    // The point's own offset is a deliberately bad input for the drift check
    if (!detector_planted("offset")) set_offsets(offset_sign);
    for (int c = 0; c < 4; c++) shadow[c] = dm_create(QAM, llr_scale_value);
    start_up(1'b0);

    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 4; c++) begin
        ks[c] = injection_start(c);
        sign = ((c / 2 + round) % 2 == 0) ? 1 : -1;
        inject_judged(c, ks[c], sign, 2 + (c + 2 * round) % 4);
        settled[c] = ks[c] + 2 * DETECT_WINDOW;
      end
      wait_tapped(settled);
      for (int c = 0; c < 4; c++) check_last_slip(c);
    end

    for (int c = 0; c < 4; c++) begin
      check_drift(c, offset_sign[c] * OFFSET_10KHZ);
      check_design_drift(c);
    end
    finish_comparison();
    for (int c = 0; c < 4; c++) void'(judge_slips(c));
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // Stop carrier c's clock for duration_ns and wait for the run of
  // erasures that it gives to end
  task automatic stop_clock(int c, real duration_ns);
    longint first_before;
    first_before = last_run_first[c];
    allow_loss[c] = 1'b1;
    source_command(c, COMMAND_DROP, duration_ns);
    wait ($realtime >= command_time[c]);
    while (last_run_first[c] == first_before) wait_us(0.5);
    allow_loss[c] = 1'b0;
  endtask

  // Erasures that the pacer adds to a clock stop, measured with a stop of
  // 32 symbols, far shorter than the 1 us of clock loss that declares the
  // carrier down
  longint stall_overhead [4];

  task automatic measure_stall_overhead(int c);
    stop_clock(c, 32.0 * SYMBOL_NS);
    stall_overhead[c] = last_run_length[c] - 32;
    note($sformatf("carrier %0d: %0d erasures for a clock stop of 32 symbols", c, last_run_length[c]));
  endtask

  // Stall carrier c's clock for a run of the given length
  task automatic stall(int c, int length);
    real stall_ns;
    stall_ns = (length - stall_overhead[c]) * SYMBOL_NS;
    stop_clock(c, stall_ns);
    note($sformatf("carrier %0d: %0.1f ns stall, %0d erasures from entry %0d%s", c, stall_ns, last_run_length[c],
                   last_run_first[c], last_run_declared[c] ? ", declared" : ""));
  endtask

  // Longest undeclared stall
  // The clock is trickled through the worst-case pattern of the carrier
  // monitor: the last good symbol w0 is written gap edges before a divider
  // toggle, the clock then pauses, and the toggles T1 to T6 are each seen 90
  // core cycles after the one before, the latest that the 1 us clock rule
  // allows. Symbols w1 to w15 carry failed markers, which the pacer issues as
  // erasures, one fewer than the 16 that declare the carrier. The edges come
  // in groups, each held until its toggle is due: up to T1, up to T2 and 7
  // edges on, T3 alone, up to T4 and one edge on, up to T5, up to T6. The
  // clock then runs on, and the good symbols after w15 end the run.
  int  stall_fine_ns = 0;
  int  stall_request [4] = '{default: 0};
  int  stall_done [4] = '{default: 0};
  int  stall_gap [4];
  bit  stall_aligned [4];

  initial void'($value$plusargs("stall_fine_ns=%d", stall_fine_ns));

  for (genvar c = 0; c < 4; c++) begin : stalls
    initial forever begin
      longint b0;
      longint m0;
      int     gap;
      int     toggle_edge [6];
      int     hold_after [6];
      int     first_edge;
      int     after_t4;
      int     divider;
      @(stall_request[c]);

      // Find a write whose edge lies 3 edges after a toggle (gap 5), or 4
      // edges after it when the writes fall on the other edges (gap 4). The
      // symbol is found among the last ones sent.
      forever begin
        @(posedge dut.core.carriers[c].receive.rx_clk);
        #0.1;
        divider = int'(dut.core.carriers[c].receive.activity_divider) + 1;
        if (dut.core.carriers[c].receive.symbol_valid && (divider % 8 == 3 || divider % 8 == 4)) break;
      end
      gap = 8 - divider % 8;
      m0 = -1;
      for (longint m = carrier[c].source.symbols_generated - 1;
           m >= carrier[c].source.symbols_generated - 8 && m >= carrier[c].source.sent_base; m--)
        if (carrier[c].source.sent_i[m - carrier[c].source.sent_base] == dut.core.carriers[c].receive.symbol_i
            && carrier[c].source.sent_q[m - carrier[c].source.sent_base] == dut.core.carriers[c].receive.symbol_q)
          m0 = m;

      // Take w0 one toggle period later, with four symbols more
      b0 = carrier[c].source.clock_bit - carrier[c].source.clock_bit % 2 + 2 + 16;
      m0 += 4;
      stall_gap[c] = gap;
      carrier[c].source.corrupt_range(m0 + 1, 15);
      carrier[c].source.hold_clock(b0 + 2);
      for (int k = 0; k < 6; k++) toggle_edge[k] = gap + 8 * k;
      // With gap 4 the writes fall one edge later, so w15 needs two edges
      // after T4 to be written and issued there
      after_t4 = gap == 4 ? 2 : 1;
      void'($value$plusargs("stall_after_t4=%d", after_t4));
      hold_after = '{toggle_edge[0], toggle_edge[1] + 7, toggle_edge[2], toggle_edge[3] + after_t4, toggle_edge[4], -1};
      #(10.0 + 6.25 * 10);
      stall_aligned[c] = m0 >= 4 && (int'(dut.core.carriers[c].receive.activity_divider) + gap) % 8 == 0;

      // Release each group so that its toggle edge lands where the monitor
      // sees it at 89 idle cycles. A group of 8 edges released at 82 idle
      // cycles does so, a shorter group goes later by the edges it lacks.
      first_edge = 1;
      for (int k = 0; k < 6; k++) begin
        wait (dut.core.carriers[c].monitor.idle < 10);
        wait (dut.core.carriers[c].monitor.idle >= 78);
        @(posedge dut.core_clk);
        #(4.0 * 11.111 + 6.25 * (8 - (toggle_edge[k] - first_edge + 1)) + stall_fine_ns);
        carrier[c].source.release_clock();
        if (hold_after[k] >= 0) carrier[c].source.hold_clock(b0 + 2 * hold_after[k] + 2);
        if (stall_trace[c])
          $display("%10.3f us  carrier %0d: edges %0d to %0d released, toggle at edge %0d, w0 symbol %0d gap %0d",
                   $realtime / 1000.0, c, first_edge, hold_after[k], toggle_edge[k], m0, gap);
        first_edge = hold_after[k] + 1;
      end
      stall_done[c]++;
    end
  end

  // The longest undeclared stall between a slip and its decision, at a
  // different point of the detector's step on each carrier: before it arms,
  // where it arms, at its peak and while it falls back
  task automatic test_undeclared_stall();
    int     offset_sign [4] = '{0, 1, 0, -1};
    longint ks [4];
    longint stall_at [4];
    longint settled [4];
    longint restart_before [4];
    longint awaited [4];
    bit     stalled [4];

    // A later release, which the monitor declares, is a deliberately bad input
    stall_fine_ns += 40 * detector_planted("declared");
    default_carriers();
    set_offsets(offset_sign);
    for (int c = 0; c < 4; c++) shadow[c] = dm_create(QAM, llr_scale_value);
    start_up(1'b0);
    note($sformatf("stalls of the worst-case monitor pattern, releases moved by %0d ns", stall_fine_ns));

    // The stall starts N/4, 5N/8, N - 48 and 5N/4 entries after k0_true,
    // and the step arms at N/2 (QPSK) or 5N/8 (16QAM), peaks at N - 1 and
    // is decided near 3N/2 or 11N/8
    for (int c = 0; c < 4; c++) begin
      ks[c] = injection_start(c);
      inject_judged(c, ks[c], c % 2 == 0 ? 1 : -1, 3);
      case (c)
        0: stall_at[c] = judged_center[c][0] + HALF_WINDOW / 4;
        1: stall_at[c] = judged_center[c][0] + 5 * HALF_WINDOW / 8;
        2: stall_at[c] = judged_center[c][0] + HALF_WINDOW - 48;
        default: stall_at[c] = judged_center[c][0] + 5 * HALF_WINDOW / 4;
      endcase
      restart_before[c] = restart_k[c];
    end

    // Stall every carrier at its point, the stalls may overlap. The run
    // starts a few entries after the clock stops, behind the symbols in
    // flight.
    stalled = '{default: 1'b0};
    while (!(stalled[0] && stalled[1] && stalled[2] && stalled[3])) begin
      @(posedge dut.core_clk);
      for (int c = 0; c < 4; c++)
        if (!stalled[c] && entries_tapped[c] >= stall_at[c] - 6) begin
          stalled[c] = 1'b1;
          allow_loss[c] = 1'b1;
          longest_run_length[c] = 0;
          runs_declared[c] = 1'b0;
          runs_ended[c] = 0;
          stall_trace[c] = $test$plusargs("stall_trace");
          note($sformatf("carrier %0d: latency so far %0.1f to %0.1f ns", c, latency_min[c], latency_max[c]));
          stall_request[c]++;
        end
    end

    // Wait for each run to end. A symbol written just before the clock stops
    // waits in the receiver until the clock runs again, so the latency is
    // measured from after the stalls.
    for (int c = 0; c < 4; c++) begin
      wait (stall_done[c] == stall_request[c]);
      wait_us(1.0);
      while (run_length[c] != 0) wait_us(0.5);
      allow_loss[c] = 1'b0;
      stall_trace[c] = 1'b0;
      note($sformatf("carrier %0d: stall of gap %0d with %0d runs of erasures, the longest %0d from entry %0d, %0d entries after the slip, %0d decisions so far",
                     c, stall_gap[c], runs_ended[c], longest_run_length[c], longest_run_first[c],
                     longest_run_first[c] - judged_center[c][0], decision_k0[c].size()));
      check(stall_aligned[c], $sformatf("carrier %0d: symbol w0 not found, or the clock did not stop after it", c));
      check(!runs_declared[c] && restart_k[c] == restart_before[c],
            $sformatf("carrier %0d: the stall was declared", c));
      check(runs_ended[c] == 1 && longest_run_length[c] <= LONGEST_KEPT_RUN &&
            longest_run_length[c] >= LONGEST_KEPT_RUN - KEPT_RUN_PHASE_SLACK,
            $sformatf("carrier %0d: stall of %0d runs, the longest %0d erasures, not one of %0d to %0d", c,
                      runs_ended[c], longest_run_length[c], LONGEST_KEPT_RUN - KEPT_RUN_PHASE_SLACK,
                      LONGEST_KEPT_RUN));
      settled[c] = ks[c] + 2 * DETECT_WINDOW;
    end
    wait_tapped(settled);

    // Restart the latency figures once the symbols held through the stalls
    // have left the link
    for (int c = 0; c < 4; c++) awaited[c] = longest_run_first[c] + longest_run_length[c] + 100;
    wait_link_index(awaited, 200.0);
    note($sformatf("latency including the stalls: carrier 0 %0.1f to %0.1f ns, carrier 3 %0.1f to %0.1f ns",
                   latency_min[0], latency_max[0], latency_min[3], latency_max[3]));
    clear_latency();
    for (int c = 0; c < 4; c++) begin
      check_last_slip(c);
      check_design_drift(c);
    end

    finish_comparison();
    for (int c = 0; c < 4; c++) void'(judge_slips(c));
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // A fade of carrier 3 at +10 kHz: the drift term is held across it, no
  // decision follows the return, and a slip after the detector's refill is
  // decided with the held term (RR-1, RR-2). The carrier phase steps by an
  // arbitrary 0.37 turn over the fade.
  task automatic test_fade_return();
    localparam int FADED = 3;
    int          offset_sign [4] = '{-1, 0, 1, 1};
    real         fade_ns;
    longint      ready;
    longint      faded_at;
    longint      decisions_before;
    longint      settled [4];
    int          held;
    bit          faded;
    logic [31:0] value;

    fade_ns = 5.0e6;
    void'($value$plusargs("fade_ns=%f", fade_ns));
    if (!$test$plusargs("timeout_us=")) timeout_us = fade_ns / 1000.0 + 2000.0;
    default_carriers();
    set_offsets(offset_sign);
    for (int c = 0; c < 4; c++) shadow[c] = dm_create(QAM, llr_scale_value);
    start_up(1'b0);

    // Let the drift term become valid before the fade
    ready = first_localized(FADED) + HALF_WINDOW + 200;
    while (entries_tapped[FADED] < ready || !model_drift_valid[FADED]) wait_us(5.0);
    check_drift(FADED, OFFSET_10KHZ);
    held = model_drift[FADED];

    // A drift term that is not held is a deliberately bad expectation
    if (detector_planted("held")) held++;

    // Fade and return
    decisions_before = decision_k0[FADED].size();
    faded_at = entries_tapped[FADED];
    drop_turn[FADED] = 0.37;
    faded = 1'b1;
    fork
      begin
        dropout(FADED, fade_ns);
        faded = 1'b0;
      end
      while (faded) begin
        wait_us(5.0);
        for (int c = 0; c < 4; c++) compare_outputs(c);
      end
    join
    drop_turn[FADED] = 0.0;
    check(restart_k[FADED] > faded_at,
          $sformatf("carrier %0d: the fade from entry %0d was not declared", FADED, faded_at));
    check_design_drift(FADED);
    note($sformatf("carrier %0d: faded at entry %0d, detector restarted at entry %0d, drift term %0d (valid %b), %0d block sums in its history",
                   FADED, faded_at, restart_k[FADED], model_drift[FADED], model_drift_valid[FADED],
                   dm_trace(model[FADED], DM_HISTORY_COUNT)));

    // A slip after the refill, decided with the held drift term
    inject_judged(FADED, injection_start(FADED), 1, 3);
    settled = '{default: 0};
    settled[FADED] = judged_center[FADED][0] + 2 * DETECT_WINDOW;
    wait_tapped(settled);
    check_last_slip(FADED);
    check_design_drift(FADED);

    // No decision between the fade and the slip, the slip's decision made
    // with the held term
    for (int n = decisions_before; n < decision_k0[FADED].size(); n++)
      if (decision_k0[FADED][n] < judged_center[FADED][0] - DETECT_WINDOW)
        fail_check($sformatf("carrier %0d: decision k0 %0d kd %0d after the return, before the slip", FADED,
                             decision_k0[FADED][n], decision_kd[FADED][n]));
    if (decision_k0[FADED].size() > decisions_before)
      check(decision_drift[FADED][$] == held,
            $sformatf("carrier %0d: slip decided with drift term %0d, %0d held over the fade", FADED,
                      decision_drift[FADED][$], held));
    reg_read(carrier_register(FADED, DROP_COUNT), value);
    check(value == 32'd1, $sformatf("carrier %0d DROP_COUNT %0d after one fade", FADED, value));

    finish_comparison();
    for (int c = 0; c < 4; c++) void'(judge_slips(c));
    run_and_finish(4'b1000, 4'b0000);
  endtask

  // A core reset, then on each carrier a slip at the end of the blind zone
  // that the drift term's history leaves after it (RR-3). Carriers 0 to 2
  // slip at the first entry that is localized and a little after it, carrier
  // 3 inside the zone, which is decided where the zone ends.
  task automatic test_blind_zone();
    int     offset_sign [4] = '{1, -1, 0, 1};
    longint after [4] = '{0, 16, 48, -256};
    longint zone_end [4];
    longint valid_k;
    longint ks [4];
    longint settled [4];
    int     reset_epoch [4];
    int     log2_ramp;

    default_carriers();
    set_offsets(offset_sign);
    start_up(1'b0);
    wait_link_real(200);

    // Reset the core in mid-traffic, the models without injections
    // starting with it
    for (int c = 0; c < 4; c++) begin
      allow_loss[c] = 1'b1;
      link_resync[c] = 1'b1;
    end
    // Create the copies after the models have taken the last entry before
    // the reset, which the first core clock edge of the reset still taps
    for (int c = 0; c < 4; c++) reset_epoch[c] = epoch[c];
    reg_write(CONTROL, 32'h01);
    wait (dut.core_rst === 1'b1);
    for (int c = 0; c < 4; c++) begin
      wait (epoch[c] != reset_epoch[c]);
      shadow[c] = dm_create(QAM, llr_scale_value);
    end
    wait (dut.core_rst === 1'b0);
    note("core reset ended");
    wait_all_up(300.0);
    wait_all_synced(20.0);
    for (int c = 0; c < 4; c++) allow_loss[c] = 1'b0;

    // Where the zone ends, from the first symbol after the declared run that
    // follows the reset. The specification's figure is for a carrier up
    // from entry 0.
    log2_ramp = 3;
    for (int c = 0; c < 4; c++) begin
      zone_end[c] = first_localized(c);
      note($sformatf("carrier %0d: detector restarted at entry %0d, first localized slip at entry %0d (%0d with the carrier up from entry 0)",
                     c, restart_k[c], zone_end[c], BLIND_ZONE));
      ks[c] = zone_end[c] + after[c] - (1 << log2_ramp) / 2 + 1 - 64 * detector_planted("early");
      if (c < 3) inject_judged(c, ks[c], c % 2 == 0 ? 1 : -1, log2_ramp);
      else inject(c, ks[c], -1, log2_ramp);
      settled[c] = ks[c] + 2 * DETECT_WINDOW;
    end

    // Carrier 3's slip is decided where the zone ends, so the entries up to
    // there stay uncorrected
    window_first[3].push_back(ks[3] - 32);
    window_last[3].push_back(zone_end[3] + 64);
    wait_tapped(settled);

    for (int c = 0; c < 4; c++) begin
      valid_k = zone_end[c] + HALF_WINDOW - 1;
      check(drift_valid_k[c] == valid_k,
            $sformatf("carrier %0d: drift term valid from entry %0d, expected %0d", c, drift_valid_k[c], valid_k));
      check_last_slip(c);
      check_design_drift(c);
    end
    check(decision_k0[3].size() == 1 && decision_k0[3][0] >= zone_end[3] && decision_k0[3][0] <= zone_end[3] + 32
          && decision_sign[3][0] == -1,
          $sformatf("carrier 3: %0d decisions, the first k0 %0d, for a slip inside the zone that ends at %0d",
                    decision_k0[3].size(), decision_k0[3].size() > 0 ? decision_k0[3][0] : -1, zone_end[3]));
    if (decision_k0[3].size() > 0)
      note($sformatf("carrier 3: slip at %0d inside the zone, decided with k0 %0d kd %0d", ks[3] + (1 << log2_ramp) / 2 - 1,
                     decision_k0[3][0], decision_kd[3][0]));

    finish_comparison();
    for (int c = 0; c < 3; c++) void'(judge_slips(c));
    report_latency(spread_limit());
    check_counters(4'b1111, 4'b1111);
    finish_test();
  endtask
