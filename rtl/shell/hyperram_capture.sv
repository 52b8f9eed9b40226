// HyperRAM capture

module hyperram_capture import capture_pkg::*; #(
  parameter int ADDRESS_BITS = 22,            // 16-bit words in the memory, log2
  parameter int READ_BURST_WORDS = 64,
  parameter int POWER_UP_CYCLES = 20000
) (
  input  logic                    core_clk,
  input  logic                    reg_rst,
  input  logic                    hram_clk,
  input  logic                    hram_clk90,
  input  logic                    hram_rst,

  // Pacer outputs of the four carriers
  input  logic [3:0]              tap_valid,
  input  logic [3:0]              tap_erased,
  input  logic [3:0][15:0]        tap_symbol,

  // Register interface
  input  logic                    capture_arm,
  input  logic                    capture_stop,
  input  logic [1:0]              capture_carrier,
  input  logic [31:0]             read_base,
  input  logic                    read_base_write,
  output logic [6:0]              capture_status,
  output logic [ADDRESS_BITS:0]   capture_length,
  input  logic [9:0]              window_address,
  output logic [31:0]             window_data,

  // Pins
  output logic                    hram_ck,
  output logic                    hram_ck_n,
  output logic                    hram_cs_n,
  output logic                    hram_reset_n,
  input  logic                    hram_rwds_i,
  output logic                    hram_rwds_o,
  output logic                    hram_rwds_oe,
  input  logic [7:0]              hram_dq_i,
  output logic [7:0]              hram_dq_o,
  output logic [7:0]              hram_dq_oe
);

  localparam logic [ADDRESS_BITS:0] MEMORY_WORDS = (ADDRESS_BITS + 1)'(1) << ADDRESS_BITS;
  localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;

  // Reset the controller and the hram_clk sides of both FIFOs from registers
  // of their own
  // The reset from the clock unit is a long net from wherever the clock unit
  // is placed, so the controller takes it through a flop inside this unit.
  // Each FIFO turns its reset into its hold flag, which gates the command
  // FIFO's pop. The FIFOs enter and leave reset one cycle after the
  // controller, which waits far longer than that before it uses them.
  logic hram_controller_rst;
  logic hram_fifo_rst;

  initial hram_controller_rst = 1'b1;
  initial hram_fifo_rst = 1'b1;

  always_ff @(posedge hram_clk) begin
    hram_controller_rst <= hram_rst;
    hram_fifo_rst       <= hram_controller_rst;
  end

  // Command FIFO, core to hram_clk
  logic                     command_write;
  logic [17:0]              command_entry;
  logic                     command_discard;
  logic [FIFO_DEPTH_LOG2:0] command_write_level;
  logic                     command_write_ready;
  logic [17:0]              command_data;
  logic                     command_empty;
  logic [FIFO_DEPTH_LOG2:0] command_level;
  logic                     command_read_ready;
  logic                     command_pop;

  dc_fifo #(.WIDTH(18), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) command_fifo (
    .wr_clk(core_clk), .wr_rst(reg_rst),
    .wr_en(command_write), .wr_data(command_entry), .wr_discard(command_discard),
    .wr_level(command_write_level), .wr_ready(command_write_ready),
    .rd_clk(hram_clk), .rd_rst(hram_fifo_rst),
    .rd_en(command_pop), .rd_data(command_data), .rd_empty(command_empty),
    .rd_level(command_level), .rd_ready(command_read_ready)
  );

  // Read-out FIFO, hram_clk to core
  logic                     readout_push;
  logic [17:0]              readout_entry;
  logic [FIFO_DEPTH_LOG2:0] readout_write_level;
  logic                     readout_write_ready;
  logic [17:0]              readout_head;
  logic                     readout_empty;
  logic                     readout_read_ready;
  logic                     readout_pop;
  logic                     unused_readout_discard;
  logic [FIFO_DEPTH_LOG2:0] unused_readout_level;

  // Leave the discard flag and read level unused. The controller starts a
  // read burst only with room for all of it and abandons it when the link
  // drops, and the window fill takes entries as they come.
  dc_fifo #(.WIDTH(18), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) readout_fifo (
    .wr_clk(hram_clk), .wr_rst(hram_fifo_rst),
    .wr_en(readout_push), .wr_data(readout_entry), .wr_discard(unused_readout_discard),
    .wr_level(readout_write_level), .wr_ready(readout_write_ready),
    .rd_clk(core_clk), .rd_rst(reg_rst),
    .rd_en(readout_pop), .rd_data(readout_head), .rd_empty(readout_empty),
    .rd_level(unused_readout_level), .rd_ready(readout_read_ready)
  );

  // Controller and I/O cells
  logic       cs_n, dq_oe, rwds_first, rwds_second, rwds_oe;
  logic [1:0] ck_pattern;
  logic [7:0] dq_first, dq_second, dq_sample0, dq_sample1;
  logic       rwds_sample0, rwds_sample1;

  hyperram_controller #(
    .ADDRESS_BITS(ADDRESS_BITS), .READ_BURST_WORDS(READ_BURST_WORDS), .POWER_UP_CYCLES(POWER_UP_CYCLES)
  ) controller (
    .hram_clk, .hram_rst(hram_controller_rst),
    .command_data, .command_empty, .command_level, .command_ready(command_read_ready), .command_pop,
    .readout_push, .readout_data(readout_entry), .readout_level(readout_write_level),
    .readout_ready(readout_write_ready),
    .reset_n(hram_reset_n), .cs_n, .ck_pattern, .dq_first, .dq_second, .dq_oe,
    .rwds_first, .rwds_second, .rwds_oe, .dq_sample0, .dq_sample1, .rwds_sample0, .rwds_sample1
  );

  hyperram_io io (
    .hram_clk, .hram_clk90,
    .cs_n, .ck_pattern, .dq_first, .dq_second, .dq_oe, .rwds_first, .rwds_second, .rwds_oe,
    .dq_sample0, .dq_sample1, .rwds_sample0, .rwds_sample1,
    .hram_ck, .hram_ck_n, .hram_cs_n, .hram_rwds_i, .hram_rwds_o, .hram_rwds_oe,
    .hram_dq_i, .hram_dq_o, .hram_dq_oe
  );

  // Link and memory state
  // A reset of either side resets both FIFOs, which ends any capture or
  // fill, and a HyperRAM reset also loses the memory contents.
  logic link_up;
  logic hram_ready;

  assign link_up = command_write_ready && readout_read_ready;

  // Capture state
  typedef enum logic [2:0] {IDLE, RUNNING, SETTLE, PADDING, STOPPING, WAIT_WRITTEN} capture_state_t;

  capture_state_t state;
  logic [ADDRESS_BITS:0] length;
  logic [6:0] pad_remaining;
  logic done, full, overflow, read_error;

  // Fill state
  typedef enum logic [2:0] {
    FILL_IDLE, FILL_PARAMETER_HIGH, FILL_PARAMETER_LOW, FILL_COMMAND, FILL_DATA, FILL_FINISH
  } fill_state_t;

  fill_state_t fill_state;
  logic        fill_pending;
  logic        window_ready;
  logic [31:0] fill_base;
  logic [11:0] fill_count;
  logic [11:0] fill_pointer;
  logic [15:0] even_symbol;

  // Tap the selected carrier
  logic [1:0]  carrier;
  logic        tap_take;
  logic [15:0] tap_word;
  logic [1:0]  tap_carrier;

  // Follow the register until the arm, so the first entry is already from the new carrier
  assign tap_carrier = state == IDLE ? capture_carrier : carrier;

  always_ff @(posedge core_clk) begin
    tap_take <= tap_valid[tap_carrier];
    if (tap_erased[tap_carrier])
      tap_word <= ERASURE_WORD;
    else if (tap_symbol[tap_carrier] == ERASURE_WORD)
      tap_word <= ERASURE_WORD | 16'h0001;    // keep the erasure code unambiguous, I = -127
    else
      tap_word <= tap_symbol[tap_carrier];
  end

  logic room;
  logic arm_accepted;
  logic stop_now;
  logic written;

  // Write padding and commands only with eight entries free. The level is a
  // carry-chain subtraction in the FIFO, so the flag is registered and keeps
  // a ninth entry for the write made while it is a cycle old.
  always_ff @(posedge core_clk)
    room <= command_write_level < (FIFO_DEPTH_LOG2 + 1)'(FIFO_DEPTH - 9);

  assign arm_accepted = capture_arm && state == IDLE && fill_state == FILL_IDLE && !fill_pending
                        && hram_ready && room;
  assign stop_now     = state == RUNNING
                        && (capture_stop || (tap_take && length == MEMORY_WORDS - (ADDRESS_BITS + 1)'(1)));
  assign written      = readout_pop && readout_head[17:16] == MESSAGE_WRITTEN;

  // Copy the read base beside the fill logic
  // The base comes from the register file across the die. The copy lags by
  // one cycle, and a fill starts at the earliest in the cycle after the
  // write that sets fill_pending, so every fill still sees the new base
  // (checked below).
  logic [31:0] read_base_held;

  always_ff @(posedge core_clk)
    read_base_held <= read_base;

  // Symbols in the read window, clipped to the captured length
  logic [11:0] fill_symbols;

  always_comb begin
    if ({1'b0, read_base_held} >= 33'(length))
      fill_symbols = 12'd0;
    else if (33'(length) - {1'b0, read_base_held} >= 33'(WINDOW_SYMBOLS))
      fill_symbols = 12'(WINDOW_SYMBOLS);
    else
      fill_symbols = 12'(33'(length) - {1'b0, read_base_held});
  end

  // Command FIFO writes, one source per state
  always_comb begin
    command_write = 1'b0;
    command_entry = {ENTRY_SYMBOL, tap_word};
    if (arm_accepted) begin
      command_write = 1'b1;
      command_entry = {ENTRY_COMMAND, OP_START, 12'd0};
    end else if (state == RUNNING && tap_take && !capture_stop) begin
      command_write = 1'b1;
    end else if (state == PADDING && pad_remaining != 7'd0 && room) begin
      command_write = 1'b1;
      command_entry = {ENTRY_SYMBOL, ERASURE_WORD};
    end else if (state == STOPPING && room) begin
      command_write = 1'b1;
      command_entry = {ENTRY_COMMAND, OP_STOP, 12'd0};
    end else if (fill_state == FILL_PARAMETER_HIGH && room) begin
      command_write = 1'b1;
      command_entry = {ENTRY_PARAMETER, fill_base[31:16]};
    end else if (fill_state == FILL_PARAMETER_LOW && room) begin
      command_write = 1'b1;
      command_entry = {ENTRY_PARAMETER, fill_base[15:0]};
    end else if (fill_state == FILL_COMMAND && room) begin
      command_write = 1'b1;
      command_entry = {ENTRY_COMMAND, OP_FILL, fill_count};
    end
  end

  // Capture sequence
  always_ff @(posedge core_clk) begin
    if (reg_rst || !link_up) begin
      state      <= IDLE;
      carrier    <= '0;
      length     <= '0;
      done       <= 1'b0;
      full       <= 1'b0;
      overflow   <= 1'b0;
      read_error <= 1'b0;
      hram_ready <= 1'b0;
    end else begin
      // Count symbols the FIFO accepted, a discard is reported a cycle late
      if (command_discard) begin
        length   <= length - (ADDRESS_BITS + 1)'(1) + (ADDRESS_BITS + 1)'(command_write && state == RUNNING);
        overflow <= 1'b1;
      end else if (command_write && state == RUNNING) begin
        length <= length + (ADDRESS_BITS + 1)'(1);
      end

      case (state)
        IDLE: if (arm_accepted) begin
          carrier    <= capture_carrier;
          length     <= '0;
          done       <= 1'b0;
          full       <= 1'b0;
          overflow   <= 1'b0;
          read_error <= 1'b0;
          state      <= RUNNING;
        end

        RUNNING: if (stop_now) begin
          full  <= !capture_stop;
          state <= SETTLE;
        end

        // Pad to a whole burst once the last discard is known
        SETTLE: begin
          pad_remaining <= 7'(command_discard ? (ADDRESS_BITS + 1)'(1) - length : -length);
          state         <= PADDING;
        end

        PADDING: if (pad_remaining == 7'd0)
          state <= STOPPING;
        else if (room)
          pad_remaining <= pad_remaining - 7'd1;

        STOPPING: if (room)
          state <= WAIT_WRITTEN;

        WAIT_WRITTEN: if (written) begin
          done  <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (readout_pop && readout_head[17:16] == MESSAGE_READY)
        hram_ready <= 1'b1;
      if (readout_pop && readout_head[17:16] == MESSAGE_READ_ERROR)
        read_error <= 1'b1;
    end
  end

  // Read-out messages and symbols
  logic fill_wants_symbol;

  assign fill_wants_symbol = fill_state == FILL_DATA && fill_pointer < fill_count;
  assign readout_pop       = !readout_empty && (readout_head[17:16] != MESSAGE_SYMBOL || fill_wants_symbol
                                                || fill_state != FILL_DATA);

  // Fill the window
  logic        window_write;
  logic [9:0]  window_write_address;
  logic [31:0] window_write_data;
  logic        symbol_ready;
  logic [15:0] symbol;

  assign symbol_ready = fill_pointer >= fill_count
                        || (!readout_empty && readout_head[17:16] == MESSAGE_SYMBOL);
  assign symbol       = fill_pointer >= fill_count ? 16'h0000 : readout_head[15:0];

  always_ff @(posedge core_clk) begin
    window_write <= 1'b0;

    if (reg_rst || !link_up) begin
      fill_state   <= FILL_IDLE;
      fill_pending <= 1'b1;
      window_ready <= 1'b0;
      fill_pointer <= '0;
      fill_count   <= '0;
    end else begin
      if (read_base_write || (state == WAIT_WRITTEN && written))
        fill_pending <= 1'b1;
      if (arm_accepted || read_base_write)
        window_ready <= 1'b0;

      case (fill_state)
        // Start a fill only between captures
        FILL_IDLE: if (fill_pending && state == IDLE && !capture_arm) begin
          fill_pending <= 1'b0;
          window_ready <= 1'b0;
          fill_base    <= read_base_held;
          fill_count   <= fill_symbols;
          fill_pointer <= '0;
          if (fill_symbols == 12'd0)
            fill_state <= FILL_DATA;
          else
            fill_state <= FILL_PARAMETER_HIGH;
        end

        FILL_PARAMETER_HIGH: if (room) fill_state <= FILL_PARAMETER_LOW;
        FILL_PARAMETER_LOW:  if (room) fill_state <= FILL_COMMAND;
        FILL_COMMAND:        if (room) fill_state <= FILL_DATA;

        // Pair symbols into window words, and past the captured length
        // write a whole word of zeros a cycle
        FILL_DATA: if (fill_pointer >= fill_count && !fill_pointer[0]) begin
          fill_pointer         <= fill_pointer + 12'd2;
          window_write         <= 1'b1;
          window_write_address <= fill_pointer[10:1];
          window_write_data    <= 32'h0;
          if (fill_pointer == 12'(WINDOW_SYMBOLS - 2))
            fill_state <= FILL_FINISH;
        end else if (symbol_ready) begin
          fill_pointer <= fill_pointer + 12'd1;
          if (!fill_pointer[0]) begin
            even_symbol <= symbol;
          end else begin
            window_write         <= 1'b1;
            window_write_address <= fill_pointer[10:1];
            window_write_data    <= {symbol, even_symbol};
          end
          if (fill_pointer == 12'(WINDOW_SYMBOLS - 1))
            fill_state <= FILL_FINISH;
        end

        // Report ready once the last word is in the buffer, unless a new
        // base arrived during the fill and another fill follows at once
        FILL_FINISH: begin
          window_ready <= !fill_pending && !read_base_write;
          fill_state   <= FILL_IDLE;
        end

        default: fill_state <= FILL_IDLE;
      endcase
    end
  end

  // Window buffer
  logic [31:0] window [1024];

  always_ff @(posedge core_clk)
    if (window_write)
      window[window_write_address] <= window_write_data;

  always_ff @(posedge core_clk)
    window_data <= window[window_address];

  // Status
  assign capture_status = {read_error, hram_ready, overflow, window_ready, full, done, state != IDLE};
  assign capture_length = length;

`ifndef SYNTHESIS
  // Check that a fill starts from the base the register file holds
  always @(posedge core_clk)
    if (!reg_rst && link_up && fill_state == FILL_IDLE && fill_pending && state == IDLE && !capture_arm)
      assert (read_base_held == read_base)
        else $error("hyperram_capture: fill started from a stale read base");
`endif

endmodule
