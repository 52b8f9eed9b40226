// Dual-clock FIFO

module dc_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH_LOG2 = 9,
  parameter bit READ_REGISTER = 1'b0,
  parameter bit COUNT_FLUSHED = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_discard,
  output logic [DEPTH_LOG2:0]   wr_level,
  output logic                  wr_ready,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_level,
  output logic                  rd_ready
);

  localparam int PTR = DEPTH_LOG2 + 1;
  localparam logic [PTR-1:0] DEPTH = PTR'(1) << DEPTH_LOG2;

  function automatic logic [PTR-1:0] to_gray(logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR-1:0] from_gray(logic [PTR-1:0] gray);
    logic [PTR-1:0] value;
    value[PTR-1] = gray[PTR-1];
    for (int b = PTR - 2; b >= 0; b--)
      value[b] = value[b+1] ^ gray[b];
    return value;
  endfunction

  // Pointers
  logic [PTR-1:0] wr_ptr;
  (* keep *) logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] rd_gray_seen;
  logic [PTR-1:0] rd_ptr_seen;
  logic           wr_full;
  logic           wr_accept;

  logic [PTR-1:0] fetch_ptr;
  logic [PTR-1:0] pop_ptr;
  (* keep *) logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] wr_gray_seen;
  logic [PTR-1:0] wr_ptr_seen;
  logic           memory_q_valid;
  logic [1:0]     queue_count;
  logic           queue_empty_held;

  // Start empty at power-up
  initial begin
    wr_ptr         = '0;
    wr_gray        = '0;
    rd_ptr_seen    = '0;
    fetch_ptr      = '0;
    pop_ptr        = '0;
    rd_gray        = '0;
    wr_ptr_seen    = '0;
    memory_q_valid = 1'b0;
    queue_count      = '0;
    queue_empty_held = 1'b1;
    wr_discard       = 1'b0;
  end

  // Unit reset handshake
  logic wr_req, wr_ack, wr_hold, wr_clear, wr_answering;
  logic rd_req, rd_ack, rd_hold, rd_clear, unused_read_answering;
  logic unused_write_hold_now, rd_hold_now;

  fifo_reset_side #(.RELEASE_LAST(1'b1)) write_reset (
    .clk(wr_clk), .rst(wr_rst),
    .other_req(rd_req), .other_ack(rd_ack),
    .req(wr_req), .ack(wr_ack), .hold(wr_hold), .hold_now(unused_write_hold_now),
    .clear(wr_clear), .answering(wr_answering)
  );

  fifo_reset_side #(.RELEASE_LAST(1'b0)) read_reset (
    .clk(rd_clk), .rst(rd_rst),
    .other_req(wr_req), .other_ack(wr_ack),
    .req(rd_req), .ack(rd_ack), .hold(rd_hold), .hold_now(rd_hold_now),
    .clear(rd_clear), .answering(unused_read_answering)
  );

  // Write side
  sync_bits #(.WIDTH(PTR)) read_pointer_sync (
    .clk(wr_clk), .clear(wr_hold), .d(rd_gray), .q(rd_gray_seen)
  );

  // Compare Gray codes for the full flag, which is exactly the binary test
  // (wr_ptr ^ rd_ptr_seen) == DEPTH. The Gray decoder maps to a chain of one
  // LUT per bit, too slow for the 160 MHz writers, and now serves only the
  // write level, so a FIFO whose write level is unused has none.
  logic [PTR-1:0] rd_gray_held;

  initial rd_gray_held = '0;

  always_ff @(posedge wr_clk) begin
    rd_gray_held <= wr_hold ? '0 : rd_gray_seen;
    rd_ptr_seen  <= wr_hold ? '0 : from_gray(rd_gray_seen);
  end

  assign wr_full   = wr_gray == (rd_gray_held ^ (PTR'(3) << (PTR - 2)));
  assign wr_accept = wr_en && !wr_hold && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  assign wr_level = wr_hold ? '0 : wr_ptr - rd_ptr_seen;
  assign wr_ready = !wr_hold;

  // Writes refused while this side is out of reset
  logic discard;

  assign discard = wr_en && !wr_accept && !wr_rst;

  // Entries flushed by a reader reset
  // The reader freezes its Gray pointer when its reset begins and clears it
  // only after this side has answered, so a synchronizer that is not cleared
  // by the hold still shows the final read pointer two cycles after the
  // answer starts. The writer stops accepting as it answers, so the entries
  // between the two pointers are the ones the reset drops. A reset of this
  // side is not counted here.
  if (COUNT_FLUSHED) begin : flush_count
    logic [PTR-1:0] rd_gray_final;
    logic [PTR-1:0] rd_ptr_final;
    logic [PTR-1:0] wr_ptr_final;
    logic [PTR-1:0] flushed;
    logic           flush;
    logic           flush_start;
    logic [1:0]     flush_stage;
    logic           wr_clear_last;
    logic [PTR:0]   lost_backlog;
    logic           discard_late;
    logic [PTR:0]   flush_amount;

    sync_bits #(.WIDTH(PTR)) final_pointer_sync (
      .clk(wr_clk), .clear(1'b0), .d(rd_gray), .q(rd_gray_final)
    );

    initial begin
      flush_stage   = '0;
      wr_clear_last = 1'b0;
      flush         = 1'b0;
      discard_late  = 1'b0;
      flush_amount  = '0;
      lost_backlog  = '0;
    end

    assign flush_start = wr_clear && !wr_clear_last && wr_answering;

    // Keep the write pointer from before the clear, take the read pointer
    // two cycles later
    always_ff @(posedge wr_clk) begin
      wr_clear_last <= wr_clear;
      flush_stage   <= {flush_stage[0], flush_start};
      if (flush_start)
        wr_ptr_final <= wr_ptr;
      rd_ptr_final  <= from_gray(rd_gray_final);
      flush         <= flush_stage[1];
      flushed       <= wr_ptr_final - rd_ptr_final;
    end

    // Report discards and flushed entries as one pulse each. The pulses
    // come two cycles late, which keeps the full flag and the zero test of
    // the backlog off the path into its adder.
    always_ff @(posedge wr_clk)
      if (wr_rst) begin
        discard_late <= 1'b0;
        flush_amount <= '0;
        lost_backlog <= '0;
        wr_discard   <= 1'b0;
      end else begin
        discard_late <= discard;
        flush_amount <= flush ? (PTR+1)'(flushed) : '0;
        lost_backlog <= lost_backlog - (PTR+1)'(lost_backlog != '0) + (PTR+1)'(discard_late) + flush_amount;
        wr_discard   <= lost_backlog != '0;
      end
  end else begin : discard_only
    logic unused_write_answering;

    assign unused_write_answering = wr_answering;

    always_ff @(posedge wr_clk)
      wr_discard <= discard;
  end

  // Read side
  sync_bits #(.WIDTH(PTR)) write_pointer_sync (
    .clk(rd_clk), .clear(rd_hold), .d(wr_gray), .q(wr_gray_seen)
  );

  always_ff @(posedge rd_clk)
    wr_ptr_seen <= rd_hold ? '0 : from_gray(wr_gray_seen);

  // Prefetch through the memory output register into a two-entry queue
  // The fetch decision uses registered state only, never rd_en, to keep the
  // reader's logic off the memory enable. The fetch pointer runs up to three
  // entries ahead of the pop pointer (four with READ_REGISTER), which is the
  // one published to the writer, so prefetched entries keep their place in
  // memory until popped.
  localparam int SLOTS = READ_REGISTER ? 4 : 3;

  logic [WIDTH-1:0] memory_q;
  logic             staged_valid;
  logic [WIDTH-1:0] source;
  logic             source_valid;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] second;
  logic             pop, take, advance, fetch;
  logic [2:0]       occupancy;

  assign pop       = rd_en && !rd_empty;
  assign occupancy = 3'(queue_count) + 3'(memory_q_valid) + 3'(staged_valid);
  assign fetch     = !rd_hold && fetch_ptr != wr_ptr_seen && occupancy != 3'(SLOTS);

  // Form the queue's next state for both pop outcomes
  // Only registered state enters them, so the reader's pop, which arrives
  // late from the other unit, selects between them in the last LUT. A pop
  // needs an entry, so after a pop the queue holds at most one and always
  // takes a valid source.
  logic             take_if_pop, take_if_stay;
  logic [1:0]       count_if_pop, count_if_stay;
  logic [WIDTH-1:0] head_if_pop, head_if_stay, second_if_pop, second_if_stay;

  assign take_if_pop    = source_valid;
  assign take_if_stay   = source_valid && queue_count != 2'd2;
  assign count_if_pop   = queue_count - 2'd1 + 2'(take_if_pop);
  assign count_if_stay  = queue_count + 2'(take_if_stay);
  assign head_if_pop    = source_valid && queue_count == 2'd1 ? source : second;
  assign head_if_stay   = source_valid && queue_count == 2'd0 ? source : head;
  assign second_if_pop  = source_valid && queue_count == 2'd2 ? source : second;
  assign second_if_stay = source_valid && queue_count == 2'd1 ? source : second;
  assign take           = pop ? take_if_pop : take_if_stay;

  // Storage
  // Split words wider than 18 bits into memories of at most 18 bits. A wider
  // memory takes the 36-bit mode of the block RAM, whose read data leaves on
  // both ports, and the timing model then clocks half of it by the write
  // clock, so those read paths go untimed and show as crossings.
  localparam int LANE_BITS = 18;
  localparam int LANES = (WIDTH + LANE_BITS - 1) / LANE_BITS;

  for (genvar l = 0; l < LANES; l++) begin : lane
    localparam int LOW = l * LANE_BITS;
    localparam int BITS = WIDTH - LOW < LANE_BITS ? WIDTH - LOW : LANE_BITS;

    (* ram_style = "block" *) logic [BITS-1:0] memory [2**DEPTH_LOG2];

    always_ff @(posedge wr_clk)
      if (wr_accept)
        memory[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data[LOW +: BITS];

    always_ff @(posedge rd_clk)
      if (fetch)
        memory_q[LOW +: BITS] <= memory[fetch_ptr[DEPTH_LOG2-1:0]];
  end

  // Register the memory output once more in the fabric. The block RAM's
  // clock-to-output delay alone takes most of a 150 MHz cycle, so the queue
  // multiplexer must not follow it directly at that rate.
  if (READ_REGISTER) begin : read_register
    logic [WIDTH-1:0] staged;

    // Move the entry on from registered state only, which keeps the
    // reader's pop off the enable of the wide staged register. Whenever the
    // staged entry is valid and the queue is not full, the queue takes it.
    assign advance = memory_q_valid && (!staged_valid || queue_count != 2'd2);

    initial staged_valid = 1'b0;

    always_ff @(posedge rd_clk) begin
      if (advance)
        staged <= memory_q;
      if (rd_hold)
        staged_valid <= 1'b0;
      else
        staged_valid <= advance || (staged_valid && !take);
    end

    assign source       = staged;
    assign source_valid = staged_valid;
  end else begin : direct
    assign advance      = take;
    assign staged_valid = 1'b0;
    assign source       = memory_q;
    assign source_valid = memory_q_valid;
  end

  always_ff @(posedge rd_clk) begin
    head   <= pop ? head_if_pop : head_if_stay;
    second <= pop ? second_if_pop : second_if_stay;

    if (rd_hold) begin
      memory_q_valid   <= 1'b0;
      queue_count      <= '0;
      queue_empty_held <= 1'b1;
    end else begin
      memory_q_valid   <= fetch || (memory_q_valid && !advance);
      queue_count      <= pop ? count_if_pop : count_if_stay;
      queue_empty_held <= pop ? count_if_pop == 2'd0 : count_if_stay == 2'd0;
    end

    if (rd_clear) begin
      fetch_ptr <= '0;
      pop_ptr   <= '0;
      rd_gray   <= '0;
    end else begin
      if (fetch)
        fetch_ptr <= fetch_ptr + 1'b1;
      if (pop) begin
        pop_ptr <= pop_ptr + 1'b1;
        rd_gray <= to_gray(pop_ptr + 1'b1);
      end
    end
  end

  assign rd_data  = head;
  // Form the empty flag from a registered queue flag and the two fast hold terms
  // The registered hold terms are left out, because a cycle in which they
  // hold always follows a cycle of hold, which emptied the queue. The check
  // below compares the flag with its definition.
  assign rd_empty = queue_empty_held || rd_hold_now;
  assign rd_level = rd_hold ? '0 : wr_ptr_seen - pop_ptr;
  assign rd_ready = !rd_hold;

  // Pointer sanity
`ifndef SYNTHESIS
  // Check the registered empty flag against its definition
  always @(posedge rd_clk)
    assert (rd_empty == (queue_count == '0 || read_reset.hold_now || read_reset.hold_registered)
            && queue_empty_held == (queue_count == '0))
      else $error("dc_fifo %m: registered empty flag differs from its definition");

  int wr_sanity_errors;
  int rd_sanity_errors;
  logic [PTR-1:0] wr_gray_last;
  logic [PTR-1:0] rd_gray_last;
  logic           wr_hold_last;
  logic           rd_hold_last;

  function automatic bit single_step(logic [PTR-1:0] current, logic [PTR-1:0] previous);
    logic [PTR-1:0] change;
    change = current ^ previous;
    return (change & (change - 1'b1)) == '0;
  endfunction

  initial begin
    wr_sanity_errors = 0;
    rd_sanity_errors = 0;
    wr_gray_last = '0;
    rd_gray_last = '0;
    wr_hold_last = 1'b1;
    rd_hold_last = 1'b1;
  end

  logic [PTR-1:0] written;

  assign written = wr_ptr - rd_ptr_seen;

  always @(posedge wr_clk) begin
    wr_gray_last <= wr_gray;
    wr_hold_last <= wr_hold;
    assert (wr_full == ((wr_ptr ^ rd_ptr_seen) == DEPTH)) else begin
      wr_sanity_errors <= wr_sanity_errors + 1;
      $error("dc_fifo %m: Gray full flag %0d disagrees with the pointers", wr_full);
    end
    if (!wr_hold) begin
      assert (written <= DEPTH) else begin
        wr_sanity_errors <= wr_sanity_errors + 1;
        $error("dc_fifo %m: writer sees %0d entries", written);
      end
      assert (wr_hold_last || single_step(wr_gray, wr_gray_last)) else begin
        wr_sanity_errors <= wr_sanity_errors + 1;
        $error("dc_fifo %m: write Gray pointer moved by more than one bit");
      end
    end
  end

  logic [PTR-1:0] prefetched;
  logic [PTR-1:0] readable;

  assign prefetched = fetch_ptr - pop_ptr;
  assign readable   = wr_ptr_seen - pop_ptr;

  always @(posedge rd_clk) begin
    rd_gray_last <= rd_gray;
    rd_hold_last <= rd_hold;
    if (!rd_hold) begin
      assert (readable <= DEPTH) else begin
        rd_sanity_errors <= rd_sanity_errors + 1;
        $error("dc_fifo %m: reader sees %0d entries", readable);
      end
      assert (prefetched <= PTR'(SLOTS) && prefetched <= readable) else begin
        rd_sanity_errors <= rd_sanity_errors + 1;
        $error("dc_fifo %m: fetch pointer %0d outside the written entries (pop %0d, written %0d)",
               fetch_ptr, pop_ptr, wr_ptr_seen);
      end
      assert (prefetched == PTR'(memory_q_valid) + PTR'(staged_valid) + PTR'(queue_count)) else begin
        rd_sanity_errors <= rd_sanity_errors + 1;
        $error("dc_fifo %m: prefetch count does not match its valid flags");
      end
      assert (rd_hold_last || single_step(rd_gray, rd_gray_last)) else begin
        rd_sanity_errors <= rd_sanity_errors + 1;
        $error("dc_fifo %m: read Gray pointer moved by more than one bit");
      end
    end
  end
`endif

endmodule
