// Carrier pipeline unit testbench

module tb_pipeline;
  import demod_pkg::*;

  import "DPI-C" function chandle dm_create_revision(input int qam16, input int llr_scale, input int revision);
  import "DPI-C" function void dm_destroy(input chandle h);
  import "DPI-C" function void dm_set_inject(input chandle h, input int unsigned index, input int sign, input int log2_ramp);
  import "DPI-C" function void dm_reset(input chandle h);
  import "DPI-C" function void dm_push(input chandle h, input int erased, input int up, input int i, input int q);
  import "DPI-C" function int dm_trace(input chandle h, input int field);
  import "DPI-C" function chandle dm_channel_create(input int qam16, input int operating_point, input int unsigned seed);
  import "DPI-C" function void dm_channel_destroy(input chandle c);
  import "DPI-C" function void dm_channel_next(input chandle c, output int i, output int q);
  import "DPI-C" function int dm_operating_point_llr_scale(input int qam16, input int operating_point);

  // Trace fields
  localparam int EST_VALID = 0, INDEX = 1, ERASED = 2, UP = 3, I = 4, Q = 5, EST_OK = 6, EST = 7;
  localparam int THETA = 9, DECISION = 10, K0 = 11, KD = 12, SIGN = 13, OVERFLOW = 14, ABS_LLR = 15;
  localparam int OUT_VALID = 16, OUT_LLR = 17, OUT_UP = 18, OUT_SLIP = 19, OUT_GAP = 20;
  localparam int INJECT_STARTED = 21;
  localparam int DRIFT = 23;

  localparam int N = HALF_WINDOW;
  localparam int W = DETECT_WINDOW;
  localparam int D = SPAN_DEPTH;
  localparam int L = EST_WINDOW;
  localparam int REPORT_LIMIT = 8;

  // ---------------------------------------------------------------------
  // Design under test

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic est_valid = 1'b0, est_erased, est_up, est_ok;
  logic [7:0] est_i, est_q;
  logic signed [11:0] est_phase;
  logic inject_arm = 1'b0, inject_sign = 1'b0, inject_started;
  logic [2:0] inject_log2 = 3'd2;
  logic [31:0] inject_index = 32'hFFFF_FFFF;
  logic [7:0] llr_scale;

  logic unw_valid, unw_erased, unw_up;
  logic [7:0] unw_i, unw_q;
  logic [THETA_WIDTH-1:0] unw_theta;
  logic [INDEX_WIDTH-1:0] unw_index;
  logic span_valid, span_sign, slip_overflow;
  logic [INDEX_WIDTH-1:0] span_k0, span_kd;
  logic abs_valid, abs_erased, abs_up;
  logic [INDEX_WIDTH-1:0] abs_index;
  logic [SYMBOL_LLR_BITS-1:0] abs_llr;
  logic out_valid, out_up, out_slip, out_gap;
  logic [SYMBOL_LLR_BITS-1:0] out_llr;

