// FIFO unit reset handshake

module fifo_reset_side #(
  parameter bit RELEASE_LAST = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic other_req,
  input  logic other_ack,
  output logic req,
  output logic ack,
  output logic hold,
  output logic hold_now,
  output logic clear,
  output logic answering
);

  // Synchronize the other side's handshake
  logic other_req_seen;
  logic other_ack_seen;

  sync_bits #(.WIDTH(2)) handshake_sync (
    .clk,
    .clear(1'b0),
    .d({other_req, other_ack}),
    .q({other_req_seen, other_ack_seen})
  );

  // Own request
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0] state;
  logic [1:0] state_next;
  logic   req_reg;
  logic   ack_reg;

  initial begin
    state   = IDLE;
    req_reg = 1'b0;
    ack_reg = 1'b0;
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (rst) state_next = other_ack_seen ? WAIT : REQUEST;
      WAIT:    if (!other_ack_seen) state_next = REQUEST;
      REQUEST: if (other_ack_seen && !rst) state_next = DONE;
      DONE:    if (!other_ack_seen) state_next = rst ? REQUEST : IDLE;
               else if (rst) state_next = WAIT;
    endcase
  end

  // Register the request so that it crosses glitch-free
  always_ff @(posedge clk) begin
    state   <= state_next;
    req_reg <= (state_next == REQUEST);
  end

  // Answer the other side's request
  always_ff @(posedge clk)
    ack_reg <= other_req_seen;

  logic responding;

  assign responding = other_req_seen | ack_reg;

  // Register the hold terms that are known a cycle ahead
  // The acknowledge and the state terms are taken from the next state, so
  // hold keeps its value cycle for cycle but needs one LUT.
  logic hold_ahead;
  logic hold_registered;

  initial hold_registered = 1'b0;

  assign hold_ahead = other_req_seen | (state_next == WAIT) | (state_next == REQUEST)
                    | (RELEASE_LAST && state_next == DONE);

  always_ff @(posedge clk)
    hold_registered <= hold_ahead;

  // Hold and pointer clear
  // A side clears its pointer only while the other side is known to be in
  // reset, because the other side would sample a multi-bit pointer jump.
  assign req      = req_reg;
  assign ack      = ack_reg;
  assign hold_now = rst | other_req_seen;
  assign hold     = hold_now | hold_registered;

`ifndef SYNTHESIS
  // Check the registered terms against the acknowledge and the state
  always @(posedge clk)
    assert (hold_registered == (ack_reg | (state == WAIT) | (state == REQUEST) | (RELEASE_LAST && state == DONE)))
      else $error("fifo_reset_side %m: registered hold terms differ from the state");
`endif
  assign clear = responding | (state == REQUEST && other_ack_seen);

  // Clearing only for the other side's reset
  assign answering = responding && state == IDLE && !rst;

endmodule
