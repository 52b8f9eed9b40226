// Host port and capture

module host_interface import demod_pkg::*; #(
  parameter int HRAM_ADDRESS_BITS = 22,       // 64 Mb of 16-bit words
  parameter int HRAM_READ_BURST_WORDS = 64,
  parameter int HRAM_POWER_UP_CYCLES = 20000
) (
  input  logic core_clk, core_rst, reg_rst, core_in_reset,
  input  logic hram_clk, hram_clk90, hram_rst,
  input  logic qspi_sck, qspi_cs_n,
  input  logic [3:0] qspi_io_i, output logic [3:0] qspi_io_o, qspi_io_oe,
  output logic irq_n,
  output logic hram_ck, hram_ck_n, hram_cs_n, hram_reset_n,
  input  logic hram_rwds_i, output logic hram_rwds_o, hram_rwds_oe,
  input  logic [7:0] hram_dq_i, output logic [7:0] hram_dq_o, hram_dq_oe,
  output carrier_cfg_t [3:0] carrier_cfg, output logic [7:0] llr_scale,
  output logic soft_core_reset,
  output logic soft_tx_reset, soft_hram_reset, output logic [3:0] soft_rx_reset,
  input  carrier_status_t [3:0] carrier_status,
  input  logic [2:0] pll_lock,
  input  logic [31:0] frame_count_gray,
  input  logic [3:0] tap_valid, tap_erased, input logic [3:0][15:0] tap_symbol,
  output logic [4:0] core_register_address, output logic [31:0] core_register_write_data,
  output logic [3:0] core_register_read, core_register_write,
  input  logic [3:0][31:0] core_register_read_data);

  // QSPI target
  logic        request_valid;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic [2:0]  response_status;
  logic [31:0] response_data;

  qspi_target qspi (
    .qspi_sck, .qspi_cs_n, .qspi_io_i, .qspi_io_o, .qspi_io_oe,
    .core_clk, .reg_rst,
    .request_valid, .request_write, .request_address, .request_data,
    .response_valid, .response_status, .response_data
  );

  // Registers
  logic                       capture_arm;
  logic                       capture_stop;
  logic [1:0]                 capture_carrier;
  logic [31:0]                capture_read_base;
  logic                       capture_read_base_write;
  logic [6:0]                 capture_status;
  logic [HRAM_ADDRESS_BITS:0] capture_length;
  logic [9:0]                 window_address;
  logic [31:0]                window_data;

  register_file #(.LENGTH_BITS(HRAM_ADDRESS_BITS + 1)) registers (
    .core_clk, .core_rst, .reg_rst, .core_in_reset,
    .request_valid, .request_write, .request_address, .request_data,
    .response_valid, .response_status, .response_data,
    .carrier_cfg, .llr_scale, .soft_core_reset, .soft_tx_reset, .soft_hram_reset, .soft_rx_reset, .irq_n,
    .carrier_status, .pll_lock, .frame_count_gray,
    .capture_arm, .capture_stop, .capture_carrier, .capture_read_base, .capture_read_base_write,
    .capture_status, .capture_length, .window_address, .window_data,
    .core_register_address, .core_register_write_data, .core_register_read, .core_register_write,
    .core_register_read_data
  );

  // Capture
  hyperram_capture #(
    .ADDRESS_BITS(HRAM_ADDRESS_BITS), .READ_BURST_WORDS(HRAM_READ_BURST_WORDS),
    .POWER_UP_CYCLES(HRAM_POWER_UP_CYCLES)
  ) capture (
    .core_clk, .reg_rst, .hram_clk, .hram_clk90, .hram_rst,
    .tap_valid, .tap_erased, .tap_symbol,
    .capture_arm, .capture_stop, .capture_carrier,
    .read_base(capture_read_base), .read_base_write(capture_read_base_write),
    .capture_status, .capture_length, .window_address, .window_data,
    .hram_ck, .hram_ck_n, .hram_cs_n, .hram_reset_n, .hram_rwds_i, .hram_rwds_o, .hram_rwds_oe,
    .hram_dq_i, .hram_dq_o, .hram_dq_oe
  );

endmodule
