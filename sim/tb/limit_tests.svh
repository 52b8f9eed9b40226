// Index wrap and LLR_SCALE tests

  import "DPI-C" function void dm_set_index_start(input chandle h, input int unsigned start);
  import "DPI-C" function int dm_set_llr_scale_from(input chandle h, input int unsigned index, input int llr_scale);

  // Index of the first entry after the core reset, per carrier
  logic [31:0] index_start [4] = '{default: 32'd0};

`ifndef DEMOD_NETLIST
  for (genvar c = 0; c < 4; c++) begin : index_preload
    always @(index_start[c]) begin
      dut.core.carriers[c].index_start = index_start[c];
      dut.core.carriers[c].pipeline.detector.index_start = index_start[c];
      dut.core.carriers[c].pipeline.buffer.index_start = index_start[c];
    end
  end
`endif

  // Position since the core reset of a 32-bit index of carrier c
  function automatic longint position_of(int c, longint index);
    logic [31:0] difference;
    difference = 32'(index) - index_start[c];
    return longint'({32'd0, difference});
  endfunction

  // Arm a slip injection at a 32-bit index, in the design and the model
  task automatic inject_index(int c, logic [31:0] index, int sign, int log2_ramp);
    check(position_of(c, index) > entries_tapped[c] + 100,
          $sformatf("carrier %0d: injection at index %0d armed too late, %0d entries tapped", c, index,
                    entries_tapped[c]));
    reg_write(carrier_register(c, SLIP_INJECT_INDEX), index);
    reg_write(carrier_register(c, SLIP_INJECT_CTRL), 32'(1 | ((sign < 0) << 1) | (log2_ramp << 8)));
    dm_set_inject(model[c], index, sign, log2_ramp);
    note($sformatf("carrier %0d: slip %0d injected at index %0d (entry %0d after the reset), ramp %0d", c, sign,
                   index, position_of(c, index), 1 << log2_ramp));
  endtask

  // Read ENTRY_INDEX and check it against the start and the tapped count
  task automatic check_entry_index(int c);
    logic [31:0] value;
    longint      count_before;
    count_before = entries_tapped[c];
    reg_read(carrier_register(c, ENTRY_INDEX), value);
    check(position_of(c, value) >= count_before && position_of(c, value) <= entries_tapped[c],
          $sformatf("carrier %0d ENTRY_INDEX %0d, start %0d plus %0d to %0d entries", c, value, index_start[c],
                    count_before, entries_tapped[c]));
    note($sformatf("carrier %0d ENTRY_INDEX %0d (0x%08h), %0d entries after the reset", c, value, value,
                   position_of(c, value)));
  endtask

  // Wait until carrier c's link has sent the entry at a position
  task automatic wait_link_position(int c, longint position, real limit_us);
    realtime started_at;
    started_at = $realtime;
    while (link_entries[c] <= position + D && $realtime - started_at < limit_us * 1000.0) wait_us(5.0);
    check(link_entries[c] > position + D,
          $sformatf("carrier %0d: link did not reach the entry %0d after the reset", c, position));
  endtask

  // Check one model decision against an injected slip, in 32-bit index terms
  function automatic void check_localized(int c, int n, logic [31:0] ks, int log2_ramp);
    logic [31:0] k0_true;
    int          error;
    if (decision_k0[c].size() <= n) return;
    k0_true = ks + 32'((1 << log2_ramp) / 2 - 1);
    error = int'(32'(decision_k0[c][n]) - k0_true);
    check(error >= -32 && error <= 32,
          $sformatf("carrier %0d decision %0d: k0 %0d is %0d from %0d", c, n, decision_k0[c][n], error, k0_true));
    note($sformatf("carrier %0d decision %0d: k0 %0d (entry %0d), kd %0d (entry %0d), %0d from the injected slip", c,
                   n, decision_k0[c][n], position_of(c, decision_k0[c][n]), decision_kd[c][n],
                   position_of(c, decision_kd[c][n]), error));
  endfunction

  // Counters of the index wrap test, with ENTRY_INDEX taken from the start
  task automatic check_wrap_counters(logic [3:0] input_errors_allowed);
    logic [31:0] value;
    for (int c = 0; c < 4; c++) begin
      check_counter(c, SYMBOL_COUNT, "SYMBOL_COUNT", 0);
      check_counter(c, ERASURE_COUNT, "ERASURE_COUNT", 1);
      check_entry_index(c);
      reg_read(carrier_register(c, SLIP_COUNT), value);
      check(value == 32'(decision_k0[c].size()),
            $sformatf("carrier %0d SLIP_COUNT %0d, model decisions %0d", c, value, decision_k0[c].size()));
      reg_read(carrier_register(c, SLIP_OVERFLOW), value);
      check(value == 32'(model_overflows[c]),
            $sformatf("carrier %0d SLIP_OVERFLOW_COUNT %0d, model %0d", c, value, model_overflows[c]));
      reg_read(carrier_register(c, INPUT_FIFO_ERRORS), value);
      if (input_errors_allowed[c]) note($sformatf("carrier %0d INPUT_FIFO_ERROR_COUNT %0d", c, value));
      else check(value == 0, $sformatf("carrier %0d INPUT_FIFO_ERROR_COUNT %0d", c, value));
      reg_read(carrier_register(c, OUTPUT_FIFO_ERRORS), value);
      check(value == 0, $sformatf("carrier %0d OUTPUT_FIFO_ERROR_COUNT %0d", c, value));
      check_last_slip(c);
    end
  endtask

  // The 32-bit entry index wraps on every carrier, at a different point of
  // its traffic: in the span buffer fill while the drift history forms (0),
  // in an injection ramp (1), in a clock dropout before a slip (2) and where
  // two spans overlap (3). The wraps of carriers 1 to 3 come after the blind
  // zone that follows the reset, so their drift history holds the wrap.
  // Carrier 2 drops at least N entries after its drift term is valid, so the
  // term is held over the dropout. The second slip of carrier 3 starts
  // 1.5N - 400 entries after the first, so its k0 falls a little before the
  // first decision's kd, and it is armed after carrier 2 has returned.
  task automatic test_index_wrap();
    longint      wrap [4];
    logic [31:0] ks [4];
    logic [31:0] second_ks;
    int          log2_ramp [4] = '{3, 5, 2, 4};
    longint      earliest;
    longint      last_kd [4];
    int          model_offset;
    int          dropout_decisions;

