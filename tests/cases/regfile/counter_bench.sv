// Event counter bench

`timescale 1ns/1ps

module counter_bench;
  import demod_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic reg_rst = 1'b1;

  always #5.555 core_clk = !core_clk;

  // Request port, driven as the QSPI target does
  logic        request_valid = 1'b0;
  logic        request_write = 1'b0;
  logic [13:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic        response_valid;
  logic [2:0]  response_status;
  logic [31:0] response_data;

  carrier_status_t [3:0] carrier_status;
  logic [7:0] events [4];

  // Build each status whole, because Icarus cannot write a field of an
  // indexed element
  always_comb
    for (int c = 0; c < 4; c++) begin
      carrier_status_t status;
      status = '0;
      {status.output_fifo_error, status.input_fifo_error, status.drop, status.marker_error,
       status.slip_overflow, status.slip, status.erasure, status.symbol} = events[c];
      carrier_status[c] = status;
    end

  /* verilator lint_off PINCONNECTEMPTY */
  register_file #(.LENGTH_BITS(23)) dut (
    .core_clk, .core_rst, .reg_rst, .core_in_reset(core_rst),
    .request_valid, .request_write, .request_address, .request_data,
    .response_valid, .response_status, .response_data,
    .carrier_cfg(), .llr_scale(), .soft_core_reset(), .soft_tx_reset(), .soft_hram_reset(),
    .soft_rx_reset(), .irq_n(),
    .carrier_status, .pll_lock(3'b111), .frame_count_gray(32'b0),
    .capture_arm(), .capture_stop(), .capture_carrier(), .capture_read_base(),
    .capture_read_base_write(), .capture_status(7'h08), .capture_length(23'd0),
    .window_address(), .window_data(32'b0),
    .core_register_address(), .core_register_write_data(), .core_register_read(), .core_register_write(),
    .core_register_read_data('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Reference counts, advanced on every edge from the events of the cycle
  // that ends there
  int unsigned reference [32];
  int passed = 0;
  int failed = 0;
  int forwarded = 0;
  int reads = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL  %t: %s", $realtime, message);
      if (failed == 10) begin
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  endtask

  always @(posedge core_clk)
    for (int i = 0; i < 32; i++)
      if (core_rst)
        reference[i] = 0;
      else if (events[i / 8][i % 8])
        reference[i] = reference[i] + 1;

  always @(posedge core_clk)
    if (response_valid && dut.take_counter && dut.forward_hit)
      forwarded++;

  // Drive events at random, each kind with its own rate
  int rate = 60;

  initial
    for (int c = 0; c < 4; c++)
      events[c] = '0;

  always @(negedge core_clk)
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 8; k++)
        events[c][k] <= $urandom_range(0, 99) < rate - 6 * k;

  // Read counter i, the fields a cycle before the valid flag, and compare
  // the response with the count up to the cycle of the request
  task automatic read_counter(input int i);
    int unsigned expected;
    @(negedge core_clk);
    request_address <= 14'(((i / 8 + 1) << 6) | (16 + i % 8));
    request_write   <= 1'b0;
    @(negedge core_clk);
    request_valid   <= 1'b1;
    @(negedge core_clk);
    request_valid   <= 1'b0;
    expected = reference[i];
    @(posedge core_clk);
    reads++;
    check(response_valid && response_status == 3'b001 && response_data == expected,
          $sformatf("counter %0d read 0x%08h status %b, expected %0d", i, response_data, response_status, expected));
  endtask

  // Run requests at the shortest spacing and at random gaps, each pass
  // ending with every counter read against its reference
  task automatic run_reads(input int count);
    for (int n = 0; n < count; n++) begin
      read_counter($urandom_range(0, 31));
      repeat ($urandom_range(0, 3) == 0 ? 7 : $urandom_range(7, 40)) @(negedge core_clk);
    end
  endtask

  task automatic settle_and_read_all(input string label);
    rate = 0;
    repeat (80) @(negedge core_clk);
    for (int i = 0; i < 32; i++) begin
      read_counter(i);
      repeat (7) @(negedge core_clk);
    end
    $display("%t: %s", $realtime, label);
    rate = 60;
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst <= 1'b1;
    repeat (16) @(negedge core_clk);
    core_rst <= 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge core_clk);
    reg_rst <= 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst <= 1'b0;

    // Read right after the reset ends, while every word is still stale
    read_counter(5);
    run_reads(800);
    settle_and_read_all("counts after random reads");

    // Read again in the first cycles after a core reset
    core_reset();
    read_counter(17);
    rate = 100;
    run_reads(800);
    core_reset();
    run_reads(300);
    settle_and_read_all("counts after core resets");

    check(forwarded > 0, "a counter read took a forwarded word");
    $display("%0d reads, %0d took a forwarded word", reads, forwarded);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
