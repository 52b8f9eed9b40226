// Gain stage unit testbench

module tb_level;
  import demod_pkg::*;

  import "DPI-C" function chandle lm_create(input int qam16);
  import "DPI-C" function void lm_destroy(input chandle h);
  import "DPI-C" function void lm_set_gain_start(input chandle h, input int code);
  import "DPI-C" function void lm_reset(input chandle h);
  import "DPI-C" function void lm_set_registers_from(input chandle h, input longint index, input int control, input int gain_manual);
  import "DPI-C" function int lm_apply(input chandle h, input longint index, input int erased, input int up, input int i, input int q,
                                       output int out_i, output int out_q);
  import "DPI-C" function int lm_scaled_by(input chandle h);
  import "DPI-C" function int lm_fast_before(input chandle h);
  import "DPI-C" function int lm_held_before(input chandle h);
  import "DPI-C" function int lm_gain(input chandle h);
  import "DPI-C" function int lm_fast(input chandle h);
  import "DPI-C" function int lm_held(input chandle h);
  import "DPI-C" function int lm_position(input chandle h);
  import "DPI-C" function int lm_last_error(input chandle h);

  localparam int LATENCY = 4;
  localparam int BLOCK = 128;
  localparam int FAST_BLOCK = 32;
  localparam int FAST_BLOCKS = 128;
  localparam int REFERENCE_LOG = QAM16 ? 1296 : 1280;
  localparam int FAST_REFERENCE_LOG = REFERENCE_LOG - 128;
  localparam int MAX_LEVEL = 64 * 22;

  // ---------------------------------------------------------------------
  // Design under test

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic in_valid = 1'b0, in_erased = 1'b0, in_up = 1'b0;
  logic [7:0] in_i = '0, in_q = '0;
  logic freeze = 1'b0, manual = 1'b0;
  logic [15:0] gain_start = '0, gain_manual = '0;
  logic out_valid, out_erased, out_up, fast, held;
  logic [7:0] out_i, out_q;
  logic [15:0] gain;

  level_control dut (.*);

  // ---------------------------------------------------------------------
  // Expected entries from the model

  typedef struct {
    bit erased, up, freeze, manual, block_end;
    int i, q, out_i, out_q, gain, scaled_by, fast, held, fast_before, held_before;
    int gain_manual;
    longint index;
  } entry_t;

  entry_t drive_queue[$], expect_queue[$], input_queue[$];
  longint sent_cycle[$];

  chandle model;
  int errors, passed, failed;
  int report_limit = 8;
  int output_errors, gain_errors, gain_errors_fast;
  longint index;
  longint cycle;
  int drive_rate;

  // Registers as the model sees them from the next entry on
  bit next_freeze, next_manual;
  int next_gain_manual;

  // Coverage of the scenario
  int count_entries, count_blocks, count_held, count_fast_after_hold, count_saturated, count_changes;
  int count_frozen_ends, count_manual_ends;
  bit seen_hold;
  int lowest_gain, highest_gain;

  function automatic void fail(input string message);
    if (errors < report_limit) $display("  mismatch: %s", message);
    errors++;
  endfunction

  function automatic void require(input bit condition, input string what);
    if (!condition) fail($sformatf("stimulus did not reach %s", what));
  endfunction

  // Notes on the entries that show a block's step
  string entry_note[longint];

  function automatic string note_of(input longint entry_index);
    return entry_note.exists(entry_index) ? {" (", entry_note[entry_index], ")"} : "";
  endfunction

  function automatic int clip(input int x);
    return x > 127 ? 127 : (x < -128 ? -128 : x);
  endfunction

  // Push one pacer entry into the model and queue it for the design
  function automatic void push(input bit erased, input bit up, input int i, input int q);
    entry_t entry;
    int out_i_model, out_q_model;
    entry.erased = erased;
    entry.up = up;
    entry.i = erased ? int'($urandom_range(255)) - 128 : i;
    entry.q = erased ? int'($urandom_range(255)) - 128 : q;
    entry.freeze = next_freeze;
    entry.manual = next_manual;
    entry.gain_manual = next_gain_manual;
    entry.index = index;
    entry.block_end = lm_apply(model, index, erased, up, i, q, out_i_model, out_q_model) != 0;
    entry.out_i = out_i_model;
    entry.out_q = out_q_model;
    entry.scaled_by = lm_scaled_by(model);
    entry.gain = lm_gain(model);
    entry.fast = lm_fast(model);
    entry.held = lm_held(model);
    entry.fast_before = lm_fast_before(model);
    entry.held_before = lm_held_before(model);
    drive_queue.push_back(entry);
    index++;

    // Count what the stimulus reached
    count_entries++;
    if (entry.block_end) begin
      count_blocks++;
      if (entry.freeze && !entry.manual) count_frozen_ends++;
      if (entry.manual) count_manual_ends++;
    end
    if (entry.held) begin
      count_held++;
      seen_hold = 1'b1;
    end
    if (seen_hold && !entry.held && entry.fast != 0) count_fast_after_hold++;
    if (!erased && (out_i_model == 127 || out_i_model == -128 || out_q_model == 127 || out_q_model == -128)) count_saturated++;
    if (entry.gain != 0) count_changes++;
    if (entry.gain < lowest_gain) lowest_gain = entry.gain;
    if (entry.gain > highest_gain) highest_gain = entry.gain;
  endfunction

  // Change the host controls from the next entry on
  function automatic void set_controls(input bit freeze_value, input bit manual_value, input int manual_code);
    next_freeze = freeze_value;
    next_manual = manual_value;
    next_gain_manual = manual_code & 16'hFFFF;
    lm_set_registers_from(model, index, {30'b0, manual_value, freeze_value}, int'(signed'(16'(manual_code))));
  endfunction

  // Push one channel symbol at a level in dB from nominal, with noise
  function automatic void push_symbol(input real level_db, input int noise);
    real amplitude;
    int i, q;
    amplitude = 10.0 ** (level_db / 20.0);
    if (QAM16) begin
      i = int'($urandom_range(3)) * 64 - 96;
      q = int'($urandom_range(3)) * 64 - 96;
    end else begin
      i = $urandom_range(1) ? 64 : -64;
      q = $urandom_range(1) ? 64 : -64;
    end
    i = clip(int'(amplitude * (real'(i) + real'(int'($urandom_range(2 * noise)) - noise))));
    q = clip(int'(amplitude * (real'(q) + real'(int'($urandom_range(2 * noise)) - noise))));
    push(1'b0, 1'b1, i, q);
  endfunction

  // Push channel symbols with erasures at a given percentage
  function automatic void push_channel(input int count, input real level_db, input int erasure_percent);
    for (int n = 0; n < count; n++)
      if (int'($urandom_range(99)) < erasure_percent) push(1'b1, 1'b1, 0, 0);
      else push_symbol(level_db, 12);
  endfunction

  // Push uniform random entries, some of them erased
  function automatic void push_random(input int count, input int erasure_percent);
    for (int n = 0; n < count; n++)
      push(int'($urandom_range(99)) < erasure_percent, 1'b1, int'($urandom_range(255)) - 128, int'($urandom_range(255)) - 128);
  endfunction

  // Push real symbols at the rails
  function automatic void push_rails(input int count);
    for (int n = 0; n < count; n++)
      push(1'b0, 1'b1, $urandom_range(1) ? 127 : -128, $urandom_range(1) ? 127 : -128);
  endfunction

  // Push a declared loss: erasures and real symbols with up clear
  function automatic void push_down(input int count);
    for (int n = 0; n < count; n++)
      push($urandom_range(3) != 0, 1'b0, int'($urandom_range(255)) - 128, int'($urandom_range(255)) - 128);
  endfunction

  // Push real symbols until the next one lies `ahead` symbols before the
  // end of the current block (0: the next symbol ends the block)
  function automatic void push_to_block_end(input int ahead, input real level_db);
    int block_size;
    block_size = lm_fast(model) != 0 ? FAST_BLOCK : BLOCK;
    while (lm_position(model) != block_size - 1 - ahead) push_symbol(level_db, 12);
  endfunction

  // ---------------------------------------------------------------------
  // Blocks of a given sum at code 0

  int square_roots[2 * BLOCK];
  bit level_reachable[MAX_LEVEL + 1];
  longint level_first_sum[MAX_LEVEL + 1];
  int level_hits[MAX_LEVEL + 1];
  int levels_reachable;
  int lowest_error, highest_error;

  // Level of a block sum, L(S) in 1/64 octave
  function automatic int log_of(input longint sum);
    int top = 0;
    if (sum <= 0) return 0;
    while ((sum >> (top + 1)) != 0) top++;
    return 64 * top + int'(((sum << 6) >> top) & 63);
  endfunction

  // Split a sum into count squares of at most 128^2, each the largest that
  // fits in what is left
  function automatic bit split_sum(input longint sum, input int count);
    longint rest = sum;
    for (int n = 0; n < count; n++) begin
      int root = $rtoi($sqrt(real'(rest)));
      if (root > 128) root = 128;
      while (longint'(root) * root > rest) root--;
      while (root < 128 && longint'(root + 1) * (root + 1) <= rest) root++;
      square_roots[n] = root;
      rest -= longint'(root) * root;
    end
    return rest == 0;
  endfunction

  // Mark every level of a sum from 0 to count * 128^2, with its lowest sum
  function automatic void mark_levels(input int count);
    longint top_sum = longint'(count) * 16384;
    levels_reachable = 0;
    for (int level = 0; level <= MAX_LEVEL; level++) begin
      level_reachable[level] = 1'b0;
      level_hits[level] = 0;
    end
    for (longint sum = 0; sum <= top_sum; sum++) begin
      int level = log_of(sum);
      if (!level_reachable[level]) begin
        level_reachable[level] = 1'b1;
        level_first_sum[level] = sum;
        levels_reachable++;
      end
    end
    lowest_error = 1 << 20;
    highest_error = -(1 << 20);
  endfunction

  // Lowest sum of a level that split_sum builds from count squares, -1 for
  // none
  function automatic longint buildable_sum(input int level, input int count);
    longint top_sum = longint'(count) * 16384;
    if (!level_reachable[level]) return -1;
    for (longint sum = level_first_sum[level]; sum <= top_sum && log_of(sum) == level; sum++)
      if (split_sum(sum, count)) return sum;
    return -1;
  endfunction

  // Pick a sign for a root, 128 only as -128
  function automatic int signed_root(input int root);
    if (root == 128) return -128;
    return $urandom_range(1) ? -root : root;
  endfunction

  // Push a whole block from the roots of split_sum, which must meet code 0,
  // and return its error e. The bench's e is checked against the model's.
  function automatic int push_measured(input bit fast_block);
    int symbols = fast_block ? FAST_BLOCK : BLOCK;
    longint sum = 0;
    int error, level;
    bit unscaled = 1'b1;
    require(lm_position(model) == 0 && (lm_fast(model) != 0) == fast_block,
            $sformatf("a %s block start", fast_block ? "fast" : "normal"));
    for (int n = 0; n < symbols; n++) begin
      int i = signed_root(square_roots[2 * n]);
      int q = signed_root(square_roots[2 * n + 1]);
      sum += longint'(i * i + q * q);
      push(1'b0, 1'b1, i, q);
      if (drive_queue[$].scaled_by != 0) unscaled = 1'b0;
    end
    require(unscaled, "a measured block at code 0");
    level = log_of(sum);
    error = (fast_block ? FAST_REFERENCE_LOG : REFERENCE_LOG) - level;
    if (lm_last_error(model) != error)
      fail($sformatf("block sum %0d gives e = %0d in the bench, %0d in the model", sum, error, lm_last_error(model)));
    level_hits[level]++;
    if (error < lowest_error) lowest_error = error;
    if (error > highest_error) highest_error = error;
    return error;
  endfunction

  // Measure one fast block after a core reset with GAIN_START 0. Its step
  // applies after the second block, so one entry more shows it.
  task automatic measure_fast(input longint sum);
    int error;
    drain();
    reset_design(0, 0);
    if (!split_sum(sum, 2 * FAST_BLOCK)) begin
      fail($sformatf("no split of the sum %0d", sum));
      return;
    end
    error = push_measured(1'b1);
    for (int n = 0; n < FAST_BLOCK; n++) push(1'b0, 1'b1, 0, 0);
    entry_note[index] = $sformatf("fast block e = %0d, S = %0d", error, sum);
    push(1'b0, 1'b1, 0, 0);
  endtask

  // Measure one normal block with manual clear at its end, set at the end
  // of the two blocks after it. The step applies after p = 63 of the next
  // block, and the manual code 0 after p = 63 of the one after.
  function automatic void measure_normal(input longint sum);
    int error;
    if (!split_sum(sum, 2 * BLOCK)) begin
      fail($sformatf("no split of the sum %0d", sum));
      return;
    end
    set_controls(1'b0, 1'b0, 0);
    error = push_measured(1'b0);
    set_controls(1'b0, 1'b1, 0);
    for (int n = 0; n < BLOCK / 2; n++) push(1'b0, 1'b1, 0, 0);
    entry_note[index] = $sformatf("normal block e = %0d, S = %0d", error, sum);
    for (int n = 0; n < BLOCK / 2 + BLOCK; n++) push(1'b0, 1'b1, 0, 0);
  endfunction

  // ---------------------------------------------------------------------
  // Drive and compare

  always @(posedge clk) begin
    cycle++;
    in_valid <= 1'b0;
    if (!rst && drive_queue.size() > 0 && int'($urandom_range(99)) < drive_rate) begin
      entry_t entry;
      entry = drive_queue.pop_front();
      in_valid <= 1'b1;
      in_erased <= entry.erased;
      in_up <= entry.up;
      in_i <= 8'(entry.i);
      in_q <= 8'(entry.q);
      freeze <= entry.freeze;
      manual <= entry.manual;
      gain_manual <= 16'(entry.gain_manual);
      expect_queue.push_back(entry);
      input_queue.push_back(entry);
      sent_cycle.push_back(cycle);
    end
  end

  always @(posedge clk)
    if (!rst && out_valid) begin
      entry_t expected;
      longint sent;
      if (expect_queue.size() == 0) fail("extra output entry");
      else begin
        expected = expect_queue.pop_front();
        sent = sent_cycle.pop_front();
        if (cycle - sent != LATENCY)
          fail($sformatf("entry %0d left after %0d cycles", expected.index, cycle - sent));
        if (out_erased != expected.erased || out_up != expected.up ||
            (!expected.erased && (int'(signed'(out_i)) != expected.out_i || int'(signed'(out_q)) != expected.out_q)) ||
            (expected.erased && (out_i != 0 || out_q != 0))) begin
          output_errors++;
          fail($sformatf("entry %0d erased %0d up %0d (%0d, %0d), expected %0d %0d (%0d, %0d) from (%0d, %0d) with code %0d",
                         expected.index, out_erased, out_up, signed'(out_i), signed'(out_q),
                         expected.erased, expected.up, expected.out_i, expected.out_q, expected.i, expected.q, expected.scaled_by));
        end
      end
    end

  // The gain, fast and held outputs belong to the entry at the input, as
  // the readout takes them with the pacer entry
  always @(posedge clk)
    if (!rst && in_valid) begin
      entry_t presented;
      if (input_queue.size() == 0) fail("input entry not queued");
      else begin
        presented = input_queue.pop_front();
        if (int'(signed'(gain)) != presented.scaled_by || fast != (presented.fast_before != 0) ||
            held != (presented.held_before != 0)) begin
          gain_errors++;
          if (presented.fast_before != 0) gain_errors_fast++;
          fail($sformatf("entry %0d at the input with gain %0d fast %0d held %0d, expected %0d %0d %0d%s",
                         presented.index, signed'(gain), fast, held, presented.scaled_by, presented.fast_before,
                         presented.held_before, note_of(presented.index)));
        end
      end
    end

  // ---------------------------------------------------------------------
  // Scenarios

  int qam16;

  task automatic reset_design(input int start_code, input int early_code);
    rst = 1'b1;
    gain_start = 16'(early_code);
    repeat (3) @(posedge clk);
    gain_start = 16'(start_code);
    @(posedge clk);
    rst = 1'b0;
    lm_set_gain_start(model, int'(signed'(16'(start_code))));
    lm_reset(model);
  endtask

  task automatic start(input string name, input int rate, input int start_code);
    $display("scenario %s: drive rate %0d%%, GAIN_START %0d", name, rate, signed'(16'(start_code)));
    $fflush();
    errors = 0;
    output_errors = 0;
    gain_errors = 0;
    gain_errors_fast = 0;
    drive_rate = rate;
    model = lm_create(qam16);
    count_entries = 0;
    count_blocks = 0;
    count_held = 0;
    count_fast_after_hold = 0;
    count_saturated = 0;
    count_changes = 0;
    count_frozen_ends = 0;
    count_manual_ends = 0;
    seen_hold = 1'b0;
    lowest_gain = 0;
    highest_gain = 0;
    drive_queue.delete();
    expect_queue.delete();
    input_queue.delete();
    sent_cycle.delete();
    entry_note.delete();
    set_controls(1'b0, 1'b0, 0);
    reset_design(start_code, start_code);
  endtask

  // Run the design until every entry has come out
  task automatic drain();
    int idle = 0;
    int limit = 200 * (drive_queue.size() + 16);
    while ((drive_queue.size() > 0 || expect_queue.size() > 0) && idle < limit) begin
      @(posedge clk);
      idle++;
    end
    repeat (8) @(posedge clk);
    if (idle >= limit) fail("time-out waiting for the design");
  endtask

  task automatic finish();
    drain();
    $display("  %0d entries, %0d block ends (%0d frozen, %0d manual), %0d held, %0d fast after a hold, %0d saturated, codes %0d to %0d",
             count_entries, count_blocks, count_frozen_ends, count_manual_ends, count_held, count_fast_after_hold,
             count_saturated, lowest_gain, highest_gain);
    if (errors == 0) begin
      passed++;
      $display("  pass");
    end else begin
      failed++;
      $display("  FAIL (%0d mismatches, %0d entries with wrong output, %0d with wrong gain, fast or held, %0d of them in fast mode)",
               errors, output_errors, gain_errors, gain_errors_fast);
    end
    $fflush();
    lm_destroy(model);
  endtask

  // Fast blocks at the errors where 12 e / 2 passes 2,048, 4,096 and 6,144,
  // every sum of each, one block after each core reset
  task automatic run_wrap();
    int wrap_errors[12] = '{342, 343, 344, 345, 683, 684, 685, 686, 1024, 1025, 1026, 1027};
    int reached = 0;
    start("fast-mode step wrap", 90, 0);
    mark_levels(2 * FAST_BLOCK);
    foreach (wrap_errors[n]) begin
      int level = FAST_REFERENCE_LOG - wrap_errors[n];
      int built = 0;
      int skipped = 0;
      int wrong_before = gain_errors;
      if (!level_reachable[level]) begin
        $display("  e = %0d: no block sum gives L = %0d", wrap_errors[n], level);
        continue;
      end
      for (longint sum = level_first_sum[level]; log_of(sum) == level; sum++)
        if (split_sum(sum, 2 * FAST_BLOCK)) begin
          measure_fast(sum);
          built++;
        end else skipped++;
      drain();
      $display("  e = %0d: L = %0d, %0d block sums from %0d, %0d not built, %0d entries with a wrong gain", wrap_errors[n],
               level, level_hits[level], level_first_sum[level], skipped, gain_errors - wrong_before);
      require(level_hits[level] > 0 && level_hits[level] == built, $sformatf("e = %0d", wrap_errors[n]));
      if (level_hits[level] > 0) reached++;
    end
    require(reached == 9, "the nine wrap errors that a block sum can give");
    finish();
  endtask

  // Count the levels driven since mark_levels
  function automatic void require_every_level(input string mode);
    int hit = 0;
    for (int level = 0; level <= MAX_LEVEL; level++)
      if (level_hits[level] > 0) hit++;
    $display("  %0d of %0d levels, e from %0d to %0d", hit, levels_reachable, lowest_error, highest_error);
    require(hit == levels_reachable, $sformatf("every level of a %s block", mode));
  endfunction

  // Every level that a fast block can give, one block after each core reset
  task automatic run_fast_sweep();
    start("level sweep, fast mode", 100, 0);
    mark_levels(2 * FAST_BLOCK);
    for (int level = 0; level <= MAX_LEVEL; level++)
      if (level_reachable[level]) begin
        longint sum = buildable_sum(level, 2 * FAST_BLOCK);
        if (sum < 0) fail($sformatf("no sum built for L = %0d", level));
        else measure_fast(sum);
      end
    require_every_level("fast");
    finish();
  endtask

  // Every level that a normal block can give, with the code held at 0 by
  // manual gain 0 through fast mode and between the measured blocks
  task automatic run_normal_sweep();
    start("level sweep, normal mode", 100, 0);
    mark_levels(2 * BLOCK);
    set_controls(1'b0, 1'b1, 0);
    for (int n = 0; n < FAST_BLOCKS * FAST_BLOCK; n++) push(1'b0, 1'b1, 0, 0);
    require(lm_fast(model) == 0, "the end of fast mode");
    for (int level = 0; level <= MAX_LEVEL; level++)
      if (level_reachable[level]) begin
        longint sum = buildable_sum(level, 2 * BLOCK);
        if (sum < 0) fail($sformatf("no sum built for L = %0d", level));
        else measure_normal(sum);
      end
    require_every_level("normal");
    finish();
  endtask

  initial begin
    int seed;
    passed = 0;
    failed = 0;
    cycle = 0;
    index = 0;
    qam16 = int'(QAM16);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("report=%d", report_limit));
    $display("level control unit test, %s", QAM16 ? "16QAM" : "QPSK");

    // Random entries with erasures
    start("random input", 70, 0);
    push_random(12000, 10);
    require(count_changes > 0, "a gain change");
    finish();

    // Inputs at the rails, then zeros, then the channel
    start("extreme input", 100, 3072);
    push_rails(6000);
    for (int n = 0; n < 3000; n++) push(1'b0, 1'b1, 0, 0);
    push_channel(4000, -9.0, 2);
    require(lowest_gain < 0, "a gain below 0 dB from the top of the range");
    require(count_saturated > 500, "saturated outputs");
    finish();

    // Level steps in mid-stream
    start("level steps", 90, 0);
    push_channel(6000, 0.0, 2);
    push_channel(6000, -6.0, 2);
    push_channel(5000, 3.0, 2);
    push_channel(8000, -10.0, 2);
    push_channel(3000, -3.0, 0);
    require(highest_gain > 1500, "a large positive gain");
    finish();

    // Carrier down and return, in fast mode, after a block end and in the
    // middle of a block, and manual gain set over a return
    start("carrier down and return", 80, 0);
    push_channel(2000, -4.0, 2);
    push_down(150);
    push_channel(6000, -4.0, 2);
    push_to_block_end(0, -4.0);
    push_symbol(-4.0, 12);
    push_down(300);
    push_channel(5000, -1.0, 2);
    push_to_block_end(40, -1.0);
    push_down(1);
    push_channel(5000, -1.0, 2);
    push_down(40);
    set_controls(1'b0, 1'b1, 321);
    push_channel(300, -3.0, 0);
    set_controls(1'b0, 1'b0, 321);
    push_channel(2000, -3.0, 0);
    require(count_held > 400, "held entries");
    require(count_fast_after_hold > 4000, "fast mode after a return");
    finish();

    // Core resets with start codes, one out of range, and a start code
    // changed in mid-stream, which waits for the next reset
    start("core reset and GAIN_START", 90, -1000);
    push_channel(5000, -6.0, 2);
    gain_start = 16'd1500;
    push_channel(1000, -6.0, 2);
    drain();
    reset_design(16'h9000, 16'h1234);
    push_channel(5000, 6.0, 2);
    drain();
    reset_design(2500, 0);
    push_channel(5000, -8.0, 2);
    require(lowest_gain == -3072, "the clamped start code");
    finish();

    // Freeze and manual gain at a block end, one symbol before and one
    // after, in fast mode and after it, with back-to-back entries
    start("freeze and manual at block ends", 100, 0);
    push_to_block_end(0, -3.0);
    set_controls(1'b1, 1'b0, 0);
    push_symbol(-3.0, 12);
    push_to_block_end(0, -3.0);
    push_symbol(-3.0, 12);
    set_controls(1'b0, 1'b0, 0);
    push_channel(4600, -3.0, 0);
    push_to_block_end(0, -3.0);
    set_controls(1'b1, 1'b0, 0);
    push_symbol(-3.0, 12);
    push_channel(600, -3.0, 0);
    push_to_block_end(1, -3.0);
    set_controls(1'b1, 1'b1, 16'h7FFF);
    push_symbol(-3.0, 12);
    push_to_block_end(0, -3.0);
    push_symbol(-3.0, 12);
    set_controls(1'b0, 1'b1, -700);
    push_channel(600, -3.0, 0);
    push_to_block_end(0, -3.0);
    set_controls(1'b0, 1'b1, 16'h8000);
    push_symbol(-3.0, 12);
    push_channel(600, -3.0, 0);
    push_to_block_end(0, -3.0);
    push_symbol(-3.0, 12);
    set_controls(1'b0, 1'b0, 0);
    push_channel(2000, -3.0, 1);
    require(count_frozen_ends > 4, "frozen block ends");
    require(count_manual_ends > 8, "manual block ends");
    require(highest_gain == 3072 && lowest_gain == -3072, "both clamped manual codes");
    finish();

    // Sparse entries with random control changes
    start("sparse entries, random controls", 20, 200);
    for (int n = 0; n < 40; n++) begin
      push_channel(int'($urandom_range(300)) + 20, -2.0, 5);
      set_controls($urandom_range(1), $urandom_range(3) == 0, int'($urandom_range(8000)) - 4000);
    end
    finish();

    run_wrap();
    run_fast_sweep();
    run_normal_sweep();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
