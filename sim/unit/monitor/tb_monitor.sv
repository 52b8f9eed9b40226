// Undeclared erasure run testbench

`timescale 1ps / 1fs

module tb_monitor import demod_pkg::*;;

  localparam real CORE_HALF = 5555.556;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam real RX_QUARTER = 1562.5;
  localparam real RX_PERIOD = 4.0 * RX_QUARTER;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic global_reset = 1'b1;

  always #(CORE_HALF) core_clk = !core_clk;

  // Carrier 0 is driven edge by edge, the others have no clock
  logic [NUM_CARRIERS-1:0]      rx_clk = '0;
  logic [NUM_CARRIERS-1:0]      rx_marker = '0;
  logic [NUM_CARRIERS-1:0][3:0] rx_data = '0;

  carrier_cfg_t [NUM_CARRIERS-1:0]              carrier_cfg = '0;
  carrier_status_t [NUM_CARRIERS-1:0]           carrier_status;
  logic [NUM_CARRIERS-1:0]                      out_valid, out_up, out_slip, out_gap;
  logic [NUM_CARRIERS-1:0][SYMBOL_LLR_BITS-1:0] out_llr;
  logic [NUM_CARRIERS-1:0]                      tap_valid, tap_erased;
  logic [NUM_CARRIERS-1:0][15:0]                tap_symbol;

  demod_core dut (
    .core_clk, .core_rst, .global_reset,
    .rx_clk, .rx_marker, .rx_data,
    .rx_soft_reset('0), .carrier_cfg, .llr_scale(8'd16),
    .carrier_status, .out_valid, .out_llr, .out_up, .out_slip, .out_gap,
    .tap_valid, .tap_erased, .tap_symbol,
    .reg_rst(core_rst), .core_register_address('0), .core_register_write_data('0),
    .core_register_read('0), .core_register_write('0), .core_register_read_data()
  );

  // Link source
  // Symbol j takes bit slots 4j to 4j+3. I = j[7:0], Q = j[15:8] ^ 0xA5, and
  // the marker lane carries 1000, or 0100 for a symbol in the bad range.
  longint slot_count = 0;
  longint edge_count = 0;
  longint bad_first = -1;
  longint bad_last = -2;
  realtime last_edge_time = 0;
  realtime last_toggle_time = 0;

  function automatic bit lane_bit(int lane, longint slot);
    longint symbol;
    int     t;
    logic [7:0] i, q;
    symbol = slot / 4;
    t = int'(slot % 4);
    i = symbol[7:0];
    q = symbol[15:8] ^ 8'hA5;
    case (lane)
      0: return i[7 - t];
      1: return i[3 - t];
      2: return q[7 - t];
      3: return q[3 - t];
      default:
        if (symbol >= bad_first && symbol <= bad_last)
          return (t == 1);
        else
          return (t == 0);
    endcase
  endfunction

  task automatic set_lanes(longint slot);
    for (int lane = 0; lane < 4; lane++)
      rx_data[0][lane] = lane_bit(lane, slot);
    rx_marker[0] = lane_bit(4, slot);
  endtask

  // Give one receive clock cycle, rising edge a quarter period in
  task automatic rx_cycle();
    #(RX_QUARTER);
    if (dut.carriers[0].receive.activity_divider[2:0] == 3'd7) last_toggle_time = $realtime;
    rx_clk[0] = 1'b1;
    edge_count++;
    last_edge_time = $realtime;
    #(RX_QUARTER);
    slot_count++;
    set_lanes(slot_count);
    #(RX_QUARTER);
    rx_clk[0] = 1'b0;
    #(RX_QUARTER);
    slot_count++;
    set_lanes(slot_count);
  endtask

  task automatic rx_cycles(longint count);
    for (longint n = 0; n < count; n++)
      rx_cycle();
  endtask

  // Receive side seen from the testbench
  wire [3:0] divider = dut.carriers[0].receive.activity_divider;
  wire       symbol_valid = dut.carriers[0].receive.symbol_valid;
  wire [7:0] symbol_i = dut.carriers[0].receive.symbol_i;
  wire [7:0] symbol_q = dut.carriers[0].receive.symbol_q;
  wire [6:0] monitor_idle = 7'(dut.carriers[0].monitor.idle);

  // Time of the last core edge at which the monitor saw a toggle
  realtime toggle_seen_time = 0;

  always @(posedge core_clk) begin
    #1;
    if (monitor_idle == 7'd0) toggle_seen_time = $realtime - 1;
  end

  // Erasure runs at the pacer output and at the slip detector
  // A run counts the erased entries since the last real symbol. up_run stops
  // at the first entry with up = 0, and declared_at is that entry's place.
  typedef struct {
    int  run;
    int  up_run;
    bit  declared;
    int  declared_at;
    int  longest_ended;
  } run_t;

  run_t at_pacer;
  run_t at_detector;
  bit   tracking = 1'b0;

  function automatic void run_clear(ref run_t r);
    r.run = 0;
    r.up_run = 0;
    r.declared = 1'b0;
    r.declared_at = 0;
    r.longest_ended = 0;
  endfunction

  function automatic void run_step(ref run_t r, input bit valid, input bit erased, input bit up);
    if (!valid) return;
    if (!erased) begin
      if (!r.declared && r.run > r.longest_ended) r.longest_ended = r.run;
      r.run = 0;
      r.up_run = 0;
      return;
    end
    r.run++;
    if (r.declared) return;
    if (up) begin
      r.up_run = r.run;
    end else begin
      r.declared = 1'b1;
      r.declared_at = r.run;
    end
  endfunction

  wire pacer_up = dut.carriers[0].entry_up;
  wire detector_valid = dut.carriers[0].pipeline.detector.c1_valid;
  wire detector_erased = dut.carriers[0].pipeline.detector.c1_erased;
  wire detector_up = dut.carriers[0].pipeline.detector.c1_up;

  always @(posedge core_clk)
    if (tracking) begin
      run_step(at_pacer, tap_valid[0], tap_erased[0], pacer_up);
      run_step(at_detector, detector_valid, detector_erased, detector_up);
    end

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Reset the core with the link running and wait until the carrier is up
  // A pause of shift_edges cycles before the receive reset ends moves the
  // symbol phase against the clock activity divider.
  task automatic bring_up(input int shift_edges, input real phase_ps, output bit ok);
    realtime start;
    ok = 1'b0;
    tracking = 1'b0;
    bad_first = -1;
    bad_last = -2;
    @(posedge core_clk) core_rst <= 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst <= 1'b0;
    rx_cycles(800);
    #(RX_PERIOD * shift_edges);
    start = $realtime;
    while (!carrier_status[0].up && $realtime - start < 60.0e6)
      rx_cycles(16);
    if (!carrier_status[0].up) return;

    // Settle, then shift the receive edges against the core clock
    rx_cycles(400);
    #(phase_ps);
    rx_cycles(400);
    ok = 1'b1;
  endtask

  // Find, from the next written symbol, the write edge and symbol number of a
  // later symbol whose next divider toggle is gap edges after its write
  // Returns 0 when no symbol has that gap in this phase.
  task automatic plan_last_good(input int gap, input int margin, output longint write_edge,
                                output longint symbol, output bit ok);
    longint edge_seen;
    longint symbol_seen;
    int     divider_seen;
    ok = 1'b0;
    while (!symbol_valid) rx_cycle();
    edge_seen = edge_count + 1;
    divider_seen = int'(divider);
    symbol_seen = longint'({symbol_q ^ 8'hA5, symbol_i});
    symbol_seen += (slot_count / 4) & ~longint'(16'hFFFF);
    if (symbol_seen > slot_count / 4) symbol_seen -= 65536;

    // The edge e moves the divider from (divider_seen + e - edge_seen) and
    // toggles its top bit when that value is 7 modulo 8
    for (int k = margin; k < margin + 8; k++) begin
      longint e;
      int     next_toggle;
      e = edge_seen + 2 * k;
      next_toggle = 0;
      for (int step = 1; step <= 8; step++)
        if (next_toggle == 0 && ((divider_seen + (e + step) - edge_seen) % 8) == 7)
          next_toggle = step;
      if (next_toggle == gap) begin
        write_edge = e;
        symbol = symbol_seen + k;
        ok = 1'b1;
        return;
      end
    end
  endtask

  // Give edges up to and including edge number target
  task automatic edges_to(longint target);
    while (edge_count < target) rx_cycle();
  endtask

  // Wait for the monitor to see the toggle of the last edge given
  task automatic wait_toggle_seen();
    while (toggle_seen_time <= last_toggle_time) @(posedge core_clk);
  endtask

  // Give the edges up to target, the last being a toggle, so that the monitor
  // sees the toggle late_cycles core cycles after its previous one
  // With late_cycles = 90 the idle count reaches 89 and no more.
  // The edges before the toggle can lead it by lead cycles.
  task automatic toggle_at(longint target, int late_cycles, real margin_ps, int lead);
    realtime toggle_time;
    realtime start;
    longint  count;
    count = target - edge_count;
    toggle_time = toggle_seen_time + (late_cycles - 2) * CORE_PERIOD - margin_ps;
    start = toggle_time - (count - 1) * RX_PERIOD - RX_QUARTER - lead * CORE_PERIOD;
    if (start > $realtime) #(start - $realtime);
    edges_to(target - 1);
    start = toggle_time - RX_QUARTER;
    if (start > $realtime) #(start - $realtime);
    edges_to(target);
  endtask

  // Worst-case pattern
  // The last real symbol is written gap edges before a divider toggle. Every
  // later toggle comes 8 edges on, each seen as late as the clock rule
  // allows, and the four symbols written with it have bad markers and reach
  // the pacer when the FIFO has refilled. early[k] of the seven edges before
  // toggle k are given at once after toggle k - 1, the rest just before
  // toggle k. The symbol after the bad ones is good and stays in the FIFO.
  typedef struct {
    int  gap;
    int  toggles;
    int  bad;
    int  early [6];
    int  lead [6];
    int  last_late;
    real margin_ps;
  } pattern_t;

  task automatic run_pattern(input pattern_t p, input int shift_edges, input real phase_ps,
                             output int up_run, output int detector_run, output bit declared);
    bit     ok;
    longint write_edge;
    longint symbol;
    longint toggle_edge;
    up_run = -1;
    detector_run = -1;
    declared = 1'b0;
    // Bring the carrier up until the symbol phase offers the gap
    ok = 1'b0;
    for (int attempt = 0; attempt < 6 && !ok; attempt++) begin
      bring_up(shift_edges + attempt, phase_ps, ok);
      if (!ok) begin
        $display("  carrier did not come up");
        return;
      end
      plan_last_good(p.gap, 40, write_edge, symbol, ok);
    end
    if (!ok) return;
    bad_first = symbol + 1;
    bad_last = symbol + p.bad;

    run_clear(at_pacer);
    run_clear(at_detector);
    tracking = 1'b1;
    edges_to(write_edge + p.early[0]);
    toggle_edge = write_edge + p.gap;
    for (int k = 1; k <= p.toggles; k++) begin
      if (k > 1) toggle_edge += 8;
      wait_toggle_seen();
      toggle_at(toggle_edge, (k == p.toggles) ? p.last_late : 90, p.margin_ps, p.lead[k]);
      if (k < p.toggles) edges_to(toggle_edge + p.early[k]);
    end

    // Clock stopped for good
    repeat (400) @(posedge core_clk);
    tracking = 1'b0;
    up_run = at_pacer.declared ? at_pacer.up_run : -1;
    if (at_pacer.longest_ended > up_run) up_run = at_pacer.longest_ended;
    detector_run = at_detector.declared ? at_detector.up_run : -1;
    if (at_detector.longest_ended > detector_run) detector_run = at_detector.longest_ended;
    declared = at_pacer.declared && at_detector.declared;
  endtask

  // Bad markers with the clock running
  task automatic run_markers(input int count, input real phase_ps, output int up_run,
                             output int detector_run, output bit declared);
    bit     ok;
    longint write_edge;
    longint symbol;
    up_run = -1;
    detector_run = -1;
    declared = 1'b0;
    bring_up(0, phase_ps, ok);
    if (!ok) return;
    plan_last_good(1, 40, write_edge, symbol, ok);
    if (!ok) plan_last_good(2, 40, write_edge, symbol, ok);
    if (!ok) return;
    bad_first = symbol + 1;
    bad_last = symbol + count;
    run_clear(at_pacer);
    run_clear(at_detector);
    tracking = 1'b1;
    edges_to(write_edge + 2 * count + 200);
    tracking = 1'b0;
    up_run = at_pacer.declared ? at_pacer.up_run : at_pacer.longest_ended;
    detector_run = at_detector.declared ? at_detector.up_run : at_detector.longest_ended;
    declared = at_pacer.declared && at_detector.declared;
  endtask

  // Pure clock stop
  // The clock stops for good after the edge that lies stop edges after a
  // divider toggle.
  task automatic run_stop(input int stop, input int shift_edges, input real phase_ps,
                          output int up_run, output int declared_at, output int detector_at);
    bit ok;
    up_run = -1;
    declared_at = -1;
    detector_at = -1;
    bring_up(shift_edges, phase_ps, ok);
    if (!ok) return;
    run_clear(at_pacer);
    run_clear(at_detector);
    tracking = 1'b1;

    // Run to the toggle, then stop edges later
    while (divider[2:0] != 3'd7) rx_cycle();
    rx_cycles(stop + 1);

    repeat (400) @(posedge core_clk);
    tracking = 1'b0;
    if (at_pacer.declared) begin
      up_run = at_pacer.up_run;
      declared_at = at_pacer.declared_at;
    end
    if (at_detector.declared) detector_at = at_detector.declared_at;
  endtask

  // Expected figures
  int  longest_expected = -1;
  int  clock_stop_expected = -1;
  int  declared_at_expected = -1;
  int  earliest_expected = -1;
  bit  search = 1'b0;

  // Worst-case pattern found by the search
  function automatic pattern_t worst_pattern();
    pattern_t p;
    p.gap = 5;
    p.toggles = 5;
    p.bad = 15;
    p.early = '{0, 0, 7, 0, 1, 0};
    p.lead = '{0, 0, 0, 0, 0, 0};
    p.last_late = 90;
    p.margin_ps = CORE_HALF;
    return p;
  endfunction

  task automatic report_pattern(input string name, input pattern_t p, input int up_run,
                                input int detector_run, input bit declared);
    string outcome;
    outcome = declared ? "declared" : "not declared";
    $display("  %s: gap %0d, %0d toggles, %0d bad, early %0d %0d %0d %0d %0d %0d: %0d erasures with up = 1 (detector %0d), %s",
             name, p.gap, p.toggles, p.bad, p.early[0], p.early[1], p.early[2], p.early[3],
             p.early[4], p.early[5], up_run, detector_run, outcome);
  endtask

  initial begin
    int       up_run, detector_run, declared_at, detector_at;
    bit       declared;
    int       stop_longest, stop_earliest, stop_latest;
    int       found;
    bit       same_at_detector;
    bit       ok;
    pattern_t p;
    pattern_t worst;

    void'($value$plusargs("longest=%d", longest_expected));
    void'($value$plusargs("clock_stop=%d", clock_stop_expected));
    void'($value$plusargs("declared_at=%d", declared_at_expected));
    void'($value$plusargs("earliest=%d", earliest_expected));
    search = $test$plusargs("search");

    $display("carrier monitor testbench");
    set_lanes(0);
    #100000;
    global_reset = 1'b0;
    #200000;
    core_rst = 1'b0;

    // Pure clock stop at every edge after a toggle, both symbol phases
    $display("clock stop, 192 cases");
    stop_longest = -1;
    stop_earliest = 1 << 30;
    stop_latest = -1;
    same_at_detector = 1'b1;
    for (int shift = 0; shift < 2; shift++)
      for (int stop = 0; stop < 8; stop++)
        for (int phase = 0; phase < 12; phase++) begin
          run_stop(stop, shift, phase * 926.0, up_run, declared_at, detector_at);
          if (phase == 0)
            $display("  stop %0d edges after a toggle, symbol phase %0d: %0d erasures with up = 1, up = 0 at entry %0d",
                     stop, shift, up_run, declared_at);
          same_at_detector &= declared_at == detector_at && declared_at > 0;
          if (up_run > stop_longest) stop_longest = up_run;
          if (declared_at > stop_latest) stop_latest = declared_at;
          if (declared_at < stop_earliest) stop_earliest = declared_at;
        end
    $display("  clock stop: longest %0d erasures with up = 1, up = 0 reaches the detector at entry %0d to %0d",
             stop_longest, stop_earliest, stop_latest);
    check($sformatf("clock stop: longest undeclared run %0d, expected %0d", stop_longest,
                    clock_stop_expected), stop_longest == clock_stop_expected);
    check($sformatf("clock stop: up = 0 reaches the detector at entry %0d to %0d, expected %0d to %0d",
                    stop_earliest, stop_latest, earliest_expected, declared_at_expected),
          stop_latest == declared_at_expected && stop_earliest == earliest_expected);
    check("clock stop: the detector sees up = 0 at the entry the pacer issued it on", same_at_detector);

    // Worst-case pattern over eight receive phases
    $display("worst-case pattern");
    worst = worst_pattern();
    found = -1;
    same_at_detector = 1'b1;
    ok = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      run_pattern(worst, 0, phase * 1389.0, up_run, detector_run, declared);
      report_pattern($sformatf("phase %0d ps", phase * 1389), worst, up_run, detector_run, declared);
      same_at_detector &= up_run == detector_run;
      ok &= declared;
      if (up_run > found) found = up_run;
    end
    check($sformatf("worst-case pattern: longest undeclared run %0d, expected %0d", found, longest_expected),
          found == longest_expected && ok);
    check("worst-case pattern: the detector sees the same run", same_at_detector);

    // One step longer
    // A sixth toggle needs four more symbols, so they cannot all be good.
    p = worst;
    p.toggles = 6;
    p.bad = 19;
    p.early[5] = 0;
    run_pattern(p, 0, 0.0, up_run, detector_run, declared);
    report_pattern("sixth toggle", p, up_run, detector_run, declared);
    check("one step longer: a sixth toggle with bad markers is declared",
          declared && up_run < longest_expected && up_run == detector_run);

    p = worst;
    p.bad = 16;
    run_pattern(p, 0, 0.0, up_run, detector_run, declared);
    report_pattern("sixteenth bad marker", p, up_run, detector_run, declared);
    check("one step longer: a sixteenth bad marker is declared",
          declared && up_run < longest_expected && up_run == detector_run);

    p = worst;
    p.toggles = 6;
    p.bad = 15;
    run_pattern(p, 0, 0.0, up_run, detector_run, declared);
    report_pattern("sixth toggle, good symbols", p, up_run, detector_run, declared);
    check("one step longer: a sixth toggle with good markers ends the run with a real symbol",
          up_run < longest_expected && up_run == detector_run);

    p = worst;
    p.last_late = 91;
    run_pattern(p, 0, 0.0, up_run, detector_run, declared);
    report_pattern("last toggle a cycle late", p, up_run, detector_run, declared);
    check("one step longer: the last pause a cycle longer is declared",
          declared && up_run < longest_expected && up_run == detector_run);

    // Bad markers alone
    for (int count = 15; count <= 16; count++)
      for (int phase = 0; phase < 4; phase++) begin
        run_markers(count, phase * 2777.0, up_run, detector_run, declared);
        $display("  %0d bad markers, clock running, phase %0d ps: %0d erasures with up = 1 (detector %0d), declared %0d",
                 count, phase * 2777, up_run, detector_run, declared);
        if (count == 15)
          check($sformatf("15 bad markers, phase %0d ps: a run of 15, not declared", phase * 2777),
                up_run == 15 && detector_run == 15 && !declared);
        else
          check($sformatf("16 bad markers, phase %0d ps: declared", phase * 2777),
                declared && up_run < 16 && detector_run == up_run);
      end

    // Pauses and refills with good markers only
    // Three symbols can wait through one more pause, the fourth refills the
    // FIFO and its first real symbol ends the run.
    found = -1;
    for (int gap = 1; gap <= 7; gap += 2)
      for (int phase = 0; phase < 4; phase++) begin
        p = worst_pattern();
        p.gap = gap;
        p.toggles = 2;
        p.bad = 0;
        p.early = '{0, 0, 0, 0, 0, 0};
        run_pattern(p, 0, phase * 2777.0, up_run, detector_run, declared);
        if (phase == 0) report_pattern("pause and refill", p, up_run, detector_run, declared);
        if (up_run > found) found = up_run;
      end
    $display("  pause and refill: longest %0d erasures with up = 1", found);
    check("pauses and refills with good markers stay within the longest run",
          found > 0 && found < longest_expected);

    // Pattern family
    // Gap before the first toggle, where the edges between toggles go, the
    // toggle margin and the receive phase.
    if (search) begin
      $display("pattern search, 640 cases");
      found = -1;
      same_at_detector = 1'b1;
      for (int gap = 1; gap <= 5; gap++)
        for (int placement = 0; placement < 64; placement++)
          for (int phase = 0; phase < 2; phase++) begin
            p = worst_pattern();
            p.gap = gap;
            p.early[0] = placement[0] ? gap - 1 : 0;
            for (int k = 1; k < 4; k++) p.early[k] = placement[k] ? 7 : 0;
            p.early[4] = 6 - gap + int'(placement[4]);
            p.margin_ps = placement[5] ? 1000.0 : CORE_HALF;
            run_pattern(p, 0, phase * 5555.0, up_run, detector_run, declared);
            same_at_detector &= up_run == detector_run;
            if (up_run > found) begin
              found = up_run;
              report_pattern($sformatf("longest so far, phase %0d ps", phase * 5555), p, up_run,
                             detector_run, declared);
            end
          end

      // Toggle margins across a core cycle for the patterns closest to it
      $display("margin search, 320 cases");
      for (int variant = 0; variant < 8; variant++)
        for (int margin = 0; margin < 10; margin++)
          for (int phase = 0; phase < 4; phase++) begin
            p = worst_pattern();
            p.early[0] = variant[0] ? 4 : 0;
            p.early[2] = variant[1] ? 0 : 7;
            p.early[3] = variant[1] ? 7 : 0;
            p.early[4] = variant[2] ? 2 : 1;
            p.margin_ps = 500.0 + margin * 1100.0;
            run_pattern(p, 0, phase * 2777.0, up_run, detector_run, declared);
            same_at_detector &= up_run == detector_run;
            if (up_run > found) begin
              found = up_run;
              report_pattern($sformatf("longest so far, margin %0.0f ps, phase %0d ps", p.margin_ps,
                                       phase * 2777), p, up_run, detector_run, declared);
            end
          end
      check($sformatf("pattern search: longest undeclared run %0d, expected %0d", found, longest_expected),
            found == longest_expected);
      check("pattern search: the detector sees the same runs", same_at_detector);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #500000000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
