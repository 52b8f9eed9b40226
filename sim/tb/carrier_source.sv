// Receive link transmitter
`timescale 1ns/1ps

module carrier_source import demod_model_dpi::*; #(
  parameter int CARRIER = 0
) (
  output logic       clk_pin,
  output logic       marker_pin,
  output logic [3:0] data_pins
);

  localparam real BIT_NS = 3.125;
  localparam real PI = 3.14159265358979;
  localparam int  CLOCK_LANE = 5;

  import "DPI-C" function chandle dm_channel_create_offset(input int qam16, input int operating_point,
                                                           input int unsigned seed, input real linewidth,
                                                           input real offset);
  import "DPI-C" function chandle dm_channel_create_es_n0(input int qam16, input int operating_point,
                                                         input int unsigned seed, input real linewidth,
                                                         input int offset_set, input real offset,
                                                         input real es_n0_db);
  import "DPI-C" function void dm_channel_turn(input chandle channel, input real turns);
  import "DPI-C" function void dm_channel_set_gain_db(input chandle channel, input real gain_db);

  // Link settings, written by the testbench before start()
  real         ppm_base = 0.0;
  real         ppm_drift = 0.0;              // peak drift around the base
  real         drift_period_bits = 1.0e5;
  real         jitter_ps = 0.0;              // peak, uniform, every edge
  real         skew_ns [6] = '{default: 0.0}; // data 0..3, marker, clock
  int          qam16 = 0;
  int          operating_point = 0;
  real         linewidth = 0.0;              // the point's own if zero
  real         es_n0_db = 0.0;               // the point's own if zero
  bit          offset_set = 1'b0;            // else the point's own offset
  real         residual_offset = 0.0;        // cycles per symbol
  real         gain_db = 0.0;                // level error of the received symbol
  real         level_step_db = 0.0;          // level step, added and removed in turn
  longint      level_step_symbols = 0;       // symbols between steps, none if zero
  int unsigned seed = 1;

  // Sent symbols, index m at sent_i[m - sent_base]
  longint      sent_base = 0;
  logic [7:0]  sent_i [$];
  logic [7:0]  sent_q [$];
  realtime     sent_time [$];
  real         sent_phase [$];
  bit          sent_marker_bad [$];
  longint      symbols_generated = 0;

  // Link state
  bit          started = 1'b0;
  realtime     start_time = 0.0;
  longint      clock_bit = 0;
  longint      pause_bit [$];
  real         pause_ns [$];
  longint      lost_cycle_bit [$];
  bit          holding = 1'b0;
  longint      hold_bit = 0;
  real         drop_turn = 0.0;              // carrier phase step over the next drop, turns
  longint      turn_symbol = -1;
  real         turn_pending = 0.0;
  int          marker_errors_pending = 0;
  longint      bad_first = -1;
  longint      bad_last = -2;
  int          data_errors_pending = 0;
  longint      marker_errors_sent = 0;
  longint      data_errors_sent = 0;
  int          level_steps = 0;
  real         level_db = 0.0;               // level error of the next symbol
  longint      level_step_symbol = -1;       // symbol of the last step
  chandle      channel;

  logic [5:0]  pins = '0;

  assign data_pins  = pins[3:0];
  assign marker_pin = pins[4];
  assign clk_pin    = pins[5];

  // Start of bit n at the transmitter, before skew and jitter
  function automatic realtime bit_time(longint n);
    real t;
    real x;
    x = real'(n);
    t = BIT_NS * x
      - BIT_NS * 1.0e-6 * (ppm_base * x + ppm_drift * drift_period_bits / (2.0 * PI)
                           * (1.0 - $cos(2.0 * PI * x / drift_period_bits)));
    foreach (pause_bit[p])
      if (n >= pause_bit[p]) t += pause_ns[p];
    return start_time + t;
  endfunction

  // Repeatable edge jitter in ns from the bit index and lane
  function automatic real jitter(longint n, int lane);
    longint unsigned x;
    x = longint'(n) * 64'h9E37_79B9_7F4A_7C15 ^ (longint'(lane) << 56) ^ longint'(seed);
    x ^= x >> 33;
    x *= 64'hFF51_AFD7_ED55_8CCD;
    x ^= x >> 33;
    return jitter_ps * 1.0e-3 * (real'(x[15:0]) / 32767.5 - 1.0);
  endfunction

  // Generate symbols up to m
  function automatic void generate_symbols(longint m);
    int i, q;
    real phase;
    bit marker_bad;
    while (symbols_generated <= m) begin
      if (turn_symbol >= 0 && symbols_generated >= turn_symbol) begin
        dm_channel_turn(channel, turn_pending);
        turn_symbol = -1;
      end
      // Step the level error up or down
      if (level_step_symbols > 0 && symbols_generated > 0 && symbols_generated % level_step_symbols == 0) begin
        level_steps++;
        level_db = gain_db + (level_steps % 2 == 1 ? level_step_db : 0.0);
        level_step_symbol = symbols_generated;
        dm_channel_set_gain_db(channel, level_db);
        $display("%10.3f us  carrier %0d: level error %.2f dB from symbol %0d", $realtime / 1000.0, CARRIER,
                 level_db, symbols_generated);
      end
      dm_channel_next_phase(channel, i, q, phase);
      marker_bad = 1'b0;
      if (data_errors_pending > 0) begin
        i ^= 32'h80;
        data_errors_pending--;
        data_errors_sent++;
      end
      if (symbols_generated >= bad_first && symbols_generated <= bad_last) begin
        marker_bad = 1'b1;
        marker_errors_sent++;
      end else if (marker_errors_pending > 0) begin
        marker_bad = 1'b1;
        marker_errors_pending--;
        marker_errors_sent++;
      end
      sent_i.push_back(i[7:0]);
      sent_q.push_back(q[7:0]);
      sent_time.push_back(bit_time(4 * symbols_generated));
      sent_phase.push_back(phase);
      sent_marker_bad.push_back(marker_bad);
      symbols_generated++;
    end
  endfunction

  // Value of bit n on a data or marker lane
  function automatic logic lane_bit(longint n, int lane);
    longint m;
    int     t;
    longint slot;
    m = n / 4;
    t = int'(n % 4);
    generate_symbols(m);
    slot = m - sent_base;
    case (lane)
      0: return sent_i[slot][7 - t];
      1: return sent_i[slot][3 - t];
      2: return sent_q[slot][7 - t];
      3: return sent_q[slot][3 - t];
      default: return sent_marker_bad[slot] ? (t <= 1) : (t == 0);
    endcase
  endfunction

  // Whether the clock skips its edge at bit n
  function automatic bit edge_lost(longint n);
    foreach (lost_cycle_bit[p])
      if (n == lost_cycle_bit[p] || n == lost_cycle_bit[p] + 1) return 1'b1;
    return 1'b0;
  endfunction

  // Start sending after offset_ns
  task automatic start(real offset_ns);
    if (es_n0_db != 0.0) begin
      channel = dm_channel_create_es_n0(qam16, operating_point, seed, linewidth, int'(offset_set), residual_offset,
                                        es_n0_db);
      $display("carrier %0d: Es/N0 %.1f dB", CARRIER, es_n0_db);
    end else if (offset_set) channel = dm_channel_create_offset(qam16, operating_point, seed, linewidth, residual_offset);
    else if (linewidth > 0.0) channel = dm_channel_create_linewidth(qam16, operating_point, seed, linewidth);
    else channel = dm_channel_create(qam16, operating_point, seed);

    // Take a level error, from the test or +carrier<c>_gain_db
    void'($value$plusargs($sformatf("carrier%0d_gain_db=%%f", CARRIER), gain_db));
    if (gain_db != 0.0) begin
      dm_channel_set_gain_db(channel, gain_db);
      $display("carrier %0d: level error %.2f dB", CARRIER, gain_db);
    end
    level_db = gain_db;

    // Take a level step, from the test or +carrier<c>_step_db and
    // +carrier<c>_step_symbols. The level error moves by the step at every
    // odd multiple of the period and back at every even one.
    void'($value$plusargs($sformatf("carrier%0d_step_db=%%f", CARRIER), level_step_db));
    void'($value$plusargs($sformatf("carrier%0d_step_symbols=%%d", CARRIER), level_step_symbols));
    if (level_step_db != 0.0 && level_step_symbols > 0)
      $display("carrier %0d: level steps of %.2f dB every %0d symbols", CARRIER, level_step_db, level_step_symbols);
    else
      level_step_symbols = 0;
    start_time = $realtime + offset_ns;
    started = 1'b1;
  endtask

  // Stop the clock and data for duration_ns, from a bit a little ahead. The
  // carrier phase steps by drop_turn after the pause, as after a real fade.
  function automatic longint drop_clock(real duration_ns);
    pause_bit.push_back(clock_bit + 16);
    pause_ns.push_back(duration_ns);
    if (drop_turn != 0.0) begin
      turn_symbol = (clock_bit + 16) / 4 + 1;
      turn_pending = drop_turn;
    end
    return clock_bit + 16;
  endfunction

  // Hold every lane before bit n until release_clock(). A hold must be set
  // before the lanes have started to wait for bit n, so at least three bits
  // ahead of clock_bit.
  function automatic void hold_clock(longint n);
    hold_bit = n;
    holding = 1'b1;
  endfunction

  // Send the held bit now, and the bits after it on time from there
  function automatic void release_clock();
    realtime due;
    pause_bit.push_back(hold_bit);
    pause_ns.push_back(0.0);
    due = bit_time(hold_bit);
    if ($realtime > due) pause_ns[$] = $realtime - due;
    holding = 1'b0;
  endfunction

  // Leave out one clock cycle, data continuing
  function automatic longint lose_cycle();
    longint n;
    n = clock_bit + 16;
    if (n % 2 != 0) n++;
    lost_cycle_bit.push_back(n);
    return n;
  endfunction

  // Send count symbols with a bad marker, or with I[7] inverted
  function automatic void corrupt_markers(int count);
    marker_errors_pending += count;
  endfunction

  // Send symbols first to first + count - 1 with a bad marker
  function automatic void corrupt_range(longint first, int count);
    bad_first = first;
    bad_last = first + count - 1;
  endfunction

  function automatic void corrupt_data(int count);
    data_errors_pending += count;
  endfunction

  // Forget symbols before m
  function automatic void trim(longint m);
    while (sent_base < m && sent_i.size() > 64) begin
      void'(sent_i.pop_front());
      void'(sent_q.pop_front());
      void'(sent_time.pop_front());
      void'(sent_phase.pop_front());
      void'(sent_marker_bad.pop_front());
      sent_base++;
    end
  endfunction

  // Pacer tap check: every confident entry is a sent symbol, in order.
  // The testbench collects the accepted entries, passes and failures.
  localparam int RESYNC_RUN = 16;

  bit         allow_loss = 1'b1;
  bit         tap_synced = 1'b0;
  bit         ever_synced = 1'b0;
  longint     expected_m = 0;
  logic [7:0] pending_i [$];
  logic [7:0] pending_q [$];
  longint     pending_k [$];
  longint     accepted_k [$];
  realtime    accepted_time [$];
  longint     accepted_m [$];
  real        accepted_phase [$];
  string      failures [$];
  longint     passes = 0;

  function automatic bit sent_matches(longint m, logic [7:0] i, logic [7:0] q);
    longint slot;
    if (m < sent_base || m >= symbols_generated) return 1'b0;
    slot = m - sent_base;
    return !sent_marker_bad[slot] && sent_i[slot] == i && sent_q[slot] == q;
  endfunction

  function automatic void accept(longint m, longint k);
    accepted_k.push_back(k);
    accepted_time.push_back(sent_time[m - sent_base]);
    accepted_m.push_back(m);
    accepted_phase.push_back(sent_phase[m - sent_base]);
  endfunction

  // Find the pending run among the sent symbols
  function automatic void resolve_pending(bit final_attempt);
    longint low;
    bit     found;
    longint m;
    low = ever_synced ? expected_m : sent_base;
    found = 1'b0;
    for (m = low; m + pending_i.size() <= symbols_generated; m++) begin
      found = 1'b1;
      for (int j = 0; j < pending_i.size(); j++)
        if (!sent_matches(m + j, pending_i[j], pending_q[j])) begin
          found = 1'b0;
          break;
        end
      if (found) break;
    end
    if (found) begin
      for (int j = 0; j < pending_i.size(); j++) accept(m + j, pending_k[j]);
      if (ever_synced && m > expected_m && !allow_loss)
        failures.push_back($sformatf("carrier %0d: %0d sent symbols lost before entry %0d", CARRIER,
                                     m - expected_m, pending_k[0]));
      expected_m = m + pending_i.size();
      ever_synced = 1'b1;
      tap_synced = 1'b1;
      pending_i.delete();
      pending_q.delete();
      pending_k.delete();
      trim(expected_m - 64);
    end else if (final_attempt || pending_i.size() >= 4 * RESYNC_RUN) begin
      failures.push_back($sformatf("carrier %0d entry %0d: confident symbol I %0d Q %0d was never sent in this order",
                                   CARRIER, pending_k[0], $signed(pending_i[0]), $signed(pending_q[0])));
      void'(pending_i.pop_front());
      void'(pending_q.pop_front());
      void'(pending_k.pop_front());
    end
  endfunction

  // Check a confident entry
  function automatic void tap_symbol(longint k, logic [7:0] i, logic [7:0] q);
    longint slot;
    if (tap_synced && pending_i.size() == 0 && sent_matches(expected_m, i, q)) begin
      accept(expected_m, k);
      expected_m++;
      passes++;
      if (expected_m % 1024 == 0) trim(expected_m - 64);
      return;
    end
    if (tap_synced && !allow_loss) begin
      slot = expected_m - sent_base;
      if (expected_m < symbols_generated && slot >= 0)
        failures.push_back($sformatf("carrier %0d entry %0d: symbol I %0d Q %0d, expected sent symbol %0d I %0d Q %0d%s",
                                     CARRIER, k, $signed(i), $signed(q), expected_m, $signed(sent_i[slot]),
                                     $signed(sent_q[slot]), sent_marker_bad[slot] ? " with a failed marker" : ""));
      else
        failures.push_back($sformatf("carrier %0d entry %0d: symbol I %0d Q %0d before it was sent",
                                     CARRIER, k, $signed(i), $signed(q)));
    end
    tap_synced = 1'b0;
    pending_i.push_back(i);
    pending_q.push_back(q);
    pending_k.push_back(k);
    if (pending_i.size() >= RESYNC_RUN) resolve_pending(1'b0);
  endfunction

  // Check an erasure, which stands for a symbol only if that symbol's marker failed
  function automatic void tap_erasure(longint k);
    if (pending_i.size() > 0) resolve_pending(1'b1);
    if (!tap_synced) return;
    if (expected_m >= sent_base && expected_m < symbols_generated && sent_marker_bad[expected_m - sent_base]) begin
      expected_m++;
      passes++;
    end else begin
      if (!allow_loss)
        failures.push_back($sformatf("carrier %0d entry %0d: erasure on a carrier that must lose nothing",
                                     CARRIER, k));
      tap_synced = 1'b0;
    end
  endfunction

  // Drive every lane from its own process, the clock edge in the middle of the bit
  for (genvar lane = 0; lane < 6; lane++) begin : lanes
    initial begin
      longint  n;
      realtime t;
      n = 0;
      wait (started);
      forever begin
        if (holding && n >= hold_bit) wait (!holding || n < hold_bit);
        t = bit_time(n) + skew_ns[lane] + jitter(n, lane);
        if (lane == CLOCK_LANE) t += BIT_NS / 2.0;
        if (t > $realtime) #(t - $realtime);
        if (lane == CLOCK_LANE) begin
          if (!edge_lost(n)) pins[lane] = (n % 2 == 0);
          clock_bit = n;
        end else begin
          pins[lane] = lane_bit(n, lane);
        end
        n++;
      end
    end
  end

endmodule
