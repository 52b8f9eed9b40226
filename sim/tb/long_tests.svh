// Full-length tests

  localparam longint CAPTURE_MEMORY_SYMBOLS = 64'd1 << 22;
  localparam real    LINK_CAPACITY_BPS = 12.0 * 600.0e6;
  localparam int     CAPTURE_FIFO_DEPTH = 1 << capture_pkg::FIFO_DEPTH_LOG2;
  localparam int     CAPTURE_BURST = capture_pkg::WRITE_BURST_WORDS;

  // Entries the capture keeps free in its FIFO before it refuses a write
  localparam int     CAPTURE_FIFO_ROOM = 9;

  // A clock stop gives at most 78 erasures before the carrier is declared
  // down, and 73 with the least favourable phase of the clock-activity
  // divider. The stalls ask for 76. Longer undeclared runs, up to 475
  // entries, need short clock bursts with failed markers between the stops,
  // which one round of each link run makes (long_stall).
  localparam int     LONGEST_UNDECLARED_STOP = 78;
  localparam int     STALL_ENTRIES = 76;

  // A planted fault (+long_fault=name) makes one check expect a wrong value or
  // gives it a bad input, so a short run shows that the check fails
  string planted_fault = "";

  initial void'($value$plusargs("long_fault=%s", planted_fault));

  function automatic int planted(string name);
    return planted_fault == name ? 1 : 0;
  endfunction

  // Link totals at a frame boundary
  task automatic link_sample(output realtime at, output longint entries);
    longint frames;
    frames = frames_received;
    wait (frames_received != frames);
    at = $realtime;
    entries = link_entries[0] + link_entries[1] + link_entries[2] + link_entries[3];
  endtask

  // Residual offset of the operating points, 400 Hz at 80 MBd, in cycles per symbol
  localparam real NOMINAL_OFFSET = 5.0e-6;

  // Offsets of the long runs in units of 10 kHz, turned by the seed so that
  // each carrier meets the nominal offset and both signs across the seeds
  localparam int OFFSET_PATTERN [4] = '{0, 1, -1, 1};

  function automatic void long_offsets(output int sign [4]);
    for (int c = 0; c < 4; c++) sign[c] = OFFSET_PATTERN[(c + seed - 1) % 4];

    // Carriers left at the nominal offset are a deliberately bad input for
    // the drift term check
    if (!planted("offset")) set_offsets(sign);
    note($sformatf("residual offsets %0d, %0d, %0d and %0d x 10 kHz, 0 being the nominal 400 Hz",
                   sign[0], sign[1], sign[2], sign[3]));
  endfunction

  // Level errors of the long runs in dB, inside the level range of each
  // image and turned by the seed, so that each carrier meets both edges of
  // the range across the seeds
  localparam real LEVEL_PATTERN_QPSK [4] = '{-4.0, -10.0, 1.0, -7.0};
  localparam real LEVEL_PATTERN_16QAM [4] = '{-4.0, -8.0, 0.5, -6.0};

  // The gain must stand within 1 dB of the negated level error. The loop
  // settles on total power, which leaves the signal 0.79 dB low at 7 dB.
  localparam int  LEVEL_TOLERANCE = 256;

  // After a step the gain must first come within 0.25 dB of its settled
  // value in the time that the interface guide gives for a 1 dB step
  // anywhere in the range (section Level error), the measure of the level
  // statistics. The settled value is the gain's mean over the later half of
  // the time to the next step, at most 200 us, because the gain moves about
  // it by 0.1 dB rms.
  localparam int  SETTLED_BAND = 64;
  real            level_settle_limit_us = 220.0;

  // The settled gains before and after a step must differ by the step within
  // 0.5 dB. Each is a mean over at most 200 us of a gain that wanders by up
  // to 0.134 dB rms with a correlation time near the settling time (level
  // statistics of release 1.3), so two such means differ by up to 0.27 dB at
  // one level; a band of 0.25 dB failed a 1 dB step at -8 dB by 0.31 dB.
  localparam int  STEP_BAND = 128;

  real     long_level_db [4] = '{default: 0.0};
  real     long_step_db [4] = '{default: 0.0};
  longint  long_step_symbols [4] = '{default: 0};
  int      long_level_serial = 0;

  // Gain of each carrier's stage, its changes since the last level step,
  // and the level steps that the source made
  logic [15:0] design_gain [4];
  logic        design_gain_fast [4];
  logic        design_gain_held [4];
  realtime     gain_change_time [4][$];
  int          gain_change_code [4][$];
  real         level_now_db [4] = '{default: 0.0};
  realtime     level_step_time [4] = '{default: 0.0};
  int          level_steps_seen [4] = '{default: 0};
  real         level_settled_before [4] = '{default: 0.0};
  int          level_step_gain [4] = '{default: 0};
  real         level_step_size [4] = '{default: 0.0};
  int          level_steps_judged [4] = '{default: 0};
  real         level_settle_max_us [4] = '{default: 0.0};
  bit          level_follow_on = 1'b0;
  realtime     level_back_time [4] = '{default: 0.0};

  for (genvar c = 0; c < 4; c++) begin : level_followers
    assign design_gain[c] = dut.core.carriers[c].level.gain;
    assign design_gain_fast[c] = dut.core.carriers[c].level.fast;
    assign design_gain_held[c] = dut.core.carriers[c].level.held;

    // Give the source its level before it starts
    always @(long_level_serial) begin
      carrier[c].source.gain_db = long_level_db[c];
      carrier[c].source.level_step_db = long_step_db[c];
      carrier[c].source.level_step_symbols = long_step_symbols[c];
      level_now_db[c] = long_level_db[c];
    end

    always @(design_gain[c])
      if (level_follow_on) begin
        gain_change_time[c].push_back($realtime);
        gain_change_code[c].push_back(int'($signed(design_gain[c])));
      end

    always @(carrier[c].source.level_steps)
      if (level_follow_on) level_step(c, carrier[c].source.level_db);
  end

  function automatic real gain_db(int code);
    return real'(code) / 256.0;
  endfunction

  // Check a gain against the level error that it must undo
  function automatic void check_gain_level(int c, int code, real level_db, string when);
    real expected_db;
    expected_db = level_db + 2.0 * planted("level");
    check(code + int'(256.0 * expected_db) <= LEVEL_TOLERANCE && -code - int'(256.0 * expected_db) <= LEVEL_TOLERANCE,
          $sformatf("carrier %0d: gain %0.2f dB %s, not within 1 dB of the level error %0.2f dB", c, gain_db(code),
                    when, expected_db));
  endfunction

  function automatic real magnitude(real x);
    return x < 0.0 ? -x : x;
  endfunction

  // Mean gain code from time first to now, from the code at the start of
  // the interval and its changes since
  function automatic real mean_gain(int c, realtime first, realtime now);
    real     sum;
    realtime t;
    realtime next;
    int      code;
    sum = 0.0;
    t = level_step_time[c];
    code = level_step_gain[c];
    for (int n = 0; n <= gain_change_code[c].size(); n++) begin
      next = n < gain_change_code[c].size() ? gain_change_time[c][n] : now;
      if (next > first) sum += real'(code) * (next - (t > first ? t : first));
      if (n < gain_change_code[c].size()) begin
        t = next;
        code = gain_change_code[c][n];
      end
    end
    return sum / (now - first);
  endfunction

  function automatic real settled_gain(int c, realtime now);
    realtime window;
    window = (now - level_step_time[c]) / 2.0;
    if (window > 200000.0) window = 200000.0;
    return mean_gain(c, now - window, now);
  endfunction

  // Judge the gain since the last step: its settled value against the one
  // before the step, and the time at which it first came within 0.25 dB
  function automatic void judge_level_step(int c, realtime now);
    real     settled;
    realtime reached;
    real     settle_us;
    real     expected;
    settled = settled_gain(c, now);
    reached = -1.0;
    if (magnitude(real'(level_step_gain[c]) - settled) <= SETTLED_BAND) reached = level_step_time[c];
    foreach (gain_change_code[c][n])
      if (reached < 0.0 && magnitude(real'(gain_change_code[c][n]) - settled) <= SETTLED_BAND) reached = gain_change_time[c][n];
    settle_us = ((reached < 0.0 ? now : reached) - level_step_time[c]) / 1000.0;
    note($sformatf("carrier %0d: level step of %0.2f dB, settled gain %0.2f dB to %0.2f dB, within 0.25 dB of it after %0.1f us%s",
                   c, level_step_size[c], level_settled_before[c] / 256.0, settled / 256.0, settle_us,
                   reached < 0.0 ? " (never)" : ""));
    expected = level_settled_before[c] - 256.0 * level_step_size[c] * (1 + planted("level_step"));
    check(magnitude(settled - expected) <= STEP_BAND,
          $sformatf("carrier %0d: gain moved %0.2f dB for a level step of %0.2f dB", c,
                    (settled - level_settled_before[c]) / 256.0, level_step_size[c]));
    // The guide's settling time holds for steps of up to 1 dB. A larger step
    // slews at 0.1 dB a block first, so only its settling is required.
    check(reached >= 0.0 && (settle_us <= level_settle_limit_us || magnitude(level_step_size[c]) > 1.0),
          $sformatf("carrier %0d: gain within 0.25 dB of its new value %0.1f us after a level step, limit %0.1f us", c,
                    settle_us, level_settle_limit_us));
    if (settle_us > level_settle_max_us[c]) level_settle_max_us[c] = settle_us;
    level_steps_judged[c]++;
  endfunction

  // A level step of the source: judge the last one and check the settled
  // gain before it against the level before
  function automatic void level_step(int c, real new_level_db);
    real settled;
    settled = settled_gain(c, $realtime);
    if (level_steps_seen[c] > 0) judge_level_step(c, $realtime);
    check_gain_level(c, int'(settled), level_now_db[c], "settled before a level step");
    level_steps_seen[c]++;
    level_settled_before[c] = settled;
    level_step_size[c] = new_level_db - level_now_db[c];
    level_now_db[c] = new_level_db;
    level_step_time[c] = $realtime;
    level_step_gain[c] = int'($signed(design_gain[c]));
    gain_change_time[c].delete();
    gain_change_code[c].delete();
  endfunction

  // Wait for the model's drift term on every carrier after the start. Each
  // block sum refused before the term is valid delays it, and the end of the
  // blind zone, by N entries (specification, section Drift term), so the
  // first slip goes in only once the term is valid. The wait is bounded by
  // DRIFT_LATE_BLOCKS blocks after the entry that the specification gives
  // without a refusal.
  localparam int DRIFT_LATE_BLOCKS = 8;

  task automatic wait_drift_terms();
    longint nominal [4];
    longint limit;
    bit     done;
    for (int c = 0; c < 4; c++)
      nominal[c] = model_drift_valid[c] ? drift_valid_k[c] : first_localized(c) + HALF_WINDOW - 1;
    limit = (planted("drift_wait") ? 0 : DRIFT_LATE_BLOCKS) * HALF_WINDOW;
    do begin
      done = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (!model_drift_valid[c]) nominal[c] = first_localized(c) + HALF_WINDOW - 1;
        if (!model_drift_valid[c] && entries_tapped[c] < nominal[c] + limit + 4 * HALF_WINDOW) done = 1'b0;
      end
      if (!done) wait_us(5.0);
    end while (!done);
    for (int c = 0; c < 4; c++) begin
      note($sformatf("carrier %0d: drift term valid from entry %0d, %0d blocks after the entry %0d without a refusal",
                     c, drift_valid_k[c], model_drift_valid[c] ? (drift_valid_k[c] - nominal[c]) / HALF_WINDOW : -1,
                     nominal[c]));
      check(model_drift_valid[c] && drift_valid_k[c] <= nominal[c] + limit - planted("drift_wait"),
            $sformatf("carrier %0d: drift term valid from entry %0d, more than %0d blocks after entry %0d", c,
                      drift_valid_k[c], limit / HALF_WINDOW, nominal[c]));
    end
  endtask

  // Set the level error of every carrier from the pattern, and steps on one
  function automatic void long_levels(output int stepped);
    real    step_us;
    int     step_seed;
    for (int c = 0; c < 4; c++) begin
      long_level_db[c] = QAM ? LEVEL_PATTERN_16QAM[(c + seed) % 4] : LEVEL_PATTERN_QPSK[(c + seed) % 4];
      long_step_db[c] = 0.0;
      long_step_symbols[c] = 0;
    end

    // Step carrier 0 or 1 by 1 dB, up and back. QPSK steps by 4 dB at seed
    // 2. 16QAM steps by 1 dB at every seed, the largest instantaneous step
    // that the interface guide gives for it (section Level error), since its
    // estimator slips after larger ones while the gain settles.
    step_us = 500.0;
    void'($value$plusargs("level_step_us=%f", step_us));
    void'($value$plusargs("level_settle_us=%f", level_settle_limit_us));
    stepped = (seed + 1) % 2;
    long_step_db[stepped] = (seed % 3 == 2 && !QAM) ? 4.0 : 1.0;
    void'($value$plusargs("level_step_db=%f", long_step_db[stepped]));
    long_step_symbols[stepped] = longint'(step_us * 1000.0 / SYMBOL_NS);
    long_level_serial++;
    note($sformatf("level errors %0.1f, %0.1f, %0.1f and %0.1f dB, carrier %0d stepping by %0.1f dB every %0.1f us",
                   long_level_db[0], long_level_db[1], long_level_db[2], long_level_db[3], stepped,
                   long_step_db[stepped], step_us));
  endfunction

  // Check the gain of every carrier at the end against its level, through
  // the GAIN word of the core window and the stage itself. The stepped
  // carrier's last step is judged when it has had time to settle.
  task automatic check_levels(int stepped);
    logic [31:0] value;
    logic [15:0] gain_before;
    int          code;
    level_follow_on = 1'b0;
    for (int c = 0; c < 4; c++) begin
      // Skip a carrier that came back too recently to leave fast mode
      if ($realtime - level_back_time[c] < 200000.0) begin
        note($sformatf("carrier %0d: gain not checked at the end, up again only %0.1f us", c,
                       ($realtime - level_back_time[c]) / 1000.0));
        continue;
      end
      gain_before = design_gain[c];
      reg_read(carrier_register(c, 16'h018C), value);
      code = int'($signed(value[15:0]));
      note($sformatf("carrier %0d: GAIN %h, gain %0.2f dB, level error %0.2f dB, fast %b, held %b", c, value,
                     gain_db(code), level_now_db[c], value[16], value[17]));
      check(value[15:0] == gain_before || value[15:0] == design_gain[c],
            $sformatf("carrier %0d: GAIN reads %h, the stage holds %h", c, value[15:0], design_gain[c]));
      check(!value[16] && !value[17], $sformatf("carrier %0d: gain in fast mode or held at the end, GAIN %h", c, value));
      if (c != stepped)
        check_gain_level(c, int'(settled_gain(c, $realtime)), level_now_db[c], "settled at the end");
      else if ($realtime - level_step_time[c] >= 400000.0 && level_steps_seen[c] > 0)
        judge_level_step(c, $realtime);
    end
    note($sformatf("carrier %0d: %0d level steps judged, the slowest within 0.25 dB after %0.1f us", stepped,
                   level_steps_judged[stepped], level_settle_max_us[stepped]));
    check(level_steps_judged[stepped] > 0, $sformatf("carrier %0d: no level step judged", stepped));
  endtask

  // Drop two carriers at the same time for duration_ns and wait for both to
  // return, each within 1 ms of its clock
  task automatic drop_together(int pair [2], real duration_ns);
    realtime     returned [2];
    longint      erasures_before [2];
    logic [31:0] drops_before [2];
    logic [31:0] drops_after;
    logic [31:0] value;
    longint      erasures;
    for (int n = 0; n < 2; n++) begin
      reg_read(carrier_register(pair[n], DROP_COUNT), drops_before[n]);
      erasures_before[n] = erasures_tapped[pair[n]];
      allow_loss[pair[n]] = 1'b1;
    end

    // A second drop 50 us after the first is a deliberately bad input
    for (int n = 0; n < 2; n++) begin
      if (n == 1 && planted("together")) wait_us(50.0);
      source_command(pair[n], COMMAND_DROP, duration_ns);
      returned[n] = command_time[pair[n]];
    end
    note($sformatf("carriers %0d and %0d: clocks drop together for %0.1f us", pair[0], pair[1],
                   duration_ns / 1000.0));

    // Both down at once while the others stay up
    wait_us(5.0);
    reg_read(STATUS, value);
    check(value[pair[0]] == 1'b0 && value[pair[1]] == 1'b0
          && (value[3:0] | 4'((1 << pair[0]) | (1 << pair[1]))) == 4'hF,
          $sformatf("carriers %0d and %0d not down together, STATUS %h", pair[0], pair[1], value));

    for (int n = 0; n < 2; n++) begin
      wait ($realtime >= returned[n]);
      wait_return(pair[n], returned[n], "its clock returned");
      allow_loss[pair[n]] = 1'b0;
    end
    for (int n = 0; n < 2; n++) begin
      erasures = erasures_tapped[pair[n]] - erasures_before[n];
      reg_read(carrier_register(pair[n], DROP_COUNT), drops_after);
      note($sformatf("carrier %0d: %0d erasures for a %0.1f us dropout, DROP_COUNT moved by %0d", pair[n], erasures,
                     duration_ns / 1000.0, drops_after - drops_before[n]));
      check(drops_after == drops_before[n] + 1,
            $sformatf("carrier %0d: DROP_COUNT moved by %0d for one drop", pair[n], drops_after - drops_before[n]));
      check(erasures >= longint'(duration_ns / SYMBOL_NS) - 2 && erasures <= longint'((duration_ns + 1.0e6) / SYMBOL_NS),
            $sformatf("carrier %0d: %0d erasures for %0d missing symbols", pair[n], erasures,
                      longint'(duration_ns / SYMBOL_NS)));
    end
  endtask

  // Quadrants by which the model's unwrapped phase moved against the
  // channel phase from entry first to entry last, corrections included.
  // Both entries must be real symbols that the model has estimated.
  function automatic int quadrant_move(int c, longint first, longint last);
    longint corrections;
    real    moved;
    if (model_phase_k[c][first % RING] != first || model_phase_k[c][last % RING] != last
        || tap_symbol_k[c][first % RING] != first || tap_symbol_k[c][last % RING] != last)
      return 0;
    corrections = 0;
    for (longint k = first + 1; k <= last; k++)
      if (model_phase_k[c][k % RING] == k) corrections += model_correction[c][k % RING];
    moved = real'(int'(model_phase[c][last % RING] - model_phase[c][first % RING])) + corrections * QUADRANT
            - (tap_phase[c][last % RING] - tap_phase[c][first % RING]);
    return int'(moved / QUADRANT);
  endfunction

  // Wait until the model has estimated entry last and the source resolved it
  task automatic stall_jump_wait(int c, longint last);
    while (model_estimated[c] < last || entries_tapped[c] < last + 64) #(SYMBOL_NS);
  endtask

  function automatic int stall_jump_note(int c, longint first, longint last);
    int moved;
    moved = quadrant_move(c, first, last);
    note($sformatf("carrier %0d: unwrapped phase moved %0d quadrants against the channel from entry %0d to %0d, across the stall",
                   c, moved, first, last));
    return moved;
  endfunction

  // Latency, pins to pins, with a spread limit for each carrier
  task automatic report_latency_each(real spread_limit_ns [4]);
    for (int c = 0; c < 4; c++) begin
      if (latency_count[c] == 0) begin
        fail_check($sformatf("carrier %0d: no latency measured", c));
        continue;
      end
      note($sformatf("latency carrier %0d: min %0.1f ns, mean %0.1f ns, max %0.1f ns, spread %0.1f ns over %0d symbols, limit %0.1f ns",
                     c, latency_min[c], latency_sum[c] / latency_count[c], latency_max[c],
                     latency_max[c] - latency_min[c], latency_count[c], spread_limit_ns[c]));
      check(latency_max[c] <= 200000.0, $sformatf("carrier %0d latency %0.1f ns above 200 us", c, latency_max[c]));
      check(latency_sum[c] / latency_count[c] >= D * SYMBOL_NS
            && latency_sum[c] / latency_count[c] <= D * SYMBOL_NS + NOMINAL_EXTRA_NS,
            $sformatf("carrier %0d mean latency %0.1f ns outside the nominal %0.1f to %0.1f ns", c,
                      latency_sum[c] / latency_count[c], D * SYMBOL_NS, D * SYMBOL_NS + NOMINAL_EXTRA_NS));
      check(latency_max[c] - latency_min[c] <= spread_limit_ns[c] - 1000.0 * planted("spread"),
            $sformatf("carrier %0d latency spread %0.1f ns above %0.1f ns", c,
                      latency_max[c] - latency_min[c], spread_limit_ns[c]));
    end
  endtask

  // The worst-case pattern of the carrier monitor on carrier c, the longest
  // undeclared erasure run, which must end in one run of 470 to 472 entries
  // with the carrier up throughout. Returns the time that the pattern took.
  localparam int LONG_STALL_ROUND [3] = '{1, 2, 5};

  task automatic long_stall(int c, output real duration_ns);
    realtime begun;
    longint  restart_before;
    restart_before = restart_k[c];
    allow_loss[c] = 1'b1;
    longest_run_length[c] = 0;
    runs_declared[c] = 1'b0;
    runs_ended[c] = 0;
    begun = $realtime;
    stall_request[c]++;
    wait (stall_done[c] == stall_request[c]);
    duration_ns = $realtime - begun;
    wait_us(1.0);
    while (run_length[c] != 0) wait_us(0.5);
    allow_loss[c] = 1'b0;
    note($sformatf("carrier %0d: worst-case monitor pattern of gap %0d over %0.1f ns, %0d runs of erasures, the longest %0d from entry %0d%s",
                   c, stall_gap[c], duration_ns, runs_ended[c], longest_run_length[c], longest_run_first[c],
                   runs_declared[c] ? ", declared" : ""));
    check(stall_aligned[c], $sformatf("carrier %0d: symbol w0 not found, or the clock did not stop after it", c));
    check(!runs_declared[c] && restart_k[c] == restart_before,
          $sformatf("carrier %0d: the worst-case pattern of %0d entries was declared", c, longest_run_length[c]));
    check(runs_ended[c] == 1 && longest_run_length[c] <= LONGEST_KEPT_RUN
          && longest_run_length[c] >= LONGEST_KEPT_RUN - KEPT_RUN_PHASE_SLACK,
          $sformatf("carrier %0d: worst-case pattern of %0d runs, the longest %0d erasures, not one of %0d to %0d", c,
                    runs_ended[c], longest_run_length[c], LONGEST_KEPT_RUN - KEPT_RUN_PHASE_SLACK, LONGEST_KEPT_RUN));
  endtask

  // Link run: all carriers for a long stretch at three residual offsets,
  // slips on every carrier, two carriers dropped together, clock stalls just
  // short of a declaration between slips and their decisions
  task automatic test_long_link();
    longint  traffic_symbols;
    real     dropout_ns;
    int      drop_pair [2] = '{2, 3};
    int      drop_round;
    int      round;
    int      offset_sign [4];
    int      stall_length;
    int      stalled;
    int      stalls;
    int      stall_jumps;
    int      long_round;
    int      long_stalled;
    real     long_stall_ns;
    int      stepped;
    longint  stall_at;
    longint  stall_restart;
    longint  stall_offset [4];
    longint  stall_erasures [4];
    real     stall_ns;
    real     latency_limit [4];
    longint  ks [4];
    longint  decisions_before [4];
    longint  awaited [4];
    longint  injected_center [4][$];
    longint  erasures_at_mark [4];
    longint  entries_start;
    longint  entries_end;
    realtime time_start;
    realtime time_end;
    real     rate;
    real     expected_rate;
    real     mean_ppm;
    bit      dropped;
    bit      done;
    bit      stays_up;
    int      sign;
    int      log2_ramp;
    longint  lost;

    traffic_symbols = 160000;
    dropout_ns = 1.0e6;
    drop_round = 3;
    void'($value$plusargs("drop_round=%d", drop_round));
    if (planted("dropout")) drop_round = 1000;
    void'($value$plusargs("long_symbols=%d", traffic_symbols));
    void'($value$plusargs("dropout_ns=%f", dropout_ns));
    if (!$test$plusargs("timeout_us="))
      timeout_us = 1.6 * traffic_symbols * SYMBOL_NS / 1000.0 + dropout_ns / 1000.0 + 1500.0;

    // A stall longer than the longest undeclared stop is a deliberately bad input
    stall_length = STALL_ENTRIES;
    void'($value$plusargs("stall_entries=%d", stall_length));
    stall_length += 40 * planted("stall");

    // The stall starts N/4, 5N/8, N - 48 or 5N/4 entries after the slip:
    // before the step arms, where it arms, at its peak and while it falls
    stall_offset = '{HALF_WINDOW / 4, 5 * HALF_WINDOW / 8, HALF_WINDOW - 48, 5 * HALF_WINDOW / 4};
    stall_erasures = '{default: 0};
    stall_ns = 32.0 * SYMBOL_NS;
    stalls = 0;
    stall_jumps = 0;

    // One round stalls with the worst-case monitor pattern instead, a later
    // release of which is a deliberately bad input
    long_round = LONG_STALL_ROUND[(seed + 2) % 3];
    void'($value$plusargs("long_stall_round=%d", long_round));
    long_stalled = -1;
    long_stall_ns = 0.0;
    stall_fine_ns += 40 * planted("long_stall");

    default_carriers();
    long_offsets(offset_sign);
    long_levels(stepped);
    level_follow_on = 1'b1;
    #1;
    start_up(1'b0);
    for (int c = 0; c < 2; c++) measure_stall_overhead(c);
    mark_real();
    for (int c = 0; c < 4; c++) erasures_at_mark[c] = erasures_tapped[c];
    link_sample(time_start, entries_start);
    note($sformatf("link run: %0d real symbols a carrier, carriers %0d and %0d dropped together for %0.1f us after round %0d, stalls of %0d entries, operating point %0d",
                   traffic_symbols, drop_pair[0], drop_pair[1], dropout_ns / 1000.0, drop_round, stall_length,
                   operating_point));

    // Round 0 follows the end of the blind zone after the start
    wait_drift_terms();

    // Rounds of one slip per carrier, spaced two windows apart
    round = 0;
    dropped = 1'b0;
    do begin
      for (int c = 0; c < 4; c++) begin
        decisions_before[c] = decision_k0[c].size();
        ks[c] = injection_start(c);
        sign = ((round + c) % 2 == 0) ? 1 : -1;
        log2_ramp = 2 + (round + c) % 4;
        inject(c, ks[c], sign, log2_ramp);
        injected_center[c].push_back(ks[c] + (1 << log2_ramp) / 2 - 1);
      end

      // Stall carrier 0 or 1 between its slip and the decision, which must
      // not restart the detector
      stalled = round % 2;
      if (stall_length > 0) begin
        stall_at = injected_center[stalled][$] + stall_offset[(round / 2) % 4];
        while (entries_tapped[stalled] < stall_at - 6) #(SYMBOL_NS);
        stall_restart = restart_k[stalled];
        if (round == long_round) begin
          long_stall(stalled, long_stall_ns);
          long_stalled = stalled;
          stall_erasures[stalled] += longest_run_length[stalled];
        end else begin
          stall(stalled, stall_length);
          stall_erasures[stalled] += last_run_length[stalled];
          stalls++;
          check(!last_run_declared[stalled] && restart_k[stalled] == stall_restart,
                $sformatf("carrier %0d: the stall of %0d entries was declared", stalled, last_run_length[stalled]));
          check(last_run_length[stalled] >= LONGEST_UNDECLARED_STOP - 6 && last_run_length[stalled] <= LONGEST_UNDECLARED_STOP,
                $sformatf("carrier %0d: stall of %0d erasures, not %0d to %0d", stalled, last_run_length[stalled],
                          LONGEST_UNDECLARED_STOP - 6, LONGEST_UNDECLARED_STOP));
          if ((stall_length - stall_overhead[stalled]) * SYMBOL_NS > stall_ns)
            stall_ns = (stall_length - stall_overhead[stalled]) * SYMBOL_NS;
        end
        stall_jump_wait(stalled, last_run_first[stalled] + last_run_length[stalled] + 128);
        stall_jumps += stall_jump_note(stalled, last_run_first[stalled] - 1,
                                       last_run_first[stalled] + last_run_length[stalled] + 128) != 0;
      end

      // Wait for each decision and two windows past the slip
      for (int c = 0; c < 4; c++) begin
        while (decision_k0[c].size() == decisions_before[c] && entries_tapped[c] < ks[c] + 4 * DETECT_WINDOW)
          wait_us(5.0);
        check(decision_k0[c].size() == decisions_before[c] + 1 + planted("round_decisions"),
              $sformatf("carrier %0d round %0d: %0d model decisions for one slip", c, round,
                        decision_k0[c].size() - decisions_before[c]));
        while (entries_tapped[c] < ks[c] + 2 * DETECT_WINDOW) wait_us(5.0);
      end
      round++;

      // Drop two carriers together between two rounds
      if (round == drop_round && !dropped) begin
        drop_together(drop_pair, dropout_ns);
        dropped = 1'b1;
        for (int n = 0; n < 2; n++) level_back_time[drop_pair[n]] = $realtime;
      end

      done = $realtime - time_start >= traffic_symbols * SYMBOL_NS;
      for (int c = 0; c < 4; c++)
        if (c != drop_pair[0] && c != drop_pair[1] && link_real[c] - real_mark[c] < traffic_symbols) done = 1'b0;
      if (round % 4 == 0)
        note($sformatf("link run: round %0d, real symbols compared %0d/%0d/%0d/%0d", round,
                       link_real[0] - real_mark[0], link_real[1] - real_mark[1],
                       link_real[2] - real_mark[2], link_real[3] - real_mark[3]));
    end while (!done);
    check(dropped, "link run ended before the carriers were dropped");
    check(long_stalled >= 0 || stall_length == 0,
          $sformatf("link run ended before round %0d, which stalls with the worst-case monitor pattern", long_round));

    // Drift terms against the offsets, the model's and the design's
    for (int c = 0; c < 4; c++) begin
      check_drift(c, offset_sign[c] != 0 ? offset_sign[c] * OFFSET_10KHZ : NOMINAL_OFFSET);
      check_design_drift(c);
    end

    // Let the last corrected spans leave the link
    for (int c = 0; c < 4; c++)
      awaited[c] = decision_kd[c].size() > 0 ? decision_kd[c][$] + 200 : 0;
    wait_link_index(awaited, 600.0);
    link_sample(time_end, entries_end);

    // Payload rate
    rate = real'(entries_end - entries_start) * SB / ((time_end - time_start) * 1.0e-9);
    mean_ppm = (carrier_ppm[0] + carrier_ppm[1] + carrier_ppm[2] + carrier_ppm[3]) / 4.0;
    expected_rate = 4.0 * SB * 80.0e6 * (1.0 + mean_ppm * 1.0e-6 + 1.0e-3 * planted("rate"));
    note($sformatf("payload rate %0.4f Gb/s over %0.1f us of link time (%0d LLR bits), expected %0.4f Gb/s, link %0.1f Gb/s, %0.1f%% used",
                   rate / 1.0e9, (time_end - time_start) / 1000.0, (entries_end - entries_start) * SB,
                   expected_rate / 1.0e9, LINK_CAPACITY_BPS / 1.0e9, 100.0 * rate / LINK_CAPACITY_BPS));
    check(rate >= expected_rate * (1.0 - 5.0e-4) && rate <= expected_rate * (1.0 + 5.0e-4),
          $sformatf("payload rate %0.4f Gb/s, expected %0.4f Gb/s within 0.05%%", rate / 1.0e9, expected_rate / 1.0e9));

    // Slips: one decision each, localized within 32 symbols
    for (int c = 0; c < 4; c++) begin
      int near;
      near = 0;
      check(decision_k0[c].size() == injected_center[c].size() + planted("decisions"),
            $sformatf("carrier %0d: %0d decisions for %0d injected slips", c, decision_k0[c].size(),
                      injected_center[c].size()));
      for (int n = 0; n < decision_k0[c].size() && n < injected_center[c].size(); n++) begin
        if (decision_k0[c][n] - injected_center[c][n] <= 32 - 64 * planted("k0")
            && injected_center[c][n] - decision_k0[c][n] <= 32)
          near++;
        else
          fail_check($sformatf("carrier %0d slip %0d: k0 %0d more than 32 from %0d", c, n, decision_k0[c][n],
                               injected_center[c][n]));
      end
      note($sformatf("carrier %0d: %0d slips injected, %0d decisions, %0d within 32 symbols", c,
                     injected_center[c].size(), decision_k0[c].size(), near));
      check(near > 0, $sformatf("carrier %0d: no slip localized", c));
      check_last_slip(c);
    end

    // Lost LLRs on the carriers that stayed up, whose only erasures are the stalls
    note($sformatf("link run: %0d stalls of the longest undeclared clock stop, %0d and %0d erasures on carriers 0 and 1, %0d moved the unwrapped phase by a quadrant",
                   stalls, stall_erasures[0], stall_erasures[1], stall_jumps));
    for (int c = 0; c < 4; c++) begin
      string role;
      stays_up = c != drop_pair[0] && c != drop_pair[1];
      if (stays_up) role = "up";
      else role = "dropped";
      lost = link_dropped[c] + link_mismatches[c] + planted("lost");
      note($sformatf("carrier %0d (%s, offset %0d x 10 kHz): %0d real symbols compared, %0d slip windows, %0d span buffer turns, %0d LLRs lost or wrong, %0d erasures",
                     c, role, offset_sign[c], link_real[c] - real_mark[c],
                     (link_real[c] - real_mark[c]) / DETECT_WINDOW, (link_real[c] - real_mark[c]) / D, lost,
                     erasures_tapped[c] - erasures_at_mark[c]));
      if (stays_up) begin
        check(lost == 0, $sformatf("carrier %0d: %0d LLRs lost or wrong", c, lost));
        check(erasures_tapped[c] == erasures_at_mark[c] + stall_erasures[c] + planted("erasures"),
              $sformatf("carrier %0d: %0d erasures on a carrier that stayed up, %0d from its stalls", c,
                        erasures_tapped[c] - erasures_at_mark[c], stall_erasures[c]));
        check(link_real[c] - real_mark[c] >= traffic_symbols + 1000000 * planted("traffic"),
              $sformatf("carrier %0d: %0d real symbols compared, %0d required", c, link_real[c] - real_mark[c],
                        traffic_symbols));
      end
    end

    // A symbol whose bits straddle a stall leaves the pins that much later
    for (int c = 0; c < 4; c++)
      latency_limit[c] = spread_limit() + (c < 2 ? (c == long_stalled && long_stall_ns > stall_ns ? long_stall_ns : stall_ns) : 0.0);
    check_levels(stepped);
    report_latency_each(latency_limit);
    check_counters(4'((1 << drop_pair[0]) | (1 << drop_pair[1])), 4'b0000);
    finish_test();
  endtask

  // Capture monitor: the entries the capture must hold, and the HyperRAM bus
  int          capture_carrier = -1;
  bit          capture_counting = 1'b0;
  logic [15:0] capture_stream [$];
  realtime     capture_arm_time = 0.0;
  realtime     capture_stop_time = 0.0;
  int          capture_level_max = 0;
  bit          bus_watch = 1'b0;
  bit          drain_watch = 1'b0;
  realtime     drain_falls [$];
  realtime     bus_rise_time = -1.0;
  realtime     bus_first_fall = -1.0;
  realtime     bus_low_total = 0.0;
  realtime     bus_high_min = 1.0e12;
  longint      bus_transactions = 0;

  always @(posedge dut.core_clk) begin : capture_monitor
    logic [15:0] word;
    if (capture_carrier >= 0) begin
      if (dut.host.capture.arm_accepted) begin
        capture_counting = 1'b1;
        capture_stream.delete();
        capture_arm_time = $realtime;
      end

      // The documented rule: a stop by register drops the entry then in flight
      if (capture_counting && dut.host.capture.stop_now) begin
        capture_counting = 1'b0;
        capture_stop_time = $realtime;
        if (dut.host.capture.capture_stop && dut.host.capture.tap_take) void'(capture_stream.pop_back());
      end

      if (capture_counting && dut.tap_valid[capture_carrier]) begin
        word = dut.tap_symbol[capture_carrier];
        if (dut.tap_erased[capture_carrier]) word = ERASURE_WORD;
        else if (word == ERASURE_WORD) word = ERASURE_WORD | 16'h0001;
        capture_stream.push_back(word);
      end
      if (capture_counting && int'(dut.host.capture.command_write_level) > capture_level_max)
        capture_level_max = int'(dut.host.capture.command_write_level);

      // A backlog drains in back-to-back bursts until less than two wait
      if (drain_watch && int'(dut.host.capture.command_write_level) < 2 * CAPTURE_BURST) drain_watch = 1'b0;
    end
  end

  // Count write bursts only, the window fill after a capture reads
  realtime     bus_fall_candidate = 0.0;

  always @(negedge hram_cs_n) begin
    bus_fall_candidate = $realtime;
    if (drain_watch) drain_falls.push_back($realtime);
  end

  always @(posedge hram_cs_n) begin
    if (bus_watch && !hyperram.reading) begin
      if (bus_first_fall < 0.0) bus_first_fall = bus_fall_candidate;
      if (bus_rise_time >= 0.0 && bus_fall_candidate - bus_rise_time < bus_high_min)
        bus_high_min = bus_fall_candidate - bus_rise_time;
      bus_low_total += $realtime - bus_fall_candidate;
      bus_rise_time = $realtime;
      bus_transactions++;
    end
  end

  // Compare one window of the capture with the tapped stream
  task automatic check_capture_window(longint base, longint length);
    int mismatches;
    int words;
    reg_write(CAPTURE_READ_BASE, 32'(base));
    wait_window();
    host.read_words(CAPTURE_WINDOW, 1024);
    check(host.last_status[0], $sformatf("capture window at %0d: status %h", base, host.last_status));
    mismatches = 0;
    words = 0;
    for (int n = 0; n < 1024; n++) begin
      logic [15:0] expected [2];
      for (int half = 0; half < 2; half++) begin
        longint index;
        index = base + 2 * n + half;
        index += planted("window");
        expected[half] = index < length ? capture_stream[index] : 16'h0000;
      end
      if (base + 2 * n >= length) break;
      words++;
      if (host.read_buffer[n] == {expected[1], expected[0]}) begin
        pass_check();
      end else begin
        mismatches++;
        fail_check($sformatf("capture symbols %0d and %0d: %h, tapped %h", base + 2 * n, base + 2 * n + 1,
                             host.read_buffer[n], {expected[1], expected[0]}));
      end
    end
    note($sformatf("capture window at symbol %0d: %0d words read, %0d differ from the tapped stream",
                   base, words, mismatches));
  endtask

  // Keep the controller from starting write bursts for hold_us, then watch
  // the bursts that drain the backlog
  task automatic hold_controller(real hold_us);
    note($sformatf("controller write bursts held for %0.1f us", hold_us));
    force dut.host.capture.controller.burst_waiting = 1'b0;
    wait_us(hold_us);
    drain_falls.delete();
    drain_watch = 1'b1;
    release dut.host.capture.controller.burst_waiting;
    note($sformatf("controller released, command FIFO at %0d entries", dut.host.capture.command_write_level));
  endtask

  // Capture run: one carrier into the HyperRAM until the memory is full
  task automatic test_long_capture();
    longint      stop_after;
    int          extra_windows;
    logic [31:0] value;
    logic [31:0] length;
    longint      stream_before;
    longint      words_before;
    longint      words_written;
    realtime     next_note;
    real         duration_ns;
    real         bus_span_ns;
    real         write_rate;
    real         burst_rate;
    real         occupancy;
    bit          stop_sent;
    longint      base;
    int          offset_sign [4];
    real         hold_us;
    bit          held;
    int          fifo_depth;
    int          collisions_before;
    int          collisions;
    int          backlog_peak;
    real         highest_rate;

    // Stop by register after this many entries, or let the memory fill
    stop_after = 0;
    extra_windows = 4;
    void'($value$plusargs("capture_symbols=%d", stop_after));
    void'($value$plusargs("capture_windows=%d", extra_windows));
    if (!$test$plusargs("timeout_us="))
      timeout_us = 1.01 * (stop_after > 0 ? stop_after : CAPTURE_MEMORY_SYMBOLS) * SYMBOL_NS / 1000.0
                   + 300.0 * (extra_windows + 3) + 2000.0;

    // Hold the controller's write bursts for a while, to build a backlog and
    // measure the rate at which the controller drains it
    hold_us = 0.0;
    void'($value$plusargs("capture_hold_us=%f", hold_us));
    held = 1'b0;

    // A smaller FIFO is a deliberately bad expectation for the peak check
    fifo_depth = planted("fifo_depth") ? CAPTURE_FIFO_DEPTH / 8 : CAPTURE_FIFO_DEPTH;

    default_carriers();
    long_offsets(offset_sign);
    start_up(1'b0);

    // Wait for the HyperRAM and the first window fill
    if (planted("hram_ready")) reg_write(CONTROL, 32'h04);
    do begin
      wait_us(5.0);
      reg_read(CAPTURE_STATUS, value);
    end while (!(value[5] && value[3]) && $realtime < 400000.0);
    check(value[5] && value[3], $sformatf("HyperRAM not ready, CAPTURE_STATUS %h", value));

    // Arm
    capture_carrier = 1;
    bus_watch = 1'b1;
    words_before = hyperram.words_written;
    collisions_before = hyperram.write_collisions;
    reg_write(CAPTURE_CTRL, 32'h1 | (32'(planted("arm")) << 1) | (32'(capture_carrier) << 4));
    reg_read(CAPTURE_STATUS, value);
    check(value[0] && capture_counting, $sformatf("capture not armed, CAPTURE_STATUS %h", value));
    if (stop_after > 0)
      note($sformatf("capture of carrier %0d armed, stop after %0d symbols", capture_carrier, stop_after));
    else
      note($sformatf("capture of carrier %0d armed, until the memory is full", capture_carrier));

    // Run, the length register bracketed by the stream
    stop_sent = 1'b0;
    next_note = $realtime + 5.0e6;
    forever begin
      wait_us(100.0);
      if (hold_us > 0.0 && !held) begin
        hold_controller(hold_us);
        held = 1'b1;
      end
      if (stop_after > 0 && !stop_sent && capture_stream.size() >= stop_after) begin
        reg_write(CAPTURE_CTRL, 32'h2 | (32'(capture_carrier) << 4));
        stop_sent = 1'b1;
      end
      stream_before = capture_stream.size();
      reg_read(CAPTURE_STATUS, value);
      if (!value[0]) break;
      reg_read(CAPTURE_LENGTH, length);
      if (capture_counting)
        check(longint'(length) + 2 >= stream_before + 1000 * planted("running_length")
              && longint'(length) <= capture_stream.size(),
              $sformatf("CAPTURE_LENGTH %0d while %0d to %0d entries were tapped", length, stream_before,
                        capture_stream.size()));
      if ($realtime >= next_note) begin
        note($sformatf("capture: %0d symbols, CAPTURE_LENGTH %0d, %0d words in the HyperRAM, command FIFO peak %0d",
                       capture_stream.size(), length, hyperram.words_written - words_before, capture_level_max));
        next_note += 5.0e6;
      end
    end
    bus_watch = 1'b0;

    // Status and length against the tapped stream
    reg_read(CAPTURE_LENGTH, length);
    words_written = hyperram.words_written - words_before;
    note($sformatf("capture ended: CAPTURE_STATUS %h, CAPTURE_LENGTH %0d, %0d entries tapped, %0d words written",
                   value, length, capture_stream.size(), words_written));
    check(value[1] && !value[4] && !value[6] && !planted("status"), $sformatf("CAPTURE_STATUS %h after the capture", value));
    check(value[2] == ((stop_after == 0) ^ planted("full")), $sformatf("CAPTURE_STATUS full bit %b", value[2]));
    check(longint'(length) == capture_stream.size() + planted("length"),
          $sformatf("CAPTURE_LENGTH %0d, %0d entries tapped between arm and stop", length, capture_stream.size()));
    if (stop_after == 0 || planted("memory_full"))
      check(longint'(length) == CAPTURE_MEMORY_SYMBOLS, $sformatf("CAPTURE_LENGTH %0d with the memory full", length));
    check(words_written == (longint'(length) + 127) / 128 * 128 + 128 * planted("words"),
          $sformatf("%0d words written for %0d symbols", words_written, length));

    // Rates and bus occupancy
    duration_ns = capture_stop_time - capture_arm_time;
    bus_span_ns = bus_rise_time - bus_first_fall;
    write_rate = 2.0 * length / (duration_ns * 1.0e-9);
    burst_rate = 2.0 * words_written / (bus_low_total * 1.0e-9);
    occupancy = bus_low_total / bus_span_ns;
    note($sformatf("capture: %0d symbols in %0.1f us, write rate %0.2f MB/s", length, duration_ns / 1000.0,
                   write_rate / 1.0e6));
    note($sformatf("HyperRAM bus: %0d write bursts, CS_N low %0.1f of %0.1f us (occupancy %0.2f%%), longest %0.1f ns, shortest gap %0.1f ns",
                   bus_transactions, bus_low_total / 1000.0, bus_span_ns / 1000.0, 100.0 * occupancy,
                   hyperram.longest_write_ns, bus_high_min));
    note($sformatf("HyperRAM bus: %0.1f MB/s while CS_N is low, write rate %0.1f%% of 186 MB/s usable and %0.1f%% of 227 MB/s",
                   burst_rate / 1.0e6, 100.0 * write_rate / 186.0e6,
                   100.0 * write_rate / 227.0e6));
    note($sformatf("capture command FIFO peak %0d of %0d entries", capture_level_max, CAPTURE_FIFO_DEPTH));
    check(bus_transactions == words_written / 128 + planted("bursts"),
          $sformatf("%0d write bursts for %0d words", bus_transactions, words_written));
    check(write_rate >= 159.0e6 + 2.0e6 * planted("write_rate") && write_rate <= 161.0e6, $sformatf("write rate %0.2f MB/s", write_rate / 1.0e6));
    check(hyperram.longest_write_ns <= 4000.0 - 4000.0 * planted("tcsm"), $sformatf("CS_N low %0.1f ns", hyperram.longest_write_ns));

    // The FIFO must never reach the fill at which the capture refuses writes
    check(capture_level_max <= fifo_depth - CAPTURE_FIFO_ROOM,
          $sformatf("capture command FIFO peak %0d of %0d entries, above the %0d that leave room", capture_level_max,
                    fifo_depth, fifo_depth - CAPTURE_FIFO_ROOM));

    // A controller slower than the carrier would let the command FIFO grow
    // beyond the burst it is waiting for
    if (hold_us == 0.0)
      check(capture_level_max < 2 * 128 - 200 * planted("fifo_peak"),
            $sformatf("capture command FIFO peak %0d, more than two bursts", capture_level_max));

    // Every write burst met a refresh when the model takes the worst case
    collisions = hyperram.write_collisions - collisions_before;
    if (hyperram.worst_refresh) begin
      note($sformatf("HyperRAM refresh: %0d of %0d write bursts met a %0.1f ns refresh, smallest margin %0.1f ns",
                     collisions, bus_transactions, hyperram.refresh_ns, hyperram.refresh_margin_min_ns));
      check(collisions == bus_transactions + planted("collisions"),
            $sformatf("%0d refresh collisions in %0d write bursts", collisions, bus_transactions));
    end else begin
      note("HyperRAM refresh: no collisions modelled");
    end

    // The rate of back-to-back bursts after the hold, the controller's highest
    if (hold_us > 0.0) begin
      backlog_peak = capture_level_max;
      highest_rate = drain_falls.size() > 1
                     ? 2.0 * CAPTURE_BURST * (drain_falls.size() - 1) / ((drain_falls[$] - drain_falls[0]) * 1.0e-9) : 0.0;
      note($sformatf("backlog after a %0.1f us hold: %0d entries, drained in %0d back-to-back bursts at %0.1f MB/s, %0.1f%% of 227 MB/s",
                     hold_us, backlog_peak, drain_falls.size(), highest_rate / 1.0e6, 100.0 * highest_rate / 227.0e6));
      check(backlog_peak >= int'(0.9 * hold_us * 80.0) * (1 + planted("backlog")),
            $sformatf("backlog of %0d entries after a %0.1f us hold", backlog_peak, hold_us));
      check(drain_falls.size() >= 3 && highest_rate >= 186.0e6 + 100.0e6 * planted("highest_rate"),
            $sformatf("highest write rate %0.1f MB/s over %0d bursts, below 186 MB/s", highest_rate / 1.0e6,
                      drain_falls.size()));
    end

    // Read out the first, a middle and the last window, then some at random
    check_capture_window(0, length);
    check_capture_window(longint'(length) / 2 - 1024, length);
    check_capture_window(longint'(length) - 2048, length);
    for (int n = 0; n < extra_windows; n++) begin
      base = $urandom_range(0, 32'(length) - 2048);
      check_capture_window(base, length);
    end
    reg_read(CAPTURE_STATUS, value);
    check(!value[6] && !planted("read_error"), $sformatf("read error, CAPTURE_STATUS %h", value));
    capture_carrier = -1;

    report_latency(spread_limit());
    check_counters(4'b0000, 4'b0000);
    finish_test();
  endtask
