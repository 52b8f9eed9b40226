// Output FIFOs

module output_fifos import demod_pkg::*; #(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                                         core_clk,
  input  logic                                         core_rst,
  input  logic [NUM_CARRIERS-1:0]                      out_valid,
  input  logic [NUM_CARRIERS-1:0][SYMBOL_LLR_BITS-1:0] out_llr,
  input  logic [NUM_CARRIERS-1:0]                      out_up,
  input  logic [NUM_CARRIERS-1:0]                      out_slip,
  input  logic [NUM_CARRIERS-1:0]                      out_gap,
  output logic [NUM_CARRIERS-1:0]                      output_fifo_error,

  input  logic                                         tx_clk,
  input  logic                                         tx_rst,
  input  logic [NUM_CARRIERS-1:0]                      fifo_read,
  input  logic [NUM_CARRIERS-1:0]                      framer_lost,
  output logic [NUM_CARRIERS-1:0][SYMBOL_LLR_BITS-1:0] fifo_llr,
  output logic [NUM_CARRIERS-1:0]                      fifo_up,
  output logic [NUM_CARRIERS-1:0]                      fifo_slip,
  output logic [NUM_CARRIERS-1:0]                      fifo_gap,
  output logic [NUM_CARRIERS-1:0]                      fifo_empty,
  output logic [NUM_CARRIERS-1:0]                      fifo_ready,
  output logic [NUM_CARRIERS-1:0][DEPTH_LOG2:0]        fifo_level
);

  localparam int WIDTH = SYMBOL_LLR_BITS + 3;

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : carrier
    logic [WIDTH-1:0] head;

    // Copy the read reset next to each FIFO
    // tx_rst leaves one synchronizer flop and its loads span the right edge,
    // so each FIFO and the framer take it through a flop of their own. All
    // of them release one cycle after tx_rst, together.
    logic read_rst;

    initial read_rst = 1'b1;

    (* keep *)
    always_ff @(posedge tx_clk)
      read_rst <= tx_rst;

    // Copy the core reset next to each FIFO
    // core_rst reaches carrier 3 across the die, so each FIFO's write side,
    // its loss count and the framer loss crossing take it through a flop of
    // their own and enter and leave reset one cycle after the core.
    logic write_rst;

    initial write_rst = 1'b1;

    (* keep *)
    always_ff @(posedge core_clk)
      write_rst <= core_rst;

`ifndef SYNTHESIS
    // Check that the core writes nothing in the cycle after its reset ends
    // The FIFO is still in reset then and would drop the entry uncounted,
    // and the span buffer's out_valid flop, cleared by core_rst, keeps it
    // low. An entry written in the first cycle of a core reset is taken, and
    // the unit reset that starts a cycle later drops it with the contents.
    always @(posedge core_clk)
      assert (!(write_rst && !core_rst && out_valid[c]))
        else $error("output_fifos: carrier %0d wrote an entry in the cycle after the core reset", c);
`endif

    // Writes refused when full or during a transmit reset, and the entries
    // that a transmit reset flushes, count as errors
    logic fifo_lost;

    /* verilator lint_off PINCONNECTEMPTY */
    dc_fifo #(
      .WIDTH(WIDTH),
      .DEPTH_LOG2(DEPTH_LOG2),
      .READ_REGISTER(1'b1),
      .COUNT_FLUSHED(1'b1)
    ) fifo (
      .wr_clk(core_clk),
      .wr_rst(write_rst),
      .wr_en(out_valid[c]),
      .wr_data({out_gap[c], out_slip[c], out_up[c], out_llr[c]}),
      .wr_discard(fifo_lost),
      .wr_level(),
      .wr_ready(),
      .rd_clk(tx_clk),
      .rd_rst(read_rst),
      .rd_en(fifo_read[c]),
      .rd_data(head),
      .rd_empty(fifo_empty[c]),
      .rd_level(fifo_level[c]),
      .rd_ready(fifo_ready[c])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign {fifo_gap[c], fifo_slip[c], fifo_up[c], fifo_llr[c]} = head;

    // Symbols that the framer had taken and a transmit reset cut off
    logic staged_lost;

    event_sync #(.WIDTH(8)) framer_loss_sync (
      .source_clk(tx_clk),
      .source_event(framer_lost[c]),
      .dest_clk(core_clk),
      .dest_rst(write_rst),
      .dest_pulse(staged_lost)
    );

    // Merge both losses into one event a cycle
    logic [7:0] lost_backlog;
    logic [8:0] lost_total;

    assign lost_total = 9'(lost_backlog) + 9'(fifo_lost) + 9'(staged_lost);

    always_ff @(posedge core_clk)
      if (write_rst) begin
        lost_backlog         <= '0;
        output_fifo_error[c] <= 1'b0;
      end else begin
        lost_backlog         <= 8'(lost_total - 9'(lost_total != '0));
        output_fifo_error[c] <= lost_total != '0;
      end
  end

endmodule
