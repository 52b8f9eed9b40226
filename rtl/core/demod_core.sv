// Demodulator core

module demod_core import demod_pkg::*; (
  input  logic core_clk, core_rst,
  input  logic reg_rst,
  input  logic global_reset,
  input  logic [NUM_CARRIERS-1:0] rx_clk,
  input  logic [NUM_CARRIERS-1:0] rx_marker,
  input  logic [NUM_CARRIERS-1:0][3:0] rx_data,
  input  logic [NUM_CARRIERS-1:0] rx_soft_reset,
  input  carrier_cfg_t [NUM_CARRIERS-1:0] carrier_cfg,
  input  logic [7:0] llr_scale,
  output carrier_status_t [NUM_CARRIERS-1:0] carrier_status,
  output logic [NUM_CARRIERS-1:0] out_valid,
  output logic [NUM_CARRIERS-1:0][SYMBOL_LLR_BITS-1:0] out_llr,
  output logic [NUM_CARRIERS-1:0] out_up, out_slip, out_gap,
  output logic [NUM_CARRIERS-1:0] tap_valid, tap_erased,
  output logic [NUM_CARRIERS-1:0][15:0] tap_symbol,
  input  logic [4:0] core_register_address,
  input  logic [31:0] core_register_write_data,
  input  logic [NUM_CARRIERS-1:0] core_register_read, core_register_write,
  output logic [NUM_CARRIERS-1:0][31:0] core_register_read_data
);

  localparam int FIFO_DEPTH_LOG2 = 9;

  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : carriers

    // Receive and input FIFO
    logic                     fifo_pop;
    logic                     fifo_empty;
    logic [FIFO_DEPTH_LOG2:0] fifo_level;
    logic [7:0]               fifo_i;
    logic [7:0]               fifo_q;
    logic                     fifo_marker_good;
    logic                     clock_toggle;
    logic                     marker_locked;
    logic                     fifo_error;
    logic                     monitor_hold;

    rx_carrier #(
      .FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2)
    ) receive (
      .rx_clk(rx_clk[c]),
      .rx_marker(rx_marker[c]),
      .rx_data(rx_data[c]),
      .global_reset,
      .core_clk,
      .core_rst,
      .soft_reset(rx_soft_reset[c]),
      .monitor_hold,
      .lane_cfg(carrier_cfg[c].lane),
      .lane_apply(carrier_cfg[c].lane_apply),
      .fifo_pop,
      .fifo_empty,
      .fifo_level,
      .fifo_i,
      .fifo_q,
      .fifo_marker_good,
      .clock_toggle,
      .marker_locked,
      .fifo_error
    );

    // Pacing
    logic       up;
    logic       entry_valid;
    logic       entry_erased;
    logic       entry_up;
    logic [7:0] entry_i;
    logic [7:0] entry_q;
    logic       erasure_mode;
    logic       marker_error;
    logic       marker_good;

    pacer #(
      .LEVEL_BITS(FIFO_DEPTH_LOG2 + 1)
    ) input_pacer (
      .clk(core_clk),
      .rst(core_rst),
      .fifo_empty,
      .fifo_level,
      .fifo_i,
      .fifo_q,
      .fifo_marker_good,
      .fifo_pop,
      .up,
      .out_valid(entry_valid),
      .out_erased(entry_erased),
      .out_up(entry_up),
      .out_i(entry_i),
      .out_q(entry_q),
      .erasure_mode,
      .marker_error,
      .marker_good
    );

    // Carrier loss and return
    logic clock_active;
    logic drop;

    carrier_monitor monitor (
      .clk(core_clk),
      .rst(core_rst),
      .clock_toggle,
      .marker_locked,
      .marker_error,
      .marker_good,
      .erasure_mode,
      .up,
      .clock_active,
      .hold(monitor_hold),
      .drop
    );

    // Gain stage, controlled from the core register window
    logic        level_valid;
    logic        level_erased;
    logic        level_up;
    logic [7:0]  level_i;
    logic [7:0]  level_q;
    logic [15:0] gain;
    logic        gain_fast;
    logic        gain_held;
    logic        freeze;
    logic        manual;
    logic [15:0] gain_start;
    logic [15:0] gain_manual;

    // Stage the entries and the reset of the gain stage and the readout
    // Both units take the pacer output and core_rst from registers of their
    // own, so neither net crosses the die into them. The staged reset ends
    // one cycle after core_rst, in the cycle that the first staged entry can
    // arrive, so no entry meets a unit in reset. The carrier pipeline's
    // units take registered resets that end in the same cycle. keep stops
    // synthesis from merging the staged resets of the four carriers into
    // one flop, whose net would cross the die.
    logic       stage_rst;
    logic       stage_valid;
    logic       stage_erased;
    logic       stage_up;
    logic [7:0] stage_i;
    logic [7:0] stage_q;

    initial stage_rst = 1'b1;

    (* keep *)
    always_ff @(posedge core_clk) stage_rst <= core_rst;

    always_ff @(posedge core_clk) begin
      stage_valid  <= entry_valid && !core_rst;
      stage_erased <= entry_erased;
      stage_up     <= entry_up;
      stage_i      <= entry_i;
      stage_q      <= entry_q;
    end

    level_control level (
      .clk(core_clk),
      .rst(stage_rst),
      .in_valid(stage_valid),
      .in_erased(stage_erased),
      .in_up(stage_up),
      .in_i(stage_i),
      .in_q(stage_q),
      .freeze,
      .manual,
      .gain_start,
      .gain_manual,
      .out_valid(level_valid),
      .out_erased(level_erased),
      .out_up(level_up),
      .out_i(level_i),
      .out_q(level_q),
      .gain,
      .fast(gain_fast),
      .held(gain_held)
    );

    // Carrier pipeline
    logic        inject_started;
    logic        slip_valid;
    logic        slip_sign;
    logic [31:0] slip_k0;
    logic [31:0] slip_kd;
    logic        slip_overflow;
    logic        drift_entry_valid;
    logic        drift_entry_erased;
    logic        drift_entry_up;
    logic        drift_update;
    logic [31:0] drift_update_step;
    logic        drift_term_valid;
    logic        error_valid;
    logic        error_erased;
    logic [14:0] error_square;

    carrier_pipeline #(
      .REGISTERED_RESET(1'b1)
    ) pipeline (
      .clk(core_clk),
      .rst(core_rst),
      .in_valid(level_valid),
      .in_erased(level_erased),
      .in_up(level_up),
      .in_i(level_i),
      .in_q(level_q),
      .llr_scale,
      .inject_arm(carrier_cfg[c].inject_arm),
      .inject_sign(carrier_cfg[c].inject_sign),
      .inject_log2(carrier_cfg[c].inject_log2),
      .inject_index(carrier_cfg[c].inject_index),
      .inject_started,
      .out_valid(out_valid[c]),
      .out_llr(out_llr[c]),
      .out_up(out_up[c]),
      .out_slip(out_slip[c]),
      .out_gap(out_gap[c]),
      .slip_valid,
      .slip_sign,
      .slip_k0,
      .slip_kd,
      .slip_overflow,
      .drift_entry_valid,
      .drift_entry_erased,
      .drift_entry_up,
      .drift_update,
      .drift_update_step,
      .drift_term_valid,
      .error_valid,
      .error_erased,
      .error_square
    );

    // Entries since core reset, from 0 in hardware, as in the unwrap
    logic [31:0] entry_index;
