// Blind phase search

module blind_phase_search import demod_pkg::*; #(
  parameter int TAG_WIDTH = 1
) (
  input  logic clk, rst,
  input  logic in_valid, in_erased,
  input  logic signed [7:0] in_i, in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic out_valid,
  output logic signed [11:0] out_phase,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int PHASES = TEST_PHASES;
  localparam int STEPS = PHASES / 2;
  localparam int SELECT_WIDTH = $clog2(PHASES);
  localparam int DISTANCE_WIDTH = 12;
  localparam int SUM_WIDTH = DISTANCE_WIDTH + $clog2(EST_WINDOW);
  localparam int PRODUCT_WIDTH = 17;
  localparam int COUNT_WIDTH = $clog2(EST_WINDOW + 1);

  // Symbols in the window below which the estimate holds
  localparam int HOLD_BELOW = 32;

  // The tag carries one more bit, set when the window holds enough symbols
  localparam int CARRIED_WIDTH = TAG_WIDTH + 1;

  // Coefficients of the rotation by k steps of Q/B, round(256 cos) and round(256 |sin|)
  // Functions hold the tables because Icarus rejects unpacked array
  // parameters.
  function automatic int cosine(input int k);
    case (k)
      0: return 256;
      1: return 255;
      2: return 251;
      3: return 245;
      4: return 237;
      5: return 226;
      6: return 213;
      7: return 198;
      8: return 181;
      default: return 0;
    endcase
  endfunction

  function automatic int sine(input int k);
    case (k)
      0: return 0;
      1: return 25;
      2: return 50;
      3: return 74;
      4: return 98;
      5: return 121;
      6: return 142;
      7: return 162;
      8: return 181;
      default: return 0;
    endcase
  endfunction

  // Multiply by a coefficient with shifts and adds
  // The multiples 3x, 5x, 7x and 9x are formed once per component and
  // shared, so every coefficient takes at most two adders after them.
  function automatic logic signed [PRODUCT_WIDTH-1:0] scale(
    input logic signed [PRODUCT_WIDTH-1:0] x, x3, x5, x7, x9,
    input int coefficient
  );
    case (coefficient)
      25:  return (x5 <<< 2) + x5;
      50:  return (x5 <<< 3) + (x5 <<< 1);
      74:  return (x <<< 6) + (x5 <<< 1);
      98:  return (x7 <<< 4) - (x7 <<< 1);
      121: return (x <<< 7) - x7;
      142: return (x <<< 7) + (x7 <<< 1);
      162: return (x9 <<< 4) + (x9 <<< 1);
      181: return (x3 <<< 6) - (x <<< 3) - x3;
      198: return (x3 <<< 6) + (x3 <<< 1);
      213: return (x <<< 8) - (x3 <<< 4) + x5;
      226: return (x7 <<< 5) + (x <<< 1);
      237: return (x <<< 8) - (x <<< 4) - x3;
      245: return (x <<< 8) - (x <<< 3) - x3;
      251: return (x <<< 8) - x5;
      255: return (x <<< 8) - x;
      default: return '0;
    endcase
  endfunction

  // Check that the tables match the number of test phases
  if (STEPS != 8) begin : table_size
    $error("the coefficient tables hold 9 steps, not %0d", STEPS + 1);
  end

  // Check every recipe against its coefficient
  for (genvar k = 1; k <= STEPS; k++) begin : recipe_check
    if (int'(scale(1, 3, 5, 7, 9, cosine(k))) != cosine(k)) begin : cosine_missing
      $error("no shift-add recipe for coefficient %0d", cosine(k));
    end
    if (int'(scale(1, 3, 5, 7, 9, sine(k))) != sine(k)) begin : sine_missing
      $error("no shift-add recipe for coefficient %0d", sine(k));
    end
  end

  // Subtract the nearest 16QAM level
  // The levels are odd multiples of 32, so only the bits above bit 4 change.
  // A rotated component lies in [-181, 180], so the residue fits in 8 bits.
  function automatic logic signed [7:0] residue(input logic signed [8:0] t);
    logic [2:0] upper;
    case (t[8:5])
      4'b1010: upper = 3'b101;   // t >>> 5 = -6, level -96
      4'b1011: upper = 3'b110;
      4'b1100: upper = 3'b111;
      4'b1101: upper = 3'b000;
      4'b1110: upper = 3'b111;   // level -32
      4'b1111: upper = 3'b000;
      4'b0000: upper = 3'b111;   // level 32
      4'b0001: upper = 3'b000;
      4'b0010: upper = 3'b111;   // level 96
      4'b0011: upper = 3'b000;
      4'b0100: upper = 3'b001;
      4'b0101: upper = 3'b010;
      default: upper = 3'bxxx;
    endcase
    return {upper, t[4:0]};
  endfunction

  // Count the symbols in the window
  // The count includes the entering entry, as the window sums will when its
  // estimate leaves.
  logic [EST_WINDOW-1:0] symbol_history;
  logic [COUNT_WIDTH-1:0] symbols, symbols_next;
  logic enough;

  assign symbols_next = symbols + COUNT_WIDTH'(!in_erased) - COUNT_WIDTH'(symbol_history[EST_WINDOW-1]);
  assign enough = symbols_next >= COUNT_WIDTH'(HOLD_BELOW);

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_history <= '0;
      symbols <= '0;
    end else if (in_valid) begin
      symbol_history <= {symbol_history[EST_WINDOW-2:0], !in_erased};
      symbols <= symbols_next;
    end
  end

  // Form the shared multiples
  logic valid_1, erased_1;
  logic signed [PRODUCT_WIDTH-1:0] i_1, i3_1, i5_1, i7_1, i9_1;
  logic signed [PRODUCT_WIDTH-1:0] q_1, q3_1, q5_1, q7_1, q9_1;
  logic [CARRIED_WIDTH-1:0] tag_1;

  logic signed [PRODUCT_WIDTH-1:0] i_wide, q_wide;

  assign i_wide = PRODUCT_WIDTH'(in_i);
  assign q_wide = PRODUCT_WIDTH'(in_q);

  always_ff @(posedge clk) begin
    valid_1 <= rst ? 1'b0 : in_valid;
    erased_1 <= in_erased;
    tag_1 <= {in_tag, enough};
    i_1 <= i_wide;
    i3_1 <= (i_wide <<< 1) + i_wide;
    i5_1 <= (i_wide <<< 2) + i_wide;
    i7_1 <= (i_wide <<< 3) - i_wide;
    i9_1 <= (i_wide <<< 3) + i_wide;
    q_1 <= q_wide;
    q3_1 <= (q_wide <<< 1) + q_wide;
    q5_1 <= (q_wide <<< 2) + q_wide;
    q7_1 <= (q_wide <<< 3) - q_wide;
    q9_1 <= (q_wide <<< 3) + q_wide;
  end

  // Multiply by the coefficients
  // At 45 degrees the sine equals the cosine, so that step has no sine products.
  logic valid_2, erased_2;
  logic [STEPS:1][PRODUCT_WIDTH-1:0] i_cos_2, q_cos_2;
  logic [STEPS-1:1][PRODUCT_WIDTH-1:0] i_sin_2, q_sin_2;
  logic signed [7:0] i_2, q_2;
  logic [CARRIED_WIDTH-1:0] tag_2;

  always_ff @(posedge clk) begin
    valid_2 <= rst ? 1'b0 : valid_1;
    erased_2 <= erased_1;
    tag_2 <= tag_1;
    i_2 <= 8'(i_1);
    q_2 <= 8'(q_1);
    for (int k = 1; k <= STEPS; k++) begin
      i_cos_2[k] <= scale(i_1, i3_1, i5_1, i7_1, i9_1, cosine(k));
      q_cos_2[k] <= scale(q_1, q3_1, q5_1, q7_1, q9_1, cosine(k));
    end
    for (int k = 1; k < STEPS; k++) begin
      i_sin_2[k] <= scale(i_1, i3_1, i5_1, i7_1, i9_1, sine(k));
      q_sin_2[k] <= scale(q_1, q3_1, q5_1, q7_1, q9_1, sine(k));
    end
  end

  // Rotate by every test phase
  // Test phase b rotates by b - B/2 steps, so b = B/2 + k and b = B/2 - k
  // share the products of step k and differ only in the sign of the sine.
  logic valid_3, erased_3;
  logic [PHASES-1:0][8:0] u_3, v_3;
  logic [CARRIED_WIDTH-1:0] tag_3;

  always_ff @(posedge clk) begin
    valid_3 <= rst ? 1'b0 : valid_2;
    erased_3 <= erased_2;
    tag_3 <= tag_2;
    for (int k = 1; k < STEPS; k++) begin
      u_3[STEPS+k] <= 9'((signed'(i_cos_2[k]) + signed'(q_sin_2[k])) >>> 8);
      v_3[STEPS+k] <= 9'((signed'(q_cos_2[k]) - signed'(i_sin_2[k])) >>> 8);
      u_3[STEPS-k] <= 9'((signed'(i_cos_2[k]) - signed'(q_sin_2[k])) >>> 8);
      v_3[STEPS-k] <= 9'((signed'(q_cos_2[k]) + signed'(i_sin_2[k])) >>> 8);
    end
    u_3[STEPS] <= 9'(i_2);
    v_3[STEPS] <= 9'(q_2);
    u_3[0] <= 9'((signed'(i_cos_2[STEPS]) - signed'(q_cos_2[STEPS])) >>> 8);
    v_3[0] <= 9'((signed'(q_cos_2[STEPS]) + signed'(i_cos_2[STEPS])) >>> 8);
  end

  // Pack the residues into multiplier operands
  // With a = du + 128*dv and b = du - 128*dv, the product a*b is
  // du*du - 2^14*dv*dv, which gives both squares from one multiplier
  // because du*du < 2^14. An erasure clears the operands, so its distances
  // are zero.
  logic valid_4;
  logic [PHASES-1:0][14:0] operand_a_4, operand_b_4;
  logic [CARRIED_WIDTH-1:0] tag_4;

  always_ff @(posedge clk) begin
    valid_4 <= rst ? 1'b0 : valid_3;
    tag_4 <= tag_3;
    for (int b = 0; b < PHASES; b++) begin
      logic signed [14:0] du, dv;
      du = 15'(residue(signed'(u_3[b])));
      dv = 15'(residue(signed'(v_3[b])));
      if (erased_3) begin
        operand_a_4[b] <= '0;
        operand_b_4[b] <= '0;
      end else begin
        operand_a_4[b] <= du + (dv <<< 7);
        operand_b_4[b] <= du - (dv <<< 7);
      end
    end
  end

  // Square the residues
  logic valid_5;
  logic [PHASES-1:0][27:0] product_5;
  logic [CARRIED_WIDTH-1:0] tag_5;

  always_ff @(posedge clk) begin
    valid_5 <= rst ? 1'b0 : valid_4;
    tag_5 <= tag_4;
    for (int b = 0; b < PHASES; b++)
      product_5[b] <= 28'(signed'(operand_a_4[b])) * 28'(signed'(operand_b_4[b]));
  end

  // Form the distances
  // A residue is at most 85 in magnitude, so a distance is at most 3,612 and
  // the limit of 4,095 never applies. The 12-bit field holds every distance
  // exactly.
  logic valid_6;
  logic [PHASES-1:0][DISTANCE_WIDTH-1:0] distance_6;
  logic [CARRIED_WIDTH-1:0] tag_6;

  always_ff @(posedge clk) begin
    valid_6 <= rst ? 1'b0 : valid_5;
    tag_6 <= tag_5;
    for (int b = 0; b < PHASES; b++) begin
      logic signed [27:0] product;
      logic [13:0] squares;
      product = signed'(product_5[b]);
      squares = product[13:0] - 14'(product >>> 14);
      distance_6[b] <= DISTANCE_WIDTH'(squares >> 2);
    end
  end

  // Sum over the window
  logic window_valid;
  logic [PHASES-1:0][SUM_WIDTH-1:0] window;
  logic [CARRIED_WIDTH-1:0] window_tag;

  window_sum #(
    .LANES(PHASES),
    .WIDTH(DISTANCE_WIDTH),
    .SIGNED_VALUES(1'b0),
    .SUM_WIDTH(SUM_WIDTH),
    .DEPTH(EST_WINDOW),
    .TAG_WIDTH(CARRIED_WIDTH)
  ) sums (
    .clk,
    .rst,
    .in_valid(valid_6),
    .in_value(distance_6),
    .in_tag(tag_6),
    .out_valid(window_valid),
    .out_sum(window),
    .out_tag(window_tag)
  );

  // Find the minimum, one level per stage
  // The candidates form a binary tree in heap order, with test phase b at
  // node B + b and the winner at node 1. The right child wins only when
  // strictly smaller, so the lowest b wins a tie. The tree compares the sums
  // without their low SHIFT bits, and every node carries the low RISE_WIDTH
  // bits of its winner's two neighbours along with the winner.
  localparam int LEVELS = SELECT_WIDTH;
  localparam int SHIFT = 9;
  localparam int KEY_WIDTH = SUM_WIDTH - SHIFT;
  localparam int RISE_WIDTH = 4;

  logic [LEVELS:0] level_valid;
  logic [LEVELS:0][CARRIED_WIDTH-1:0] level_tag;
  logic [2*PHASES-1:2][KEY_WIDTH-1:0] node_key;
  logic [2*PHASES-1:2][RISE_WIDTH-1:0] node_left, node_right;
  logic [2*PHASES-1:1][SELECT_WIDTH-1:0] node_index;
  logic [RISE_WIDTH-1:0] rise_left, rise_right;

  assign level_valid[0] = window_valid;
  assign level_tag[0] = window_tag;

  // Test phases wrap around the quadrant, so b = 0 and b = B - 1 are neighbours
  for (genvar b = 0; b < PHASES; b++) begin : leaf
    assign node_key[PHASES+b] = window[b][SUM_WIDTH-1:SHIFT];
    assign node_left[PHASES+b] = window[(b + PHASES - 1) % PHASES][SHIFT +: RISE_WIDTH];
    assign node_right[PHASES+b] = window[(b + 1) % PHASES][SHIFT +: RISE_WIDTH];
    assign node_index[PHASES+b] = SELECT_WIDTH'(b);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int FIRST = PHASES >> (level + 1);

    logic valid_out;
    logic [CARRIED_WIDTH-1:0] tag_out;

    always_ff @(posedge clk) begin
      valid_out <= rst ? 1'b0 : level_valid[level];
      tag_out <= level_tag[level];
    end

    assign level_valid[level+1] = valid_out;
    assign level_tag[level+1] = tag_out;

    for (genvar n = FIRST; n < 2 * FIRST; n++) begin : node
      logic right;
      logic [SELECT_WIDTH-1:0] index_out;

      assign right = node_key[2*n+1] < node_key[2*n];

      always_ff @(posedge clk)
        index_out <= right ? node_index[2*n+1] : node_index[2*n];

      assign node_index[n] = index_out;

      if (n > 1) begin : keep
        logic [KEY_WIDTH-1:0] key_out;
        logic [RISE_WIDTH-1:0] left_out, right_out;

        always_ff @(posedge clk) begin
          key_out <= right ? node_key[2*n+1] : node_key[2*n];
          left_out <= right ? node_left[2*n+1] : node_left[2*n];
          right_out <= right ? node_right[2*n+1] : node_right[2*n];
        end

        assign node_key[n] = key_out;
        assign node_left[n] = left_out;
        assign node_right[n] = right_out;
      end else begin : rise
        // Subtract the winner from its neighbours
        // Both children form their rises before the choice, so the root adds
        // only a multiplexer after its compare. The rises are taken modulo
        // 2^RISE_WIDTH, which holds them at every operating point.
        logic [1:0][RISE_WIDTH-1:0] child_left, child_right;

        for (genvar child = 0; child < 2; child++) begin : child_rise
          assign child_left[child] = node_left[2*n+child] - node_key[2*n+child][RISE_WIDTH-1:0];
          assign child_right[child] = node_right[2*n+child] - node_key[2*n+child][RISE_WIDTH-1:0];
        end

        always_ff @(posedge clk) begin
          rise_left <= child_left[right];
          rise_right <= child_right[right];
        end
      end
    end
  end

  // Divider stages, stage 0 holding the spread and the total
  localparam int FRACTION_BITS = 3;

  logic [FRACTION_BITS:0] divide_valid;
  logic [FRACTION_BITS:0][CARRIED_WIDTH-1:0] divide_tag;
  logic [FRACTION_BITS:0][SELECT_WIDTH-1:0] divide_index;
  logic [FRACTION_BITS:0] divide_toward_right;
  logic [FRACTION_BITS-1:0][RISE_WIDTH:0] divide_remainder, divide_total;
  logic [FRACTION_BITS:1][FRACTION_BITS-1:0] divide_quotient;

  // Form the spread and the total of the rises
  // A total of zero is taken as one, so that the quotient below is zero.
  always_ff @(posedge clk) begin
    logic signed [RISE_WIDTH+1:0] difference;
    logic [RISE_WIDTH:0] total;
    difference = (RISE_WIDTH+2)'(rise_left) - (RISE_WIDTH+2)'(rise_right);
    total = (RISE_WIDTH+1)'(rise_left) + (RISE_WIDTH+1)'(rise_right);
    divide_valid[0] <= rst ? 1'b0 : level_valid[LEVELS];
    divide_tag[0] <= level_tag[LEVELS];
    divide_index[0] <= node_index[1];
    divide_toward_right[0] <= !difference[RISE_WIDTH+1];
    divide_remainder[0] <= (RISE_WIDTH+1)'(difference[RISE_WIDTH+1] ? -difference : difference);
    divide_total[0] <= {total[RISE_WIDTH:1], total[0] | (total == '0)};
  end

  // Divide the spread by the total, one quotient bit per stage
  // The spread never exceeds the total, so the quotient is floor(8 * spread
  // / total) limited to 7.
  for (genvar step = 0; step < FRACTION_BITS; step++) begin : divide
    logic [RISE_WIDTH+1:0] doubled, reduced;
    logic [FRACTION_BITS-2:0] quotient_before;

    assign doubled = {divide_remainder[step], 1'b0};
    assign reduced = doubled - (RISE_WIDTH+2)'(divide_total[step]);

    if (step == 0) begin : first
      assign quotient_before = '0;
    end else begin : later
      assign quotient_before = divide_quotient[step][FRACTION_BITS-2:0];
    end

    always_ff @(posedge clk) begin
      divide_valid[step+1] <= rst ? 1'b0 : divide_valid[step];
      divide_tag[step+1] <= divide_tag[step];
    end

    // Hold the last estimate while the window holds too few symbols
    // Only an entry with enough symbols loads the last stage, so the phase
    // formed from it stays until the next such entry. After a reset the
    // phase is 0, as the unwrap starts.
    if (step == FRACTION_BITS - 1) begin : hold
      logic load;

      assign load = divide_valid[step] && divide_tag[step][0];

      always_ff @(posedge clk) begin
        if (rst) begin
          divide_index[step+1] <= SELECT_WIDTH'(PHASES / 2);
          divide_toward_right[step+1] <= 1'b1;
          divide_quotient[step+1] <= '0;
        end else if (load) begin
          divide_index[step+1] <= divide_index[step];
          divide_toward_right[step+1] <= divide_toward_right[step];
          divide_quotient[step+1] <= {quotient_before, !reduced[RISE_WIDTH+1]};
        end
      end
    end else begin : pass
      always_ff @(posedge clk) begin
        divide_index[step+1] <= divide_index[step];
        divide_toward_right[step+1] <= divide_toward_right[step];
        divide_quotient[step+1] <= {quotient_before, !reduced[RISE_WIDTH+1]};
      end
    end

    // Keep the remainder for the next bit
    if (step < FRACTION_BITS - 1) begin : keep_remainder
      always_ff @(posedge clk) begin
        divide_total[step+1] <= divide_total[step];
        divide_remainder[step+1] <= (RISE_WIDTH+1)'(reduced[RISE_WIDTH+1] ? doubled : reduced);
      end
    end
  end

  // Convert the winning index and the quotient to a phase
  // The quotient moves the phase by sixteenths of a test phase step towards
  // the lower neighbour, and the result wraps within the quadrant.
  logic [11:0] coarse, offset;

  assign coarse = 12'((int'(divide_index[FRACTION_BITS]) - PHASES / 2) * (QUADRANT / PHASES));
  assign offset = 12'(int'(divide_quotient[FRACTION_BITS]) * (QUADRANT / PHASES / 2**(FRACTION_BITS + 1)));

  assign out_valid = divide_valid[FRACTION_BITS];
  assign out_tag = divide_tag[FRACTION_BITS][CARRIED_WIDTH-1:1];
  assign out_phase = signed'(divide_toward_right[FRACTION_BITS] ? coarse + offset : coarse - offset);

endmodule
