// Carrier pipeline

module carrier_pipeline import demod_pkg::*; #(
  // Give the estimator, slip detector and demapper reset flops of their
  // own, one cycle after rst
  parameter bit REGISTERED_RESET = 1'b0
) (
  input  logic clk, rst,
  input  logic in_valid, in_erased, in_up,
  input  logic [7:0] in_i, in_q,
  input  logic [7:0] llr_scale,
  input  logic inject_arm, inject_sign,
  input  logic [2:0] inject_log2,
  input  logic [31:0] inject_index,
  output logic inject_started,
  output logic out_valid,
  output logic [SYMBOL_LLR_BITS-1:0] out_llr,
  output logic out_up, out_slip, out_gap,
  output logic slip_valid, slip_sign,
  output logic [31:0] slip_k0, slip_kd,
  output logic slip_overflow,
  output logic drift_entry_valid, drift_entry_erased, drift_entry_up,
  output logic drift_update,
  output logic [31:0] drift_update_step,
  output logic drift_term_valid,
  output logic error_valid, error_erased,
  output logic [14:0] error_square
);

  // Unit resets
  // With REGISTERED_RESET, the estimator, the slip detector and the
  // demapper each take rst from a flop of their own, so that the core reset
  // reaches their loads (about 200, 440 and 120 per carrier) from a flop
  // placed among them and not from the shell across the die. The three
  // enter and leave reset together, one cycle after rst, and the caller
  // delays the first entry by the same cycle. The span buffer keeps rst
  // itself, so that the carrier's output stops in the cycle that the reset
  // begins, as without the flops; what the demapper still delivers in the
  // next cycle meets a buffer in reset. keep stops synthesis from merging
  // the flops, and those of the four carriers, into one.
  logic estimator_rst, detector_rst, demapper_rst;

  if (REGISTERED_RESET) begin : unit_reset
    logic estimator_q, detector_q, demapper_q;

    initial begin
      estimator_q = 1'b1;
      detector_q  = 1'b1;
      demapper_q  = 1'b1;
    end

    (* keep *)
    always_ff @(posedge clk) estimator_q <= rst;
    (* keep *)
    always_ff @(posedge clk) detector_q <= rst;
    (* keep *)
    always_ff @(posedge clk) demapper_q <= rst;

`ifndef SYNTHESIS
    // No entry arrives in the cycle that the units stay in reset after rst
    always_ff @(posedge clk)
      assert (!(in_valid && estimator_q && !rst))
        else $error("carrier_pipeline: entry in the registered reset cycle");
`endif

    assign estimator_rst = estimator_q;
    assign detector_rst  = detector_q;
    assign demapper_rst  = demapper_q;
  end else begin : direct_reset
    assign estimator_rst = rst;
    assign detector_rst  = rst;
    assign demapper_rst  = rst;
  end

  // Phase estimator
  logic est_valid, est_erased, est_up, est_ok;
  logic [7:0] est_i, est_q;
  logic signed [11:0] est_phase;

  phase_estimator estimator (
    .clk, .rst(estimator_rst),
    .in_valid, .in_erased, .in_up, .in_i, .in_q,
    .est_valid, .est_erased, .est_up, .est_i, .est_q, .est_ok, .est_phase
  );

  // Unwrap and slip detector
  logic unw_valid, unw_erased, unw_up;
  logic [7:0] unw_i, unw_q;
  logic [THETA_WIDTH-1:0] unw_theta;
  logic [INDEX_WIDTH-1:0] unw_index;
  logic span_valid, span_sign;
  logic [INDEX_WIDTH-1:0] span_k0, span_kd;

  unwrap_detector detector (
    .clk, .rst(detector_rst),
    .est_valid, .est_erased, .est_up, .est_i, .est_q, .est_ok, .est_phase,
    .inject_arm, .inject_sign, .inject_log2, .inject_index, .inject_started,
    .unw_valid, .unw_erased, .unw_up, .unw_i, .unw_q, .unw_theta, .unw_index,
    .span_valid, .span_sign, .span_k0, .span_kd, .slip_overflow,
    .drift_entry_valid, .drift_entry_erased, .drift_entry_up, .drift_update, .drift_update_step, .drift_term_valid
  );

  assign slip_valid = span_valid;
  assign slip_sign = span_sign;
  assign slip_k0 = span_k0;
  assign slip_kd = span_kd;

  // Derotation and demapper
  logic abs_valid, abs_erased, abs_up;
  logic [INDEX_WIDTH-1:0] abs_index;
  logic [SYMBOL_LLR_BITS-1:0] abs_llr;

  derotate_demap demapper (
    .clk, .rst(demapper_rst),
    .unw_valid, .unw_erased, .unw_up, .unw_i, .unw_q, .unw_theta, .unw_index,
    .llr_scale,
    .abs_valid, .abs_erased, .abs_up, .abs_index, .abs_llr,
    .error_valid, .error_erased, .error_square
  );

  // Span buffer and re-encode
  span_buffer buffer (
    .clk, .rst,
    .abs_valid, .abs_erased, .abs_up, .abs_index, .abs_llr,
    .span_valid, .span_sign, .span_k0, .span_kd,
    .out_valid, .out_llr, .out_up, .out_slip, .out_gap
  );

endmodule
