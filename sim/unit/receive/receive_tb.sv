// Receive and pacing testbench

`timescale 1ps / 1fs

module receive_tb import demod_pkg::*;;

  localparam real CORE_HALF = 5555.556;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic global_reset = 1'b1;

  always #(CORE_HALF) core_clk = !core_clk;

  // Links
  logic [NUM_CARRIERS-1:0]      rx_clk;
  logic [NUM_CARRIERS-1:0]      rx_marker;
  logic [NUM_CARRIERS-1:0][3:0] rx_data;

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : links
    receive_source source (.rx_clk(rx_clk[c]), .rx_marker(rx_marker[c]), .rx_data(rx_data[c]));
  end

  // Device under test
  logic [NUM_CARRIERS-1:0]                       rx_soft_reset = '0;
  carrier_cfg_t [NUM_CARRIERS-1:0]               carrier_cfg;
  carrier_status_t [NUM_CARRIERS-1:0]            carrier_status;
  logic [NUM_CARRIERS-1:0]                       out_valid, out_up, out_slip, out_gap;
  logic [NUM_CARRIERS-1:0][SYMBOL_LLR_BITS-1:0]  out_llr;
  logic [NUM_CARRIERS-1:0]                       tap_valid, tap_erased;
  logic [NUM_CARRIERS-1:0][15:0]                 tap_symbol;

  demod_core dut (
    .core_clk, .core_rst, .global_reset,
    .rx_clk, .rx_marker, .rx_data,
    .rx_soft_reset, .carrier_cfg, .llr_scale(8'd16),
    .carrier_status, .out_valid, .out_llr, .out_up, .out_slip, .out_gap,
    .tap_valid, .tap_erased, .tap_symbol,
    .reg_rst(core_rst), .core_register_address('0), .core_register_write_data('0),
    .core_register_read('0), .core_register_write('0), .core_register_read_data()
  );

  // Entry stream checks for every carrier
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int expected [NUM_CARRIERS];
  bit started [NUM_CARRIERS];
  int symbols [NUM_CARRIERS];
  int skipped [NUM_CARRIERS];
  int erasures [NUM_CARRIERS];
  int marker_errors [NUM_CARRIERS];
  int drops [NUM_CARRIERS];
  int entries [NUM_CARRIERS];
  int disorder [NUM_CARRIERS];
  int fifo_errors [NUM_CARRIERS];
  int index_errors = 0;
  bit quiet = 1'b0;

  initial
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expected[c] = 0;
      started[c] = 1'b0;
      symbols[c] = 0;
      skipped[c] = 0;
      erasures[c] = 0;
      marker_errors[c] = 0;
      drops[c] = 0;
      entries[c] = 0;
      disorder[c] = 0;
      fifo_errors[c] = 0;
    end

  function automatic int symbol_number(logic [15:0] symbol, int near);
    int j;
    j = {symbol[15:8] ^ 8'hA5, symbol[7:0]};
    j = j + (near & ~32'hFFFF);
    if (j < near - 32768) j += 65536;
    return j;
  endfunction

  // The carrier status leaves the core a cycle after the tap, so the tap
  // is delayed by a cycle to meet it
  logic [NUM_CARRIERS-1:0]       tap_valid_late, tap_erased_late;
  logic [NUM_CARRIERS-1:0][15:0] tap_symbol_late;
  logic                          core_rst_late;

  always @(posedge core_clk) begin
    tap_valid_late  <= tap_valid;
    tap_erased_late <= tap_erased;
    tap_symbol_late <= tap_symbol;
    core_rst_late   <= core_rst;
  end

  always @(posedge core_clk) begin
    if (!core_rst_late) begin
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (tap_valid_late[c]) begin
          entries[c]++;
          if (carrier_status[c].entry_index != entries[c] - 1) index_errors++;
        end
        if (tap_valid_late[c] && carrier_status[c].marker_error) begin
          marker_errors[c]++;
          expected[c]++;
        end else if (tap_valid_late[c] && tap_erased_late[c]) begin
          erasures[c]++;
        end else if (tap_valid_late[c]) begin
          int j;
          symbols[c]++;
          j = symbol_number(tap_symbol_late[c], expected[c]);
          if (!started[c]) begin
            started[c] = 1'b1;
          end else if (j > expected[c]) begin
            skipped[c] += j - expected[c];
          end else if (j < expected[c]) begin
            disorder[c]++;
            if (!quiet && disorder[c] <= 3)
              $display("  carrier %0d: symbol %0d after %0d", c, j, expected[c] - 1);
          end
          expected[c] = j + 1;
        end
        if (carrier_status[c].drop) drops[c]++;
        if (carrier_status[c].input_fifo_error) fifo_errors[c]++;
      end
    end
  end

  // Snapshots of the counters
  int symbols_at [NUM_CARRIERS];
  int skipped_at [NUM_CARRIERS];
  int erasures_at [NUM_CARRIERS];
  int marker_errors_at [NUM_CARRIERS];
  int drops_at [NUM_CARRIERS];
  int disorder_at [NUM_CARRIERS];

  task automatic snapshot();
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      symbols_at[c] = symbols[c];
      skipped_at[c] = skipped[c];
      erasures_at[c] = erasures[c];
      marker_errors_at[c] = marker_errors[c];
      drops_at[c] = drops[c];
      disorder_at[c] = disorder[c];
    end
  endtask

  // A carrier left alone delivered every symbol in order, at full confidence
  function automatic bit undisturbed(int c);
    return skipped[c] == skipped_at[c] && erasures[c] == erasures_at[c]
        && disorder[c] == disorder_at[c] && drops[c] == drops_at[c]
        && symbols[c] > symbols_at[c] && carrier_status[c].up;
  endfunction

  task automatic check(input string name, input bit ok);
    if (ok && errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    errors = 0;
  endtask

  task automatic report(input int c);
    $display("  carrier %0d: %0d symbols, %0d erasures, %0d marker errors, %0d skipped, %0d out of order, %0d drops",
             c, symbols[c] - symbols_at[c], erasures[c] - erasures_at[c],
             marker_errors[c] - marker_errors_at[c], skipped[c] - skipped_at[c],
             disorder[c] - disorder_at[c], drops[c] - drops_at[c]);
  endtask

  // Wait for a carrier to come up and measure the time
  task automatic wait_up(input int c, input real limit_us, output real took_us);
    realtime start;
    start = $realtime;
    took_us = -1.0;
    while ($realtime - start < limit_us * 1.0e6) begin
      #10000;
      if (carrier_status[c].up) begin
        took_us = ($realtime - start) / 1.0e6;
        break;
      end
    end
  endtask

  // Lane settings
  task automatic set_lane(input int c, input int lane, input int taps, input int slip);
    carrier_cfg[c].lane[lane].delay = 7'(taps);
    carrier_cfg[c].lane[lane].bit_slip = 2'(slip);
  endtask

  // Apply the lane settings and wait until the carrier has gone down
  task automatic lane_apply(input int c);
    @(posedge core_clk) carrier_cfg[c].lane_apply <= 1'b1;
    @(posedge core_clk) carrier_cfg[c].lane_apply <= 1'b0;
    wait (!carrier_status[c].up);
  endtask

  real took_us;
  real worst_us;
  bit  ok;

  initial begin
    $display("receive testbench");
    carrier_cfg = '0;

    // Drifting clocks, random symbol phases
    links[0].source.ppm = 150.0;
    links[1].source.ppm = -100.0;
    links[2].source.ppm = 200.0;
    links[3].source.ppm = -200.0;
    links[0].source.start_phase = 0;
    links[1].source.start_phase = 1;
    links[2].source.start_phase = 2;
    links[3].source.start_phase = 3;

    // Skewed lanes, each early by whole bits and a fraction
    links[1].source.early_bits[2] = 1;
    links[1].source.early_bits[0] = 2;
    links[1].source.early_ps[3] = 1400.0;
    links[2].source.early_bits[1] = 3;
    links[2].source.early_ps[1] = 700.0;
    links[2].source.early_bits[4] = 1;
    links[3].source.early_ps[4] = 2500.0;
    set_lane(1, 2, 0, 1);
    set_lane(1, 0, 0, 2);
    set_lane(1, 3, 56, 0);
    set_lane(2, 1, 28, 3);
    set_lane(2, 4, 0, 1);
    set_lane(3, 4, 100, 0);

    // Start
    #100000;
    global_reset = 1'b0;
    #200000;
    core_rst = 1'b0;
    worst_us = 0.0;
    ok = 1'b1;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      wait_up(c, 100.0, took_us);
      ok &= took_us > 0.0;
      if (took_us > worst_us) worst_us = took_us;
    end
    $display("  all carriers up %0.1f us after the core reset", worst_us);
    check("all carriers come up after reset", ok);

    // Steady traffic
    snapshot();
    #20000000;
    for (int c = 0; c < NUM_CARRIERS; c++) report(c);
    ok = 1'b1;
    for (int c = 0; c < NUM_CARRIERS; c++) ok &= undisturbed(c) && symbols[c] - symbols_at[c] > 1550;
    check("every symbol of every carrier in order, deskewed lanes and bit slips", ok);
    check("entry index counts the pacer entries", index_errors == 0);

    // One marker error
    snapshot();
    links[0].source.corrupt_from = int'(links[0].source.slot_count / 4) + 40;
    links[0].source.corrupt_count = 1;
    #5000000;
    report(0);
    check("marker error gives one erasure in its place",
          marker_errors[0] - marker_errors_at[0] == 1 && skipped[0] == skipped_at[0]
          && erasures[0] == erasures_at[0] && disorder[0] == disorder_at[0]
          && carrier_status[0].up);

    // Ten marker errors in a row keep the carrier up
    snapshot();
    links[3].source.corrupt_from = int'(links[3].source.slot_count / 4) + 40;
    links[3].source.corrupt_count = 10;
    #5000000;
    report(3);
    check("ten marker errors in a row keep the carrier up",
          marker_errors[3] - marker_errors_at[3] == 10 && drops[3] == drops_at[3]
          && carrier_status[3].up && disorder[3] == disorder_at[3]);

    // Short clock dropout
    snapshot();
    links[2].source.running = 1'b0;
    #200000;
    links[2].source.running = 1'b1;
    #5000000;
    for (int c = 0; c < NUM_CARRIERS; c++) report(c);
    check("200 ns clock dropout: erasures, no symbol lost, carrier stays up",
          erasures[2] - erasures_at[2] >= 10 && erasures[2] - erasures_at[2] <= 25
          && skipped[2] == skipped_at[2] && disorder[2] == disorder_at[2]
          && drops[2] == drops_at[2] && carrier_status[2].up);
    check("200 ns dropout leaves the other carriers alone",
          undisturbed(0) && undisturbed(1) && undisturbed(3));

    // Long clock dropout
    snapshot();
    links[2].source.running = 1'b0;
    #2000000;
    ok = !carrier_status[2].up && !carrier_status[2].clock_active;
    links[2].source.running = 1'b1;
    wait_up(2, 1000.0, took_us);
    $display("  carrier 2 up %0.1f us after its clock returned", took_us);
    #5000000;
    for (int c = 0; c < NUM_CARRIERS; c++) report(c);
    check("2 us clock dropout: carrier declared down and back within 1 ms",
          ok && took_us > 0.0 && took_us < 1000.0 && drops[2] - drops_at[2] == 1
          && disorder[2] == disorder_at[2]);
    check("2 us dropout: erasures follow 80 MBd while the carrier is down",
          erasures[2] - erasures_at[2] > int'(80.0 * (2.0 + took_us) * 0.9));
    check("2 us dropout leaves the other carriers alone",
          undisturbed(0) && undisturbed(1) && undisturbed(3));

    // Sixteen marker failures take the carrier down
    snapshot();
    links[3].source.corrupt_from = int'(links[3].source.slot_count / 4) + 40;
    links[3].source.corrupt_count = 16;
    #2000000;
    ok = !carrier_status[3].up;
    wait_up(3, 1000.0, took_us);
    $display("  carrier 3 up %0.1f us after the marker failures", took_us);
    #2000000;
    report(3);
    check("sixteen marker failures take the carrier down and it returns",
          ok && took_us > 0.0 && drops[3] - drops_at[3] == 1 && disorder[3] == disorder_at[3]);
    check("marker loss leaves the other carriers alone",
          undisturbed(0) && undisturbed(1) && undisturbed(2));

    // Receive reset by register
    snapshot();
    rx_soft_reset[1] = 1'b1;
    #1000000;
    rx_soft_reset[1] = 1'b0;
    wait_up(1, 1000.0, took_us);
    $display("  carrier 1 up %0.1f us after its receive reset", took_us);
    #2000000;
    report(1);
    check("receive reset alone: lanes applied again, symbols in order",
          took_us > 0.0 && disorder[1] == disorder_at[1] && symbols[1] > symbols_at[1]);
    check("receive reset leaves the other carriers alone",
          undisturbed(0) && undisturbed(2) && undisturbed(3));

    // Lane apply with a wrong bit slip, then the right one
    snapshot();
    quiet = 1'b1;
    set_lane(1, 2, 0, 0);
    lane_apply(1);
    wait_up(1, 1000.0, took_us);
    #2000000;
    ok = took_us > 0.0 && disorder[1] + skipped[1] > disorder_at[1] + skipped_at[1] + 10;
    report(1);
    snapshot();
    quiet = 1'b0;
    set_lane(1, 2, 0, 1);
    lane_apply(1);
    wait_up(1, 1000.0, took_us);
    #2000000;
    snapshot();
    #2000000;
    report(1);
    check("lane apply takes new settings", ok && undisturbed(1));

    // Core reset in mid-traffic
    snapshot();
    @(posedge core_clk) core_rst <= 1'b1;
    repeat (20) @(posedge core_clk);
    core_rst <= 1'b0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      entries[c] = 0;
      started[c] = 1'b0;
    end
    index_errors = 0;
    worst_us = 0.0;
    ok = 1'b1;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      wait_up(c, 1000.0, took_us);
      ok &= took_us > 0.0;
      if (took_us > worst_us) worst_us = took_us;
    end
    $display("  all carriers up %0.1f us after the core reset", worst_us);
    snapshot();
    #5000000;
    for (int c = 0; c < NUM_CARRIERS; c++) ok &= undisturbed(c);
    check("core reset in mid-traffic: every carrier returns, symbols in order", ok);
    check("entry index restarts at the core reset", index_errors == 0);

    for (int c = 0; c < NUM_CARRIERS; c++)
      $display("  carrier %0d totals: %0d symbols, %0d erasures, %0d input FIFO errors",
               c, symbols[c], erasures[c], fifo_errors[c]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #900000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
