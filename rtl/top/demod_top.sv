// Demodulator top level

module demod_top import demod_pkg::*; (
  // Reference clocks and reset
  input  logic                               osc_ul,
  input  logic                               osc_ur,
  input  logic                               osc_lr,
  input  logic                               reset_n,
  output logic [NUM_CARRIERS-1:0]            led,

  // Receive link
  input  logic [NUM_CARRIERS-1:0]            rx_clk,
  input  logic [NUM_CARRIERS-1:0]            rx_marker,
  input  logic [NUM_CARRIERS-1:0][3:0]       rx_data,

  // Transmit link
  output logic                               tx_clk,
  output logic                               tx_frame,
  output logic [11:0]                        tx_data,

  // HyperRAM
  output logic                               hram_ck,
  output logic                               hram_ck_n,
  output logic                               hram_cs_n,
  output logic                               hram_reset_n,
  inout  wire                                hram_rwds,
  inout  wire  [7:0]                         hram_dq,

  // Host port
  // CS_N resets the QSPI shift logic and is also sampled by it
  input  logic                               qspi_sck,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                               qspi_cs_n,
  /* verilator lint_on SYNCASYNCNET */
  inout  wire  [3:0]                         qspi_io,
  output logic                               irq_n
);

  localparam int OUTPUT_FIFO_DEPTH_LOG2 = 9;

  // Clocks and resets
  // The 150 MHz transmit word clock is tx_sclk here, because the port tx_clk
  // is the forwarded clock lane.
  logic       core_clk, tx_eclk, tx_sclk, hram_clk, hram_clk90;
  logic [2:0] pll_lock;
  logic       global_reset, reg_rst, core_rst, core_in_reset, tx_count_rst, hram_rst;

  // The ODDRX2F cells take the lane reset asynchronously, which is safe
  // because its synchronizer releases it on tx_sclk
  logic       tx_rst;
  /* verilator lint_off SYNCASYNCNET */
  logic       tx_lane_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic       soft_core_reset, soft_tx_reset, soft_hram_reset;

  clock_reset clocks (
    .osc_ul,
    .osc_ur,
    .osc_lr,
    .reset_n,
    .soft_core_reset,
    .soft_tx_reset,
    .soft_hram_reset,
    .core_clk,
    .tx_eclk,
    .tx_clk(tx_sclk),
    .hram_clk,
    .hram_clk90,
    .pll_lock,
    .global_reset,
    .reg_rst,
    .core_rst,
    .core_in_reset,
    .tx_rst,
    .tx_lane_rst,
    .tx_count_rst,
    .hram_rst
  );

  // Core
  carrier_cfg_t    [NUM_CARRIERS-1:0]                      carrier_cfg;
  carrier_status_t [NUM_CARRIERS-1:0]                      carrier_status;
  carrier_status_t [NUM_CARRIERS-1:0]                      host_status;
  logic            [7:0]                                   llr_scale;
  logic            [NUM_CARRIERS-1:0]                      soft_rx_reset;
  logic            [NUM_CARRIERS-1:0]                      out_valid, out_up, out_slip, out_gap;
  logic            [NUM_CARRIERS-1:0][SYMBOL_LLR_BITS-1:0] out_llr;
  logic            [NUM_CARRIERS-1:0]                      tap_valid, tap_erased;
  logic            [NUM_CARRIERS-1:0][15:0]                tap_symbol;
  logic            [4:0]                                   core_register_address;
  logic            [31:0]                                  core_register_write_data;
  logic            [NUM_CARRIERS-1:0]                      core_register_read, core_register_write;
  logic            [NUM_CARRIERS-1:0][31:0]                core_register_read_data;

  demod_core core (
    .core_clk,
    .core_rst,
    .reg_rst,
    .global_reset,
    .rx_clk,
    .rx_marker,
    .rx_data,
    .rx_soft_reset(soft_rx_reset),
    .carrier_cfg,
    .llr_scale,
    .carrier_status,
    .out_valid,
    .out_llr,
    .out_up,
    .out_slip,
    .out_gap,
    .tap_valid,
    .tap_erased,
    .tap_symbol,
    .core_register_address,
    .core_register_write_data,
    .core_register_read,
    .core_register_write,
    .core_register_read_data
  );

  // Output FIFOs
  logic [NUM_CARRIERS-1:0]                              output_fifo_error;
  logic [NUM_CARRIERS-1:0]                              fifo_read, fifo_up, fifo_slip, fifo_gap;
  logic [NUM_CARRIERS-1:0]                              fifo_empty, fifo_ready;
  logic [NUM_CARRIERS-1:0][SYMBOL_LLR_BITS-1:0]         fifo_llr;
  logic [NUM_CARRIERS-1:0][OUTPUT_FIFO_DEPTH_LOG2:0]    fifo_level;
  logic [NUM_CARRIERS-1:0]                              framer_lost;

  output_fifos #(
    .DEPTH_LOG2(OUTPUT_FIFO_DEPTH_LOG2)
  ) output_fifo (
    .core_clk,
    .core_rst,
    .out_valid,
    .out_llr,
    .out_up,
    .out_slip,
    .out_gap,
    .output_fifo_error,
    .tx_clk(tx_sclk),
    .tx_rst,
    .fifo_read,
    .framer_lost,
    .fifo_llr,
    .fifo_up,
    .fifo_slip,
    .fifo_gap,
    .fifo_empty,
    .fifo_ready,
    .fifo_level
  );

  // Framer
  logic [47:0] tx_word;
  logic        tx_word_first;
  logic [31:0] frame_count_gray;

  framer #(
    .LEVEL_BITS(OUTPUT_FIFO_DEPTH_LOG2 + 1)
  ) frame_builder (
    .tx_clk(tx_sclk),
    .tx_rst,
    .count_rst(tx_count_rst),
    .fifo_read,
    .fifo_llr,
    .fifo_up,
    .fifo_slip,
    .fifo_gap,
    .fifo_empty,
    .fifo_ready,
    .fifo_level,
    .tx_word,
    .tx_word_first,
    .frame_count_gray,
    .symbol_lost(framer_lost)
  );

  // Transmit lanes
  lvds_transmit transmit (
    .tx_eclk,
    .tx_clk(tx_sclk),
    .tx_rst,
    .lane_rst(tx_lane_rst),
    .tx_word,
    .tx_word_first,
    .clock_lane(tx_clk),
    .frame_lane(tx_frame),
    .data_lane(tx_data)
  );

  // Merge the output FIFO discards into the carrier status
  // Copy each status whole, because Icarus cannot write a field of an indexed
  // element
  always_comb
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      carrier_status_t status;
      status = carrier_status[c];
      status.output_fifo_error = status.output_fifo_error || output_fifo_error[c];
      host_status[c] = status;
    end

  // Host port and HyperRAM
  logic [3:0] qspi_io_o, qspi_io_oe;
  logic       hram_rwds_o, hram_rwds_oe;
  logic [7:0] hram_dq_o, hram_dq_oe;

  host_interface host (
    .core_clk,
    .core_rst,
    .reg_rst,
    .core_in_reset,
    .hram_clk,
    .hram_clk90,
    .hram_rst,
    .qspi_sck,
    .qspi_cs_n,
    .qspi_io_i(qspi_io),
    .qspi_io_o,
    .qspi_io_oe,
    .irq_n,
    .hram_ck,
    .hram_ck_n,
    .hram_cs_n,
    .hram_reset_n,
    .hram_rwds_i(hram_rwds),
    .hram_rwds_o,
    .hram_rwds_oe,
    .hram_dq_i(hram_dq),
    .hram_dq_o,
    .hram_dq_oe,
    .carrier_cfg,
    .llr_scale,
    .soft_core_reset,
    .soft_tx_reset,
    .soft_hram_reset,
    .soft_rx_reset,
    .carrier_status(host_status),
    .pll_lock,
    .frame_count_gray,
    .tap_valid,
    .tap_erased,
    .tap_symbol,
    .core_register_address,
    .core_register_write_data,
    .core_register_read,
    .core_register_write,
    .core_register_read_data
  );

  // Tristate pins
  for (genvar n = 0; n < 4; n++) begin : qspi_pin
    assign qspi_io[n] = qspi_io_oe[n] ? qspi_io_o[n] : 1'bz;
  end

  assign hram_rwds = hram_rwds_oe ? hram_rwds_o : 1'bz;

  for (genvar n = 0; n < 8; n++) begin : hram_dq_pin
    assign hram_dq[n] = hram_dq_oe[n] ? hram_dq_o[n] : 1'bz;
  end

  // Status LEDs, on while the carrier is up
  always_ff @(posedge core_clk)
    for (int c = 0; c < NUM_CARRIERS; c++)
      led[c] <= !reg_rst && carrier_status[c].up;

endmodule
