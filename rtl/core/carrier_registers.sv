// Core register window of one carrier

module carrier_registers (
  input  logic clk, rst, reg_rst,

  // Window of the register file
  input  logic [4:0] address,
  // Every writable field lies in the low half
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic read, write,
  output logic [31:0] read_data,

  // Level control
  output logic freeze, manual,
  output logic [15:0] gain_start, gain_manual,
  input  logic [15:0] gain,
  input  logic fast, held,

  // Live snapshot of the link quality readout
  input  logic [31:0] snapshot_block,
  input  logic [15:0] snapshot_level,
  input  logic [17:0] snapshot_clipped,
  input  logic [31:0] snapshot_error_sum,
  input  logic [31:0] snapshot_offset,
  input  logic [12:0] snapshot_flags
);

  localparam logic [4:0] LEVEL_CONTROL = 5'd0;
  localparam logic [4:0] GAIN_START = 5'd1;
  localparam logic [4:0] GAIN_MANUAL = 5'd2;
  localparam logic [4:0] GAIN = 5'd3;
  localparam logic [4:0] SNAPSHOT_BLOCK = 5'd8;
  localparam logic [4:0] LEVEL = 5'd9;
  localparam logic [4:0] CLIPPED = 5'd10;
  localparam logic [4:0] ERROR_SUM = 5'd11;
  localparam logic [4:0] OFFSET = 5'd12;
  localparam logic [4:0] READOUT_FLAGS = 5'd13;

  // Keep the host-set words over a core reset
  always_ff @(posedge clk) begin
    if (write)
      case (address)
        LEVEL_CONTROL: {manual, freeze} <= write_data[1:0];
        GAIN_START: gain_start <= write_data[15:0];
        GAIN_MANUAL: gain_manual <= write_data[15:0];
        default: ;
      endcase
    if (reg_rst) begin
      freeze <= 1'b0;
      manual <= 1'b0;
      gain_start <= '0;
      gain_manual <= '0;
    end
  end

  // Latch the snapshot on a read of its block count
  logic [15:0] latched_level;
  logic [17:0] latched_clipped;
  logic [31:0] latched_error_sum, latched_offset;
  logic [12:0] latched_flags;

  always_ff @(posedge clk) begin
    if (read && address == SNAPSHOT_BLOCK) begin
      latched_level <= snapshot_level;
      latched_clipped <= snapshot_clipped;
      latched_error_sum <= snapshot_error_sum;
      latched_offset <= snapshot_offset;
      latched_flags <= snapshot_flags;
    end
    if (rst) begin
      latched_level <= '0;
      latched_clipped <= '0;
      latched_error_sum <= '0;
      latched_offset <= '0;
      latched_flags <= '0;
    end
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (read)
      case (address)
        LEVEL_CONTROL: read_data <= {30'd0, manual, freeze};
        GAIN_START: read_data <= {16'd0, gain_start};
        GAIN_MANUAL: read_data <= {16'd0, gain_manual};
        GAIN: read_data <= {14'd0, held, fast, gain};
        SNAPSHOT_BLOCK: read_data <= snapshot_block;
        LEVEL: read_data <= {16'd0, latched_level};
        CLIPPED: read_data <= {14'd0, latched_clipped};
        ERROR_SUM: read_data <= latched_error_sum;
        OFFSET: read_data <= latched_offset;
        READOUT_FLAGS: read_data <= {19'd0, latched_flags};
        default: read_data <= '0;
      endcase
    if (rst) read_data <= '0;
  end

endmodule
