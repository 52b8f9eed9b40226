// Gain stage and level loop

module level_control import demod_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  // Entries from the pacer
  input  logic        in_valid,
  input  logic        in_erased,
  input  logic        in_up,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,

  // Host controls
  input  logic        freeze,
  input  logic        manual,
  input  logic [15:0] gain_start,
  input  logic [15:0] gain_manual,

  // Entries to the estimator, four cycles later
  output logic        out_valid,
  output logic        out_erased,
  output logic        out_up,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,

  // Loop state
  output logic [15:0] gain,
  output logic        fast,
  output logic        held
);

  localparam int BLOCK = 128;
  localparam int APPLY_AFTER = 64;
  localparam int FAST_BLOCK = 32;
  localparam int FAST_BLOCKS = 128;
  localparam int STEP_LIMIT = 25;
  localparam int GAIN_LIMIT = 3072;
  localparam logic [10:0] REFERENCE_LOG = QAM16 ? 11'd1296 : 11'd1280;

  // Tables written by level_control_tables.py
  localparam logic [25*14-1:0] COARSE = {14'd16306, 14'd14533, 14'd12953, 14'd11544, 14'd10289, 14'd9170, 14'd8173, 14'd7284, 14'd6492, 14'd5786, 14'd5157, 14'd4596, 14'd4096, 14'd3651, 14'd3254, 14'd2900, 14'd2584, 14'd2303, 14'd2053, 14'd1830, 14'd1631, 14'd1453, 14'd1295, 14'd1154, 14'd1029};
  localparam logic [16*17-1:0] FINE = {17'd73005, 17'd72482, 17'd71962, 17'd71446, 17'd70934, 17'd70425, 17'd69921, 17'd69419, 17'd68922, 17'd68427, 17'd67937, 17'd67450, 17'd66966, 17'd66486, 17'd66009, 17'd65536};

  // Clamp a register code to +-12 dB
  function automatic logic signed [15:0] clamp_code(input logic signed [17:0] code);
    if (code > 18'sd3072) return 16'sd3072;
    if (code < -18'sd3072) return -16'sd3072;
    return code[15:0];
  endfunction

  // Input side: block position and the code in use
  logic        real_symbol;
  logic        lost;
  logic [6:0]  position;
  logic        block_end;
  logic [13:0] word;
  logic signed [15:0] code;
  logic        pending;
  logic signed [15:0] pending_code;
  logic [13:0] pending_word;

  logic [7:0]  fast_count;
  logic        apply_point;

  assign real_symbol = in_valid && !in_erased && in_up;
  assign lost = in_valid && !in_up;
  assign fast = fast_count != '0;
  assign block_end = real_symbol && position == (fast ? 7'(FAST_BLOCK - 1) : 7'(BLOCK - 1));
  assign apply_point = real_symbol && position == (fast ? 7'(FAST_BLOCK - 1) : 7'(APPLY_AFTER - 1));

  logic        word_ready;
  logic signed [15:0] next_code;
  logic [13:0] next_word;

  always_ff @(posedge clk)
    if (rst) begin
      position   <= '0;
      fast_count <= 8'(FAST_BLOCKS);
      code       <= '0;
      word       <= 14'd4096;
      pending    <= 1'b0;
    end else begin
      if (lost)
        position <= '0;
      else if (block_end)
        position <= '0;
      else if (real_symbol)
        position <= position + 1'b1;

      // Count the fast blocks, again from a declared loss
      if (lost)
        fast_count <= 8'(FAST_BLOCKS);
      else if (block_end && fast)
        fast_count <= fast_count - 1'b1;

      // Take the new code after the 64th real symbol of a block, or at the
      // end of a fast block
      if (apply_point && pending) begin
        code    <= pending_code;
        word    <= pending_word;
        pending <= 1'b0;
      end else if (word_ready) begin
        pending <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (word_ready) begin
      pending_code <= next_code;
      pending_word <= next_word;
    end

  assign gain = code;

  // Mark the hold from the entries at the input, as gain and fast are
  always_ff @(posedge clk)
    if (rst)
      held <= 1'b0;
    else if (in_valid)
      held <= !in_up;

  // Magnitudes and partial products
  logic [7:0]  magnitude_i, magnitude_q;
  logic        negative_i, negative_q;

  assign negative_i  = in_i[7] && !in_erased;
  assign negative_q  = in_q[7] && !in_erased;
  assign magnitude_i = in_erased ? 8'd0 : (in_i[7] ? 8'(-in_i) : in_i);
  assign magnitude_q = in_erased ? 8'd0 : (in_q[7] ? 8'(-in_q) : in_q);

  // Multiply a magnitude by two bits of the word
  function automatic logic [16:0] pair_product(input logic [1:0] bits, input logic [13:0] value);
    return (bits[0] ? 17'(value) : 17'd0) + (bits[1] ? {2'b0, value, 1'b0} : 17'd0);
  endfunction

  // Stage 1: four pair sums per component
  logic [16:0] pairs_i [4];
  logic [16:0] pairs_q [4];
  logic [3:0]  valid_stage;
  logic [3:0]  erased_stage;
  logic [3:0]  up_stage;
  logic [2:0]  negative_i_stage, negative_q_stage;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      pairs_i[n] <= pair_product(magnitude_i[2*n +: 2], word);
      pairs_q[n] <= pair_product(magnitude_q[2*n +: 2], word);
    end
  end

  // Stage 2: two sums per component
  logic [18:0] halves_i [2];
  logic [18:0] halves_q [2];

  always_ff @(posedge clk)
    for (int n = 0; n < 2; n++) begin
      halves_i[n] <= 19'(pairs_i[2*n]) + {pairs_i[2*n+1], 2'b0};
      halves_q[n] <= 19'(pairs_q[2*n]) + {pairs_q[2*n+1], 2'b0};
    end

  // Stage 3: whole product, rounded
  logic [9:0] rounded_i, rounded_q;

  always_ff @(posedge clk) begin
    rounded_i <= 10'((23'(halves_i[0]) + {halves_i[1], 4'b0} + 23'd2048) >> 12);
    rounded_q <= 10'((23'(halves_q[0]) + {halves_q[1], 4'b0} + 23'd2048) >> 12);
  end

  // Stage 4: sign and saturation
  always_ff @(posedge clk) begin
    if (negative_i_stage[2])
      out_i <= rounded_i > 10'd128 ? 8'h80 : 8'(-rounded_i);
    else
      out_i <= rounded_i > 10'd127 ? 8'h7F : rounded_i[7:0];
    if (negative_q_stage[2])
      out_q <= rounded_q > 10'd128 ? 8'h80 : 8'(-rounded_q);
    else
      out_q <= rounded_q > 10'd127 ? 8'h7F : rounded_q[7:0];
  end

  // Entry flags along the stages
  logic [3:0] count_stage;
  logic [3:0] end_stage;
  logic [3:0] lost_stage;

  always_ff @(posedge clk)
    if (rst) begin
      valid_stage <= '0;
      count_stage <= '0;
      end_stage   <= '0;
      lost_stage  <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], in_valid};
      count_stage <= {count_stage[2:0], real_symbol};
      end_stage   <= {end_stage[2:0], block_end};
      lost_stage  <= {lost_stage[2:0], lost};
    end

  always_ff @(posedge clk) begin
    erased_stage     <= {erased_stage[2:0], in_erased};
    up_stage         <= {up_stage[2:0], in_up};
    negative_i_stage <= {negative_i_stage[1:0], negative_i};
    negative_q_stage <= {negative_q_stage[1:0], negative_q};
  end

  assign out_valid  = valid_stage[3];
  assign out_erased = erased_stage[3];
  assign out_up     = up_stage[3];

  // Squares of the output, in fabric
  logic [7:0] output_magnitude_i, output_magnitude_q;

  assign output_magnitude_i = out_i[7] ? 8'(-out_i) : out_i;
  assign output_magnitude_q = out_q[7] ? 8'(-out_q) : out_q;

  // Square a magnitude from two of its bits
  function automatic logic [16:0] pair_square(input logic [1:0] bits, input logic [7:0] value);
    return (bits[0] ? 17'(value) : 17'd0) + (bits[1] ? 17'({value, 1'b0}) : 17'd0);
  endfunction

  logic [16:0] square_pairs_i [4];
  logic [16:0] square_pairs_q [4];
  logic [15:0] square_i, square_q;
  logic [1:0]  count_square, end_square, lost_square;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      square_pairs_i[n] <= pair_square(output_magnitude_i[2*n +: 2], output_magnitude_i) << (2 * n);
      square_pairs_q[n] <= pair_square(output_magnitude_q[2*n +: 2], output_magnitude_q) << (2 * n);
    end
    square_i <= 16'((square_pairs_i[0] + square_pairs_i[1]) + (square_pairs_i[2] + square_pairs_i[3]));
    square_q <= 16'((square_pairs_q[0] + square_pairs_q[1]) + (square_pairs_q[2] + square_pairs_q[3]));
  end

  always_ff @(posedge clk)
    if (rst) begin
      count_square   <= '0;
      end_square     <= '0;
      lost_square    <= '0;
    end else begin
      count_square <= {count_square[0], count_stage[3]};
      end_square   <= {end_square[0], end_stage[3]};
      lost_square  <= {lost_square[0], lost_stage[3]};
    end

  // Block power and held state
  logic [22:0] sum;
  logic [22:0] block_sum;
  logic [22:0] sum_next;
  logic        update_start;
  logic        update_fast;
  logic        update_freeze;
  logic        update_manual;
  logic signed [15:0] update_manual_code;

  assign sum_next = sum + 23'(square_i) + 23'(square_q);

  always_ff @(posedge clk)
    if (rst) begin
      sum          <= '0;
      update_start <= 1'b0;
    end else begin
      update_start <= 1'b0;
      if (lost_square[1]) begin
        sum  <= '0;
      end else begin
        if (count_square[1]) sum <= end_square[1] ? '0 : sum_next;
        if (end_square[1]) update_start <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (end_square[1]) block_sum <= sum_next;

  // Take the mode and the host controls with the block's last symbol
  logic [15:0] manual_sample;

  always_ff @(posedge clk)
    if (block_end) begin
      update_fast   <= fast;
      update_freeze <= freeze;
      update_manual <= manual;
      manual_sample <= gain_manual;
    end

  // Clamp the sampled manual code a cycle later, because the host register
  // may lie across the die. The update reads it at least 10 cycles on.
  always_ff @(posedge clk)
    update_manual_code <= clamp_code(18'(signed'(manual_sample)));

  // Loop update: normalize, step, gain word
  typedef enum logic [3:0] {IDLE, NORMALIZE, ERROR, SCALE, ROUND_STEP, LIMIT, NEXT, STEPS, TABLE, MULTIPLY, ROUND} update_state_t;
  update_state_t state;
  logic [31:0] normalized;
  logic [4:0]  leading_zeros;
  logic [2:0]  shift_index;
  logic [4:0]  shift;
  logic        shift_zero;
  logic [4:0]  top;
  logic signed [12:0] error;
  logic        error_negative;
  logic [15:0] error_magnitude;
  logic [15:0] scaled_magnitude;
  logic [15:0] rounded_magnitude;
  logic signed [15:0] step;
  logic [8:0]  steps;
  logic [8:0]  steps_q;
  logic [13:0] coarse;
  logic [30:0] addend;
  logic [30:0] accumulator;
  logic [2:0]  pair_index;

  // Count leading zeros by halves, 16 then 8, 4, 2 and 1
  logic [31:0] shifted;

  always_comb
    case (shift_index)
      3'd0:    begin shift = 5'd16; shift_zero = normalized[31:16] == '0; shifted = {normalized[15:0], 16'd0}; end
      3'd1:    begin shift = 5'd8;  shift_zero = normalized[31:24] == '0; shifted = {normalized[23:0], 8'd0}; end
      3'd2:    begin shift = 5'd4;  shift_zero = normalized[31:28] == '0; shifted = {normalized[27:0], 4'd0}; end
      3'd3:    begin shift = 5'd2;  shift_zero = normalized[31:30] == '0; shifted = {normalized[29:0], 2'd0}; end
      default: begin shift = 5'd1;  shift_zero = !normalized[31];          shifted = {normalized[30:0], 1'd0}; end
    endcase

  assign top = 5'd31 - leading_zeros;
  assign error_magnitude = error < 0 ? 16'(-error) : 16'(error);


  always_ff @(posedge clk)
    if (rst) begin
      state      <= STEPS;
      word_ready <= 1'b0;
      next_code  <= clamp_code(18'(signed'(gain_start)));
    end else begin
      word_ready <= 1'b0;
      case (state)
        IDLE:
          if (update_start) begin
            normalized    <= 32'(block_sum);
            leading_zeros <= '0;
            shift_index   <= '0;
            state         <= NORMALIZE;
          end
        NORMALIZE: begin
          if (shift_zero) begin
            normalized    <= shifted;
            leading_zeros <= leading_zeros + shift;
          end
          shift_index <= shift_index + 1'b1;
          if (shift_index == 3'd4) state <= ERROR;
        end
        ERROR: begin
          error <= (update_fast ? 13'(REFERENCE_LOG) - 13'd128 : 13'(REFERENCE_LOG))
                 - 13'({top, 6'b0} + 11'(normalized[30:25]));
          state <= SCALE;
        end
        SCALE: begin
          error_negative   <= error < 0;
          scaled_magnitude <= (error_magnitude << 3) + (error_magnitude << 2);
          state            <= ROUND_STEP;
        end
        ROUND_STEP: begin
          // Keep the full width, because 12 |e| / 2 in fast mode reaches 7,776
          rounded_magnitude <= update_fast ? (scaled_magnitude + 16'd1) >> 1 : (scaled_magnitude + 16'd16) >> 5;
          state             <= LIMIT;
        end
        LIMIT: begin
          if (rounded_magnitude > 16'(STEP_LIMIT))
            step <= error_negative ? -16'(STEP_LIMIT) : 16'(STEP_LIMIT);
          else
            step <= error_negative ? -16'(rounded_magnitude) : 16'(rounded_magnitude);
          state <= NEXT;
        end
        NEXT: begin
          if (update_manual)
            next_code <= update_manual_code;
          else if (!update_freeze)
            next_code <= clamp_code(18'(code) + 18'(step));
          else
            next_code <= code;
          state <= STEPS;
        end
        // The table index is registered, because the add from the new
        // code and the coarse table lookup in one cycle limited core_clk
        // where the placer spread the loop (16QAM, 89.07 MHz in a trial)
        STEPS: begin
          steps_q <= steps;
          state   <= TABLE;
        end
        TABLE: begin
          coarse      <= COARSE[14 * steps_q[8:4] +: 14];
          addend      <= 31'(FINE[17 * steps_q[3:0] +: 17]);
          accumulator <= '0;
          pair_index  <= '0;
          state       <= MULTIPLY;
        end
        MULTIPLY: begin
          accumulator <= accumulator + (coarse[0] ? addend : 31'd0) + (coarse[1] ? addend << 1 : 31'd0);
          addend      <= addend << 2;
          coarse      <= coarse >> 2;
          pair_index  <= pair_index + 1'b1;
          if (pair_index == 3'd6) state <= ROUND;
        end
        ROUND: begin
          next_word  <= 14'((accumulator + 31'd32768) >> 16);
          word_ready <= 1'b1;
          state      <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end

  assign steps = 9'((18'(next_code) + 18'(GAIN_LIMIT) + 18'd8) >> 4);

`ifndef SYNTHESIS
  // The new word must be ready before the symbol that takes it
  always_ff @(posedge clk)
    if (!rst && apply_point)
      assert (state == IDLE && !word_ready) else $error("level update not ready where the new word applies");

  // The clamped manual code must have settled when the update reads it
  always_ff @(posedge clk)
    if (!rst && state == NEXT && update_manual)
      assert (update_manual_code == clamp_code(18'(signed'(manual_sample))))
        else $error("manual gain code read before its clamp settled");
`endif

endmodule
