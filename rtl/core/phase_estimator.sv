// Phase estimator

module phase_estimator import demod_pkg::*; (
  input  logic clk, rst,
  input  logic in_valid, in_erased, in_up,
  input  logic [7:0] in_i, in_q,
  output logic est_valid, est_erased, est_up,
  output logic [7:0] est_i, est_q,
  output logic est_ok,
  output logic signed [11:0] est_phase
);

  // Entry k leaves when entry k + LAG has entered
  localparam int LAG = EST_WINDOW / 2 - 1;
  localparam int DELAY_DEPTH = 64;
  localparam int DELAY_ADDRESS_WIDTH = $clog2(DELAY_DEPTH);
  localparam int ENTRY_WIDTH = 18;
  localparam int COUNT_WIDTH = $clog2(EST_WINDOW + 1);

  typedef struct packed {
    logic emit;
    logic ok;
    logic enough;
  } tag_t;

  // Symbols in the window below which the QPSK estimate holds (the 16QAM
  // search holds its own)
  localparam int HOLD_BELOW = 32;

  localparam int TAG_WIDTH = $bits(tag_t);

  // Input register
  // Clear the components of an erasure, so that it leaves with zeros and
  // gives zero fourth-power terms.
  logic valid_0, erased_0, up_0;
  logic [7:0] i_0, q_0;

  always_ff @(posedge clk) begin
    valid_0 <= rst ? 1'b0 : in_valid;
    erased_0 <= in_erased;
    up_0 <= in_up;
    i_0 <= in_erased ? 8'd0 : in_i;
    q_0 <= in_erased ? 8'd0 : in_q;
  end

  // Count entries until the first one leaves
  logic [COUNT_WIDTH-1:0] entered;
  logic emit;

  always_ff @(posedge clk) begin
    if (rst)
      entered <= '0;
    else if (valid_0 && !emit)
      entered <= entered + 1'b1;
  end

  assign emit = entered == COUNT_WIDTH'(LAG);

  // Count entries since the newest symbol
  // Entries before the first one count as erased, so the count starts full.
  logic [COUNT_WIDTH-1:0] since_symbol, since_symbol_next;

  always_comb begin
    if (!erased_0)
      since_symbol_next = '0;
    else if (since_symbol == COUNT_WIDTH'(EST_WINDOW))
      since_symbol_next = since_symbol;
    else
      since_symbol_next = since_symbol + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      since_symbol <= COUNT_WIDTH'(EST_WINDOW);
    else if (valid_0)
      since_symbol <= since_symbol_next;
  end

  // Delay the entries to meet their estimates
  // Entry k is written at address k modulo the depth and read when its
  // estimate leaves, which the estimate triggered by entry k + LAG does. The
  // slot is written next by entry k + DELAY_DEPTH, at least 33 cycles after
  // entry k + LAG, which is later than the pipeline latency of either
  // estimator.
  (* ram_style = "distributed" *)
  logic [ENTRY_WIDTH-1:0] entries [DELAY_DEPTH];
  logic [DELAY_ADDRESS_WIDTH-1:0] write_address, read_address;

  always_ff @(posedge clk) begin
    if (valid_0)
      entries[write_address] <= {erased_0, up_0, i_0, q_0};
    if (rst)
      write_address <= '0;
    else if (valid_0)
      write_address <= write_address + 1'b1;
  end

  // Estimate
  tag_t tag_in;

  // The 16QAM image reads no hold flag here
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t tag_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic phase_valid;
  logic signed [11:0] phase;

  assign tag_in.emit = emit;
  assign tag_in.ok = since_symbol_next != COUNT_WIDTH'(EST_WINDOW);

  // Count the symbols in the window, the entering entry included
  logic [EST_WINDOW-1:0] symbol_history;
  logic [COUNT_WIDTH-1:0] symbols, symbols_next;

  assign symbols_next = symbols + COUNT_WIDTH'(!erased_0) - COUNT_WIDTH'(symbol_history[EST_WINDOW-1]);
  assign tag_in.enough = QAM16 || symbols_next >= COUNT_WIDTH'(HOLD_BELOW);

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_history <= '0;
      symbols <= '0;
    end else if (valid_0) begin
      symbol_history <= {symbol_history[EST_WINDOW-2:0], !erased_0};
      symbols <= symbols_next;
    end
  end

  if (QAM16) begin : search
    blind_phase_search #(
      .TAG_WIDTH(TAG_WIDTH)
    ) estimator (
      .clk,
      .rst,
      .in_valid(valid_0),
      .in_erased(erased_0),
      .in_i(signed'(i_0)),
      .in_q(signed'(q_0)),
      .in_tag(tag_in),
      .out_valid(phase_valid),
      .out_phase(phase),
      .out_tag(tag_out)
    );
  end else begin : fourth_power
    fourth_power_estimator #(
      .TAG_WIDTH(TAG_WIDTH)
    ) estimator (
      .clk,
      .rst,
      .in_valid(valid_0),
      .in_i(signed'(i_0)),
      .in_q(signed'(q_0)),
      .in_tag(tag_in),
      .out_valid(phase_valid),
      .out_phase(phase),
      .out_tag(tag_out)
    );
  end

  // Output register
  // Entries leave in order, so the read address simply counts them.
  logic leave;

  assign leave = phase_valid && tag_out.emit;

  always_ff @(posedge clk) begin
    if (rst)
      read_address <= '0;
    else if (leave)
      read_address <= read_address + 1'b1;
    est_valid <= rst ? 1'b0 : leave;
    {est_erased, est_up, est_i, est_q} <= entries[read_address];
    est_ok <= tag_out.ok;
  end

  // Hold the last QPSK estimate while the window holds too few symbols
  // After a reset the phase is 0, as the unwrap starts.
  if (QAM16) begin : pass_phase
    always_ff @(posedge clk) est_phase <= phase;
  end else begin : hold_phase
    always_ff @(posedge clk)
      if (rst)
        est_phase <= '0;
      else if (leave && tag_out.enough)
        est_phase <= phase;
  end

endmodule
