// Output FIFO core reset skew bench

`timescale 1ns/1ps

module reset_skew_bench;
  import demod_pkg::*;

  localparam int DEPTH_LOG2 = 9;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst = 1'b1;
  logic tx_rst = 1'b1;

  always #5.5555 core_clk = !core_clk;
  always #3.3391 tx_clk = !tx_clk;

  logic [NUM_CARRIERS-1:0]                      out_valid = '0;
  logic [NUM_CARRIERS-1:0][SYMBOL_LLR_BITS-1:0] out_llr = '0;
  logic [NUM_CARRIERS-1:0]                      out_marked = '0;
  logic [NUM_CARRIERS-1:0]                      output_fifo_error;
  logic [NUM_CARRIERS-1:0]                      fifo_read;
  logic [NUM_CARRIERS-1:0][SYMBOL_LLR_BITS-1:0] fifo_llr;
  logic [NUM_CARRIERS-1:0]                      fifo_up, fifo_slip, fifo_gap, fifo_empty, fifo_ready;
  logic [NUM_CARRIERS-1:0][DEPTH_LOG2:0]        fifo_level;

  output_fifos #(.DEPTH_LOG2(DEPTH_LOG2)) dut (
    .core_clk, .core_rst,
    .out_valid, .out_llr, .out_up('1), .out_slip(out_marked), .out_gap('0),
    .output_fifo_error,
    .tx_clk, .tx_rst,
    .fifo_read, .framer_lost('0),
    .fifo_llr, .fifo_up, .fifo_slip, .fifo_gap, .fifo_empty, .fifo_ready, .fifo_level
  );

  // Pop every entry as soon as it is there, the worst case for an escape
  assign fifo_read = ~fifo_empty;

  int passed = 0;
  int failed = 0;
  int written = 0;
  int read = 0;
  int escaped = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL  %t: %s", $realtime, message);
    end
  endtask

  // Count the entries that leave, and any marked entry among them
  always @(posedge tx_clk)
    for (int c = 0; c < NUM_CARRIERS; c++)
      if (fifo_read[c]) begin
        read++;
        if (fifo_slip[c])
          escaped++;
      end

  // Write one entry on every carrier in the next cycle
  task automatic write_entries(input bit marked);
    @(negedge core_clk);
    out_valid  <= '1;
    out_marked <= {NUM_CARRIERS{marked}};
    out_llr    <= {NUM_CARRIERS{SYMBOL_LLR_BITS'(written)}};
    written    += NUM_CARRIERS;
    @(negedge core_clk);
    out_valid  <= '0;
    out_marked <= '0;
  endtask

  // Reset the core with a marked entry written in its first cycle, and with
  // +early_write a second one in the cycle after it ends. With
  // +mark_before=n the marked entry comes n cycles before the reset instead,
  // where it may leave, to show that the bench sees an escape.
  bit early_write;
  int mark_before = 0;

  task automatic core_reset();
    @(negedge core_clk);
    if (mark_before > 0) begin
      out_valid  <= '1;
      out_marked <= '1;
      @(negedge core_clk);
      out_valid  <= '0;
      out_marked <= '0;
      repeat (mark_before - 1) @(negedge core_clk);
    end
    core_rst   <= 1'b1;
    out_valid  <= mark_before == 0 ? '1 : '0;
    out_marked <= mark_before == 0 ? '1 : '0;
    @(negedge core_clk);
    out_valid  <= '0;
    out_marked <= '0;
    repeat (15) @(negedge core_clk);
    core_rst   <= 1'b0;
    if (early_write) begin
      out_valid <= '1;
      @(negedge core_clk);
      out_valid <= '0;
    end
  endtask

  initial begin
    early_write = $test$plusargs("early_write");
    void'($value$plusargs("mark_before=%d", mark_before));
    repeat (6) @(negedge tx_clk);
    tx_rst <= 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst <= 1'b0;
    repeat (60) @(negedge core_clk);

    // Resets at every phase of the transmit clock against the core clock
    for (int n = 0; n < 45; n++) begin
      write_entries(1'b0);
      repeat (30 + n % 5) @(negedge core_clk);
      core_reset();
      repeat (40 + n % 3) @(negedge core_clk);
    end
    repeat (40) @(negedge core_clk);

    check(escaped == 0, $sformatf("%0d entries written in the first cycle of a core reset left the FIFOs", escaped));
    check(read > 0, "entries written outside a reset left the FIFOs");
    $display("%0d entries written outside resets, %0d read, %0d marked entries escaped", written, read, escaped);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
