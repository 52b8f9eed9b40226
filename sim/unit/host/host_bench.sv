// Host interface test harness
`timescale 1ns/1ps

module host_bench import demod_pkg::*; #(
  parameter real SCK_PERIOD_NS = 20.0,
  parameter int  HRAM_ADDRESS_BITS = 14,
  parameter int  HRAM_READ_BURST_WORDS = 64,
  parameter int  HRAM_POWER_UP_CYCLES = 2000
) ();

  localparam int  SOFT_RESET_CYCLES = 16;
  localparam real CORE_PERIOD_NS = 1000.0 / 90.0;

  // Board delays, assumed
  localparam real SCK_BOARD_NS = 1.0;
  localparam real QSPI_OUT_NS = 8.7;          // SCK at the pin to data at the host, less the SCK trace
  localparam real QSPI_IN_NS = 3.0;
  localparam real HRAM_BOARD_NS = 0.5;

  // Clocks, the core clock starting at a random phase
  logic core_clk = 1'b0;
  logic hram_clk = 1'b0;
  logic hram_clk90 = 1'b0;
  logic tx_clk = 1'b0;

  initial begin
    #($urandom_range(0, 1000) / 100.0);
    forever #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
  end

  always #3.75 hram_clk = !hram_clk;
  always @(hram_clk) hram_clk90 <= #1.875 hram_clk;
  always #(1000.0 / 300.0) tx_clk = !tx_clk;

  // Resets, as the clock and reset unit makes them
  logic global_reset = 1'b1;
  logic reg_rst, hram_rst;
  logic core_rst = 1'b1;
  logic core_in_reset;
  logic soft_core_reset, soft_tx_reset, soft_hram_reset;
  logic [3:0] soft_rx_reset;
  int   soft_count = 0;

  initial #300 global_reset = 1'b0;

  reset_sync core_reset_sync (.clk(core_clk), .async_reset(global_reset), .sync_reset(reg_rst));
  reset_sync hram_reset_sync (.clk(hram_clk), .async_reset(global_reset || soft_hram_reset), .sync_reset(hram_rst));

  always @(posedge core_clk) begin
    if (reg_rst)
      soft_count <= 0;
    else if (soft_core_reset)
      soft_count <= SOFT_RESET_CYCLES - 1;
    else if (soft_count != 0)
      soft_count <= soft_count - 1;
    core_rst <= reg_rst || soft_core_reset || soft_count != 0;
  end

  assign core_in_reset = core_rst;

  // Carrier stimulus
  // Each carrier issues an entry 8 of every 9 cycles while the core is out of
  // reset, and the event pulses come from one random draw per cycle.
  carrier_status_t [3:0] carrier_status;
  logic [3:0]            tap_valid, tap_erased;
  logic [3:0][15:0]      tap_symbol;
  logic [2:0]            pll_lock = 3'b111;
  bit                    events_on = 1'b0;
  bit                    taps_on = 1'b0;
  int                    erasure_percent = 10;
  logic [3:0]            level_up = 4'b1111, level_clock = 4'b1111, level_marker = 4'b1111, level_erasure = 4'b0000;
  int                    phase [4] = '{0, 3, 5, 7};
  int unsigned           expected_count [4][8];
  logic [31:0]           expected_k0 [4], expected_kd [4];
  logic                  expected_sign [4];
  logic [31:0]           entry_index [4];
  int                    soft_core_reset_pulses = 0;
  logic [3:0]            force_drop = '0, force_slip = '0, force_inject_started = '0;

  // Stream of one carrier's entries as the capture must store them
  int          record_carrier = 2;
  logic [15:0] stream [0:262143];
  int          stream_count = 0;

  initial begin
    tap_valid      = '0;
    tap_erased     = '0;
    tap_symbol     = '0;
    for (int c = 0; c < 4; c++) begin
      entry_index[c] = '0;
      expected_k0[c] = '0;
      expected_kd[c] = '0;
      expected_sign[c] = 1'b0;
      for (int k = 0; k < 8; k++)
        expected_count[c][k] = 0;
    end
  end

  always @(posedge core_clk)
    if (soft_core_reset)
      soft_core_reset_pulses++;

  // Stimulus of each carrier, one whole-record update per cycle
  // Generated blocks without loop variables keep Icarus from forking a scope
  // for every loop iteration, which would double the run time.
  initial carrier_status = '0;

  for (genvar c = 0; c < 4; c++) begin : stimulus
    carrier_status_t now, next;
    logic [7:0]      events;
    logic            valid, erased, slip;
    logic [15:0]     symbol;

    always @(posedge core_clk) begin
      // Count what the block must count in this cycle
      now    = carrier_status[c];
      events = {now.output_fifo_error, now.input_fifo_error, now.drop, now.marker_error,
                now.slip_overflow, now.slip, now.erasure, now.symbol};
      if (core_rst) begin
        for (int k = 0; k < 8; k++)
          expected_count[c][k] = 0;
        expected_k0[c]    = '0;
        expected_kd[c]    = '0;
        expected_sign[c]  = 1'b0;
      end else if (events != 8'h00) begin
        expected_count[c][0] += 32'(events[0]);
        expected_count[c][1] += 32'(events[1]);
        expected_count[c][2] += 32'(events[2]);
        expected_count[c][3] += 32'(events[3]);
        expected_count[c][4] += 32'(events[4]);
        expected_count[c][5] += 32'(events[5]);
        expected_count[c][6] += 32'(events[6]);
        expected_count[c][7] += 32'(events[7]);
        if (now.slip) begin
          expected_k0[c]   = now.slip_k0;
          expected_kd[c]   = now.slip_kd;
          expected_sign[c] = now.slip_sign;
        end
      end

      // Next entry
      phase[c] = (phase[c] + 1) % 9;
      valid    = taps_on && !core_in_reset && phase[c] != 8;
      erased   = 1'b0;
      symbol   = 16'h0000;
      if (valid) begin
        erased = $urandom_range(0, 99) < erasure_percent;
        if (!erased)
          symbol = $urandom_range(0, 255) == 0 ? 16'h8080 : 16'($urandom);
        entry_index[c]++;
      end else if (core_in_reset) begin
        entry_index[c] = '0;
      end

      if (valid && c == record_carrier) begin
        stream[stream_count % 262144] = erased ? 16'h8080 : (symbol == 16'h8080 ? 16'h8081 : symbol);
        stream_count++;
      end

      // Levels and event pulses, with new slip fields only for a slip
      slip = (events_on && $urandom_range(0, 199) == 0) || force_slip[c];
      next = now;
      next.up                = level_up[c];
      next.clock_active      = level_clock[c];
      next.marker_locked     = level_marker[c];
      next.erasure_mode      = level_erasure[c];
      next.entry_index       = entry_index[c];
      next.symbol            = events_on && valid && !erased;
      next.erasure           = events_on && valid && erased;
      next.slip              = slip;
      next.slip_overflow     = events_on && $urandom_range(0, 299) == 0;
      next.marker_error      = events_on && $urandom_range(0, 49) == 0;
      next.drop              = (events_on && $urandom_range(0, 399) == 0) || force_drop[c];
      next.input_fifo_error  = events_on && $urandom_range(0, 99) == 0;
      next.output_fifo_error = events_on && $urandom_range(0, 149) == 0;
      next.inject_started    = force_inject_started[c];
      if (slip) begin
        next.slip_sign = 1'($urandom);
        next.slip_k0   = $urandom;
        next.slip_kd   = $urandom;
      end

      carrier_status[c] <= next;
      tap_valid[c]      <= valid;
      tap_erased[c]     <= erased;
      tap_symbol[c]     <= symbol;
    end
  end

  // Frame count, Gray coded in the transmit domain
  logic [31:0] frame_count = '0;
  logic [31:0] frame_count_gray = '0;
  int          frame_word = 0;

  always @(posedge tx_clk) begin
    frame_word = (frame_word + 1) % 64;
    if (frame_word == 0) begin
      frame_count      = frame_count + 1;
      frame_count_gray <= frame_count ^ (frame_count >> 1);
    end
  end

  // QSPI host and the board between
  logic       host_sck, host_cs_n;
  wire  [3:0] qspi_io;
  logic       qspi_sck, qspi_cs_n;
  logic [3:0] qspi_io_i, qspi_io_o, qspi_io_oe, io_at_host, oe_at_host;

  qspi_host #(.SCK_PERIOD_NS(SCK_PERIOD_NS)) host (.sck(host_sck), .cs_n(host_cs_n), .io(qspi_io));

  assign #(SCK_BOARD_NS) qspi_sck  = host_sck;
  assign #(SCK_BOARD_NS) qspi_cs_n = host_cs_n;
  assign #(QSPI_IN_NS)   qspi_io_i = qspi_io;
  assign #(QSPI_OUT_NS)  io_at_host = qspi_io_o;
  assign #(QSPI_OUT_NS)  oe_at_host = qspi_io_oe;

  for (genvar n = 0; n < 4; n++) begin : qspi_line
    assign qspi_io[n] = oe_at_host[n] ? io_at_host[n] : 1'bz;
  end

  // HyperRAM and the board between
  logic       hram_ck, hram_ck_n, hram_cs_n, hram_reset_n;
  logic       hram_rwds_i, hram_rwds_o, hram_rwds_oe;
  logic [7:0] hram_dq_i, hram_dq_o, hram_dq_oe;
  wire        rwds_pin;
  wire  [7:0] dq_pin;
  logic       ck_pin, ck_n_pin, cs_n_pin, reset_n_pin, rwds_o_pin, rwds_oe_pin;
  logic [7:0] dq_o_pin, dq_oe_pin;

  assign #(HRAM_BOARD_NS) ck_pin      = hram_ck;
  assign #(HRAM_BOARD_NS) ck_n_pin    = hram_ck_n;
  assign #(HRAM_BOARD_NS) cs_n_pin    = hram_cs_n;
  assign #(HRAM_BOARD_NS) reset_n_pin = hram_reset_n;
  assign #(HRAM_BOARD_NS) rwds_o_pin  = hram_rwds_o;
  assign #(HRAM_BOARD_NS) rwds_oe_pin = hram_rwds_oe;
  assign #(HRAM_BOARD_NS) dq_o_pin    = hram_dq_o;
  assign #(HRAM_BOARD_NS) dq_oe_pin   = hram_dq_oe;
  assign #(HRAM_BOARD_NS) hram_rwds_i = rwds_pin;
  assign #(HRAM_BOARD_NS) hram_dq_i   = dq_pin;

  assign rwds_pin = rwds_oe_pin ? rwds_o_pin : 1'bz;

  for (genvar n = 0; n < 8; n++) begin : dq_line
    assign dq_pin[n] = dq_oe_pin[n] ? dq_o_pin[n] : 1'bz;
  end

  hyperram_model #(
    .ADDRESS_BITS(HRAM_ADDRESS_BITS),
    .T_VCS_NS(HRAM_POWER_UP_CYCLES * 7.5)
  ) hram (
    .ck(ck_pin), .ck_n(ck_n_pin), .cs_n(cs_n_pin), .reset_n(reset_n_pin), .rwds(rwds_pin), .dq(dq_pin)
  );

  // Both ends must never drive a line at once
  int contentions = 0;

  always @(dq_oe_pin or rwds_oe_pin or hram.dq_enable or hram.rwds_enable)
    if ((dq_oe_pin[0] && hram.dq_enable) || (rwds_oe_pin && hram.rwds_enable)) begin
      contentions++;
      if (contentions <= 5)
        $display("%t bench: HyperRAM bus driven from both ends", $realtime);
    end

  // Unit under test
  logic irq_n;
  carrier_cfg_t [3:0] carrier_cfg;
  logic [7:0] llr_scale;

  host_interface #(
    .HRAM_ADDRESS_BITS(HRAM_ADDRESS_BITS),
    .HRAM_READ_BURST_WORDS(HRAM_READ_BURST_WORDS),
    .HRAM_POWER_UP_CYCLES(HRAM_POWER_UP_CYCLES)
  ) dut (
    .core_clk, .core_rst, .reg_rst, .core_in_reset,
    .hram_clk, .hram_clk90, .hram_rst,
    .qspi_sck, .qspi_cs_n, .qspi_io_i, .qspi_io_o, .qspi_io_oe,
    .irq_n,
    .hram_ck, .hram_ck_n, .hram_cs_n, .hram_reset_n,
    .hram_rwds_i, .hram_rwds_o, .hram_rwds_oe,
    .hram_dq_i, .hram_dq_o, .hram_dq_oe,
    .carrier_cfg, .llr_scale,
    .soft_core_reset, .soft_tx_reset, .soft_hram_reset, .soft_rx_reset,
    .carrier_status, .pll_lock, .frame_count_gray,
    .tap_valid, .tap_erased, .tap_symbol,
    .core_register_address(), .core_register_write_data(), .core_register_read(), .core_register_write(),
    .core_register_read_data('0)
  );

  // Lane settings as plain arrays
  logic [6:0] lane_delay [4][5];
  logic [1:0] lane_bit_slip [4][5];

  for (genvar c = 0; c < 4; c++) begin : unpack_cfg
    for (genvar lane = 0; lane < 5; lane++) begin : lanes
      assign lane_delay[c][lane]    = carrier_cfg[c].lane[lane].delay;
      assign lane_bit_slip[c][lane] = carrier_cfg[c].lane[lane].bit_slip;
    end
  end

  // Requests seen in the first core cycle after a core reset, and during one
  logic in_reset_before = 1'b1;
  int   first_cycle_reads = 0;
  int   first_cycle_writes = 0;
  int   writes_in_reset = 0;

  always @(posedge core_clk) begin
    if (dut.qspi.request_valid && !core_in_reset && in_reset_before) begin
      if (dut.qspi.request_write)
        first_cycle_writes++;
      else
        first_cycle_reads++;
    end
    if (dut.qspi.request_valid && dut.qspi.request_write && core_in_reset)
      writes_in_reset++;
    in_reset_before <= core_in_reset;
  end

  initial $timeformat(-9, 1, " ns", 12);

  // Wait until a request is two core edges from the register file
  // The synchronized toggle differs from its reference one cycle before
  // request_valid rises, so an event pulse started now through the stimulus
  // (force_drop and the like) reaches the register file in the cycle that
  // takes the request. Each extra cycle delays the pulse by one.
  task automatic wait_request_ahead(input int extra_cycles = 0);
    do begin
      @(posedge core_clk);
      #1;
    end while (!dut.qspi.request_taken);
    repeat (extra_cycles) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  // Deepest use of the capture FIFO
  int fifo_peak = 0;

  always @(posedge core_clk)
    if (dut.capture.command_write_level > fifo_peak)
      fifo_peak = dut.capture.command_write_level;

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%t FAIL: %s", $realtime, what);
    end
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // One-cycle event pulses through the stimulus
  task automatic pulse_drop(input int c);
    force_drop[c] = 1'b1;
    @(posedge core_clk);
    #1 force_drop[c] = 1'b0;
  endtask

  task automatic pulse_slip(input int c);
    force_slip[c] = 1'b1;
    @(posedge core_clk);
    #1 force_slip[c] = 1'b0;
  endtask

  task automatic pulse_inject_started(input int c);
    force_inject_started[c] = 1'b1;
    @(posedge core_clk);
    #1 force_inject_started[c] = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
    host.read_word(address, status, data);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    host.write_word(address, data);
  endtask

  // Read a register and compare the masked value
  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    logic [7:0]  status;
    host.read_word(address, status, data);
    check(status[0] && (data & mask) == (value & mask),
          $sformatf("%s: read 0x%08h status 0x%02h, expected 0x%08h", what, data, status, value & mask));
  endtask

  // Summary line, with the model and harness checks
  task automatic finish();
    check(hram.errors == 0, $sformatf("HyperRAM model reported %0d protocol errors", hram.errors));
    check(contentions == 0, "HyperRAM bus contention");
    $display("HyperRAM: %0d write and %0d read transactions, longest CS_N low %0.1f ns writing and %0.1f ns reading",
             hram.write_transactions, hram.read_transactions, hram.longest_write_ns, hram.longest_read_ns);
    $display("HyperRAM: at most %0d entries in the capture FIFO", fifo_peak);
    $display("QSPI: responses sampled at least %0d core cycles after they were written", dut.qspi.youngest_sample);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