`ifdef DEMOD_NETLIST
    fail_check("index_wrap needs the RTL, whose index it preloads");
    finish_test();
`endif
    if (QAM16) wrap = '{3900, 16000, 17000, 19000};
    else wrap = '{7000, 30000, 30500, 33000};
    if (!$test$plusargs("timeout_us=")) timeout_us = QAM16 ? 1200.0 : 1600.0;

    // A model started one entry off is a deliberately bad reference
    model_offset = 0;
    if ($test$plusargs("index_fault=model")) model_offset = 1;

    default_carriers();
    for (int c = 0; c < 4; c++) index_start[c] = 32'(-wrap[c]);
    fork
      reset_and_configure();
      begin
        wait (model[0] != null && model[1] != null && model[2] != null && model[3] != null);
        for (int c = 0; c < 4; c++) dm_set_index_start(model[c], index_start[c] + 32'(model_offset));
      end
    join
    note($sformatf("index starts %08h %08h %08h %08h, wraps %0d, %0d, %0d and %0d entries after the reset",
                   index_start[0], index_start[1], index_start[2], index_start[3], wrap[0], wrap[1], wrap[2],
                   wrap[3]));
    start_up_carriers(1'b0);
    for (int c = 0; c < 4; c++) check_entry_index(c);

    // A slip after the blind zone, a slip span over the wrap, and a ramp
    // from 8 entries before it
    ks[0] = index_start[0] + 32'(first_localized(0, index_start[0] % HALF_WINDOW) + 600);
    ks[1] = 32'(-8);
    ks[3] = index_start[3] + 32'(wrap[3] - 3 * HALF_WINDOW / 2 + 300);
    foreach (ks[c]) begin
      if (c == 2) continue;
      earliest = first_localized(c, index_start[c] % HALF_WINDOW) + 100;
      check(position_of(c, ks[c]) >= earliest,
            $sformatf("carrier %0d: slip at entry %0d comes before the detector window is full (%0d)", c,
                      position_of(c, ks[c]), earliest));
      inject_index(c, ks[c], c % 2 == 0 ? 1 : -1, log2_ramp[c]);
    end

    // Drop carrier 2 across its wrap
    while (entries_tapped[2] < wrap[2] - 150) wait_us(0.5);
    dropout(2, 3000.0);
    note($sformatf("carrier 2 restarted its detector at entry %0d, the wrap was at %0d", restart_k[2], wrap[2]));
    check(restart_k[2] > wrap[2], "carrier 2 detector restart not after the wrap");

    // The dropout is declared, which restarts the detector, so no decision
    // may fall inside it
    dropout_decisions = decision_k0[2].size();
    for (int n = 0; n < dropout_decisions; n++)
      fail_check($sformatf("carrier 2: decision %0d inside the dropout, k0 entry %0d, kd entry %0d", n,
                           position_of(2, decision_k0[2][n]), position_of(2, decision_kd[2][n])));

    // Arm the second overlapping slip once the first has started
    while (inject_started_k[3].size() == 0) wait_us(1.0);
    second_ks = ks[3] + 32'(3 * HALF_WINDOW / 2 - 400);
    inject_index(3, second_ks, 1, 2);

    // A slip on carrier 2 once its restarted window is full
    ks[2] = index_start[2] + 32'(restart_k[2] + 3 * HALF_WINDOW / 2 + 400);
    inject_index(2, ks[2], 1, log2_ramp[2]);

    // Wait for every decision and for its span to leave the link
    for (int c = 0; c < 4; c++) begin
      int expected;
      expected = c == 3 ? 2 : (c == 2 ? dropout_decisions + 1 : 1);
      while (decision_k0[c].size() < expected && entries_tapped[c] < position_of(c, ks[c]) + 4 * DETECT_WINDOW)
        wait_us(5.0);
      check(decision_k0[c].size() == expected,
            $sformatf("carrier %0d: %0d model decisions, %0d expected", c, decision_k0[c].size(), expected));
    end
    for (int c = 0; c < 4; c++) begin
      last_kd[c] = decision_kd[c].size() > 0 ? position_of(c, decision_kd[c][$]) : position_of(c, ks[c]);
      wait_link_position(c, last_kd[c] + 300, 400.0);
    end

    // Where the wrap fell
    check_localized(0, 0, ks[0], log2_ramp[0]);
    check_localized(1, 0, ks[1], log2_ramp[1]);
    check_localized(2, dropout_decisions, ks[2], log2_ramp[2]);
    check_localized(3, 0, ks[3], log2_ramp[3]);
    check_localized(3, 1, second_ks, 2);
    check(wrap[0] < D && decision_k0[0].size() > 0 && position_of(0, decision_k0[0][0]) > wrap[0],
          "carrier 0: the wrap is not inside the span buffer fill, before the slip");
    if (inject_started_k[1].size() > 0)
      check(32'(inject_started_k[1][0]) == ks[1], $sformatf("carrier 1: ramp started at %0d", inject_started_k[1][0]));
    if (decision_k0[3].size() == 2) begin
      check(position_of(3, decision_k0[3][0]) < wrap[3] && position_of(3, decision_kd[3][0]) > wrap[3]
            && position_of(3, decision_k0[3][1]) < position_of(3, decision_kd[3][0]),
            "carrier 3: the spans do not overlap, or the first does not hold the wrap");
      note($sformatf("carrier 3: the spans overlap in entries %0d to %0d, the wrap is at %0d",
                     position_of(3, decision_k0[3][1]), position_of(3, decision_kd[3][0]) - 1, wrap[3]));
    end
    for (int c = 0; c < 4; c++)
      note($sformatf("carrier %0d: %0d link entries compared, the wrap left the link %0d entries ago", c,
                     link_entries[c], link_entries[c] - D - wrap[c]));

    check_wrap_counters(4'b0000);
    finish_test();
  endtask

  // LLR_SCALE written in mid-traffic. The entry leaving the demapper in core
  // cycle t was scaled by the register's value of cycle t - SCALE_LATENCY,
  // and the model is told each entry where that value changes. A model told
  // one entry late (+scale_fault=late) is a deliberately bad reference.
  localparam int SCALE_LATENCY = 3;

  bit          scale_follow = 1'b0;
  int          scale_fault = 0;
  longint      scale_change_index [4][$];
  longint      scale_change_position [4][$];

  initial if ($test$plusargs("scale_fault=late")) scale_fault = 1;

`ifndef DEMOD_NETLIST
  for (genvar c = 0; c < 4; c++) begin : scale_follower
    logic [7:0] history [SCALE_LATENCY];
    int         current = -1;

    always @(posedge dut.core_clk) begin
      logic [31:0] index;
      int          used;
      used = int'(history[SCALE_LATENCY-1]);
      if (!scale_follow) begin
        current = -1;
      end else if (dut.core.carriers[c].pipeline.abs_valid) begin
        if (current >= 0 && used != current) begin
          index = dut.core.carriers[c].pipeline.abs_index;
          check(dm_set_llr_scale_from(model[c], index + 32'(scale_fault), used) != 0,
                $sformatf("carrier %0d: model refused the scale change at %0d", c, index));
          scale_change_index[c].push_back(longint'(index));
          scale_change_position[c].push_back(entries_tapped[c]);
          note($sformatf("carrier %0d: LLR_SCALE %0d from entry %0d, %0d entries tapped", c, used, index,
                         entries_tapped[c]));
        end
        current = used;
      end
      for (int s = SCALE_LATENCY - 1; s > 0; s--) history[s] = history[s-1];
      history[0] = dut.llr_scale;
    end
  end
`endif

  task automatic test_llr_scale_change();
    int          values [4];
    logic [31:0] index_before;
    logic [31:0] index_after;
    logic [31:0] value;
    int          c;
    int          changes;

`ifdef DEMOD_NETLIST
    fail_check("llr_scale_change needs the RTL's demapper signals");
    finish_test();
`endif
    default_carriers();
    start_up(1'b0);
    scale_follow = 1'b1;
    wait_link_real(200);

    // Raise, lower, write the same value again, and raise
    values = '{(2 * llr_scale_value + 16 > 255) ? 255 : 2 * llr_scale_value + 16, llr_scale_value / 2 + 3,
               llr_scale_value / 2 + 3, llr_scale_value + 17};
    foreach (values[w]) begin
      c = w;
      changes = scale_change_index[c].size();
      reg_read(carrier_register(c, ENTRY_INDEX), index_before);
      reg_write(LLR_SCALE, 32'(values[w]));
      reg_read(carrier_register(c, ENTRY_INDEX), index_after);
      reg_read(LLR_SCALE, value);
      check(value == 32'(values[w]), $sformatf("LLR_SCALE reads %0d after a write of %0d", value, values[w]));
      core_cycles(SCALE_LATENCY + 40);

      // The change entry, against ENTRY_INDEX around the write
      if (w == 2) begin
        check(scale_change_index[c].size() == changes, "a write of the same LLR_SCALE changed the scale");
      end else if (scale_change_index[c].size() != changes + 1) begin
        fail_check($sformatf("carrier %0d: %0d scale changes after a write", c, scale_change_index[c].size() - changes));
      end else begin
        note($sformatf("carrier %0d: LLR_SCALE %0d from entry %0d, ENTRY_INDEX %0d before the write and %0d after",
                       c, values[w], scale_change_index[c][$], index_before, index_after));
        check(scale_change_index[c][$] >= longint'(index_before) - EST_WINDOW / 2 - 64
              && scale_change_index[c][$] < longint'(index_after) - EST_WINDOW / 2,
              $sformatf("carrier %0d: change entry %0d outside ENTRY_INDEX %0d - %0d to %0d - %0d", c,
                        scale_change_index[c][$], index_before, EST_WINDOW / 2 + 64, index_after, EST_WINDOW / 2));
      end
      wait_us(15.0);
    end
    for (int n = 0; n < 4; n++)
      check(scale_change_index[n].size() == 3,
            $sformatf("carrier %0d: %0d scale changes for three new values", n, scale_change_index[n].size()));

    // Let the last change leave the link, then the usual run
    for (int n = 0; n < 4; n++)
      if (scale_change_index[n].size() > 0) wait_link_position(n, scale_change_index[n][$] + 200, 400.0);
    run_and_finish(4'b0000, 4'b0000);
  endtask
