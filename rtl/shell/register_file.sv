// Register file

module register_file import demod_pkg::*; #(
  parameter int LENGTH_BITS = 23
) (
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   reg_rst,
  input  logic                   core_in_reset,

  // Requests from the QSPI target
  input  logic                   request_valid,
  input  logic                   request_write,
  input  logic [13:0]            request_address,
  input  logic [31:0]            request_data,
  output logic                   response_valid,
  output logic [2:0]             response_status,
  output logic [31:0]            response_data,

  // Configuration, resets and interrupt
  output carrier_cfg_t [3:0]     carrier_cfg,
  output logic [7:0]             llr_scale,
  output logic                   soft_core_reset,
  output logic                   soft_tx_reset,
  output logic                   soft_hram_reset,
  output logic [3:0]             soft_rx_reset,
  output logic                   irq_n,

  // Status from the core and the clock unit
  input  carrier_status_t [3:0]  carrier_status,
  input  logic [2:0]             pll_lock,
  input  logic [31:0]            frame_count_gray,

  // Capture control and status
  output logic                   capture_arm,
  output logic                   capture_stop,
  output logic [1:0]             capture_carrier,
  output logic [31:0]            capture_read_base,
  output logic                   capture_read_base_write,
  input  logic [6:0]             capture_status,
  input  logic [LENGTH_BITS-1:0] capture_length,
  output logic [9:0]             window_address,
  input  logic [31:0]            window_data,

  // Core register window of each carrier
  output logic [4:0]             core_register_address,
  output logic [31:0]            core_register_write_data,
  output logic [3:0]             core_register_read,
  output logic [3:0]             core_register_write,
  input  logic [3:0][31:0]       core_register_read_data
);

  // Word addresses
  localparam logic [13:0] ADDRESS_ID                = 14'h000;
  localparam logic [13:0] ADDRESS_CONTROL           = 14'h001;
  localparam logic [13:0] ADDRESS_STATUS            = 14'h002;
  localparam logic [13:0] ADDRESS_LLR_SCALE         = 14'h003;
  localparam logic [13:0] ADDRESS_FRAME_COUNT       = 14'h004;
  localparam logic [13:0] ADDRESS_IRQ_STATUS        = 14'h005;
  localparam logic [13:0] ADDRESS_IRQ_ENABLE        = 14'h006;
  localparam logic [13:0] ADDRESS_CAPTURE_CTRL      = 14'h200;
  localparam logic [13:0] ADDRESS_CAPTURE_STATUS    = 14'h201;
  localparam logic [13:0] ADDRESS_CAPTURE_LENGTH    = 14'h202;
  localparam logic [13:0] ADDRESS_CAPTURE_READ_BASE = 14'h203;

  // Word offsets inside a carrier block
  localparam logic [5:0] OFFSET_CARRIER_STATUS = 6'd0;
  localparam logic [5:0] OFFSET_LANE_CFG       = 6'd1;    // to 5
  localparam logic [5:0] OFFSET_LANE_APPLY     = 6'd6;
  localparam logic [5:0] OFFSET_INJECT_INDEX   = 6'd8;
  localparam logic [5:0] OFFSET_INJECT_CTRL    = 6'd9;
  localparam logic [5:0] OFFSET_COUNTERS       = 6'd16;   // to 23
  localparam logic [5:0] OFFSET_LAST_SLIP_K0   = 6'd24;
  localparam logic [5:0] OFFSET_LAST_SLIP_KD   = 6'd25;
  localparam logic [5:0] OFFSET_LAST_SLIP_SIGN = 6'd26;
  localparam logic [5:0] OFFSET_ENTRY_INDEX    = 6'd27;
  localparam logic [5:0] OFFSET_CORE_WINDOW    = 6'd32;   // to 63

  localparam logic [31:0] ID_VALUE = 32'h0DE0_0000 + 32'(QAM16);
  localparam int WINDOW_READY_BIT = 3;                     // of CAPTURE_STATUS

  // Decode
  // The QSPI target loads the request fields a cycle before request_valid,
  // so they are copied and decoded here into registers beside the register
  // file, and every use below starts from those.
  logic        write_request;
  logic [31:0] data;
  logic        in_window;
  logic        counter_address;
  logic [4:0]  counter_index;
  logic [31:0] counter_select;
  logic        request_in_block;
  logic [3:0]  in_core_window;

  assign request_in_block = request_address[13:10] == 4'h0 && request_address[9:6] >= 4'd1
                            && request_address[9:6] <= 4'd4;

  always_ff @(posedge core_clk) begin
    write_request   <= request_write;
    data            <= request_data;
    window_address  <= request_address[9:0];
    in_window       <= request_address[13:10] == 4'h1;
    counter_address <= !request_write && request_in_block && request_address[5:0] >= OFFSET_COUNTERS
                       && request_address[5:0] < OFFSET_LAST_SLIP_K0;
    counter_index   <= {2'(request_address[9:6] - 4'd1), request_address[2:0]};
    counter_select  <= 32'(1) << {2'(request_address[9:6] - 4'd1), request_address[2:0]};

    core_register_address <= request_address[4:0];
    for (int c = 0; c < 4; c++)
      in_core_window[c] <= request_address[13:10] == 4'h0 && request_address[9:6] == 4'(c + 1)
                           && request_address[5:0] >= OFFSET_CORE_WINDOW;
  end

  assign core_register_write_data = data;

  // Register words
  // Every word that a read returns or a write reaches has a select, set in
  // the decode from the request address, so a read is one AND-OR tree and
  // a write enable one LUT. Each carrier has eight words, LANE_APPLY among
  // them, and then its lane settings.
  localparam int GLOBAL_WORDS = 11;
  localparam int CARRIER_WORDS = 8 + NUM_LANES;
  localparam int WORDS = GLOBAL_WORDS + 4 * CARRIER_WORDS;

  function automatic logic [13:0] global_address(input int word);
    case (word)
      0:       return ADDRESS_ID;
      1:       return ADDRESS_CONTROL;
      2:       return ADDRESS_STATUS;
      3:       return ADDRESS_LLR_SCALE;
      4:       return ADDRESS_FRAME_COUNT;
      5:       return ADDRESS_IRQ_STATUS;
      6:       return ADDRESS_IRQ_ENABLE;
      7:       return ADDRESS_CAPTURE_CTRL;
      8:       return ADDRESS_CAPTURE_STATUS;
      9:       return ADDRESS_CAPTURE_LENGTH;
      default: return ADDRESS_CAPTURE_READ_BASE;
    endcase
  endfunction

  function automatic logic [5:0] carrier_offset_of(input int word);
    case (word)
      0:       return OFFSET_CARRIER_STATUS;
      1:       return OFFSET_LANE_APPLY;
      2:       return OFFSET_INJECT_INDEX;
      3:       return OFFSET_INJECT_CTRL;
      4:       return OFFSET_LAST_SLIP_K0;
      5:       return OFFSET_LAST_SLIP_KD;
      6:       return OFFSET_LAST_SLIP_SIGN;
      7:       return OFFSET_ENTRY_INDEX;
      default: return OFFSET_LANE_CFG + 6'(word - 8);
    endcase
  endfunction

  function automatic logic [13:0] word_address(input int word);
    if (word < GLOBAL_WORDS)
      return global_address(word);
    return {4'h0, 4'((word - GLOBAL_WORDS) / CARRIER_WORDS + 1),
            carrier_offset_of((word - GLOBAL_WORDS) % CARRIER_WORDS)};
  endfunction

  function automatic int global_word(input logic [13:0] target);
    for (int word = 0; word < GLOBAL_WORDS; word++)
      if (global_address(word) == target)
        return word;
    return 0;
  endfunction

  function automatic int carrier_word(input int c, input logic [5:0] offset);
    for (int word = 0; word < CARRIER_WORDS; word++)
      if (carrier_offset_of(word) == offset)
        return GLOBAL_WORDS + c * CARRIER_WORDS + word;
    return 0;
  endfunction

  logic [WORDS-1:0] address_select;

  // Select the addressed word
  always_ff @(posedge core_clk)
    for (int word = 0; word < WORDS; word++)
      address_select[word] <= request_address == word_address(word);

  // Carrier status fields
  logic [3:0]  status_up, status_clock_active, status_marker_locked, status_erasure_mode;
  logic [3:0]  status_inject_started, status_slip, status_slip_sign, status_drop;
  logic [7:0]  status_events [4];
  logic [31:0] status_slip_k0 [4];
  logic [31:0] status_slip_kd [4];
  logic [31:0] status_entry_index [4];

  for (genvar c = 0; c < 4; c++) begin : unpack_status
    assign status_up[c]             = carrier_status[c].up;
    assign status_clock_active[c]   = carrier_status[c].clock_active;
    assign status_marker_locked[c]  = carrier_status[c].marker_locked;
    assign status_erasure_mode[c]   = carrier_status[c].erasure_mode;
    assign status_inject_started[c] = carrier_status[c].inject_started;
    assign status_slip[c]           = carrier_status[c].slip;
    assign status_drop[c]           = carrier_status[c].drop;
    assign status_slip_sign[c]      = carrier_status[c].slip_sign;
    assign status_slip_k0[c]        = carrier_status[c].slip_k0;
    assign status_slip_kd[c]        = carrier_status[c].slip_kd;
    assign status_entry_index[c]    = carrier_status[c].entry_index;

    // Counter events in register order
    assign status_events[c] = {carrier_status[c].output_fifo_error, carrier_status[c].input_fifo_error,
                               carrier_status[c].drop, carrier_status[c].marker_error,
                               carrier_status[c].slip_overflow, carrier_status[c].slip,
                               carrier_status[c].erasure, carrier_status[c].symbol};
  end

  // Writes are dropped while the core is in reset
  logic write_enable;
  logic write_dropped;

  assign write_enable  = request_valid && write_request && !core_in_reset;
  assign write_dropped = request_valid && write_request && core_in_reset;

  // Pass window requests to the core
  // The strobes are one LUT after registers, and the core returns the read
  // data from a register of its own in the next cycle, in time for the
  // second read stage below.
  assign core_register_read  = {4{request_valid && !write_request && !core_in_reset}} & in_core_window;
  assign core_register_write = {4{write_enable}} & in_core_window;

  function automatic logic writes(input logic [13:0] target);
    return write_enable && address_select[global_word(target)];
  endfunction

  // Control
  logic       core_reset_bit;
  logic       core_in_reset_last;
  logic       sticky_error;
  logic [7:0] irq_status;
  logic [7:0] irq_enable;

  always_ff @(posedge core_clk) begin
    core_in_reset_last <= core_in_reset;
    soft_core_reset    <= writes(ADDRESS_CONTROL) && data[0];

    if (reg_rst) begin
      core_reset_bit  <= 1'b0;
      soft_tx_reset   <= 1'b0;
      soft_hram_reset <= 1'b0;
      soft_rx_reset   <= '0;
      llr_scale       <= 8'd16;
      sticky_error    <= 1'b0;
      irq_enable      <= '0;
    end else begin
      // Clear the core reset bit when the reset it requested ends
      if (writes(ADDRESS_CONTROL)) begin
        core_reset_bit  <= data[0];
        soft_tx_reset   <= data[1];
        soft_hram_reset <= data[2];
        soft_rx_reset   <= data[7:4];
      end else if (core_in_reset_last && !core_in_reset) begin
        core_reset_bit  <= 1'b0;
      end

      if (writes(ADDRESS_LLR_SCALE))
        llr_scale <= data[7:0];
      if (writes(ADDRESS_IRQ_ENABLE))
        irq_enable <= data[7:0];

      // Set wins over a clear in the same cycle
      sticky_error <= (sticky_error && !(writes(ADDRESS_STATUS) && data[4])) || write_dropped;
    end
  end

  // Interrupt
  logic [7:0] irq_events;

  assign irq_events = {status_slip, status_drop};

  always_ff @(posedge core_clk) begin
    if (reg_rst) begin
      irq_status <= '0;
      irq_n      <= 1'b1;
    end else begin
      // An event in the cycle of a clear keeps its bit set
      irq_status <= (irq_status & ~(writes(ADDRESS_IRQ_STATUS) ? data[7:0] : 8'h00)) | irq_events;
      irq_n      <= !(|(irq_status & irq_enable));
    end
  end

  // Carrier configuration
  logic [8:0]  lane_cfg [4][NUM_LANES];
  logic [3:0]  lane_apply;
  logic [3:0]  inject_arm, inject_sign;
  logic [2:0]  inject_log2 [4];
  logic [31:0] inject_index [4];

  for (genvar c = 0; c < 4; c++) begin : carrier_registers
    function automatic logic selected(input logic [5:0] offset);
      return write_enable && address_select[carrier_word(c, offset)];
    endfunction

    always_ff @(posedge core_clk) begin
      lane_apply[c] <= selected(OFFSET_LANE_APPLY) && data[0];

      if (reg_rst) begin
        inject_arm[c]   <= 1'b0;
        inject_sign[c]  <= 1'b0;
        inject_log2[c]  <= 3'd2;
        inject_index[c] <= '0;
      end else begin
        if (selected(OFFSET_INJECT_INDEX))
          inject_index[c] <= data;

        // A write in the cycle the ramp starts arms again
        if (selected(OFFSET_INJECT_CTRL)) begin
          inject_arm[c]  <= data[0];
          inject_sign[c] <= data[1];
          inject_log2[c] <= data[10:8];
        end else if (status_inject_started[c]) begin
          inject_arm[c]  <= 1'b0;
        end
      end
    end

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
      always_ff @(posedge core_clk)
        if (reg_rst)
          lane_cfg[c][lane] <= '0;
        else if (selected(OFFSET_LANE_CFG + 6'(lane)))
          lane_cfg[c][lane] <= {data[6:0], data[9:8]};
    end
  end

  // Assign each record as one concatenation, because Icarus drops continuous
  // assignments to a lane inside the packed record.
  for (genvar c = 0; c < 4; c++) begin : pack_cfg
    assign carrier_cfg[c] = {lane_cfg[c][4], lane_cfg[c][3], lane_cfg[c][2], lane_cfg[c][1], lane_cfg[c][0],
                             lane_apply[c], inject_arm[c], inject_sign[c], inject_log2[c], inject_index[c]};
  end

  // Event counters
  // The 32 counters live in a LUT RAM. Each has a 6-bit pre-counter in the
  // fabric, and a sweep adds one pre-counter into its word every cycle. A
  // host read of a counter takes the sweep slot for its own counter, so the
  // sum written back is also the coherent value returned. The flush runs in
  // two cycles: the first clears the pre-counter and registers its count,
  // the event of that cycle and the word, and the second adds them, writes
  // the sum back and returns it.
  // Reads come at least 10 cycles apart (the fastest the QSPI port issues
  // requests) and each holds the sweep for one cycle, so 36 cycles give at
  // least 32 sweep steps. A pre-counter therefore holds at most 35 events
  // before its flush, and the event of the flush cycle goes into the sum.
  localparam int COUNTERS = 32;
  localparam int PRE_BITS = 6;

  logic [COUNTERS-1:0] has_events;
  logic [PRE_BITS-1:0] pre_count [COUNTERS];
  logic [4:0]          sweep_index;
  logic [COUNTERS-1:0] sweep_select;
  logic                counter_read;
  logic [4:0]          flush_index;
  logic [COUNTERS-1:0] flush_select;

  for (genvar c = 0; c < 4; c++) begin : event_index
    for (genvar k = 0; k < 8; k++) begin : kinds
      assign has_events[8 * c + k] = status_events[c][k];
    end
  end

  // Select the counter to flush
  // Only registers and request_valid decide it. The index addresses the
  // words, and a one-hot copy clears the pre-counter and selects its count,
  // its event and its stale flag, so an event from the core passes only the
  // OR tree behind it.
  assign counter_read = request_valid && counter_address;
  assign flush_index  = counter_read ? counter_index : sweep_index;
  assign flush_select = counter_read ? counter_select : sweep_select;

  // Count events, clearing the counter being flushed
  for (genvar i = 0; i < COUNTERS; i++) begin : pre_counters
    always_ff @(posedge core_clk)
      if (core_rst || flush_select[i])
        pre_count[i] <= '0;
      else if (has_events[i])
        pre_count[i] <= pre_count[i] + PRE_BITS'(1);
  end

`ifndef SYNTHESIS
  // Check that no pre-counter wraps before its flush
  logic [COUNTERS-1:0] pre_count_full;

  for (genvar i = 0; i < COUNTERS; i++) begin : pre_count_check
    assign pre_count_full[i] = pre_count[i] == '1 && has_events[i] && flush_index != 5'(i);
  end

  always @(posedge core_clk)
    if (!core_rst)
      assert (pre_count_full == '0)
        else $error("register_file: pre-counters 0x%08h wrapped", pre_count_full);

  // Check that the cleared pre-counter is the one whose word is written back
  always @(posedge core_clk)
    if (!core_rst)
      assert (flush_select == COUNTERS'(1) << flush_index)
        else $error("register_file: flush select 0x%08h is not counter %0d", flush_select, flush_index);
`endif

  // Counter words
  (* ram_style = "distributed" *) logic [31:0] counter_ram [COUNTERS];

  logic [31:0]         ram_word;
  logic [PRE_BITS-1:0] flushed_count;
  logic                flushed_event;
  logic [4:0]          writeback_index;
  logic                writeback_valid;
  logic                writeback_same;
  logic                unused_carry_bit;
  logic [31:0]         writeback_base;
  logic [31:0]         writeback_sum;
  logic                forward_hit;
  logic [31:0]         forward_word;
  logic                stale_hit;
  logic [COUNTERS-1:0] stale;

  assign writeback_same = writeback_valid && writeback_index == flush_index;

  // Pick the pre-count of the flushed counter
  logic [PRE_BITS-1:0] selected_count;

  always_comb begin
    selected_count = '0;
    for (int i = 0; i < COUNTERS; i++)
      selected_count |= flush_select[i] ? pre_count[i] : '0;
  end

  // Take the word, the pre-count and this cycle's event, and advance the sweep
  always_ff @(posedge core_clk) begin
    ram_word        <= counter_ram[flush_index];
    flushed_count   <= selected_count;
    flushed_event   <= |(flush_select & has_events);
    writeback_index <= flush_index;
    writeback_valid <= !core_rst;

    if (core_rst) begin
      sweep_index  <= '0;
      sweep_select <= COUNTERS'(1);
    end else if (!counter_read) begin
      sweep_index  <= sweep_index + 5'd1;
      sweep_select <= {sweep_select[COUNTERS-2:0], sweep_select[COUNTERS-1]};
    end

    // Forward a word written in the cycle it is read again, because the
    // read gives the word from before that write
    forward_hit     <= writeback_same;
    forward_word    <= writeback_sum;
    stale_hit       <= |(flush_select & stale) && !writeback_same;
  end

  // Add the pre-count, a word not written since the core reset counting as
  // zero. The event enters as the carry into bit 0.
  assign writeback_base  = stale_hit ? 32'b0 : (forward_hit ? forward_word : ram_word);
  assign {writeback_sum, unused_carry_bit} = {writeback_base, 1'b1} + {26'b0, flushed_count, flushed_event};

  // Write the sum back
  always_ff @(posedge core_clk)
    if (writeback_valid)
      counter_ram[writeback_index] <= writeback_sum;

  // Clear every counter at once by marking its word stale
  always_ff @(posedge core_clk)
    if (core_rst)
      stale <= '1;
    else if (writeback_valid)
      stale[writeback_index] <= 1'b0;

  // Last slip, cleared by a core reset
  logic [31:0] last_k0 [4];
  logic [31:0] last_kd [4];
  logic        last_sign [4];

  for (genvar c = 0; c < 4; c++) begin : last_slip
    always_ff @(posedge core_clk)
      if (core_rst) begin
        last_k0[c]   <= '0;
        last_kd[c]   <= '0;
        last_sign[c] <= 1'b0;
      end else if (status_slip[c]) begin
        last_k0[c]   <= status_slip_k0[c];
        last_kd[c]   <= status_slip_kd[c];
        last_sign[c] <= status_slip_sign[c];
      end
  end

  // Frame count from the transmit domain
  // The count is Gray coded and moves once per frame, so each bit is
  // synchronized on its own and the result converted afterwards. The
  // conversion takes two cycles, the XOR inside each 4-bit group first, so
  // that no bit waits for a 32-input XOR chain.
  logic [31:0] frame_gray_seen;
  logic [31:0] frame_partial;
  logic [7:1]  frame_groups;
  logic [31:0] frame_binary;
  logic [31:0] frame_count;

  sync_bits #(.WIDTH(32)) frame_count_sync (
    .clk(core_clk), .clear(1'b0), .d(frame_count_gray), .q(frame_gray_seen)
  );

  for (genvar b = 0; b < 32; b++) begin : gray_to_binary
    always_ff @(posedge core_clk)
      frame_partial[b] <= ^frame_gray_seen[4 * (b / 4) + 3:b];

    if (b / 4 == 7) begin : top_group
      assign frame_binary[b] = frame_partial[b];
    end else begin : lower_group
      assign frame_binary[b] = frame_partial[b] ^ (^frame_groups[7:b / 4 + 1]);
    end
  end

  for (genvar g = 1; g < 8; g++) begin : group_parity
    always_ff @(posedge core_clk)
      frame_groups[g] <= ^frame_gray_seen[4 * g + 3:4 * g];
  end

  always_ff @(posedge core_clk)
    frame_count <= frame_binary;

  logic [2:0] pll_lock_seen;

  sync_bits #(.WIDTH(3)) pll_lock_sync (
    .clk(core_clk), .clear(1'b0), .d(pll_lock), .q(pll_lock_seen)
  );

  // Capture control
  always_ff @(posedge core_clk) begin
    capture_arm             <= writes(ADDRESS_CAPTURE_CTRL) && data[0] && !data[1];
    capture_stop            <= writes(ADDRESS_CAPTURE_CTRL) && data[1];
    capture_read_base_write <= writes(ADDRESS_CAPTURE_READ_BASE);

    if (reg_rst) begin
      capture_carrier   <= '0;
      capture_read_base <= '0;
    end else begin
      if (writes(ADDRESS_CAPTURE_CTRL))
        capture_carrier <= data[5:4];
      if (writes(ADDRESS_CAPTURE_READ_BASE))
        capture_read_base <= data;
    end
  end

  // Read, first stage
  logic [31:0] read_source [WORDS];
  logic [31:0] selected_value;

  assign read_source[global_word(ADDRESS_ID)]                = ID_VALUE;
  assign read_source[global_word(ADDRESS_CONTROL)]           = {24'b0, soft_rx_reset, 1'b0, soft_hram_reset,
                                                                soft_tx_reset, core_reset_bit};
  assign read_source[global_word(ADDRESS_STATUS)]            = {21'b0, pll_lock_seen, 3'b0, sticky_error, status_up};
  assign read_source[global_word(ADDRESS_LLR_SCALE)]         = {24'b0, llr_scale};
  assign read_source[global_word(ADDRESS_FRAME_COUNT)]       = frame_count;
  assign read_source[global_word(ADDRESS_IRQ_STATUS)]        = {24'b0, irq_status};
  assign read_source[global_word(ADDRESS_IRQ_ENABLE)]        = {24'b0, irq_enable};
  assign read_source[global_word(ADDRESS_CAPTURE_CTRL)]      = {26'b0, capture_carrier, 4'b0};
  assign read_source[global_word(ADDRESS_CAPTURE_STATUS)]    = {25'b0, capture_status};
  assign read_source[global_word(ADDRESS_CAPTURE_LENGTH)]    = 32'(capture_length);
  assign read_source[global_word(ADDRESS_CAPTURE_READ_BASE)] = capture_read_base;

  for (genvar c = 0; c < 4; c++) begin : carrier_sources
    assign read_source[carrier_word(c, OFFSET_CARRIER_STATUS)] = {28'b0, status_erasure_mode[c],
                                                                  status_marker_locked[c],
                                                                  status_clock_active[c], status_up[c]};
    assign read_source[carrier_word(c, OFFSET_LANE_APPLY)]     = 32'b0;
    assign read_source[carrier_word(c, OFFSET_INJECT_INDEX)]   = inject_index[c];
    assign read_source[carrier_word(c, OFFSET_INJECT_CTRL)]    = {21'b0, inject_log2[c], 6'b0, inject_sign[c],
                                                                  inject_arm[c]};
    assign read_source[carrier_word(c, OFFSET_LAST_SLIP_K0)]   = last_k0[c];
    assign read_source[carrier_word(c, OFFSET_LAST_SLIP_KD)]   = last_kd[c];
    assign read_source[carrier_word(c, OFFSET_LAST_SLIP_SIGN)] = {31'b0, last_sign[c]};
    assign read_source[carrier_word(c, OFFSET_ENTRY_INDEX)]    = status_entry_index[c];

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
      assign read_source[carrier_word(c, OFFSET_LANE_CFG + 6'(lane))] = {22'b0, lane_cfg[c][lane][1:0], 1'b0,
                                                                        lane_cfg[c][lane][8:2]};
    end
  end

  // Pick the selected word, zero for an unmapped address
  always_comb begin
    selected_value = '0;
    for (int word = 0; word < WORDS; word++)
      selected_value |= address_select[word] ? read_source[word] : 32'b0;
  end

  logic [31:0] read_value;
  logic        read_in_reset;
  logic        read_ready;
  logic        take_counter;
  logic        take_window;
  logic        take_value;
  logic [3:0]  take_core;

  // Decide the source here, so that the counter sum passes one LUT
  always_ff @(posedge core_clk) begin
    response_valid <= request_valid && !write_request && !reg_rst;
    read_in_reset  <= core_in_reset;
    read_ready     <= !core_in_reset && !(in_window && !capture_status[WINDOW_READY_BIT]);
    take_counter   <= !core_in_reset && counter_address;
    take_window    <= !core_in_reset && in_window && capture_status[WINDOW_READY_BIT];
    take_value     <= !core_in_reset && !in_window && !counter_address;
    take_core      <= {4{!core_in_reset}} & in_core_window;
    read_value     <= selected_value;
  end

  // Merge the core windows
  logic [31:0] core_value;

  always_comb begin
    core_value = '0;
    for (int c = 0; c < 4; c++)
      core_value |= take_core[c] ? core_register_read_data[c] : 32'b0;
  end

  // Read, second stage
  // The capture window's data leaves an EBR without an output register, so
  // it enters at the last LUT. The kept net stops the mapper from putting
  // it at the end of a chain, as it does with a port whose arrival it
  // takes as zero.
  (* keep *) logic [31:0] response_rest;

  assign response_rest   = ({32{take_counter}} & writeback_sum) | ({32{take_value}} & read_value) | core_value;
  assign response_status = {read_in_reset, sticky_error, read_ready};
  assign response_data   = response_rest | ({32{take_window}} & window_data);

endmodule