`ifdef FULL_PIPELINE
  // Drive the whole carrier pipeline with pacer entries and watch its stages
  logic in_valid = 1'b0, in_erased, in_up;
  logic [7:0] in_i, in_q;
  logic slip_valid;

  carrier_pipeline pipeline (
    .clk, .rst, .in_valid, .in_erased, .in_up, .in_i, .in_q, .llr_scale,
    .inject_arm, .inject_sign, .inject_log2, .inject_index, .inject_started,
    .out_valid, .out_llr, .out_up, .out_slip, .out_gap,
    .slip_valid, .slip_sign(span_sign), .slip_k0(span_k0), .slip_kd(span_kd), .slip_overflow,
    .drift_entry_valid(), .drift_entry_erased(), .drift_entry_up(), .drift_update(), .drift_update_step(),
    .drift_term_valid(), .error_valid(), .error_erased(), .error_square()
  );

  assign span_valid = slip_valid;
  assign unw_valid = pipeline.unw_valid;
  assign unw_theta = pipeline.unw_theta;
  assign unw_index = pipeline.unw_index;
  assign abs_valid = pipeline.abs_valid;
  assign abs_erased = pipeline.abs_erased;
  assign abs_up = pipeline.abs_up;
  assign abs_index = pipeline.abs_index;
  assign abs_llr = pipeline.abs_llr;
`define DETECTOR pipeline.detector
`else
  // Readout outputs, not checked here
  logic drift_entry_valid, drift_entry_erased, drift_entry_up, drift_update, drift_term_valid;
  logic [31:0] drift_update_step;
  logic error_valid, error_erased;
  logic [14:0] error_square;

  unwrap_detector detector (.*);
  derotate_demap demapper (.*);
  span_buffer buffer (.*);
`define DETECTOR detector
`endif

  // ---------------------------------------------------------------------
  // Expected streams from the model

  typedef struct {
    bit erased, up, ok, arm, arm_sign;
    int i, q, est, arm_log2;
    int unsigned arm_index;
  } drive_t;

  typedef struct {
    int unsigned index;
    int value;
    bit erased, up;
  } entry_t;

  typedef struct {
    int unsigned k0, kd;
    int sign;
  } decision_t;

  typedef struct {
    int llr;
    bit up, slip, gap;
  } output_t;

  drive_t drive_queue[$], pacer_queue[$];
  entry_t theta_queue[$], abs_queue[$];
  decision_t decision_queue[$];
  int unsigned overflow_queue[$], start_queue[$];
  output_t out_queue[$];

  chandle model;
  chandle channel;
  int errors;
  int decisions, overflows, overlaps, outputs, declared_decisions, pushed;
  int drift_queue[$];
  int unsigned decided_k0[$], decided_trigger[$];

  // Carrier offset added to the channel, in cycles per symbol, and its phase
  real offset, offset_turns;
  longint latest_kd;
  int drive_rate;

  // Injections still to arm: index (or offset from a decision), sign, log2
  int unsigned slip_index[$];
  int slip_sign[$], slip_log2[$];
  bit slip_on_decision[$];
  bit arm_next;
  int arm_countdown;
  int unsigned arm_next_index;
  int arm_next_sign, arm_next_log2;

  function automatic void fail(input string message);
    if (errors < REPORT_LIMIT) $display("  mismatch: %s", message);
    errors++;
  endfunction

  // Arm the next queued injection in the model and for the next entry
  function automatic void arm_injection(input int unsigned base);
    if (slip_index.size() == 0) return;
    void'(slip_on_decision.pop_front());
    arm_next = 1'b1;
    arm_next_index = base + slip_index.pop_front();
    arm_next_sign = slip_sign.pop_front();
    arm_next_log2 = slip_log2.pop_front();
    dm_set_inject(model, arm_next_index, arm_next_sign, arm_next_log2);
  endfunction

  // Push one pacer entry into the model and collect its trace
  function automatic void push(input bit erased, input bit up, input int i, input int q);
    drive_t drive;
    entry_t entry;
    decision_t decision;
    output_t out;
    // Arm the next injection 64 entries after the last one started, once
    // the register file has seen the start pulse through the estimator
    if (arm_countdown > 0) begin
      arm_countdown--;
      if (arm_countdown == 0) arm_injection(0);
    end
`ifdef FULL_PIPELINE
    drive.erased = erased;
    drive.up = up;
    drive.i = i;
    drive.q = q;
    drive.arm = arm_next;
    drive.arm_index = arm_next_index;
    drive.arm_sign = arm_next_sign < 0;
    drive.arm_log2 = arm_next_log2;
    arm_next = 1'b0;
    pacer_queue.push_back(drive);
`endif
    dm_push(model, erased, up, i, q);
    pushed++;
    if (dm_trace(model, EST_VALID) != 0) begin
      drift_queue.push_back(dm_trace(model, DRIFT));
      drive.erased = dm_trace(model, ERASED) != 0;
      drive.up = dm_trace(model, UP) != 0;
      drive.i = dm_trace(model, I);
      drive.q = dm_trace(model, Q);
      drive.ok = dm_trace(model, EST_OK) != 0;
      drive.est = dm_trace(model, EST);
`ifndef FULL_PIPELINE
      drive.arm = arm_next;
      drive.arm_index = arm_next_index;
      drive.arm_sign = arm_next_sign < 0;
      drive.arm_log2 = arm_next_log2;
      arm_next = 1'b0;
      drive_queue.push_back(drive);