`ifdef SYNTHESIS
    localparam logic [31:0] index_start = '0;
`else
    logic [31:0] index_start = '0;
`endif

    always_ff @(posedge core_clk)
      if (core_rst)
        entry_index <= index_start;
      else if (entry_valid)
        entry_index <= entry_index + 1'b1;

    // Pacer tap
    assign tap_valid[c]  = entry_valid;
    assign tap_erased[c] = entry_erased;
    assign tap_symbol[c] = {entry_q, entry_i};

    // Status, registered because it crosses the die to the register file
    carrier_status_t status;

    always_comb begin
      status.up                = up;
      status.clock_active      = clock_active;
      status.marker_locked     = marker_locked;
      status.erasure_mode      = erasure_mode;
      status.symbol            = entry_valid && !entry_erased;
      status.erasure           = entry_valid && entry_erased;
      status.slip              = slip_valid;
      status.slip_overflow     = slip_overflow;
      status.marker_error      = marker_error;
      status.drop              = drop;
      status.input_fifo_error  = fifo_error;
      status.output_fifo_error = 1'b0;
      status.inject_started    = inject_started;
      status.slip_sign         = slip_sign;
      status.slip_k0           = slip_k0;
      status.slip_kd           = slip_kd;
      status.entry_index       = entry_index;
    end

    always_ff @(posedge core_clk)
      carrier_status[c] <= status;

    // Link quality readout
    logic [31:0] snapshot_block;
    logic [15:0] snapshot_level;
    logic [17:0] snapshot_clipped;
    logic [31:0] snapshot_error_sum;
    logic [31:0] snapshot_offset;
    logic [12:0] snapshot_flags;

    link_quality readout (
      .clk(core_clk),
      .rst(stage_rst),
      .input_valid(stage_valid),
      .input_erased(stage_erased),
      .input_i(stage_i),
      .input_q(stage_q),
      .level_valid(stage_valid),
      .level_erased(stage_erased),
      .level_gain(gain),
      .level_fast(gain_fast),
      .level_held(gain_held),
      .drift_entry_valid,
      .drift_entry_erased,
      .drift_entry_up,
      .drift_update,
      .drift_update_step,
      .drift_term_valid,
      .error_valid,
      .error_erased,
      .error_square,
      .snapshot_block,
      .snapshot_level,
      .snapshot_clipped,
      .snapshot_error_sum,
      .snapshot_offset,
      .snapshot_flags
    );

    // Core register window
    // The host-set words clear on a copy of reg_rst registered for this
    // carrier, a cycle after reg_rst, so that the shell's reg_rst net keeps
    // its loads in the host port (its driver is placed among them) and not
    // in four windows across the die. No window write comes that early:
    // the host port takes its first request many cycles after reg_rst ends.
    logic window_reg_rst;

    initial window_reg_rst = 1'b1;

    (* keep *)
    always_ff @(posedge core_clk) window_reg_rst <= reg_rst;

`ifndef SYNTHESIS
    // No window write arrives in the cycle that the delayed clear adds
    always_ff @(posedge core_clk)
      assert (!(core_register_write[c] && window_reg_rst && !reg_rst))
        else $error("demod_core: window write in the delayed reg_rst cycle");
`endif

    carrier_registers registers (
      .clk(core_clk),
      .rst(core_rst),
      .reg_rst(window_reg_rst),
      .address(core_register_address),
      .write_data(core_register_write_data),
      .read(core_register_read[c]),
      .write(core_register_write[c]),
      .read_data(core_register_read_data[c]),
      .freeze,
      .manual,
      .gain_start,
      .gain_manual,
      .gain,
      .fast(gain_fast),
      .held(gain_held),
      .snapshot_block,
      .snapshot_level,
      .snapshot_clipped,
      .snapshot_error_sum,
      .snapshot_offset,
      .snapshot_flags
    );
  end

endmodule
