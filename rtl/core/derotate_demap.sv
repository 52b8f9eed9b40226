// Derotation and soft demapper

module derotate_demap import demod_pkg::*; (
  input  logic clk, rst,
  input  logic unw_valid, unw_erased, unw_up,
  input  logic [7:0] unw_i, unw_q,
  // Whole turns of the phase are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [THETA_WIDTH-1:0] unw_theta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [INDEX_WIDTH-1:0] unw_index,
  input  logic [7:0] llr_scale,
  output logic abs_valid, abs_erased, abs_up,
  output logic [INDEX_WIDTH-1:0] abs_index,
  output logic [SYMBOL_LLR_BITS-1:0] abs_llr,
  output logic error_valid, error_erased,
  output logic [14:0] error_square
);

  localparam int STAGES = 8;

  // Keep the table in one flat vector, entry f at [22f +: 22], because Icarus
  // rejects unpacked array parameters and cannot index packed ones
  typedef logic [256*22-1:0] table_t;

  // Build the cosine and sine table, C in [10:0] and S in [21:11]
  function automatic table_t make_table();
    table_t result;
    logic [10:0] cosine, sine;
    for (int f = 0; f < 256; f++) begin
      cosine = 11'(longint'($floor(1024.0 * $cos(2.0 * 3.14159265358979323846 * f / 1024.0) + 0.5)));
      sine = 11'(longint'($floor(1024.0 * $sin(2.0 * 3.14159265358979323846 * f / 1024.0) + 0.5)));
      result[22*f +: 22] = {sine, cosine};
    end
    return result;
  endfunction

  localparam table_t ROTATION = make_table();

  // Round half away from zero, dropping n bits
  function automatic logic signed [19:0] round_drop10(input logic signed [19:0] x);
    return (x + 20'sd511 + $signed({19'd0, !x[19]})) >>> 10;
  endfunction

  function automatic logic signed [17:0] round_drop8(input logic signed [17:0] x);
    return (x + 18'sd127 + $signed({17'd0, !x[17]})) >>> 8;
  endfunction

  function automatic logic [4:0] sat15(input logic signed [17:0] x);
    if (x > 18'sd15) return 5'sd15;
    if (x < -18'sd15) return -5'sd15;
    return 5'(x);
  endfunction

  // Entry flags along the stages
  logic [STAGES-1:0] valid_pipe, erased_pipe, up_pipe;
  logic [INDEX_WIDTH-1:0] index_pipe [STAGES];

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[STAGES-2:0], unw_valid};
    erased_pipe <= {erased_pipe[STAGES-2:0], unw_erased};
    up_pipe <= {up_pipe[STAGES-2:0], unw_up};
    index_pipe[0] <= unw_index;
    for (int s = 1; s < STAGES; s++) index_pipe[s] <= index_pipe[s-1];
    if (rst) valid_pipe <= '0;
  end

  // Round the angle to 1/1024 turn and look up the fine rotation
  // The bits below the table step only round the angle
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] angle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [21:0] rotation_read;
  logic [1:0] quadrant_1, quadrant_2, quadrant_3, quadrant_4;
  logic signed [7:0] i_1, q_1, i_2, q_2;

  assign angle = unw_theta[13:0] + 14'd8;

  always_ff @(posedge clk) begin
    rotation_read <= ROTATION[22*angle[11:4] +: 22];
    quadrant_1 <= angle[13:12];
    i_1 <= unw_i;
    q_1 <= unw_q;
  end

  // Register the coefficients at the multipliers
  logic signed [11:0] cosine_2, sine_2;

  always_ff @(posedge clk) begin
    cosine_2 <= {1'b0, rotation_read[10:0]};
    sine_2 <= {1'b0, rotation_read[21:11]};
    quadrant_2 <= quadrant_1;
    i_2 <= i_1;
    q_2 <= q_1;
  end

  // Multiply I*C, Q*S, Q*C and I*S
  logic signed [19:0] ic_3, qs_3, qc_3, is_3;

  always_ff @(posedge clk) begin
    ic_3 <= i_2 * cosine_2;
    qs_3 <= q_2 * sine_2;
    qc_3 <= q_2 * cosine_2;
    is_3 <= i_2 * sine_2;
    quadrant_3 <= quadrant_2;
  end

  // Sum the products
  logic signed [19:0] xi_4, xq_4;

  always_ff @(posedge clk) begin
    xi_4 <= ic_3 + qs_3;
    xq_4 <= qc_3 - is_3;
    quadrant_4 <= quadrant_3;
  end

  // Round and rotate back by whole quadrants
  logic signed [9:0] yi_5, yq_5;

  always_ff @(posedge clk) begin
    logic signed [9:0] ri, rq;
    ri = 10'(round_drop10(xi_4));
    rq = 10'(round_drop10(xq_4));
    case (quadrant_4)
      2'd0: begin yi_5 <= ri; yq_5 <= rq; end
      2'd1: begin yi_5 <= rq; yq_5 <= -ri; end
      2'd2: begin yi_5 <= -ri; yq_5 <= -rq; end
      default: begin yi_5 <= -rq; yq_5 <= ri; end
    endcase
  end

  // Form the scaled terms, with the distance to the inner level in 16QAM
  logic signed [9:0] term_5 [4];
  logic signed [9:0] term_6 [LLRS];
  logic signed [8:0] scale_6;

  assign term_5[0] = yi_5;
  assign term_5[1] = yq_5;
  assign term_5[2] = 10'sd64 - (yi_5 < 0 ? -yi_5 : yi_5);
  assign term_5[3] = 10'sd64 - (yq_5 < 0 ? -yq_5 : yq_5);

  always_ff @(posedge clk) begin
    for (int n = 0; n < LLRS; n++) term_6[n] <= term_5[n];
    scale_6 <= {1'b0, llr_scale};
  end

  // Multiply by the LLR scale
  logic signed [17:0] product_7 [LLRS];

  always_ff @(posedge clk)
    for (int n = 0; n < LLRS; n++) product_7[n] <= term_6[n] * scale_6;

  // Round, saturate and clear erased entries
  always_ff @(posedge clk)
    for (int n = 0; n < LLRS; n++)
      abs_llr[LLR_WIDTH*n +: LLR_WIDTH] <= erased_pipe[STAGES-2] ? '0 : sat15(round_drop8(product_7[n]));

  // Error magnitude against the nearest level
  localparam int ERROR_STAGES = 6;

  logic [ERROR_STAGES-1:0] error_valid_pipe, error_erased_pipe;
  logic [8:0] magnitude_i_6, magnitude_q_6;
  logic [6:0] error_i_7, error_q_7;

  function automatic logic [8:0] magnitude(input logic signed [9:0] y);
    return 9'(y < 0 ? -y : y);
  endfunction

  // The derotated value stays within 181, so the error fits 7 bits
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [6:0] distance(input logic [8:0] value);
    logic [8:0] level, difference;
    level = !QAM16 ? 9'd64 : (value >= 9'd64 ? 9'd96 : 9'd32);
    difference = value >= level ? value - level : level - value;
    return 7'(difference);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    error_valid_pipe <= {error_valid_pipe[ERROR_STAGES-2:0], valid_pipe[4]};
    error_erased_pipe <= {error_erased_pipe[ERROR_STAGES-2:0], erased_pipe[4]};
    magnitude_i_6 <= magnitude(yi_5);
    magnitude_q_6 <= magnitude(yq_5);
    error_i_7 <= distance(magnitude_i_6);
    error_q_7 <= distance(magnitude_q_6);
    if (rst) error_valid_pipe <= '0;
  end

  // Square in fabric as shifted rows, two rows a part, to keep the multipliers free
  function automatic logic [13:0] rows(input logic [6:0] value, input int first, input int last);
    logic [13:0] sum;
    sum = '0;
    for (int k = first; k <= last; k++)
      if (value[k]) sum = sum + (14'(value) << k);
    return sum;
  endfunction

  logic [13:0] part_i_8 [4], part_q_8 [4];
  logic [13:0] low_i_9, high_i_9, low_q_9, high_q_9;
  logic [13:0] square_i_10, square_q_10;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      part_i_8[n] <= rows(error_i_7, 2 * n, n == 3 ? 6 : 2 * n + 1);
      part_q_8[n] <= rows(error_q_7, 2 * n, n == 3 ? 6 : 2 * n + 1);
    end
    low_i_9 <= part_i_8[0] + part_i_8[1];
    high_i_9 <= part_i_8[2] + part_i_8[3];
    low_q_9 <= part_q_8[0] + part_q_8[1];
    high_q_9 <= part_q_8[2] + part_q_8[3];
    square_i_10 <= low_i_9 + high_i_9;
    square_q_10 <= low_q_9 + high_q_9;
    error_square <= 15'(square_i_10) + 15'(square_q_10);
  end

  assign error_valid = error_valid_pipe[ERROR_STAGES-1];
  assign error_erased = error_erased_pipe[ERROR_STAGES-1];

`ifndef SYNTHESIS
  // Check the error bound
  always_ff @(posedge clk)
    if (!rst && valid_pipe[5] && !erased_pipe[5])
      assert (magnitude_i_6 <= 9'd181 && magnitude_q_6 <= 9'd181) else $error("derotated value beyond 181");
`endif

  assign abs_valid = valid_pipe[STAGES-1];
  assign abs_erased = erased_pipe[STAGES-1];
  assign abs_up = up_pipe[STAGES-1];
  assign abs_index = index_pipe[STAGES-1];

endmodule
