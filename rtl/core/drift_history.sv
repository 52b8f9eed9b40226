// Drift history of the slip detector

module drift_history import demod_pkg::*; #(
  parameter int N = HALF_WINDOW
) (
  input  logic clk, rst,

  // Block sums from the decision stage
  input  logic sample,
  input  logic sample_full,
  input  logic [1:0] sample_slot,
  input  logic [31:0] window_sum,
  input  logic declared,

  // Accepted decisions from the span record
  input  logic correct,
  input  logic correct_sign,
  input  logic [$clog2(N)+2:0] correct_k0, correct_trigger,

  // Drift term, taken or dropped by the entry at k mod N = DRIFT_APPLY
  input  logic apply,
  input  logic drop,
  output logic pending,
  output logic [31:0] drift_step,
  output logic drift_valid
);

  localparam int N_BITS = $clog2(N);
  localparam int SUM_BITS = 38;
  localparam int POINTER_BITS = $clog2(DRIFT_HISTORY);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // A final sum more than Q * N / 2 from the median of five is refused
  localparam logic signed [32:0] REFUSE_LIMIT = 33'(N) <<< 11;

  typedef logic signed [SUM_BITS-1:0] sum_t;

  logic [31:0] drift;

  // Young block sums
  logic [31:0] young [YOUNG_BLOCKS];
  logic [YOUNG_BLOCKS-1:0] young_valid;

  // History ring in LUT RAM
  (* ram_style = "distributed" *) logic [31:0] ring [DRIFT_HISTORY];
  logic [POINTER_BITS-1:0] pointer;
  logic [COUNT_BITS-1:0] count;
  sum_t sum;

  // Take the block sum the cycle after its last entry, when the window sum
  // holds D' of that entry
  logic sampling, sampling_full;
  logic [1:0] sampling_slot;

  always_ff @(posedge clk) begin
    sampling <= sample;
    sampling_full <= sample_full;
    sampling_slot <= sample_slot;
    if (rst) sampling <= 1'b0;
  end

  // Age the slot's previous block into the history. Every state read
  // happens in the sampling cycle, before a declaration in the same cycle
  // empties the history.
  logic aging, full_history;
  logic [COUNT_BITS-1:0] count_next;

  assign aging = sampling && young_valid[sampling_slot];
  assign full_history = count == COUNT_BITS'(DRIFT_HISTORY);
  assign count_next = full_history ? count : count + 1'b1;

  // Correct the young sums of an accepted decision
  logic correcting, hit_first, hit_next;
  logic [1:0] first_slot;
  logic [31:0] first_value, next_value;

  always_ff @(posedge clk) begin
    logic [2:0] distance;
    logic at_end;
    logic [31:0] first_step, next_step;
    distance = correct_trigger[N_BITS+2:N_BITS] - correct_k0[N_BITS+2:N_BITS];
    at_end = correct_trigger[N_BITS-1:0] == N_BITS'(N - 1);
    first_step = 32'((N_BITS+1)'(N) - (N_BITS+1)'(correct_k0[N_BITS-1:0])) << 12;
    next_step = 32'(correct_k0[N_BITS-1:0]) << 12;
    correcting <= correct;
    first_slot <= correct_k0[N_BITS+1:N_BITS];
    hit_first <= distance != '0 || at_end;
    hit_next <= distance >= 3'd2 || (distance == 3'd1 && at_end);
    first_value <= correct_sign ? first_step : -first_step;
    next_value <= correct_sign ? next_step : -next_step;
    if (rst) correcting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < YOUNG_BLOCKS; slot++) begin
      if (correcting && hit_first && first_slot == 2'(slot))
        young[slot] <= young[slot] + first_value;
      if (correcting && hit_next && first_slot + 2'd1 == 2'(slot))
        young[slot] <= young[slot] + next_value;
    end
    if (sampling) begin
      young[sampling_slot] <= window_sum + drift;
      young_valid[sampling_slot] <= sampling_full;
    end
    if (declared) young_valid <= '0;
    if (rst) young_valid <= '0;
  end

  // Hold the aged block and the history state of the sampling cycle while
  // the outlier test runs, so that a declaration during the test still
  // forms the drift term that the push would have formed before it
  logic [4:1] testing;
  logic test_stale, test_full;
  logic [31:0] test_aged, test_leaving;
  logic [POINTER_BITS-1:0] test_pointer;
  logic [COUNT_BITS-1:0] test_count;
  sum_t test_sum;

  always_ff @(posedge clk) begin
    testing <= {testing[3:1], aging};
    if (aging) begin
      test_aged <= young[sampling_slot];
      test_leaving <= ring[pointer];
      test_pointer <= pointer;
      test_full <= full_history;
      test_count <= count_next;
      test_sum <= sum;
      test_stale <= declared;
    end else if (declared) begin
      test_stale <= 1'b1;
    end
    if (rst) testing <= '0;
  end

  // Compare the aged block with its four younger neighbours. Two cycles
  // after sampling the young sums hold every correction of the decisions
  // before the block's last entry and none of its own.
  logic signed [32:0] neighbour_difference [YOUNG_BLOCKS];
  logic [YOUNG_BLOCKS-1:0] lower, higher;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < YOUNG_BLOCKS; slot++) begin
      if (testing[2]) neighbour_difference[slot] <= 33'(signed'(test_aged)) - 33'(signed'(young[slot]));
      if (testing[3]) begin
        lower[slot] <= neighbour_difference[slot] > REFUSE_LIMIT;
        higher[slot] <= neighbour_difference[slot] < -REFUSE_LIMIT;
      end
    end
  end

  // Refuse the block when three neighbours lie beyond the limit on one side
  function automatic logic three_of_four(input logic [3:0] bits);
    return (bits[0] + bits[1] + bits[2] + bits[3]) >= 3;
  endfunction

  logic accepted, refused;

  assign refused = three_of_four(lower) || three_of_four(higher);
  assign accepted = testing[4] && !refused;

  // Push the accepted block, and keep the pipeline's copy of the history
  // sum so that a declaration in flight empties the history without losing
  // the drift term formed before it
  logic push, push_stale, push_full, added, added_stale, formed, pending_next;
  logic [31:0] push_aged, push_leaving;
  logic [COUNT_BITS-1:0] push_count, added_count, formed_count;
  sum_t push_sum, added_sum, added_difference, total, formed_sum;

  always_ff @(posedge clk) begin
    if (accepted) ring[test_pointer] <= test_aged;
  end

  always_ff @(posedge clk) begin
    push <= accepted;
    push_stale <= test_stale || declared;
    push_full <= test_full;
    push_aged <= test_aged;
    push_leaving <= test_leaving;
    push_count <= test_count;
    push_sum <= test_sum;
    if (accepted && !test_stale && !declared) begin
      pointer <= test_pointer + 1'b1;
      count <= test_count;
    end
    if (declared) begin
      pointer <= '0;
      count <= '0;
    end
    if (rst) begin
      push <= 1'b0;
      pointer <= '0;
      count <= '0;
    end
  end

  // Take the difference, then the new sum
  assign total = added_sum + added_difference;

  always_ff @(posedge clk) begin
    added <= push;
    added_stale <= push_stale || declared;
    added_count <= push_count;
    added_sum <= push_sum;
    added_difference <= SUM_BITS'(signed'(push_aged)) - (push_full ? SUM_BITS'(signed'(push_leaving)) : '0);
    if (added && !added_stale && !declared) sum <= total;
    if (declared) sum <= '0;
    if (rst) begin
      added <= 1'b0;
      sum <= '0;
    end
  end

  // Form the drift term at 8, 16, 32 and 64 block sums
  logic [31:0] next_drift;

  always_ff @(posedge clk) begin
    formed <= added;
    formed_count <= added_count;
    formed_sum <= total;
    if (rst) formed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    logic take;
    take = 1'b0;
    for (int shift = $clog2(DRIFT_FIRST); shift <= $clog2(DRIFT_HISTORY); shift++)
      if (formed_count == COUNT_BITS'(1 << shift)) begin
        next_drift <= 32'(formed_sum >>> shift);
        take = 1'b1;
      end
    pending_next <= formed && take;
    if (rst) pending_next <= 1'b0;
  end

  // Hand the step to the entry at DRIFT_APPLY
  always_ff @(posedge clk) begin
    if (pending_next) begin
      drift_step <= next_drift - drift;
      pending <= 1'b1;
    end
    if (apply) begin
      drift <= drift + drift_step;
      drift_valid <= 1'b1;
    end
    if (apply || drop) pending <= 1'b0;
    if (rst) begin
      drift <= '0;
      drift_step <= '0;
      drift_valid <= 1'b0;
      pending <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Check that a correction never meets the block sum being taken
  always_ff @(posedge clk)
    if (!rst && correcting && sampling)
      assert (!(hit_first && first_slot == sampling_slot) && !(hit_next && first_slot + 2'd1 == sampling_slot))
        else $error("drift history correction meets a new block sum");
`endif

endmodule
