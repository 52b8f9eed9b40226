// Link quality readout

module link_quality import demod_pkg::*; (
  input  logic clk, rst,

  // Raw entries from the pacer
  input  logic input_valid, input_erased,
  input  logic [7:0] input_i, input_q,

  // Entries after the gain stage, with the gain that scaled them
  input  logic level_valid, level_erased,
  input  logic [15:0] level_gain,
  input  logic level_fast, level_held,

  // Detector entries and drift term updates
  input  logic drift_entry_valid, drift_entry_erased, drift_entry_up,
  input  logic drift_update,
  input  logic [31:0] drift_update_step,
  input  logic drift_term_valid,

  // Demapper error squares
  input  logic error_valid, error_erased,
  input  logic [14:0] error_square,

  output logic [31:0] snapshot_block,
  output logic [15:0] snapshot_level,
  output logic [17:0] snapshot_clipped,
  output logic [31:0] snapshot_error_sum,
  output logic [31:0] snapshot_offset,
  output logic [12:0] snapshot_flags
);

  localparam int BLOCK_BITS = 16;
  localparam int OFFSET_BLOCKS = 16;
  localparam int OFFSET_SHIFT = QAM16 ? 2 : 4;
  localparam int SUM_BITS = 36;

  typedef logic signed [SUM_BITS-1:0] sum_t;

  function automatic logic at_rail(input logic [7:0] value);
    return value == 8'h80 || value == 8'h7F;
  endfunction

  // Count the clipped components at the pacer. The rail flags of an entry
  // are registered first and added in the next cycle, so that the add does
  // not follow the compare in the cycle the entry arrives; the block's count
  // is read only at the snapshot, which comes many cycles after its last
  // entry (the check at the end of this file holds it).
  logic rail_valid;
  logic [1:0] rails;
  logic [BLOCK_BITS-1:0] input_count;
  logic [17:0] clipped, block_clipped;

  always_ff @(posedge clk) begin
    rail_valid <= input_valid && !input_erased;
    rails <= 2'(at_rail(input_i)) + 2'(at_rail(input_q));
    if (rst) rail_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    logic [17:0] total;
    total = clipped + 18'(rails);
    if (rail_valid) begin
      input_count <= input_count + 1'b1;
      clipped <= total;
      if (input_count == '1) begin
        block_clipped <= total;
        clipped <= '0;
      end
    end
    if (rst) begin
      input_count <= '0;
      clipped <= '0;
      block_clipped <= '0;
    end
  end

  // Sample the level at the block's last symbol
  logic [BLOCK_BITS-1:0] level_count;
  logic [15:0] block_level;
  logic block_fast, block_held;

  always_ff @(posedge clk) begin
    if (level_valid && !level_erased) begin
      level_count <= level_count + 1'b1;
      if (level_count == '1) begin
        block_level <= level_gain == 16'h8000 ? 16'h7FFF : -level_gain;
        block_fast <= level_fast;
        block_held <= level_held;
      end
    end
    if (rst) begin
      level_count <= '0;
      block_level <= '0;
      block_fast <= 1'b0;
      block_held <= 1'b0;
    end
  end

  // Follow the drift term and its held state per detector entry
  logic [BLOCK_BITS-1:0] drift_count;
  logic declared_run, held, invalid_seen, held_seen;
  logic [31:0] drift;
  logic sample_take, sample_invalid, sample_held;
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    logic declared, held_next, valid_next, invalid_next, held_seen_next;
    logic [31:0] drift_next;
    declared = !drift_entry_up || (declared_run && drift_entry_erased);
    held_next = declared || (held && !drift_update);
    valid_next = drift_term_valid || drift_update;
    drift_next = drift_update ? drift + drift_update_step : drift;
    invalid_next = invalid_seen || !valid_next;
    held_seen_next = held_seen || held_next;
    sample_take <= 1'b0;
    if (drift_entry_valid) begin
      declared_run <= declared;
      held <= held_next;
      drift <= drift_next;
      invalid_seen <= invalid_next;
      held_seen <= held_seen_next;
      if (!drift_entry_erased) begin
        drift_count <= drift_count + 1'b1;
        if (drift_count == '1) begin
          sample_take <= 1'b1;
          sample <= drift_next;
          sample_invalid <= invalid_next;
          sample_held <= held_seen_next;
          invalid_seen <= 1'b0;
          held_seen <= 1'b0;
        end
      end
    end
    if (rst) begin
      drift_count <= '0;
      declared_run <= 1'b0;
      held <= 1'b0;
      drift <= '0;
      invalid_seen <= 1'b0;
      held_seen <= 1'b0;
      sample_take <= 1'b0;
      sample_invalid <= 1'b0;
      sample_held <= 1'b0;
    end
  end

  // Keep the last 16 samples in LUT RAM, read as zero and flagged until filled
  (* ram_style = "distributed" *) logic [32:0] ring [OFFSET_BLOCKS];
  logic [3:0] ring_pointer;
  logic ring_full;
  logic [32:0] oldest;
  logic sample_flag;
  sum_t offset_sum;
  logic [4:0] flagged;
  logic newest_invalid, newest_held;

  assign sample_flag = sample_invalid || sample_held;
  assign oldest = ring_full ? ring[ring_pointer] : {1'b1, 32'd0};

  always_ff @(posedge clk)
    if (sample_take) ring[ring_pointer] <= {sample_flag, sample};

  always_ff @(posedge clk) begin
    if (sample_take) begin
      ring_pointer <= ring_pointer + 1'b1;
      if (ring_pointer == 4'(OFFSET_BLOCKS - 1)) ring_full <= 1'b1;
      offset_sum <= offset_sum + SUM_BITS'(signed'(sample)) - SUM_BITS'(signed'(oldest[31:0]));
      flagged <= flagged + 5'(sample_flag) - 5'(oldest[32]);
      newest_invalid <= sample_invalid;
      newest_held <= sample_held;
    end
    if (rst) begin
      ring_pointer <= '0;
      ring_full <= 1'b0;
      offset_sum <= '0;
      flagged <= 5'(OFFSET_BLOCKS);
      newest_invalid <= 1'b0;
      newest_held <= 1'b0;
    end
  end

  // Scale the sum to 2^-36 cycle per symbol and saturate
  logic [31:0] offset_average;

  localparam sum_t LARGEST = 36'sh0_7FFF_FFFF;
  localparam sum_t SMALLEST = -36'sh0_8000_0000;

  always_comb begin
    sum_t shifted;
    shifted = offset_sum >>> OFFSET_SHIFT;
    if (shifted > LARGEST)
      offset_average = 32'h7FFF_FFFF;
    else if (shifted < SMALLEST)
      offset_average = 32'h8000_0000;
    else
      offset_average = 32'(shifted);
  end

  // Sum the error squares and take the snapshot at the block's last symbol
  logic [BLOCK_BITS-1:0] error_count;
  logic [31:0] error_sum;

  always_ff @(posedge clk) begin
    logic [31:0] total;
    total = error_sum + 32'(error_square);
    if (error_valid && !error_erased) begin
      error_count <= error_count + 1'b1;
      error_sum <= total;
      if (error_count == '1) begin
        error_sum <= '0;
        snapshot_block <= snapshot_block + 1'b1;
        snapshot_level <= block_level;
        snapshot_clipped <= block_clipped;
        snapshot_error_sum <= total;
        snapshot_offset <= offset_average;
        snapshot_flags <= {flagged, 3'd0, block_held, block_fast, newest_held, newest_invalid, flagged != '0};
      end
    end
    if (rst) begin
      error_count <= '0;
      error_sum <= '0;
      snapshot_block <= '0;
      snapshot_level <= '0;
      snapshot_clipped <= '0;
      snapshot_error_sum <= '0;
      snapshot_offset <= '0;
      snapshot_flags <= '0;
    end
  end

`ifndef SYNTHESIS
  // Check that every side ended the block before the snapshot takes it
  logic [31:0] input_blocks, level_blocks, sample_blocks;

  always_ff @(posedge clk) begin
    if (rail_valid && input_count == '1) input_blocks <= input_blocks + 1'b1;
    if (level_valid && !level_erased && level_count == '1) level_blocks <= level_blocks + 1'b1;
    if (sample_take) sample_blocks <= sample_blocks + 1'b1;
    if (rst) begin
      input_blocks <= '0;
      level_blocks <= '0;
      sample_blocks <= '0;
    end
  end

  always_ff @(posedge clk)
    if (!rst && error_valid && !error_erased && error_count == '1)
      assert (input_blocks == snapshot_block + 1 && level_blocks == snapshot_block + 1 &&
              sample_blocks == snapshot_block + 1 && !sample_take)
        else $error("link quality block %0d ends at the demapper before the other sides", snapshot_block + 1);
`endif

endmodule
