// Unwrap and slip detector

module unwrap_detector import demod_pkg::*; (
  input  logic clk, rst,
  input  logic est_valid, est_erased, est_up,
  input  logic [7:0] est_i, est_q,
  input  logic est_ok,
  input  logic signed [11:0] est_phase,
  input  logic inject_arm, inject_sign,
  input  logic [2:0] inject_log2,
  input  logic [31:0] inject_index,
  output logic inject_started,
  output logic unw_valid, unw_erased, unw_up,
  output logic [7:0] unw_i, unw_q,
  output logic [THETA_WIDTH-1:0] unw_theta,
  output logic [INDEX_WIDTH-1:0] unw_index,
  output logic span_valid, span_sign,
  output logic [INDEX_WIDTH-1:0] span_k0, span_kd,
  output logic slip_overflow,
  output logic drift_entry_valid, drift_entry_erased, drift_entry_up,
  output logic drift_update,
  output logic [31:0] drift_update_step,
  output logic drift_term_valid
);

  localparam int N = HALF_WINDOW;
  localparam int WINDOW = 2 * N;
  localparam int N_BITS = $clog2(N);
  localparam int FILL_BITS = N_BITS + 2;
  localparam int SLOTS = LIVE_SPANS;
  localparam int EVENT_BITS = 16;
  localparam int HISTORY = DECISION_DELAY - 2;
  localparam int SOON = 3;

  // The phase keeps N_BITS + 13 bits. A difference of two phases N entries
  // apart stays below N * 2048 plus a few dozen quadrants, so sign-extending
  // it from this width gives the exact difference of the full phases.
  localparam int STORE_BITS = N_BITS + 13;
  localparam int UPPER_BITS = STORE_BITS - 12;
  localparam int CORR_BITS = 6;

  localparam logic signed [31:0] THRESHOLD = 32'(N * THRESHOLD_PHASE);

  typedef logic signed [CORR_BITS-1:0] corr_t;

  // Sign-extend a phase difference, or a phase step
  function automatic logic signed [31:0] widen(input logic [STORE_BITS-1:0] value);
    return 32'(signed'(value));
  endfunction

  function automatic logic [STORE_BITS-1:0] widen_step(input logic [11:0] value);
    return STORE_BITS'(signed'(value));
  endfunction

  // Span slots, one per live decision
  logic [SLOTS-1:0] slot_live, slot_sign, slot_enter_pending;
  logic [EVENT_BITS-1:0] slot_kd [SLOTS];
  logic [EVENT_BITS-1:0] slot_enter [SLOTS];
  logic [EVENT_BITS-1:0] slot_leave [SLOTS];
  logic [EVENT_BITS-1:0] slot_expire [SLOTS];

  // ---------------------------------------------------------------------
  // Input, index and slip injection

  logic [INDEX_WIDTH-1:0] next_index;
  logic ramp_active, ramp_sign;
  logic [4:0] ramp_step;
  logic [2:0] ramp_log2;
  logic inject_start, active_now, sign_now, last_step;
  logic [4:0] step_now;
  logic [2:0] log2_now, log2_armed;
  logic kd_hit_now, kd_sign_now;

  logic e0_valid, e0_erased, e0_up, e0_ok, e0_ramp, e0_sign, e0_kd_hit, e0_kd_sign;
  logic [7:0] e0_i, e0_q;
  logic [11:0] e0_phase;
  logic [4:0] e0_step;
  logic [2:0] e0_log2;
  logic [INDEX_WIDTH-1:0] e0_index;

  // Register the estimator outputs
  // The estimator's output register sits beside its multipliers, which can
  // be far from this unit, and its valid flag fans out to every index and
  // ramp register here. Take every output into a register here first, so
  // that only one flop per bit crosses that distance. This adds one core
  // cycle to the pipeline and changes no entry.
  logic entry_valid, entry_erased, entry_up, entry_ok;
  logic [7:0] entry_i, entry_q;
  logic [11:0] entry_phase;

  always_ff @(posedge clk) begin
    entry_valid <= rst ? 1'b0 : est_valid;
    entry_erased <= est_erased;
    entry_up <= est_up;
    entry_i <= est_i;
    entry_q <= est_q;
    entry_ok <= est_ok;
    entry_phase <= est_phase;
  end

  // Clamp the ramp length to 2^2 .. 2^5
  always_comb begin
    log2_armed = inject_log2;
    if (inject_log2 < 3'd2) log2_armed = 3'd2;
    if (inject_log2 > 3'd5) log2_armed = 3'd5;
  end

  // Index after a core reset, 0 in hardware. A testbench may set it to
  // reach the 32-bit index wrap without 53.7 s of traffic.
`ifdef SYNTHESIS
  localparam logic [INDEX_WIDTH-1:0] index_start = '0;
`else
  logic [INDEX_WIDTH-1:0] index_start = '0;
`endif

  // Start the ramp at the armed index. The compare is registered against
  // the index the next entry will have, so a new index takes effect one
  // cycle after the register file writes it. Both indices are compared and
  // the valid flag selects the result, which keeps the flag off the compare.
  logic [INDEX_WIDTH-1:0] following_index;
  logic index_match;

  always_ff @(posedge clk) begin
    index_match <= entry_valid ? following_index == inject_index : next_index == inject_index;
    if (entry_valid) following_index <= following_index + 1'b1;
    if (rst) begin
      following_index <= index_start + 1'b1;
      index_match <= inject_index == index_start;
    end
  end

  assign inject_start = entry_valid && inject_arm && index_match;
  assign active_now = inject_start || ramp_active;
  assign step_now = inject_start ? 5'd1 : ramp_step;
  assign sign_now = inject_start ? inject_sign : ramp_sign;
  assign log2_now = inject_start ? log2_armed : ramp_log2;

  // Find the last step from the ramp registers alone
  // A ramp has at least four steps, so its first step is never its last.
  // Leaving the start out keeps the shift and compare off the path from the
  // valid flag.
  logic ramp_last;

  assign ramp_last = 6'(ramp_step) == (6'd1 << ramp_log2) - 6'd1;
  assign last_step = !inject_start && ramp_last;

  // Find the correction whose kd is the next index
  logic [SLOTS-1:0] kd_match;

  always_comb
    for (int s = 0; s < SLOTS; s++) kd_match[s] = slot_live[s] && slot_kd[s] == next_index[EVENT_BITS-1:0];

  assign kd_hit_now = kd_match != '0;
  assign kd_sign_now = (kd_match & slot_sign) != '0;

  always_ff @(posedge clk) begin
    e0_valid <= entry_valid;
    inject_started <= inject_start;
    if (entry_valid) begin
      next_index <= next_index + 1'b1;
      if (active_now) begin
        ramp_active <= !last_step;
        ramp_step <= inject_start ? 5'd2 : ramp_step + 1'b1;
        ramp_sign <= sign_now;
        ramp_log2 <= log2_now;
      end
    end
    e0_index <= next_index;
    e0_erased <= entry_erased;
    e0_up <= entry_up;
    e0_i <= entry_i;
    e0_q <= entry_q;
    e0_ok <= entry_ok;
    e0_phase <= entry_phase;
    e0_ramp <= active_now && !entry_erased;
    e0_step <= step_now;
    e0_sign <= sign_now;
    e0_log2 <= log2_now;
    e0_kd_hit <= kd_hit_now;
    e0_kd_sign <= kd_sign_now;
    if (rst) begin
      e0_valid <= 1'b0;
      inject_started <= 1'b0;
      next_index <= index_start;
      ramp_active <= 1'b0;
    end
  end

  // Add the ramp offset s * step * Q / R
  logic e1_valid, e1_erased, e1_up, e1_ok, e1_kd_hit, e1_kd_sign;
  logic [7:0] e1_i, e1_q;
  logic [11:0] e1_phase, ramp_offset;
  logic [INDEX_WIDTH-1:0] e1_index;

  always_comb begin
    ramp_offset = 12'(e0_step) << (4'd12 - 4'(e0_log2));
    if (e0_sign) ramp_offset = -ramp_offset;
    if (!e0_ramp) ramp_offset = '0;
  end

  always_ff @(posedge clk) begin
    e1_valid <= e0_valid;
    e1_index <= e0_index;
    e1_erased <= e0_erased;
    e1_up <= e0_up;
    e1_i <= e0_i;
    e1_q <= e0_q;
    e1_ok <= e0_ok;
    e1_phase <= e0_phase + ramp_offset;
    e1_kd_hit <= e0_kd_hit;
    e1_kd_sign <= e0_kd_sign;
    if (rst) e1_valid <= 1'b0;
  end

  // ---------------------------------------------------------------------
  // Unwrap

  logic [STORE_BITS-1:0] phase;
  logic [11:0] phase_step;
  logic [UPPER_BITS-1:0] quadrant_step;
  logic u_valid, u_erased, u_up;
  logic [7:0] u_i, u_q;
  logic [INDEX_WIDTH-1:0] u_index;

  // Take the estimate onto the nearest branch and apply the correction at kd
  always_comb begin
    phase_step = e1_ok ? e1_phase - phase[11:0] : 12'd0;
    quadrant_step = '0;
    if (e1_kd_hit) quadrant_step = e1_kd_sign ? UPPER_BITS'(1) : '1;
  end

  always_ff @(posedge clk) begin
    u_valid <= e1_valid;
    if (e1_valid) phase <= phase + widen_step(phase_step) + {quadrant_step, 12'd0};
    u_index <= e1_index;
    u_erased <= e1_erased;
    u_up <= e1_up;
    u_i <= e1_i;
    u_q <= e1_q;
    if (rst) begin
      u_valid <= 1'b0;
      phase <= '0;
    end
  end

  assign unw_valid = u_valid;
  assign unw_erased = u_erased;
  assign unw_up = u_up;
  assign unw_i = u_i;
  assign unw_q = u_q;
  assign unw_theta = phase[THETA_WIDTH-1:0];
  assign unw_index = u_index;

  // ---------------------------------------------------------------------
  // Stored phases

  // Each word holds the entry's own stored phase and the phase it moved
  // into the older half window, so one address serves both reads.
  logic [2*STORE_BITS-1:0] store [N];
  logic [2*STORE_BITS-1:0] store_read;
  logic store_write;
  logic [N_BITS-1:0] store_write_address;
  logic [2*STORE_BITS-1:0] store_write_data;

  // Read the next entry's word as each entry leaves the unwrap
  always_ff @(posedge clk) begin
    if (u_valid) store_read <= store[N_BITS'(u_index) + 1'b1];
    if (store_write) store[store_write_address] <= store_write_data;
  end

  // Capture the words of entry k - N and k - 2N
  logic r_valid, r_erased, r_up, r_zero_middle, r_zero_oldest, r_apply;
  logic [31:0] r_drift_step;
  logic drift_pending, drift_valid;
  logic [31:0] drift_step;
  logic [INDEX_WIDTH-1:0] r_index;
  logic [STORE_BITS-1:0] r_phase, r_middle, r_oldest;
  logic [FILL_BITS-1:0] entries_seen;

  always_ff @(posedge clk) begin
    r_valid <= u_valid;
    if (u_valid && entries_seen != FILL_BITS'(WINDOW)) entries_seen <= entries_seen + 1'b1;
    r_index <= u_index;
    r_erased <= u_erased;
    r_up <= u_up;
    r_apply <= u_valid && drift_pending && u_index[N_BITS-1:0] == N_BITS'(DRIFT_APPLY);
    r_drift_step <= u_valid && drift_pending && u_index[N_BITS-1:0] == N_BITS'(DRIFT_APPLY) ? drift_step : '0;
    r_phase <= phase;
    r_oldest <= store_read[2*STORE_BITS-1:STORE_BITS];
    r_middle <= store_read[STORE_BITS-1:0];
    r_zero_middle <= entries_seen < FILL_BITS'(N);
    r_zero_oldest <= entries_seen < FILL_BITS'(WINDOW);
    if (rst) begin
      r_valid <= 1'b0;
      entries_seen <= '0;
    end
  end

  // Form both half-window steps from the uncorrected words, and at the
  // entry due a new drift term also the newer step less the drift step. The
  // decision stage picks one, because the term is dropped while a candidate
  // is armed.
  logic t_valid, t_erased, t_up, t_drift_valid, t_apply;
  logic [INDEX_WIDTH-1:0] t_index;
  logic [STORE_BITS-1:0] t_phase, t_middle;
  logic signed [31:0] t_newer, t_newer_drift, t_older;
  logic drift_due, drift_seen;

  assign drift_due = r_valid && r_apply;

  // Mark every later entry valid once the first term is due. The first term
  // always takes effect, because nothing is armed before it.
  always_ff @(posedge clk) begin
    if (drift_due) drift_seen <= 1'b1;
    if (rst) drift_seen <= 1'b0;
  end

  always_ff @(posedge clk) begin
    logic [STORE_BITS-1:0] middle, oldest;
    middle = r_zero_middle ? '0 : r_middle;
    oldest = r_zero_oldest ? '0 : r_oldest;
    t_valid <= r_valid;
    t_index <= r_index;
    t_erased <= r_erased;
    t_up <= r_up;
    t_phase <= r_phase;
    t_middle <= middle;
    t_newer <= widen(r_phase - middle);
    t_newer_drift <= widen(r_phase - middle) - signed'(r_drift_step);
    t_older <= widen(middle - oldest);
    t_apply <= r_apply;
    if (r_valid) t_drift_valid <= drift_valid || drift_seen || drift_due;
    if (rst) begin
      t_valid <= 1'b0;
      t_drift_valid <= 1'b0;
    end
  end

  // Take the window step
  logic c1_valid, c1_erased, c1_up, c1_drift_valid, c1_apply;
  logic [INDEX_WIDTH-1:0] c1_index;
  logic [STORE_BITS-1:0] c1_phase, c1_middle;
  logic signed [31:0] c1_step, c1_step_drift;

  always_ff @(posedge clk) begin
    c1_valid <= t_valid;
    c1_index <= t_index;
    c1_erased <= t_erased;
    c1_up <= t_up;
    c1_drift_valid <= t_drift_valid;
    c1_phase <= t_phase;
    c1_middle <= t_middle;
    c1_step <= t_newer - t_older;
    c1_step_drift <= t_newer_drift - t_older;
    c1_apply <= t_apply;
    if (rst) c1_valid <= 1'b0;
  end

  // Find the span events of the entry two stages before its decision: the
  // end of a live time, a decision leaving the newer half window, and a
  // decision reaching the older half window late
  logic [SLOTS-1:0] c1_expire, c1_leave, c1_enter;

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++) begin
      c1_expire[s] <= slot_live[s] && slot_expire[s] == t_index[EVENT_BITS-1:0];
      c1_leave[s] <= slot_live[s] && slot_leave[s] == t_index[EVENT_BITS-1:0];
      c1_enter[s] <= slot_live[s] && slot_enter_pending[s] && slot_enter[s] == t_index[EVENT_BITS-1:0];
    end

  // ---------------------------------------------------------------------
  // Corrections of the stored phases

  // The corrections for entry m count every decision up to m - 2, and the
  // decision stage adds the effect of a decision at m - 1. Each sum is kept
  // without and with a decision at the last entry, selected by the decision
  // itself, and a copy holds the sum of the entry before. The window step
  // needs the entering count, the middle count and the combination
  // 2 * middle - entering - oldest.
  logic c2_valid;
  logic armed, sgn;
  logic last_accepted;
  logic signed [1:0] last_decision;
  logic [N_BITS-1:0] remaining, remaining_count;
  logic taken;
  logic signed [N_BITS+1:0] k1_now, last_k1, negative_now, count_negative;
  corr_t entering_plain, entering_decided, entering_prev, entering_full;
  corr_t middle_plain, middle_decided, middle_prev, middle_full;
  corr_t combined_plain, combined_decided, combined_prev, combined_full;

  // Count down from the best candidate. A new best candidate loads the
  // count one cycle late, through the flag taken, so that the decision
  // drives one flop and not the whole count. The flag selects N - 2 here
  // until the count holds it, so every reader sees what a direct load gives.
  // The negated count is kept beside it, so that no carry chain comes
  // ahead of the two that form the decided step.
  assign remaining = taken ? N_BITS'(N - 2) : remaining_count;
  assign negative_now = taken ? -(N_BITS+2)'(N - 2) : count_negative;

  // Take the adjustment of a decision at the entry now deciding as K1 * Q
  assign k1_now = sgn ? (N_BITS+2)'(remaining) : negative_now;

  assign entering_full = last_accepted ? entering_decided : entering_plain;
  assign middle_full = last_accepted ? middle_decided : middle_plain;
  assign combined_full = last_accepted ? combined_decided : combined_plain;

  // Select the sums after entry m - 2
  corr_t sel_entering, sel_middle, sel_combined;
  logic signed [N_BITS+1:0] sel_k1;

  always_comb begin
    if (c2_valid) begin
      sel_entering = entering_full;
      sel_middle = middle_full;
      sel_combined = combined_full;
      sel_k1 = k1_now;
    end else begin
      sel_entering = entering_prev;
      sel_middle = middle_prev;
      sel_combined = combined_prev;
      sel_k1 = last_k1;
    end
  end

  // Apply them as whole quadrants
  logic [INDEX_WIDTH-1:0] c2_index;
  logic [STORE_BITS-1:0] c2_phase, c2_middle;
  corr_t c2_entering, c2_corr_middle;
  logic signed [31:0] c2_step, c2_step_drift;
  logic [31:12] c2_step_decided_drift;
  logic c2_apply;
  logic c2_erased, c2_up;

  always_ff @(posedge clk) begin
    c2_valid <= c1_valid;
    c2_erased <= c1_erased;
    c2_up <= c1_up;
    c2_index <= c1_index;
    c2_phase <= c1_phase;
    c2_middle <= c1_middle;
    c2_entering <= sel_entering;
    c2_corr_middle <= sel_middle;
    c2_step <= c1_step + (32'(sel_combined) <<< 12);
    c2_step_drift <= c1_step_drift + (32'(sel_combined) <<< 12);
    c2_step_decided_drift <= c1_step_drift[31:12] + 20'((N_BITS+2)'(sel_combined) + sel_k1);
    c2_apply <= c1_apply;
    if (rst) c2_valid <= 1'b0;
  end

  // Value the span events of the entry moving to the decision stage, with a
  // decision leaving the entering window taken from the decision history.
  // At most one decision matches each event, so the signs are ORed.
  logic [SLOTS-1:0] expire_hit, enter_hit;
  logic [HISTORY-1:0] history_live, history_sign;
  logic drop_any, drop_negative;
  corr_t drop_value, leave_value, enter_value;
  corr_t c2_event_entering, c2_event_middle, c2_event_combined;

  always_comb begin
    drop_any = c2_valid ? history_live[HISTORY-2] : history_live[HISTORY-1];
    drop_negative = c2_valid ? history_sign[HISTORY-2] : history_sign[HISTORY-1];
    drop_value = drop_any ? (drop_negative ? -corr_t'(1) : corr_t'(1)) : corr_t'(0);
    leave_value = c1_leave == '0 ? corr_t'(0) : ((c1_leave & slot_sign) != '0 ? -corr_t'(1) : corr_t'(1));
    enter_value = c1_enter == '0 ? corr_t'(0) : ((c1_enter & slot_sign) != '0 ? -corr_t'(1) : corr_t'(1));
  end

  always_ff @(posedge clk) begin
    expire_hit <= c1_expire;
    enter_hit <= c1_enter;
    c2_event_entering <= -drop_value;
    c2_event_middle <= -leave_value;
    c2_event_combined <= drop_value - leave_value - enter_value;
  end

  // Count the window fill as entries reach the decision stage. A declared
  // entry, and the first entry after a declared run, restart the count.
  logic [FILL_BITS-1:0] fill;
  logic declared_run, declared, restart;
  logic c2_full, c2_window_full, c2_declared;
  logic ready, ready_room, ending, ending_room;

  assign declared = !c1_up || (declared_run && c1_erased);
  assign restart = declared || declared_run;

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      declared_run <= declared;
      fill <= restart ? FILL_BITS'(1) : (fill == FILL_BITS'(WINDOW) ? fill : fill + 1'b1);
      c2_window_full <= !restart && fill >= FILL_BITS'(WINDOW - 1);
      c2_full <= !restart && fill >= FILL_BITS'(WINDOW - 1) && c1_drift_valid;
      c2_declared <= declared;
    end
    if (rst) begin
      fill <= '0;
      declared_run <= 1'b0;
      c2_window_full <= 1'b0;
      c2_full <= 1'b0;
      c2_declared <= 1'b0;
    end
  end

  // Check the live span limit for the entry moving to the decision stage.
  // A decision there needs none at the entry before, so the count after
  // that entry is final here.
  logic [$clog2(SLOTS+1)-1:0] live_count, live_after;
  logic expiring;

  assign expiring = expire_hit != '0;
  assign live_after = c2_valid ? live_count - ($bits(live_count))'(expiring) + ($bits(live_count))'(last_accepted)
                               : live_count;

  // Gate the decision by the entry's own flags a cycle ahead, so that only
  // the sums and the detector state are left for the decision cycle
  logic room_next, full_next;

  assign room_next = live_after != ($bits(live_count))'(SLOTS) || c1_expire != '0;
  assign full_next = !restart && fill >= FILL_BITS'(WINDOW - 1) && c1_drift_valid;

  always_ff @(posedge clk) begin
    ready <= c1_valid && full_next;
    ready_room <= c1_valid && full_next && room_next;
    ending <= c1_valid && declared;
    ending_room <= c1_valid && declared && room_next;
    if (rst) begin
      ready <= 1'b0;
      ready_room <= 1'b0;
      ending <= 1'b0;
      ending_room <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Decision

  // D = A - B is kept with three offset copies, D - (T + 1), D + T and D
  // less the best value (less one more for a positive sign), so that every
  // comparison is the sign of one sum. A wrap of D flips their top bits.
  // A new best value restarts the margin at the next entry, through a flag
  // that selects after the carry chain, which keeps the restart off the
  // path through the sums.
  logic signed [31:0] window_sum, difference;
  logic signed [32:0] upper, lower, margin, margin_kept, margin_restarted;
  logic margin_fresh;

  // Take the new drift term only while no candidate is armed. The sums are
  // formed with the step of an armed candidate, which never follows a
  // decision and never takes the term, and with the step of an idle one,
  // which does both. The two steps differ only at the entry due a term, so
  // each comparison reads the sums of its own state, and only the register
  // inputs choose, after the carry chains. Only the whole quadrants differ
  // with a decision, so the low bits enter the idle sum at once.
  logic drift_apply, drift_drop;
  logic signed [31:0] plain_step, decided_step, armed_step;
  logic signed [32:0] plain_sum, plain_upper, plain_lower, decided_sum, decided_upper, decided_lower;
  logic signed [31:0] idle_sum;
  logic signed [32:0] armed_sum, idle_upper, idle_lower, armed_upper, armed_lower, margin_next;
  logic plain_wrapped, decided_wrapped, armed_wrapped;

  assign drift_apply = c2_valid && c2_apply && !armed;
  assign drift_drop = c2_valid && c2_apply && armed;

  // Form the idle sums after no decision and after one at the entry before.
  // The decision of the entry before selects after the carry chains,
  // because it is the last flag of the recursion and fans out widely.
  assign plain_step = c2_step_drift;
  assign decided_step = {c2_step_decided_drift, c2_step_drift[11:0]};
  assign armed_step = c2_step;

  assign plain_sum = 33'(window_sum) + 33'(plain_step);
  assign plain_wrapped = plain_sum[32] != plain_sum[31];
  assign plain_upper = (upper + 33'(plain_step)) ^ {plain_wrapped, 32'd0};
  assign plain_lower = (lower + 33'(plain_step)) ^ {plain_wrapped, 32'd0};

  assign decided_sum = 33'(window_sum) + 33'(decided_step);
  assign decided_wrapped = decided_sum[32] != decided_sum[31];
  assign decided_upper = (upper + 33'(decided_step)) ^ {decided_wrapped, 32'd0};
  assign decided_lower = (lower + 33'(decided_step)) ^ {decided_wrapped, 32'd0};

  assign idle_sum = last_accepted ? decided_sum[31:0] : plain_sum[31:0];
  assign idle_upper = last_accepted ? decided_upper : plain_upper;
  assign idle_lower = last_accepted ? decided_lower : plain_lower;

  assign armed_sum = 33'(window_sum) + 33'(armed_step);
  assign armed_wrapped = armed_sum[32] != armed_sum[31];
  assign armed_upper = (upper + 33'(armed_step)) ^ {armed_wrapped, 32'd0};
  assign armed_lower = (lower + 33'(armed_step)) ^ {armed_wrapped, 32'd0};
  assign margin_kept = (margin + 33'(armed_step)) ^ {armed_wrapped, 32'd0};
  assign margin_restarted = ((sgn ? 33'sd0 : -33'sd1) + 33'(armed_step)) ^ {armed_wrapped, 32'd0};
  assign margin_next = margin_fresh ? margin_restarted : margin_kept;
  assign difference = armed ? armed_sum[31:0] : idle_sum;

  logic above, below, beyond, settled;
  logic decide, accept, arm_now, best_now;

  assign above = !idle_upper[32];
  assign below = idle_lower[32];
  assign settled = sgn ? !armed_lower[32] : armed_upper[32];
  assign beyond = margin_next[32] ^ !sgn;
  assign arm_now = ready && !armed && (above || below);
  assign best_now = ready && armed && beyond;
  assign decide = armed && ((ready && settled) || ending);

  // Refuse the decision at the live span limit. The count takes a decision
  // one entry late, which is safe because two decisions are never adjacent.
  assign accept = armed && ((ready_room && settled) || ending_room);

  // Step the correction sums by this entry's events. A decision reaches the
  // older half window at once when its best candidate is at least N - 1
  // entries old. When it is N - 2 to N - 4 entries old, the entry falls
  // within three entries, before its slot is searched, so it is taken from
  // a short queue instead.
  corr_t unit, soon_enter, event_combined, event_combined_decided;
  corr_t event_entering_decided, event_middle_decided;
  logic [SOON-1:0] soon_valid, soon_sign;

  always_comb begin
    unit = sgn ? -corr_t'(1) : corr_t'(1);
    soon_enter = soon_valid[0] ? (soon_sign[0] ? -corr_t'(1) : corr_t'(1)) : corr_t'(0);
    event_combined = c2_event_combined - soon_enter;
    event_combined_decided = remaining == '0 ? event_combined : event_combined + unit;
    event_entering_decided = c2_event_entering + unit;
    event_middle_decided = c2_event_middle + unit;
  end

  // Pick the lowest slot that is free or frees now
  logic [$clog2(SLOTS)-1:0] new_slot;

  always_comb begin
    new_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!slot_live[s] || expire_hit[s]) new_slot = ($clog2(SLOTS))'(s);
  end

  // Take the entry
  always_ff @(posedge clk) begin
    if (c2_valid) begin
      window_sum <= difference;
      upper <= armed ? armed_upper : idle_upper;
      lower <= armed ? armed_lower : idle_lower;
      margin <= margin_next;
      last_accepted <= accept;
      last_decision <= accept ? (sgn ? -2'sd1 : 2'sd1) : 2'sd0;
      last_k1 <= k1_now;
      history_live <= {history_live[HISTORY-2:0], accept};
      history_sign <= {history_sign[HISTORY-2:0], sgn};
      entering_prev <= entering_full;
      middle_prev <= middle_full;
      combined_prev <= combined_full;
      entering_plain <= entering_full + c2_event_entering;
      middle_plain <= middle_full + c2_event_middle;
      combined_plain <= combined_full + event_combined;
      entering_decided <= entering_full + event_entering_decided;
      middle_decided <= middle_full + event_middle_decided;
      combined_decided <= combined_full + event_combined_decided;
      live_count <= live_count - ($bits(live_count))'(expiring) + ($bits(live_count))'(last_accepted);
      // Load a queued sign at its count without waiting for the decision.
      // A decision queued further up was taken at the same count and sign,
      // and a sign with no decision is never read.
      for (int n = 0; n < SOON; n++) begin
        soon_valid[n] <= (n < SOON - 1 && soon_valid[n+1]) || (accept && remaining == N_BITS'(n + 1));
        soon_sign[n] <= remaining == N_BITS'(n + 1) ? sgn : (n < SOON - 1 ? soon_sign[n+1] : 1'b0);
      end

      // Step the state machine
      margin_fresh <= arm_now || best_now;
      if (arm_now) sgn <= below;
      if (remaining != '0) begin
        remaining_count <= remaining - 1'b1;
        count_negative <= negative_now + 1'b1;
      end
      if (!c2_full || (armed && settled)) armed <= 1'b0;
      if (arm_now) armed <= 1'b1;
    end
    if (!c2_valid) begin
      remaining_count <= remaining;
      count_negative <= negative_now;
    end
    taken <= c2_valid && (arm_now || best_now);
    if (rst) begin
      window_sum <= '0;
      upper <= -33'(THRESHOLD) - 33'sd1;
      lower <= 33'(THRESHOLD);
      last_accepted <= 1'b0;
      last_decision <= 2'sd0;
      last_k1 <= '0;
      history_live <= '0;
      entering_prev <= '0;
      middle_prev <= '0;
      combined_prev <= '0;
      entering_plain <= '0;
      middle_plain <= '0;
      combined_plain <= '0;
      entering_decided <= '0;
      middle_decided <= '0;
      combined_decided <= '0;
      live_count <= '0;
      soon_valid <= '0;
      armed <= 1'b0;
      sgn <= 1'b0;
      margin_fresh <= 1'b0;
      remaining_count <= '0;
      count_negative <= '0;
      taken <= 1'b0;
    end
  end

  // Write the new slot one cycle after the decision
  logic slot_write, slot_write_sign, slot_write_enter_pending;
  logic [$clog2(SLOTS)-1:0] slot_write_index;
  logic [EVENT_BITS-1:0] slot_write_trigger, slot_write_enter;

  always_ff @(posedge clk) begin
    slot_write <= accept;
    slot_write_index <= new_slot;
    slot_write_sign <= sgn;
    slot_write_trigger <= EVENT_BITS'(c2_index);
    slot_write_enter <= EVENT_BITS'(c2_index) + EVENT_BITS'(remaining);
    slot_write_enter_pending <= remaining > N_BITS'(SOON);
    for (int s = 0; s < SLOTS; s++) begin
      if (c2_valid && expire_hit[s]) slot_live[s] <= 1'b0;
      if (c2_valid && enter_hit[s]) slot_enter_pending[s] <= 1'b0;
    end
    if (slot_write) begin
      slot_live[slot_write_index] <= 1'b1;
      slot_sign[slot_write_index] <= slot_write_sign;
      slot_kd[slot_write_index] <= slot_write_trigger + EVENT_BITS'(DECISION_DELAY);
      slot_leave[slot_write_index] <= slot_write_trigger + EVENT_BITS'(N - 1);
      slot_expire[slot_write_index] <= slot_write_trigger + EVENT_BITS'(DECISION_DELAY + SPAN_DEPTH);
      slot_enter[slot_write_index] <= slot_write_enter;
      slot_enter_pending[slot_write_index] <= slot_write_enter_pending;
    end
    if (rst) begin
      slot_write <= 1'b0;
      slot_live <= '0;
    end
  end

  // Write the entry's stored phase and the phase moving to the older half
  logic [UPPER_BITS-1:0] entering_quadrants, middle_quadrants;

  always_comb begin
    entering_quadrants = UPPER_BITS'(c2_entering + corr_t'(last_decision));
    middle_quadrants = UPPER_BITS'(c2_corr_middle + corr_t'(last_decision));
    store_write = c2_valid;
    store_write_address = N_BITS'(c2_index);
    store_write_data = {c2_middle - {middle_quadrants, 12'd0}, c2_phase - {entering_quadrants, 12'd0}};
  end

  // ---------------------------------------------------------------------
  // Span record

  logic d_valid, d_sign, d_overflow;
  logic [INDEX_WIDTH-1:0] d_trigger, d_best_c, best_c, best_kept;

  // Take a new best candidate one cycle after the decision stage finds it,
  // from the index of that entry, which d_trigger then holds. The flag is a
  // copy of taken kept apart, because the count and K1 read taken ahead
  // of two carry chains and must not share its fanout to this index. It
  // leaves out c2_valid, which ready implies, so that synthesis does not
  // merge the two flops.
  logic best_taken;

  assign best_c = best_taken ? d_trigger - INDEX_WIDTH'(N - 1) : best_kept;

  always_ff @(posedge clk) begin
    best_taken <= arm_now || best_now;
    best_kept <= best_c;
    if (rst) best_taken <= 1'b0;
  end

  always_ff @(posedge clk) begin
    d_valid <= accept;
    d_overflow <= decide && !accept;
    d_sign <= sgn;
    d_trigger <= c2_index;
    d_best_c <= best_c;
    if (rst) begin
      d_valid <= 1'b0;
      d_overflow <= 1'b0;
    end
  end

  // Limit k0 to the span buffer depth
  always_ff @(posedge clk) begin
    logic [INDEX_WIDTH-1:0] earliest;
    earliest = d_trigger - INDEX_WIDTH'(SPAN_DEPTH - 64);
    span_valid <= d_valid;
    slip_overflow <= d_overflow;
    span_sign <= d_sign;
    span_kd <= d_trigger + INDEX_WIDTH'(DECISION_DELAY);
    span_k0 <= signed'(d_best_c - earliest) < 0 ? earliest : d_best_c;
    if (rst) begin
      span_valid <= 1'b0;
      slip_overflow <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Drift term

  logic [N_BITS+2:0] span_trigger;

  always_ff @(posedge clk) span_trigger <= d_trigger[N_BITS+2:0];

  drift_history #(.N(N)) history (
    .clk, .rst,
    .sample(c2_valid && !c2_declared && c2_index[N_BITS-1:0] == N_BITS'(N - 1)),
    .sample_full(c2_window_full),
    .sample_slot(c2_index[N_BITS+1:N_BITS]),
    .window_sum(unsigned'(window_sum)),
    .declared(c2_valid && c2_declared),
    .correct(span_valid),
    .correct_sign(span_sign),
    .correct_k0(span_k0[N_BITS+2:0]),
    .correct_trigger(span_trigger),
    .apply(drift_apply),
    .drop(drift_drop),
    .pending(drift_pending),
    .drift_step,
    .drift_valid
  );

  // Drift term for the readout, at the entry that takes it
  // Give the readout each entry in the cycle of its drift term update
  assign drift_entry_valid = c2_valid;
  assign drift_entry_erased = c2_erased;
  assign drift_entry_up = c2_up;
  assign drift_update = drift_apply;
  assign drift_update_step = drift_step;
  assign drift_term_valid = drift_valid;

`ifndef SYNTHESIS
  // Check the span slots
  always_ff @(posedge clk)
    if (!rst && accept) assert (!slot_live[new_slot] || expire_hit[new_slot]) else $error("span slots overflow");

  // Check the queued signs against a queue loaded only by decisions
  logic [SOON-1:0] queued_sign;

  always_ff @(posedge clk)
    if (c2_valid)
      for (int n = 0; n < SOON; n++)
        queued_sign[n] <= accept && remaining == N_BITS'(n + 1) ? sgn : (n < SOON - 1 ? queued_sign[n+1] : 1'b0);

  always_ff @(posedge clk)
    if (!rst) assert ((soon_valid & (soon_sign ^ queued_sign)) == '0) else $error("queued sign differs");

  // Check the negated count
  always_ff @(posedge clk)
    if (!rst) assert (count_negative == -(N_BITS+2)'(remaining_count)) else $error("negated count differs");

  // Load the count and the best candidate directly, as reference
  logic [N_BITS-1:0] remaining_direct;
  logic [INDEX_WIDTH-1:0] best_direct;
  logic best_loaded;

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      if (arm_now || best_now) begin
        remaining_direct <= N_BITS'(N - 2);
        best_direct <= c2_index - INDEX_WIDTH'(N - 1);
        best_loaded <= 1'b1;
      end else if (remaining_direct != '0) begin
        remaining_direct <= remaining_direct - 1'b1;
      end
    end
    if (rst) begin
      remaining_direct <= '0;
      best_loaded <= 1'b0;
    end
  end

  // Check the forwarded count and best candidate
  always_ff @(posedge clk)
    if (!rst) assert (remaining == remaining_direct) else $error("forwarded count differs");

  always_ff @(posedge clk)
    if (!rst && best_loaded) assert (best_c == best_direct) else $error("forwarded best candidate differs");

  // Check the decision gates against the entry's flags in its own cycle
  logic room_direct;

  always_ff @(posedge clk) room_direct <= room_next;

  always_ff @(posedge clk)
    if (!rst)
      assert (ready == (c2_valid && c2_full) && ending == (c2_valid && c2_declared)
              && ready_room == (ready && room_direct) && ending_room == (ending && room_direct))
      else $error("decision gates differ");
`endif

endmodule
