// Top-level tests

  // Drifting clocks of at least 200 ppm either way
  task automatic default_carriers();
    carrier_ppm = '{200.0, -200.0, 150.0, -150.0};
    carrier_drift = '{20.0, 20.0, 60.0, 60.0};
    oscillator_ppm = 40.0;
  endtask

  // Run, report the latency and check the counters
  task automatic run_and_finish(logic [3:0] input_errors_allowed, logic [3:0] output_errors_allowed);
    mark_real();
    run_until_compared(target_real);
    report_latency(spread_limit());
    check_counters(input_errors_allowed, output_errors_allowed);
    finish_test();
  endtask

  // Wait until a carrier is up again and its symbols are followed, within 1 ms
  task automatic wait_return(int c, realtime returned, string what);
    logic [31:0] value;
    forever begin
      reg_read(STATUS, value);
      if (value[c] && tap_synced[c]) break;
      if ($realtime - returned > 1.0e6) break;
      wait_us(2.0);
    end
    note($sformatf("carrier %0d up again %0.2f us after %s", c, ($realtime - returned) / 1000.0, what));
    check(value[c] && tap_synced[c] && $realtime - returned <= 1.0e6,
          $sformatf("carrier %0d not back within 1 ms of %s", c, what));
  endtask

  // Basic traffic on drifting clocks
  task automatic test_basic();
    default_carriers();
    start_up(1'b0);
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // Arm a slip injection at ks on carrier c, in the design and the model
  task automatic inject(int c, longint ks, int sign, int log2_ramp);
    reg_write(carrier_register(c, SLIP_INJECT_INDEX), 32'(ks));
    reg_write(carrier_register(c, SLIP_INJECT_CTRL), 32'(1 | ((sign < 0) << 1) | (log2_ramp << 8)));
    dm_set_inject(model[c], 32'(ks), sign, log2_ramp);
    note($sformatf("carrier %0d: slip %0d injected at entry %0d, ramp %0d", c, sign, ks, 1 << log2_ramp));
    check(entries_tapped[c] < ks, $sformatf("carrier %0d: injection armed after entry %0d", c, ks));
  endtask

  // First entry at which a slip is localized. While the drift term is not
  // valid, that is where the peak of the slip's step meets the entry at which
  // the drift term becomes valid: k mod N = 16 after the eighth block sum of
  // the history has become final, four blocks after it was taken, the first
  // sum being taken at the first block end with a full window. With the
  // carrier up from entry 0 this is 12N + 17. A drift term held across a
  // declared loss leaves only the half window after the restart. Blocks
  // follow the entry index, so a test that moves the index start gives it
  // modulo N.
  function automatic longint first_localized(int c, longint start_phase = 0);
    longint first_block;
    longint valid_k;
    if (model_drift_valid[c]) return restart_k[c] + HALF_WINDOW;
    first_block = (restart_k[c] + start_phase + 2 * HALF_WINDOW - 1) / HALF_WINDOW;
    valid_k = (first_block + 12) * HALF_WINDOW + 16 - start_phase;
    return valid_k - HALF_WINDOW + 1;
  endfunction

  // First index at which an injected slip is localized, with a margin
  function automatic longint injection_start(int c);
    longint ks;
    ks = entries_tapped[c] + 1500;
    if (ks < restart_k[c] + DETECT_WINDOW + 500) ks = restart_k[c] + DETECT_WINDOW + 500;
    if (ks < first_localized(c) + 500) ks = first_localized(c) + 500;
    return ks;
  endfunction

  // Wait until the link has sent entry index on every carrier
  task automatic wait_link_index(longint index [4], real limit_us);
    bit      done;
    realtime started_at;
    started_at = $realtime;
    do begin
      wait_us(5.0);
      done = 1'b1;
      for (int c = 0; c < 4; c++)
        if (link_last_index[c] < index[c]) done = 1'b0;
    end while (!done && $realtime - started_at < limit_us * 1000.0);
    check(done, "link did not reach the awaited entries");
  endtask

  // Compare the last decision with the LAST_SLIP registers
  task automatic check_last_slip(int c);
    logic [31:0] k0, kd, sign;
    if (decision_k0[c].size() == 0) return;
    reg_read(carrier_register(c, LAST_SLIP_K0), k0);
    reg_read(carrier_register(c, LAST_SLIP_KD), kd);
    reg_read(carrier_register(c, LAST_SLIP_SIGN), sign);
    check(longint'(k0) == decision_k0[c][$] && longint'(kd) == decision_kd[c][$]
          && sign[0] == (decision_sign[c][$] < 0),
          $sformatf("carrier %0d LAST_SLIP k0 %0d kd %0d sign bit %0d, model k0 %0d kd %0d sign %0d", c,
                    k0, kd, sign[0], decision_k0[c][$], decision_kd[c][$], decision_sign[c][$]));
  endtask

  // One injected slip on each carrier gives exactly one decision (DR-1, DR-2)
  task automatic test_slip();
    longint      ks [4];
    longint      awaited [4];
    logic [31:0] value;
    int          ramp;
    default_carriers();
    start_up(1'b0);
    reg_write(IRQ_ENABLE, 32'hF0);

    for (int c = 0; c < 4; c++) begin
      reg_read(carrier_register(c, ENTRY_INDEX), value);
      check(longint'(value) <= entries_tapped[c] && longint'(value) + 200 > entries_tapped[c],
            $sformatf("carrier %0d ENTRY_INDEX %0d, testbench %0d", c, value, entries_tapped[c]));
      ks[c] = injection_start(c);
      inject(c, ks[c], (c % 2 == 0) ? 1 : -1, 2 + c);
    end

    // Wait for the decisions to reach the link
    for (int c = 0; c < 4; c++) begin
      while (decision_kd[c].size() == 0 && entries_tapped[c] < ks[c] + 4 * DETECT_WINDOW) wait_us(5.0);
      check(decision_kd[c].size() == 1, $sformatf("carrier %0d: %0d model decisions", c, decision_kd[c].size()));
      if (decision_kd[c].size() == 0) finish_test();
      kd_watch[c] = decision_kd[c][0];
      awaited[c] = decision_kd[c][0] + 200;
      ramp = 1 << (2 + c);
      check(decision_k0[c][0] - (ks[c] + ramp / 2 - 1) <= 32 && (ks[c] + ramp / 2 - 1) - decision_k0[c][0] <= 32,
            $sformatf("carrier %0d: k0 %0d more than 32 from %0d", c, decision_k0[c][0], ks[c] + ramp / 2 - 1));
    end
    check(irq_n === 1'b0, "IRQ_N high after the slip decisions");
    wait_link_index(awaited, 400.0);

    // Exactly one decision, its registers and the LLRs around kd
    for (int c = 0; c < 4; c++) begin
      reg_read(carrier_register(c, SLIP_COUNT), value);
      check(value == 32'd1, $sformatf("carrier %0d SLIP_COUNT %0d", c, value));
      check_last_slip(c);
      check(kd_window_matched[c] == 5, $sformatf("carrier %0d: %0d of the entries kd-2 to kd+2 matched",
                                                 c, kd_window_matched[c]));
      reg_read(carrier_register(c, SLIP_INJECT_CTRL), value);
      check(value[0] == 1'b0, $sformatf("carrier %0d SLIP_INJECT_CTRL arm still set", c));
    end
    reg_read(IRQ_STATUS, value);
    check(value[7:4] == 4'hF, $sformatf("IRQ_STATUS %h", value));
    reg_write(IRQ_STATUS, 32'hFF);
    core_cycles(8);
    check(irq_n === 1'b1, "IRQ_N low after IRQ_STATUS was cleared");
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // Two overlapping slips per carrier, of equal and of opposite sign
  task automatic test_slip_overlap();
    int          first_sign [4] = '{1, 1, -1, -1};
    int          second_sign [4] = '{1, -1, 1, -1};
    longint      ks [4];
    longint      awaited [4];
    logic [31:0] value;
    default_carriers();
    start_up(1'b0);

    for (int c = 0; c < 4; c++) begin
      ks[c] = injection_start(c);
      inject(c, ks[c], first_sign[c], 3);
    end

    // Arm the second injection once the first ramp has started in the design
    for (int c = 0; c < 4; c++) begin
      do begin
        wait_us(2.0);
        reg_read(carrier_register(c, SLIP_INJECT_CTRL), value);
      end while (value[0]);
      inject(c, entries_tapped[c] + 800, second_sign[c], 2);
    end

    // Let every decision happen and leave the span buffer
    for (int c = 0; c < 4; c++) begin
      while (entries_tapped[c] < ks[c] + 3 * DETECT_WINDOW) wait_us(5.0);
      note($sformatf("carrier %0d: %0d model decisions", c, decision_kd[c].size()));
      check(decision_kd[c].size() >= 1, $sformatf("carrier %0d: no decision", c));
      awaited[c] = (decision_kd[c].size() > 0 ? decision_kd[c][$] : ks[c]) + 200;
    end
    wait_link_index(awaited, 600.0);
    for (int c = 0; c < 4; c++) check_last_slip(c);
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // Receive reset of one carrier in mid-traffic (DR-4)
  task automatic test_reset_rx();
    realtime released;
    default_carriers();
    start_up(1'b0);
    wait_link_real(200);
    allow_loss[2] = 1'b1;
    reg_write(CONTROL, 32'h40);
    wait_us(2.0);
    reg_write(CONTROL, 32'h00);
    released = $realtime;
    note("receive reset of carrier 2 released");
    wait_return(2, released, "its receive reset");
    allow_loss[2] = 1'b0;
    run_and_finish(4'b0100, 4'b0000);
  endtask

  // Core reset in mid-traffic (DR-4, DR-7)
  task automatic test_reset_core();
    logic [31:0] value;
    default_carriers();
    start_up(1'b0);
    wait_link_real(200);
    for (int c = 0; c < 4; c++) begin
      allow_loss[c] = 1'b1;
      link_resync[c] = 1'b1;
    end
    reg_write(CONTROL, 32'h01);
    wait (dut.core_rst === 1'b1);
    wait (dut.core_rst === 1'b0);
    note("core reset ended");
    reg_read(CONTROL, value);
    check(value[0] == 1'b0, $sformatf("CONTROL core reset bit %b after the reset", value[0]));
    check(core_resets == 1, $sformatf("%0d core resets, expected 1", core_resets));
    wait_all_up(300.0);
    wait_all_synced(20.0);
    for (int c = 0; c < 4; c++) allow_loss[c] = 1'b0;

    // Only zero-confidence LLRs until the span buffer has refilled
    mark_real();
    run_until_compared(target_real);
    for (int c = 0; c < 4; c++) begin
      check(link_nonzero_fill[c] == 0,
            $sformatf("carrier %0d: %0d confident LLRs before the span buffer refilled", c, link_nonzero_fill[c]));
    end
    report_latency(spread_limit());
    check_counters(4'b1111, 4'b1111);
    finish_test();
  endtask

  // Transmit reset in mid-traffic (DR-4)
  task automatic test_reset_tx();
    longint      frames;
    logic [31:0] value;
    int          count_before;
    real         reset_offset_ns;
    realtime     clock_restart;
    if (!$value$plusargs("tx_reset_offset_ns=%f", reset_offset_ns)) reset_offset_ns = 310.0;
    default_carriers();
    start_up(1'b0);
    wait_link_real(200);
    for (int c = 0; c < 4; c++) link_resync[c] = 1'b1;

    // Start the write so that the reset cuts the middle of a frame
    @(posedge tx_frame);
    #(reset_offset_ns);
    host.random_start = 1'b0;
    reg_write(CONTROL, 32'h02);
    host.random_start = 1'b1;
    #20;
    frames = frames_received;
    count_before = last_frame_count;
    note($sformatf("transmit reset in word %0d of the frame after frame count %0d, which carries %0d/%0d/%0d/%0d symbols",
                   word_index, count_before, frame_words[0][5:0], frame_words[0][14:9], frame_words[0][23:18],
                   frame_words[0][32:27]));
    wait_us(2.0);
    check(tx_clk === 1'b0 && tx_frame === 1'b0 && tx_data === '0, "transmit pins not idle in transmit reset");
    reg_write(CONTROL, 32'h00);
    note("transmit reset released");
    @(posedge tx_clk);
    clock_restart = $realtime;

    // The first frame carries the count of the frame cut short and empty
    // regions, the second one symbols of every carrier. Its word 0 follows
    // two words of clock.
    wait (frames_received == frames + 1);
    check(word_times[0] - clock_restart > FRAME_NS / 32.0 - 0.5
          && word_times[0] - clock_restart < FRAME_NS / 32.0 + 0.5,
          $sformatf("clock lane restarts %0.2f ns before word 0 of the first frame", word_times[0] - clock_restart));
    check(int'(frame_words[0][47:40]) == (count_before + 1) % 256,
          $sformatf("first frame after the transmit reset has count %0d, the frame cut short was %0d",
                    frame_words[0][47:40], (count_before + 1) % 256));
    for (int c = 0; c < 4; c++)
      check(frame_words[0][9 * c +: 9] == '0,
            $sformatf("carrier %0d count and flags %h in the first frame after the transmit reset", c,
                      frame_words[0][9 * c +: 9]));
    wait (frames_received == frames + 2);
    for (int c = 0; c < 4; c++)
      check(frame_words[0][9 * c +: 6] > 0,
            $sformatf("carrier %0d sends no symbol in the second frame after the transmit reset", c));
    note($sformatf("first frames after the transmit reset: counts %0d and %0d", (count_before + 1) % 256,
                   frame_words[0][47:40]));
    wait_us(5.0);
    check(frames_received > frames + 2, "frames did not resume after the transmit reset");
    mark_real();
    run_until_compared(target_real);
    for (int c = 0; c < 4; c++) begin
      reg_read(carrier_register(c, OUTPUT_FIFO_ERRORS), value);
      note($sformatf("carrier %0d: %0d entries lost in the transmit reset, OUTPUT_FIFO_ERROR_COUNT %0d",
                     c, link_dropped[c], value));
      check(longint'(value) == link_dropped[c],
            $sformatf("carrier %0d: %0d discards counted, %0d entries lost", c, value, link_dropped[c]));
    end
    report_latency(spread_limit());
    check_counters(4'b0000, 4'b1111);
    finish_test();
  endtask

  // HyperRAM reset in mid-traffic, no carrier may notice
  task automatic test_reset_hram();
    default_carriers();
    start_up(1'b0);
    wait_link_real(200);
    reg_write(CONTROL, 32'h04);
    wait_us(2.0);
    check(hram_cs_n === 1'b1, "HyperRAM CS_N active in HyperRAM reset");
    reg_write(CONTROL, 32'h00);
    note("HyperRAM reset released");
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // Drop carrier c's clock for duration_ns and check the pacer (DR-5)
  task automatic dropout(int c, real duration_ns);
    longint      erasures_before;
    realtime     returned;
    logic [31:0] registered_before;
    logic [31:0] registered_after;
    longint      erasures;
    reg_read(carrier_register(c, ERASURE_COUNT), registered_before);
    erasures_before = erasures_tapped[c];
    allow_loss[c] = 1'b1;
    source_command(c, COMMAND_DROP, duration_ns);
    returned = command_time[c];
    note($sformatf("carrier %0d: clock drops for %0.1f us", c, duration_ns / 1000.0));
    wait ($realtime >= returned);
    wait_return(c, returned, "its clock returned");
    allow_loss[c] = 1'b0;
    erasures = erasures_tapped[c] - erasures_before;
    reg_read(carrier_register(c, ERASURE_COUNT), registered_after);
    note($sformatf("carrier %0d: %0d erasures for a %0.1f us dropout, ERASURE_COUNT moved by %0d",
                   c, erasures, duration_ns / 1000.0, registered_after - registered_before));
    check(erasures >= longint'(duration_ns / SYMBOL_NS) - 2,
          $sformatf("carrier %0d: %0d erasures, fewer than the %0d missing symbols", c, erasures,
                    longint'(duration_ns / SYMBOL_NS)));
    check(erasures <= longint'((duration_ns + 1.0e6) / SYMBOL_NS),
          $sformatf("carrier %0d: %0d erasures, more than 1 ms of them", c, erasures));
    check(longint'(registered_after - registered_before) >= erasures,
          $sformatf("carrier %0d: ERASURE_COUNT moved by %0d, %0d erasures seen", c,
                    registered_after - registered_before, erasures));
  endtask

  // Short clock dropouts (DR-5)
  task automatic test_dropout_short();
    default_carriers();
    start_up(1'b0);
    wait_link_real(200);
    dropout(3, 200.0);
    wait_us(10.0);
    dropout(3, 2000.0);
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // Long clock dropout (DR-5)
  task automatic test_dropout_long();
    real duration_ns;
    duration_ns = 5.0e6;
    void'($value$plusargs("dropout_ns=%f", duration_ns));
    if (!$test$plusargs("timeout_us=")) timeout_us = duration_ns / 1000.0 + 1500.0;
    default_carriers();
    start_up(1'b0);
    wait_link_real(200);
    dropout(3, duration_ns);
    run_and_finish(4'b1000, 4'b0000);
  endtask

  // Lane deskew kept across a clock drop and return (DR-6)
  // Data lane 3 of carrier 1 arrives a bit and a half early, so it needs
  // 1.5 ns of input delay (60 taps) and one bit of slip.
  task automatic test_deskew();
    default_carriers();
    carrier_skew_ns[1][3] = -4.625;
    if (!$test$plusargs("no_deskew")) lane_setting[1][3] = 32'(60 | (1 << 8));
    start_up(1'b1);
    wait_link_real(200);
    dropout(1, 2000.0);
    run_and_finish(4'b0010, 4'b0000);
  endtask

  // Every carrier at +200 ppm and more, the oscillator slow (DR-8)
  task automatic test_ppm200();
    carrier_ppm = '{210.0, 210.0, 210.0, 210.0};
    carrier_drift = '{10.0, 10.0, 10.0, 10.0};
    oscillator_ppm = -100.0;
    start_up(1'b0);
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // Core reset by register and an access in the first cycle after it (DR-9)
  int          cycles_after_reset = -1;
  int          request_offset = -1;

  always @(posedge dut.core_clk) begin
    if (dut.core_rst) cycles_after_reset = 0;
    else if (cycles_after_reset >= 0) cycles_after_reset++;
    if (dut.host.request_valid && request_offset < 0) request_offset = cycles_after_reset - 1;
  end

  task automatic test_core_reset_access();
    logic [31:0] value;
    logic [7:0]  status;
    longint      resets;
    int          first_cycle_hits;
    int          ready_reads;
    int          refused_reads;
    logic [31:0] pattern;
    default_carriers();
    first_cycle_hits = 0;
    ready_reads = 0;
    refused_reads = 0;
    reset_and_configure();
    host.random_start = 1'b0;

    // Sweep a read across the end of the reset, 4 ns a step
    for (int n = 0; n < 40; n++) begin
      resets = core_resets;
      reg_write(CONTROL, 32'h01);
      #(4.0 * n);
      request_offset = -1;
      host.read_word(ID, status, value);
      if (status[0]) begin
        ready_reads++;
        check(value == 32'h0DE0_0000 + 32'(QAM), $sformatf("ID %h read at the end of the core reset", value));
      end else begin
        refused_reads++;
        check(value == 32'd0 && status[2], $sformatf("read in core reset: status %h data %h", status, value));
      end
      if (request_offset == 0) first_cycle_hits++;
      wait (dut.core_rst === 1'b0);
      core_cycles(20);
      check(core_resets == resets + 1, $sformatf("%0d core resets for one request", core_resets - resets));
    end
    note($sformatf("%0d reads in the first cycle after the core reset, %0d reads ready, %0d refused",
                   first_cycle_hits, ready_reads, refused_reads));
    check(first_cycle_hits > 0, "no read reached the first cycle after the core reset");
    check(ready_reads > 0 && refused_reads > 0, "the reads did not straddle the end of the core reset");

    // A write straight after the reset lands and sets no error
    for (int n = 0; n < 4; n++) begin
      pattern = 32'(8'h11 << n);
      reg_write(CONTROL, 32'h01);
      host.write_word(IRQ_ENABLE, pattern);
      reg_read(IRQ_ENABLE, value);
      check(value == pattern, $sformatf("IRQ_ENABLE %h after a write behind the core reset, wrote %h", value, pattern));
      reg_read(STATUS, value);
      check(value[4] == 1'b0, "sticky error set by a write behind the core reset");
    end
    reg_write(IRQ_ENABLE, 32'h0);

    // Then normal traffic, the link taking up the last core epoch
    for (int c = 0; c < 4; c++) link_resync[c] = 1'b1;
    host.random_start = 1'b1;
    start_up_carriers(1'b0);
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // Marker error burst: a lost clock cycle, isolated marker errors and data errors
  task automatic test_marker_burst();
    logic [31:0] value;
    realtime     lost;
    default_carriers();
    start_up(1'b0);
    wait_link_real(200);
    source_command(2, COMMAND_MARKERS, 3);
    source_command(1, COMMAND_DATA, 5);
    allow_loss[0] = 1'b1;
    source_command(0, COMMAND_LOSE_CYCLE, 0);
    lost = command_time[0];
    note("carrier 0 loses one clock cycle, carrier 2 sends three bad markers, carrier 1 five bad data words");
    wait ($realtime >= lost);
    wait_us(1.0);
    wait_return(0, lost, "the lost cycle");
    allow_loss[0] = 1'b0;
    reg_read(carrier_register(2, MARKER_ERRORS), value);
    check(value == 32'd3, $sformatf("carrier 2 MARKER_ERROR_COUNT %0d, 3 sent", value));
    reg_read(carrier_register(0, MARKER_ERRORS), value);
    check(value > 0, "carrier 0 MARKER_ERROR_COUNT zero after the lost cycle");
    note($sformatf("carrier 0 MARKER_ERROR_COUNT %0d after the lost cycle", value));
    run_and_finish(4'b0001, 4'b0000);
  endtask

  // Wait for the capture read window to fill
  task automatic wait_window();
    logic [31:0] value;
    realtime     started_at;
    started_at = $realtime;
    do begin
      wait_us(2.0);
      reg_read(CAPTURE_STATUS, value);
    end while (!value[3] && !value[6] && $realtime - started_at < 400000.0);
    note($sformatf("capture window %s after %0.1f us, CAPTURE_STATUS %h", string'(value[3] ? "ready" : "not ready"),
                   ($realtime - started_at) / 1000.0, value));
    check(value[3] && !value[6], $sformatf("capture window not ready, CAPTURE_STATUS %h", value));
  endtask

  // HyperRAM capture of a short stream and its read-out
  task automatic test_capture();
    logic [31:0] value;
    logic [31:0] length;
    logic [7:0]  status;
    int          start;
    bit          found;
    default_carriers();
    start_up(1'b0);

    // Wait for the HyperRAM power-up time after reset
    while ($realtime < 160000.0) wait_us(5.0);
    record_carrier = 1;
    reg_write(CAPTURE_CTRL, 32'h11);
    wait_us(10.0);
    reg_write(CAPTURE_CTRL, 32'h12);
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(CAPTURE_STATUS, value);
      if (value[1]) break;
      wait_us(2.0);
    end
    record_carrier = -1;
    check(value[1] == 1'b1 && value[0] == 1'b0, $sformatf("CAPTURE_STATUS %h after the stop", value));
    reg_read(CAPTURE_LENGTH, length);
    note($sformatf("captured %0d symbols of carrier 1, %0d tapped meanwhile", length, recorded.size()));
    check(length >= 600 && length <= recorded.size(), $sformatf("CAPTURE_LENGTH %0d", length));

    // Read the first 128 symbols and find them in the tap stream
    reg_write(CAPTURE_READ_BASE, 32'd0);
    wait_window();
    host.read_words(CAPTURE_WINDOW, 64);
    if (!host.last_status[0]) fail_check($sformatf("capture window read status %h", host.last_status));
    found = 1'b0;
    for (start = 0; start + 128 <= recorded.size() && start < 64; start++) begin
      found = 1'b1;
      for (int n = 0; n < 64; n++)
        if (host.read_buffer[n] != {recorded[start + 2 * n + 1], recorded[start + 2 * n]}) begin
          found = 1'b0;
          break;
        end
      if (found) break;
    end
    check(found, "captured symbols are not the carrier's pacer entries in order");
    if (found) note($sformatf("capture starts at the tap entry %0d after the arm", start));

    // Read the last 64 symbols
    if (found && length >= 64) begin
      reg_write(CAPTURE_READ_BASE, length - 64);
      wait_window();
      host.read_words(CAPTURE_WINDOW, 32);
      check(host.last_status[0], "capture window not ready");
      for (int n = 0; n < 32; n++)
        check(host.read_buffer[n] == {recorded[start + length - 64 + 2 * n + 1], recorded[start + length - 64 + 2 * n]},
              $sformatf("capture word %0d of the last 64 symbols", n));
    end
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // A netlist run has only the tests above, because the tests of these files
  // read nets inside the design that synthesis does not keep
`ifndef DEMOD_NETLIST
  `include "reset_tests.svh"
  `include "long_tests.svh"
  `include "limit_tests.svh"
  `include "meeting_tests.svh"
  `include "coverage_tests.svh"
  `include "noisy_tests.svh"
  `include "detector_tests.svh"
  `include "window_tests.svh"
  `include "level_tests.svh"
  `include "level_top_tests.svh"
`endif

  // Select the test. Each test has its own process, so the simulator
  // compiles every test as a separate function.
  localparam int TESTS = 41;
  localparam string TEST_NAMES [TESTS] = '{"basic", "slip", "slip_overlap", "reset_rx", "reset_core", "reset_tx",
                                           "reset_hram", "dropout_short", "dropout_long", "deskew", "ppm200",
                                           "core_reset_access", "marker_burst", "capture",
                                           "reset_hram_capture", "qspi_abort", "long_link", "long_capture",
                                           "index_wrap", "llr_scale_change",
                                           "reset_together", "lane_cfg_stepping", "lane_apply_down",
                                           "bit_slip_apply", "core_reset_capture", "dropout_acquire",
                                           "capture_read_error", "noisy_slips", "noisy_natural_slip",
                                           "offset_slips", "undeclared_stall", "fade_return", "blind_zone",
                                           "core_window", "level_step_ramp", "level_start", "level_deep_start",
                                           "level_fade", "level_host", "snapshot_boundary", "clipped_input"};

  initial begin
    bit known;
    #1;
    note($sformatf("test %s, %s image, seed %0d", test_name, QAM16 ? "16QAM" : "QPSK", seed));
    llr_scale_value = dm_operating_point_llr_scale(QAM, operating_point);
    known = 1'b0;
    foreach (TEST_NAMES[n]) if (TEST_NAMES[n] == test_name) known = 1'b1;
    if (!known) begin
      fail_check($sformatf("unknown test %s", test_name));
      finish_test();
    end
  end

  initial begin #2; if (test_name == "basic") test_basic(); end
  initial begin #2; if (test_name == "slip") test_slip(); end
  initial begin #2; if (test_name == "slip_overlap") test_slip_overlap(); end
  initial begin #2; if (test_name == "reset_rx") test_reset_rx(); end
  initial begin #2; if (test_name == "reset_core") test_reset_core(); end
  initial begin #2; if (test_name == "reset_tx") test_reset_tx(); end
  initial begin #2; if (test_name == "reset_hram") test_reset_hram(); end
  initial begin #2; if (test_name == "dropout_short") test_dropout_short(); end
  initial begin #2; if (test_name == "dropout_long") test_dropout_long(); end
  initial begin #2; if (test_name == "deskew") test_deskew(); end
  initial begin #2; if (test_name == "ppm200") test_ppm200(); end
  initial begin #2; if (test_name == "core_reset_access") test_core_reset_access(); end
  initial begin #2; if (test_name == "marker_burst") test_marker_burst(); end
  initial begin #2; if (test_name == "capture") test_capture(); end
`ifndef DEMOD_NETLIST
  initial begin #2; if (test_name == "reset_hram_capture") test_reset_hram_capture(); end
  initial begin #2; if (test_name == "qspi_abort") test_qspi_abort(); end
  initial begin #2; if (test_name == "long_link") test_long_link(); end
  initial begin #2; if (test_name == "long_capture") test_long_capture(); end
  initial begin #2; if (test_name == "index_wrap") test_index_wrap(); end
  initial begin #2; if (test_name == "llr_scale_change") test_llr_scale_change(); end
  initial begin #2; if (test_name == "reset_together") test_reset_together(); end
  initial begin #2; if (test_name == "lane_cfg_stepping") test_lane_cfg_stepping(); end
  initial begin #2; if (test_name == "lane_apply_down") test_lane_apply_down(); end
  initial begin #2; if (test_name == "bit_slip_apply") test_bit_slip_apply(); end
  initial begin #2; if (test_name == "core_reset_capture") test_core_reset_capture(); end
  initial begin #2; if (test_name == "dropout_acquire") test_dropout_acquire(); end
  initial begin #2; if (test_name == "capture_read_error") test_capture_read_error(); end
  initial begin #2; if (test_name == "noisy_slips") test_noisy_slips(); end
  initial begin #2; if (test_name == "noisy_natural_slip") test_noisy_natural_slip(); end
  initial begin #2; if (test_name == "offset_slips") test_offset_slips(); end
  initial begin #2; if (test_name == "undeclared_stall") test_undeclared_stall(); end
  initial begin #2; if (test_name == "fade_return") test_fade_return(); end
  initial begin #2; if (test_name == "blind_zone") test_blind_zone(); end
  initial begin #2; if (test_name == "core_window") test_core_window(); end
  initial begin #2; if (test_name == "level_step_ramp") test_level_step_ramp(); end
  initial begin #2; if (test_name == "level_start") test_level_start(); end
  initial begin #2; if (test_name == "level_deep_start") test_level_deep_start(); end
  initial begin #2; if (test_name == "level_fade") test_level_fade(); end
  initial begin #2; if (test_name == "level_host") test_level_host(); end
  initial begin #2; if (test_name == "snapshot_boundary") test_snapshot_boundary(); end
  initial begin #2; if (test_name == "clipped_input") test_clipped_input(); end
`endif