`endif
      entry.index = dm_trace(model, INDEX);
      entry.erased = drive.erased;
      entry.up = drive.up;
      entry.value = dm_trace(model, THETA);
      theta_queue.push_back(entry);
      entry.value = dm_trace(model, ABS_LLR);
      abs_queue.push_back(entry);
      if (dm_trace(model, INJECT_STARTED) != 0) begin
        start_queue.push_back(entry.index);
        if (slip_on_decision.size() > 0 && !slip_on_decision[0]) arm_countdown = 64;
      end
    end
    if (dm_trace(model, DECISION) != 0) begin
      decision.k0 = dm_trace(model, K0);
      decision.kd = dm_trace(model, KD);
      decision.sign = dm_trace(model, SIGN);
      decision_queue.push_back(decision);
      decisions++;
      if (dm_trace(model, UP) == 0) declared_decisions++;
      decided_k0.push_back(decision.k0);
      decided_trigger.push_back(dm_trace(model, INDEX));
      if (decisions > 1 && longint'(decision.k0) < latest_kd) overlaps++;
      if (longint'(decision.kd) > latest_kd) latest_kd = decision.kd;
      if (slip_on_decision.size() > 0 && slip_on_decision[0]) arm_injection(dm_trace(model, INDEX));
    end
    if (dm_trace(model, OVERFLOW) != 0) begin
      overflow_queue.push_back(dm_trace(model, INDEX));
      overflows++;
    end
    if (dm_trace(model, OUT_VALID) != 0) begin
      out.llr = dm_trace(model, OUT_LLR);
      out.up = dm_trace(model, OUT_UP) != 0;
      out.slip = dm_trace(model, OUT_SLIP) != 0;
      out.gap = dm_trace(model, OUT_GAP) != 0;
      out_queue.push_back(out);
      outputs++;
    end
  endfunction

  // Turn a channel symbol by the carrier offset, which advances at every entry
  function automatic void turn_offset(inout int i, inout int q);
    real angle, x, y;
    angle = 2.0 * 3.141592653589793 * offset_turns;
    x = real'(i) * $cos(angle) - real'(q) * $sin(angle);
    y = real'(i) * $sin(angle) + real'(q) * $cos(angle);
    i = int'(x);
    q = int'(y);
    i = i > 127 ? 127 : (i < -128 ? -128 : i);
    q = q > 127 ? 127 : (q < -128 ? -128 : q);
    offset_turns += offset;
    offset_turns -= $floor(offset_turns);
  endfunction

  // Push channel symbols, with a marker-style erasure every `marker` entries
  function automatic void push_channel(input int count, input int marker);
    int i, q;
    for (int n = 0; n < count; n++) begin
      dm_channel_next(channel, i, q);
      turn_offset(i, q);
      if (marker > 0 && $urandom_range(marker - 1) == 0) push(1'b1, 1'b1, 0, 0);
      else push(1'b0, 1'b1, i, q);
    end
  endfunction

  // Push random symbols with no carrier in them
  function automatic void push_noise(input int count);
    for (int n = 0; n < count; n++) push(1'b0, 1'b1, int'($urandom_range(255)) - 128, int'($urandom_range(255)) - 128);
  endfunction

  // Push clean symbols turned by a chirp: the frequency (in 2^-14 turn per
  // entry) rises to a peak over `rise` entries from entry `first`, then
  // falls by `fall` per entry to zero
  function automatic void push_chirp(input int count, input int first, input real peak, input int rise, input real fall);
    real phase = 0.0, frequency = 0.0, angle, x, y;
    int unsigned state = 1;
    int symbol, i, q;
    for (int n = 0; n < count; n++) begin
      if (n >= first && n < first + rise) frequency += peak / rise;
      else if (n >= first + rise && frequency > 0.0) frequency -= fall;
      if (frequency < 0.0) frequency = 0.0;
      phase += frequency;
      state = state * 32'd1103515245 + 32'd12345;
      symbol = int'((state >> 16) & 15);
      if (QAM16) begin
        x = real'((symbol & 3) * 64 - 96);
        y = real'(((symbol >> 2) & 3) * 64 - 96);
      end else begin
        x = (symbol & 1) != 0 ? 64.0 : -64.0;
        y = (symbol & 2) != 0 ? 64.0 : -64.0;
      end
      angle = 2.0 * 3.141592653589793 * phase / 16384.0;
      i = int'(x * $cos(angle) - y * $sin(angle));
      q = int'(x * $sin(angle) + y * $cos(angle));
      push(1'b0, 1'b1, i > 127 ? 127 : (i < -128 ? -128 : i), q > 127 ? 127 : (q < -128 ? -128 : q));
    end
  endfunction

  function automatic void push_erasures(input int count, input bit up);
    for (int n = 0; n < count; n++) begin
      push(1'b1, up, 0, 0);
      offset_turns += offset;
    end
    offset_turns -= $floor(offset_turns);
  endfunction

  // Push channel symbols broken by erasure runs of 1 to `longest` entries in
  // which the carrier stays up, and end with a run of exactly `longest`
  function automatic void push_undeclared(input int count, input int longest);
    int pushed_here = 0;
    while (pushed_here < count) begin
      int run = int'($urandom_range(longest - 1)) + 1;
      int gap = int'($urandom_range(500)) + 100;
      push_channel(gap, 0);
      push_erasures(run, 1'b1);
      pushed_here += gap + run;
    end
    push_channel(200, 0);
    push_erasures(longest, 1'b1);
  endfunction

  // Push channel symbols broken by erasure runs of L/2 to 80 entries, which
  // leave 16QAM estimator windows with too few symbols and restart the
  // detector from 64 on
  function automatic void push_long_runs(input int count);
    int pushed = 0;
    while (pushed < count) begin
      int run = int'($urandom_range(80 - L / 2)) + L / 2;
      int gap = int'($urandom_range(400)) + 100;
      push_channel(gap, 0);
      push_erasures(run, 1'b1);
      pushed += gap + run;
    end
  endfunction

  // Push channel symbols broken by short erasure runs
  function automatic void push_broken(input int count);
    int pushed = 0;
    while (pushed < count) begin
      int run = int'($urandom_range(7)) + 1;
      int gap = int'($urandom_range(600)) + 50;
      push_channel(gap, 0);
      push_erasures(run, 1'b1);
      pushed += gap + run;
    end
  endfunction

  function automatic void queue_slip(input int unsigned index, input int sign, input int log2);
    slip_index.push_back(index);
    slip_sign.push_back(sign);
    slip_log2.push_back(log2);
    slip_on_decision.push_back(1'b0);
  endfunction

  // Queue a slip that starts a few entries after the next decision
  function automatic void queue_slip_after_decision(input int unsigned offset, input int sign, input int log2);
    queue_slip(offset, sign, log2);
    slip_on_decision[slip_on_decision.size() - 1] = 1'b1;
  endfunction

  // Push clean symbols turned by a sinusoidal phase (amplitude in 2^-14 turn)
  function automatic void push_wobble(input int count, input real amplitude, input real period);
    real angle, x, y;
    int i, q;
    for (int n = 0; n < count; n++) begin
      angle = 2.0 * 3.141592653589793 * amplitude * $sin(2.0 * 3.141592653589793 * n / period) / 16384.0;
      if (QAM16) begin
        x = real'(int'($urandom_range(3)) * 64 - 96);
        y = real'(int'($urandom_range(3)) * 64 - 96);
      end else begin
        x = $urandom_range(1) ? 64.0 : -64.0;
        y = $urandom_range(1) ? 64.0 : -64.0;
      end
      i = int'(x * $cos(angle) - y * $sin(angle)) + int'($urandom_range(6)) - 3;
      q = int'(x * $sin(angle) + y * $cos(angle)) + int'($urandom_range(6)) - 3;
      push(1'b0, 1'b1, i > 127 ? 127 : (i < -128 ? -128 : i), q > 127 ? 127 : (q < -128 ? -128 : q));
    end
  endfunction

  // ---------------------------------------------------------------------
  // Drive and compare

  // Write the injection registers as the register file does: the index,
  // sign and length first, then the arm bit a cycle later. The arm bit
  // clears itself on the start pulse.
  bit arm_pending = 1'b0;

  always @(posedge clk) begin
    drive_t drive;
    est_valid <= 1'b0;
    if (inject_started) inject_arm <= 1'b0;
    if (arm_pending) inject_arm <= 1'b1;
    arm_pending <= 1'b0;
`ifdef FULL_PIPELINE
    in_valid <= 1'b0;
    if (!rst && pacer_queue.size() > 0 && int'($urandom_range(99)) < drive_rate) begin
      drive = pacer_queue.pop_front();
      in_valid <= 1'b1;
      in_erased <= drive.erased;
      in_up <= drive.up;
      in_i <= 8'(drive.i);
      in_q <= 8'(drive.q);
`else
    if (!rst && drive_queue.size() > 0 && int'($urandom_range(99)) < drive_rate) begin
      drive = drive_queue.pop_front();
      est_valid <= 1'b1;
      est_erased <= drive.erased;
      est_up <= drive.up;
      est_i <= 8'(drive.i);
      est_q <= 8'(drive.q);
      est_ok <= drive.ok;
      est_phase <= 12'(drive.est);
`endif
      if (drive.arm) begin
        inject_index <= drive.arm_index;
        inject_sign <= drive.arm_sign;
        inject_log2 <= 3'(drive.arm_log2);
        arm_pending <= 1'b1;
      end
    end
  end

  always @(posedge clk)
    if (!rst) begin
      if (unw_valid) begin
        entry_t expected;
        if (theta_queue.size() == 0) fail("extra unwrap entry");
        else begin
          expected = theta_queue.pop_front();
          if (unw_index != expected.index || int'(unw_theta) != expected.value)
            fail($sformatf("entry %0d theta %0d, expected entry %0d theta %0d",
                           unw_index, unw_theta, expected.index, expected.value));
        end
      end
      if (abs_valid) begin
        entry_t expected;
        if (abs_queue.size() == 0) fail("extra demapper entry");
        else begin
          expected = abs_queue.pop_front();
          if (abs_index != expected.index || int'(abs_llr) != expected.value ||
              abs_erased != expected.erased || abs_up != expected.up)
            fail($sformatf("entry %0d absolute LLRs %05h erased %0d up %0d, expected %05h %0d %0d",
                           abs_index, abs_llr, abs_erased, abs_up, expected.value, expected.erased, expected.up));
        end
      end
      if (span_valid) begin
        decision_t expected;
        if (decision_queue.size() == 0) fail($sformatf("extra decision k0 %0d kd %0d", span_k0, span_kd));
        else begin
          expected = decision_queue.pop_front();
          if (span_k0 != expected.k0 || span_kd != expected.kd || (span_sign ? -1 : 1) != expected.sign)
            fail($sformatf("decision k0 %0d kd %0d sign %0d, expected k0 %0d kd %0d sign %0d",
                           span_k0, span_kd, span_sign ? -1 : 1, expected.k0, expected.kd, expected.sign));
        end
      end
      if (slip_overflow) begin
        if (overflow_queue.size() == 0) fail("extra overflow");
        else if (overflow_queue.pop_front() != span_kd - DECISION_DELAY) fail("overflow at the wrong entry");
      end
      if (inject_started) begin
        if (start_queue.size() == 0) fail("extra injection start");
        else if (start_queue.pop_front() != `DETECTOR.e0_index) fail("injection started at the wrong entry");
      end
      if (out_valid) begin
        output_t expected;
        if (out_queue.size() == 0) fail("extra output entry");
        else begin
          expected = out_queue.pop_front();
          if (int'(out_llr) != expected.llr || out_up != expected.up || out_slip != expected.slip || out_gap != expected.gap)
            fail($sformatf("output %05h up %0d slip %0d gap %0d, expected %05h %0d %0d %0d",
                           out_llr, out_up, out_slip, out_gap, expected.llr, expected.up, expected.slip, expected.gap));
        end
      end
    end

  // ---------------------------------------------------------------------
  // Shadow of the detector sums

  // Keep the stored phases as the specification defines them, with every
  // correction written in place, and check the decision stage's
  // D' = A - B - P at each entry, with the model's drift term P. Every 64
  // entries the sums are recomputed from scratch.

  int unsigned shadow_phase [2*N];
  int unsigned shadow_a, shadow_b, shadow_full;
  int unsigned shadow_kd[$];
  int shadow_sign[$];
  longint shadow_k;
  int unsigned shadow_last;
  int shadow_checks;

  function automatic void shadow_reset();
    drift_queue.delete();
    foreach (shadow_phase[j]) shadow_phase[j] = 0;
    shadow_a = 0;
    shadow_b = 0;
    shadow_kd.delete();
    shadow_sign.delete();
    shadow_k = 0;
    shadow_last = 0;
  endfunction

  always @(posedge clk)
    if (!rst && `DETECTOR.c2_valid) begin
      int unsigned full_phase, stored, middle, oldest, a, b, drift;
      longint k, k0, first, count_a, count_b;
      int unsigned step;
      logic [THETA_WIDTH-1:0] delta;

      // Rebuild the full phase from its low bits, which step by less than a
      // quadrant and a half per entry
      k = shadow_k;
      delta = THETA_WIDTH'(`DETECTOR.c2_phase) - THETA_WIDTH'(shadow_last);
      full_phase = shadow_last + int'(signed'(delta));
      shadow_last = full_phase;
      if (`DETECTOR.c2_index != int'(k)) fail("shadow lost step with the decision stage");

      // Slide the windows
      stored = full_phase;
      for (int p = 0; p < shadow_kd.size(); p++)
        if (int'(k) - int'(shadow_kd[p]) < 0) stored -= int'(shadow_sign[p]) * QUADRANT;
      while (shadow_kd.size() > 0 && int'(k) - int'(shadow_kd[0]) >= 0) begin
        void'(shadow_kd.pop_front());
        void'(shadow_sign.pop_front());
      end
      middle = k < N ? 0 : shadow_phase[(k - N) % (2 * N)];
      oldest = shadow_phase[k % (2 * N)];
      shadow_a += stored - middle;
      shadow_b += middle - oldest;
      shadow_phase[k % (2 * N)] = stored;
      if (drift_queue.size() == 0) begin
        fail($sformatf("entry %0d has no drift term from the model", k));
        drift = 0;
      end else drift = drift_queue.pop_front();
      if (`DETECTOR.difference != int'(shadow_a - shadow_b - drift))
        fail($sformatf("entry %0d D' %0d, shadow %0d", k, `DETECTOR.difference, int'(shadow_a - shadow_b - drift)));

      // Recompute both sums from the stored phases
      if (k % 64 == 0) begin
        a = 0;
        b = 0;
        for (longint j = k - 2 * N + 1; j <= k; j++)
          if (j >= 0) begin
            if (j > k - N) a += shadow_phase[j % (2 * N)];
            else b += shadow_phase[j % (2 * N)];
          end
        if (a != shadow_a || b != shadow_b) fail($sformatf("entry %0d running sums drifted", k));
        shadow_checks++;
      end

      // Apply an accepted decision in place
      if (`DETECTOR.accept) begin
        k0 = longint'(`DETECTOR.best_c);
        if (k0 < k - D + 64) k0 = k - D + 64;
        step = `DETECTOR.sgn ? -QUADRANT : QUADRANT;
        first = k0 > k - 2 * N + 1 ? k0 : k - 2 * N + 1;
        for (longint j = first; j <= k; j++) shadow_phase[j % (2 * N)] -= step;
        count_a = k - (k0 > k - N + 1 ? k0 : k - N + 1) + 1;
        count_b = k - N - first + 1;
        if (count_b < 0) count_b = 0;
        shadow_a -= step * int'(count_a);
        shadow_b -= step * int'(count_b);
        shadow_kd.push_back(int'(k) + DECISION_DELAY);
        shadow_sign.push_back(`DETECTOR.sgn ? -1 : 1);
      end
      shadow_k = k + 1;
    end

  // ---------------------------------------------------------------------
  // Scenarios

  int passed, failed;
  int revision;

  // Coverage of the decision cases: the older half window taken at once,
  // within one to three entries, or later from the slot; and k0 limited by
  // the span buffer depth
  int cover_at_once, cover_soon, cover_late, cover_clamped;
  int cover_case[4];
  int expect_case;

  always @(posedge clk)
    if (!rst && `DETECTOR.accept) begin
      if (`DETECTOR.c2_index - `DETECTOR.best_c > D - 64 - N + 1) cover_clamped++;
      if (`DETECTOR.remaining <= 3) cover_case[`DETECTOR.remaining]++;
      if (`DETECTOR.remaining == 0) cover_at_once++;
      else if (`DETECTOR.remaining <= 3) cover_soon++;
      else cover_late++;
    end

  task automatic start(input string name, input int operating_point, input int rate, input int scale);
    $display("scenario %s: operating point %0d, drive rate %0d%%, LLR scale %0d", name, operating_point, rate, scale);
    errors = 0;
    decisions = 0;
    overflows = 0;
    overlaps = 0;
    latest_kd = 0;
    outputs = 0;
    declared_decisions = 0;
    decided_k0.delete();
    decided_trigger.delete();
    pushed = 0;
    offset = 0.0;
    offset_turns = 0.0;
    shadow_checks = 0;
    drive_rate = rate;
    llr_scale = 8'(scale);
    model = dm_create_revision(int'(QAM16), scale, revision);
    channel = dm_channel_create(int'(QAM16), operating_point, 32'd1000 + 32'(operating_point) * 7 + 32'(rate));
    slip_index.delete();
    slip_sign.delete();
    slip_log2.delete();
    slip_on_decision.delete();
    arm_next = 1'b0;
    arm_countdown = 0;
    drive_queue.delete();
    pacer_queue.delete();
    theta_queue.delete();
    abs_queue.delete();
    decision_queue.delete();
    overflow_queue.delete();
    start_queue.delete();
    out_queue.delete();
    reset_design();
  endtask

  task automatic reset_design();
    rst = 1'b1;
    repeat (4) @(posedge clk);
    shadow_reset();
    rst = 1'b0;
    @(posedge clk);
  endtask

  // Run the design until every expected entry has come out
  task automatic drain();
    int idle = 0;
    int limit = 40 * (drive_queue.size() + pacer_queue.size() + 64);
    while ((drive_queue.size() > 0 || pacer_queue.size() > 0 || theta_queue.size() > 0 || abs_queue.size() > 0 || out_queue.size() > 0 ||
            decision_queue.size() > 0 || overflow_queue.size() > 0 || start_queue.size() > 0 || drift_queue.size() > 0) &&
           idle < limit) begin
      @(posedge clk);
      idle++;
    end
    repeat (64) @(posedge clk);
    if (idle >= limit) fail("time-out waiting for the design");
  endtask

  // Find a decision of the slip at entry `slip` taken at `trigger` or later
  function automatic bit decided(input int unsigned slip, input int unsigned trigger);
    foreach (decided_k0[n])
      if (int'(decided_k0[n] - slip) >= -32 && int'(decided_k0[n] - slip) <= 32 && int'(decided_trigger[n] - trigger) >= 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Fail a scenario whose stimulus missed its purpose
  function automatic void require(input bit condition, input string what);
    if (!condition) fail($sformatf("stimulus did not reach %s", what));
  endfunction

  task automatic finish();
    int cases_before[4];
    int clamped_before;
    cases_before = cover_case;
    clamped_before = cover_clamped;
    drain();
    if (expect_case >= 0 && expect_case <= 3) require(cover_case[expect_case] > cases_before[expect_case],
                                                      $sformatf("a decision with %0d entries remaining", expect_case));
    if (expect_case == 4) require(cover_clamped > clamped_before, "a decision with k0 limited");
    expect_case = -1;
    $display("  %0d decisions (%0d at a declaration), %0d with overlapping spans, %0d overflows, %0d outputs, %0d slow sum checks",
             decisions, declared_decisions, overlaps, overflows, outputs, shadow_checks);
    if (errors == 0) begin
      passed++;
      $display("  pass");
    end else begin
      failed++;
      $display("  FAIL (%0d mismatches)", errors);
    end
    dm_destroy(model);
    dm_channel_destroy(channel);
  endtask

  function automatic int scale_of(input int operating_point);
    return dm_operating_point_llr_scale(int'(QAM16), operating_point);
  endfunction

  initial begin
    int length, lead, slip;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("revision=%d", revision))
      revision = 2;
    $display("model revision %s", revision == 2 ? "1.2" : (revision != 0 ? "1.1" : "1.0"));
    expect_case = -1;

    // From release 1.2 no decision is made before entry 13N + 16, so every
    // slip is placed 6W entries later, after the blind zone
    lead = revision >= 2 ? 6 * W : 0;
    length = 3 * D + W + lead;

    // Plain channel at the noisiest point
    start("channel", 0, 90, scale_of(0));
    push_channel(length, 0);
    finish();

    // Short erasure runs, marker erasures and one run longer than L
    start("erasures", 1, 89, scale_of(1));
    push_broken(W + N + lead);
    push_channel(N, 97);
    push_erasures(3 * L, 1'b0);
    push_broken(length - 2 * W - lead);
    finish();

    // Erasure runs around the estimator window and the restart run of
    // release 1.1
    start("long erasure runs", 1, 90, scale_of(1));
    push_channel(lead, 0);
    push_long_runs(2 * W);
    push_channel(D + W, 0);
    finish();

    // Two single slips of either sign
    start("single slips", 2, 90, scale_of(2));
    queue_slip(lead + W + 500, 1, 2);
    queue_slip(lead + 3 * W + 700, -1, 5);
    arm_injection(0);
    push_channel(length + W, 0);
    require(decisions > 1, "two decisions");
    finish();

    // Two overlapping slips of equal sign, the second starting just after
    // the first decision
    start("overlapping slips, equal sign", 2, 90, scale_of(2));
    queue_slip(lead + W + 500, 1, 3);
    queue_slip_after_decision(6, 1, 2);
    arm_injection(0);
    push_channel(length, 0);
    require(overlaps > 0, "overlapping spans");
    finish();

    // Two overlapping slips of opposite sign
    start("overlapping slips, opposite sign", 2, 90, scale_of(2));
    queue_slip(lead + W + 300, -1, 2);
    queue_slip(lead + W + 300 + N, 1, 2);
    arm_injection(0);
    push_channel(length, 0);
    require(overlaps > 0, "overlapping spans");
    finish();

    // A slip right after a restart, decided as the window fills
    start("slip after restart", 2, 90, scale_of(2));
    push_channel(lead + W + 200, 0);
    push_erasures(2 * L, 1'b0);
    queue_slip(lead + W + 200 + 2 * L + L / 2 + N + N / 4, -1, 3);
    arm_injection(0);
    push_channel(length, 0);
    require(decisions > 0, "a decision");
    finish();

    // Noise only, with large phase excursions
    start("noise", 0, 90, 20);
    push_noise(D + lead);
    push_erasures(L / 2, 1'b1);
    push_noise(D);
    finish();

    // A phase wobble with a period near 2N/3, which keeps the detector
    // deciding until it reaches the live span limit. The 16QAM threshold of
    // 2,560 needs a larger wobble, and it reaches the limit less often, so
    // that run is four times longer.
    start("live span limit", 0, 90, 20);
    if (QAM16) push_wobble(4 * length, 5800.0, 740.0);
    else push_wobble(length, 5000.0, 1365.0);
    require(overflows > 0, "the live span limit");
    require(overlaps > 0, "overlapping spans");
    finish();

    // Chirps tuned so that the best candidate of the decision is N - 1 or
    // more, N - 2, N - 3 and N - 4 entries old, which moves the entry of the
    // decision into the older half window to the next one, two or three
    // entries, and one so slow that k0 is limited by the span buffer depth.
    // From release 1.2 they start after entry 17N, so that the drift terms
    // taken at 13N + 16 and 21N + 16 hold no block of the chirp.
    for (int c = 0; c <= 4; c++) begin
      real falls [5];
      int quiet;
      falls = QAM16 ? '{0.000394, 0.0003953, 0.0003957, 0.0003958, 0.00015}
                    : '{0.0001763, 0.0001764, 0.00017645, 0.0001765, 0.00005};
      quiet = revision >= 2 ? 17 * N : 0;

      // Retune the 16QAM falls of release 1.2, where the drift term of the
      // estimator's start (300 units) moves each decision by two entries
      if (QAM16 && revision >= 2) falls = '{0.000394, 0.0003949, 0.0003951, 0.0003954, 0.00015};
      start($sformatf("chirp, case %0d", c), 0, c % 2 == 0 ? 90 : 40, 20);
      expect_case = c;
      if (QAM16) push_chirp(quiet + (c == 4 ? 6 * W : 3 * W), quiet + 3000, 3.2, 256, falls[c]);
      else push_chirp(quiet + (c == 4 ? 5 * W + N : 3 * W), quiet + 5000, 1.6, 512, falls[c]);
      finish();
    end

    // Core reset in mid-traffic, then a slip
    start("core reset", 2, 90, scale_of(2));
    queue_slip(lead + W + 900, 1, 2);
    arm_injection(0);
    push_channel(lead + D + W, 0);
    drain();
    dm_reset(model);
    latest_kd = 0;
    reset_design();
    queue_slip(lead + W + 100, -1, 4);
    arm_injection(0);
    push_channel(lead + D + 2 * W, 0);
    finish();

    // Back-to-back entries with a large LLR scale
    start("back to back", 1, 100, 255);
    queue_slip(lead + W + 50, -1, 5);
    arm_injection(0);
    push_channel(length, 0);
    finish();

    // Sparse entries with a small LLR scale
    start("sparse", 2, 30, 3);
    queue_slip(lead + W + 1000, 1, 4);
    arm_injection(0);
    push_channel(2 * D + lead, 50);
    finish();

    // Carrier offsets of +10 and -10 kHz (1.25e-4 cycles per symbol), which
    // the detector sees as a permanent slip without its drift term
    for (int sign = 1; sign >= -1; sign -= 2) begin
      start($sformatf("offset %s10 kHz", sign > 0 ? "+" : "-"), 1, 90, scale_of(1));
      offset = sign * 1.25e-4;
      queue_slip(lead + W + 500, 1, 2);
      queue_slip(lead + 3 * W + 700, -1, 4);
      arm_injection(0);
      push_channel(length + W, 0);
      require(decisions == 2, "two decisions and no other");
      require(decided(lead + W + 501, 0) && decided(lead + 3 * W + 707, 0), "both slips localized");
      finish();
    end

    // Erasure runs of 1 to 475 entries in which the carrier stays up, the
    // longest that the carrier monitor leaves undeclared, at +10 kHz. A slip
    // is waiting for its decision across the last run of 475. The QPSK
    // estimator can take a slip of its own at the end of a run longer than
    // L/2, so other decisions are allowed, and they are given 2W entries to
    // be decided before the slip.
    start("undeclared erasure runs", 1, 90, scale_of(1));
    offset = 1.25e-4;
    push_channel(lead, 0);
    push_undeclared(2 * W, 475);
    push_channel(2 * W, 0);
    slip = pushed + 300;
    queue_slip(slip, 1, 3);
    arm_injection(0);
    push_channel(300 + N / 2, 0);
    push_erasures(475, 1'b1);
    push_channel(D + W, 0);
    require(decided(slip + 3, slip + N / 2 + 475), "the slip decided across a run of 475");
    finish();

    // A drop at -10 kHz while a slip is armed: erasures with the carrier up,
    // the declaration, 20 us of erasures after up returns while the lanes and
    // the marker come back, and the return at another phase. The candidate is
    // decided at the first declared entry, a second slip after the return is
    // decided with the held drift term, and the run goes on until the drift
    // term has been measured again. The return r is placed at N - 800 modulo
    // N, so that a fill counted from the first erasure after up returns would
    // take a block sum at r + N + 799, which the model never takes.
    start("declared drop while armed", 1, 90, scale_of(1));
    offset = -1.25e-4;
    push_channel(lead + W, 0);
    push_channel(((N - 800 - (pushed + 200 + 3 * N / 4 + 2080)) % N + N) % N, 0);
    slip = pushed + 200;
    queue_slip(slip, -1, 2);
    arm_injection(0);
    push_channel(200 + 3 * N / 4 + 40, 0);
    push_erasures(40, 1'b1);
    push_erasures(400, 1'b0);
    push_erasures(1600, 1'b1);
    offset_turns += 0.3;
    slip = pushed + 2 * N + 300;
    queue_slip(slip, 1, 2);
    arm_injection(0);
    push_channel(16 * N + D, 0);
    require(declared_decisions == 1, "a decision at the declaration");
    require(decided(slip + 1, slip), "the slip after the return");
    require(decisions == 2, "two decisions");
    finish();

    $display("decision cases: %0d at once, %0d within three entries, %0d later, %0d with k0 limited",
             cover_at_once, cover_soon, cover_late, cover_clamped);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
