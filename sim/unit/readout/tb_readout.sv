// Link quality and register window unit testbench

module tb_readout;
  import demod_pkg::*;

  import "DPI-C" function chandle dm_link_quality_create(input int qam16);
  import "DPI-C" function void dm_link_quality_destroy(input chandle l);
  import "DPI-C" function void dm_link_quality_reset(input chandle l);
  import "DPI-C" function void dm_link_quality_input(input chandle l, input int erased, input int i, input int q,
                                                     input int gain, input int fast, input int held);
  import "DPI-C" function void dm_link_quality_output(input chandle l, input int erased, input int up,
                                                      input int error_square, input int drift,
                                                      input int drift_valid, input int drift_applied);
  import "DPI-C" function int unsigned dm_link_quality_word(input chandle l, input int word);

  localparam int REPORT_LIMIT = 8;
  localparam int N = HALF_WINDOW;
  localparam int BLOCK = 65536;

  // Entry delays of the streams after the pacer, in cycles
  localparam int LEVEL_DELAY = 4;
  localparam int DETECTOR_DELAY = 70;
  localparam int ERROR_DELAY = 78;

  // Window words
  localparam int LEVEL_CONTROL = 0, GAIN_START = 1, GAIN_MANUAL = 2, GAIN = 3, SNAPSHOT_BLOCK = 8;

  // ---------------------------------------------------------------------
  // Design under test

  logic clk = 1'b0;
  logic rst = 1'b1, reg_rst = 1'b1;
  always #5 clk = ~clk;

  logic input_valid = 1'b0, input_erased = 1'b0;
  logic [7:0] input_i = '0, input_q = '0;
  logic level_valid = 1'b0, level_erased = 1'b0, level_fast = 1'b0, level_held = 1'b0;
  logic [15:0] level_gain = '0;
  logic drift_entry_valid = 1'b0, drift_entry_erased = 1'b0, drift_entry_up = 1'b0;
  logic drift_update = 1'b0, drift_term_valid = 1'b0;
  logic [31:0] drift_update_step = '0;
  logic error_valid = 1'b0, error_erased = 1'b0;
  logic [14:0] error_square = '0;

  logic [31:0] snapshot_block, snapshot_error_sum, snapshot_offset;
  logic [15:0] snapshot_level;
  logic [17:0] snapshot_clipped;
  logic [12:0] snapshot_flags;

  logic [4:0] address = '0;
  logic [31:0] write_data = '0;
  logic read = 1'b0, write = 1'b0;
  logic [31:0] read_data;
  logic freeze, manual;
  logic [15:0] gain_start, gain_manual;

  link_quality readout (.*);

  carrier_registers registers (
    .clk, .rst, .reg_rst, .address, .write_data, .read, .write, .read_data,
    .freeze, .manual, .gain_start, .gain_manual,
    .gain(level_gain), .fast(level_fast), .held(level_held),
    .snapshot_block, .snapshot_level, .snapshot_clipped, .snapshot_error_sum, .snapshot_offset, .snapshot_flags
  );

  // ---------------------------------------------------------------------
  // Entries and the model

  typedef struct {
    bit erased, up, fast, held, update, valid_before, block_end;
    int i, q, gain, error, step;
    longint due;
  } entry_t;

  entry_t level_line[$], detector_line[$], error_line[$];

  chandle model;
  int errors, passed, failed;
  longint cycle;
  int qam16;

  // Stimulus settings of the running scenario
  int drive_rate, erasure_percent, rail_percent, down_left, error_mode;
  bit pause, gain_extreme, gain_walk;
  int drift_extreme;
  int update_percent;

  // Stream state
  longint index;
  int gain_code;
  bit gain_fast, gain_held;
  int drift, formed;
  bit drift_valid;
  longint entries_real;
  int model_block;

  // Expected snapshot words by block and word
  bit [31:0] expected_words[longint];
  longint block_end_input[$];

  function automatic void fail(input string message);
    if (errors < REPORT_LIMIT) $display("  mismatch: %s", message);
    errors++;
  endfunction

  function automatic void require(input bit condition, input string what);
    if (!condition) fail($sformatf("stimulus did not reach %s", what));
  endfunction

  function automatic longint word_key(input longint block, input int word);
    return block * 16 + word;
  endfunction

  function automatic bit [31:0] expected_word(input longint block, input int word);
    if (block == 0) return 32'b0;
    if (!expected_words.exists(word_key(block, word))) begin
      fail($sformatf("no model snapshot of block %0d", block));
      return 32'b0;
    end
    return expected_words[word_key(block, word)];
  endfunction

  // Form the next entry, run it through the model and queue its streams
  function automatic void next_entry();
    entry_t entry;
    int previous_block;
    bit down;

    // Pacer entry
    down = down_left > 0;
    if (down) down_left--;
    entry.up = !down;
    entry.erased = down ? $urandom_range(3) != 0 : int'($urandom_range(99)) < erasure_percent;
    entry.i = int'($urandom_range(99)) < rail_percent ? ($urandom_range(1) ? 127 : -128) : int'($urandom_range(253)) - 127;
    entry.q = int'($urandom_range(99)) < rail_percent ? ($urandom_range(1) ? 127 : -128) : int'($urandom_range(253)) - 127;

    // Gain of the level loop, held through a loss
    gain_held = down;
    if (gain_walk && !down && $urandom_range(127) == 0) gain_code += int'($urandom_range(50)) - 25;
    if (gain_extreme && $urandom_range(1023) == 0) gain_code = $urandom_range(1) ? -32768 : 32767;
    if (gain_code > 32767) gain_code = 32767;
    if (gain_code < -32768) gain_code = -32768;
    if (!down && $urandom_range(8191) == 0) gain_fast = !gain_fast;
    entry.gain = gain_code;
    entry.fast = gain_fast;
    entry.held = gain_held;

    // Drift term, formed each block and taken or dropped at k mod N = 16
    if (index % N == 0)
      case (drift_extreme)
        1: formed = 32'h7FFF_FFFF - $urandom_range(3);
        2: formed = 32'h8000_0000 + $urandom_range(3);
        default: formed = int'($urandom_range(32'h0FFF_FFFF)) - 32'h0800_0000;
      endcase
    // The detector passes the change of the term, which it subtracts from
    // its running difference, rather than the term itself
    entry.valid_before = drift_valid;
    entry.update = index % N == 16 && int'($urandom_range(99)) < update_percent;
    entry.step = int'(32'(formed) - 32'(drift));
    if (entry.update) begin
      drift = formed;
      drift_valid = 1'b1;
    end

    // Demapper error square
    case (error_mode)
      0: entry.error = int'($urandom_range(900));
      1: entry.error = 27848;
      default: entry.error = $urandom_range(7) == 0 ? int'($urandom_range(27848)) : int'($urandom_range(200));
    endcase

    // Run the model
    previous_block = model_block;
    dm_link_quality_input(model, entry.erased, entry.i, entry.q, entry.gain, entry.fast, entry.held);
    dm_link_quality_output(model, entry.erased, entry.up, entry.erased ? 0 : entry.error, drift, drift_valid, entry.update);
    model_block = dm_link_quality_word(model, SNAPSHOT_BLOCK);
    entry.block_end = model_block != previous_block;
    if (entry.block_end) begin
      for (int w = 8; w < 16; w++) expected_words[word_key(model_block, w)] = dm_link_quality_word(model, w);
      block_end_input.push_back(cycle);
    end
    if (entry.erased) entry.error = int'($urandom_range(27848));
    if (!entry.erased) entries_real++;
    index++;

    // Queue the streams behind the pacer
    entry.due = cycle + LEVEL_DELAY;
    level_line.push_back(entry);
    entry.due = cycle + DETECTOR_DELAY;
    detector_line.push_back(entry);
    entry.due = cycle + ERROR_DELAY;
    error_line.push_back(entry);

    input_valid <= 1'b1;
    input_erased <= entry.erased;
    input_i <= 8'(entry.i);
    input_q <= 8'(entry.q);
  endfunction

  // Count cycles between the edges, so every process sees one count
  always @(negedge clk) cycle++;

  // Drive the pacer and the delayed streams
  always @(posedge clk) begin
    input_valid <= 1'b0;
    level_valid <= 1'b0;
    drift_entry_valid <= 1'b0;
    drift_update <= 1'b0;
    error_valid <= 1'b0;
    if (!rst && !pause && int'($urandom_range(99)) < drive_rate) next_entry();
    if (level_line.size() > 0 && level_line[0].due == cycle) begin
      entry_t entry;
      entry = level_line.pop_front();
      level_valid <= 1'b1;
      level_erased <= entry.erased;
      level_gain <= 16'(entry.gain);
      level_fast <= entry.fast;
      level_held <= entry.held;
    end
    if (detector_line.size() > 0 && detector_line[0].due == cycle) begin
      entry_t entry;
      entry = detector_line.pop_front();
      drift_entry_valid <= 1'b1;
      drift_entry_erased <= entry.erased;
      drift_entry_up <= entry.up;
      drift_update <= entry.update;
      drift_update_step <= 32'(entry.step);
      drift_term_valid <= entry.valid_before;
    end
    if (error_line.size() > 0 && error_line[0].due == cycle) begin
      entry_t entry;
      entry = error_line.pop_front();
      error_valid <= 1'b1;
      error_erased <= entry.erased;
      error_square <= 15'(entry.error);
    end
  end

  // ---------------------------------------------------------------------
  // Snapshot against the model

  longint seen_block;
  int snapshot_latency, latest_latency;
  int snapshots;
  int seen_held, seen_invalid, seen_unflagged, seen_all_flagged, seen_rails, seen_saturated, seen_level_limit;

  always @(posedge clk)
    if (rst) begin
      seen_block = 0;
    end else if (longint'(snapshot_block) != seen_block) begin
      longint block;
      block = snapshot_block;
      if (block != seen_block + 1) fail($sformatf("snapshot count went from %0d to %0d", seen_block, block));
      if ({16'b0, snapshot_level} != expected_word(block, 9) || {14'b0, snapshot_clipped} != expected_word(block, 10) ||
          snapshot_error_sum != expected_word(block, 11) || snapshot_offset != expected_word(block, 12) ||
          {19'b0, snapshot_flags} != expected_word(block, 13))
        fail($sformatf("block %0d level %04h clipped %0d error %0d offset %08h flags %04h, expected %04h %0d %0d %08h %04h",
                       block, snapshot_level, snapshot_clipped, snapshot_error_sum, snapshot_offset, snapshot_flags,
                       expected_word(block, 9), expected_word(block, 10), expected_word(block, 11),
                       expected_word(block, 12), expected_word(block, 13)));
      if (block_end_input.size() > 0) begin
        latest_latency = int'(cycle - block_end_input.pop_front());
        if (latest_latency > snapshot_latency) snapshot_latency = latest_latency;
      end
      if (read8_time == longint'($time) - 10) reads_at_boundary++;
      if (snapshot_flags[2]) seen_held++;
      if (snapshot_flags[1]) seen_invalid++;
      if (snapshot_flags[12:8] == 0) seen_unflagged++;
      if (snapshot_flags[12:8] == 16) seen_all_flagged++;
      if (snapshot_clipped == 18'd131072) seen_rails++;
      if (snapshot_offset == 32'h7FFF_FFFF || snapshot_offset == 32'h8000_0000) seen_saturated++;
      if (snapshot_level == 16'h7FFF) seen_level_limit++;
      seen_block = block;
      snapshots++;
    end

  // ---------------------------------------------------------------------
  // Host side of the window

  typedef struct {
    longint at;
    bit write;
    int word;
    bit [31:0] data;
  } access_t;

  access_t access_queue[$];
  int host_percent;

  // Registers as the specification defines them
  bit [1:0] control_value;
  bit [15:0] start_value, manual_value;
  longint latched_block;

  // Reads waiting for their data, and coverage of the reads
  bit read_waiting;
  bit [31:0] read_expected;
  int read_word;
  int reads, writes, reads_at_boundary;

  function automatic void queue_access(input longint at, input bit is_write, input int word, input bit [31:0] data);
    access_t access;
    access.at = at;
    access.write = is_write;
    access.word = word;
    access.data = data;
    access_queue.push_back(access);
  endfunction

  // Value of a word as the strobe cycle sees it
  function automatic bit [31:0] window_word(input int word);
    case (word)
      LEVEL_CONTROL: return {30'b0, control_value};
      GAIN_START: return {16'b0, start_value};
      GAIN_MANUAL: return {16'b0, manual_value};
      GAIN: return {14'b0, level_held, level_fast, level_gain};
      SNAPSHOT_BLOCK: return snapshot_block;
      9, 10, 11, 12, 13, 14, 15: return expected_word(latched_block, word);
      default: return 32'b0;
    endcase
  endfunction

  longint read8_time;

  always @(posedge clk) begin
    // Check the level controls
    if (cycle > 2 && (freeze != control_value[0] || manual != control_value[1] || gain_start != start_value ||
                      gain_manual != manual_value))
      fail($sformatf("controls freeze %0d manual %0d start %04h manual code %04h, expected %0d %0d %04h %04h",
                     freeze, manual, gain_start, gain_manual, control_value[0], control_value[1], start_value, manual_value));

    // Check the read data one cycle after the strobe
    if (read_waiting && read_data != read_expected)
      fail($sformatf("word %0d read %08h, expected %08h", read_word, read_data, read_expected));
    read_waiting = 1'b0;

    // Take the strobe of the cycle that ends here
    if (read) begin
      read_word = address;
      read_expected = window_word(address);
      read_waiting = 1'b1;
      reads++;
      if (address == SNAPSHOT_BLOCK) begin
        read8_time = longint'($time);
        latched_block = snapshot_block;
      end
    end
    if (write) begin
      writes++;
      case (address)
        LEVEL_CONTROL: control_value = write_data[1:0];
        GAIN_START: start_value = write_data[15:0];
        GAIN_MANUAL: manual_value = write_data[15:0];
        default: ;
      endcase
    end
    if (reg_rst) begin
      control_value = '0;
      start_value = '0;
      manual_value = '0;
    end
    if (rst) latched_block = 0;

    // Issue the next access, never during a reset
    read <= 1'b0;
    write <= 1'b0;
    if (!rst && !reg_rst) begin
      if (access_queue.size() > 0 && access_queue[0].at <= cycle) begin
        access_t access;
        access = access_queue.pop_front();
        read <= !access.write;
        write <= access.write;
        address <= 5'(access.word);
        write_data <= access.data;
      end else if (int'($urandom_range(999)) < host_percent) begin
        bit is_write;
        is_write = $urandom_range(3) == 0;
        read <= !is_write;
        write <= is_write;
        address <= is_write ? 5'($urandom_range(31)) : 5'($urandom_range(31));
        write_data <= $urandom;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Scenarios

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Run until the model has ended the given number of blocks
  task automatic run_blocks(input int count);
    int target = model_block + count;
    while (model_block < target) @(posedge clk);
  endtask

  // Run until the pacer has issued the given number of entries
  task automatic run_entries(input int count);
    longint target = index + count;
    while (index < target) @(posedge clk);
  endtask

  // Let every stream and access drain
  task automatic drain();
    pause = 1'b1;
    while (level_line.size() > 0 || detector_line.size() > 0 || error_line.size() > 0 || access_queue.size() > 0)
      @(posedge clk);
    wait_cycles(32);
    pause = 1'b0;
  endtask

  task automatic core_reset(input bit with_register_reset);
    drain();
    rst = 1'b1;
    reg_rst = with_register_reset;
    wait_cycles(4);
    rst = 1'b0;
    reg_rst = 1'b0;
    dm_link_quality_reset(model);
    expected_words.delete();
    block_end_input.delete();
    model_block = 0;
    index = 0;
    drift = 0;
    drift_valid = 1'b0;
    gain_fast = 1'b1;
  endtask

  task automatic start(input string name, input int rate);
    $display("scenario %s: drive rate %0d%%", name, rate);
    $fflush();
    errors = 0;
    snapshots = 0;
    entries_real = 0;
    seen_held = 0;
    seen_invalid = 0;
    seen_unflagged = 0;
    seen_all_flagged = 0;
    seen_rails = 0;
    seen_saturated = 0;
    seen_level_limit = 0;
    snapshot_latency = 0;
    reads = 0;
    writes = 0;
    reads_at_boundary = 0;
    drive_rate = rate;
    erasure_percent = 5;
    rail_percent = 2;
    down_left = 0;
    error_mode = 0;
    update_percent = 80;
    drift_extreme = 0;
    gain_extreme = 1'b0;
    gain_walk = 1'b1;
    host_percent = 20;
    gain_code = -200;
    gain_held = 1'b0;
    formed = 0;
    model = dm_link_quality_create(qam16);
    core_reset(1'b0);
  endtask

  task automatic finish();
    drain();
    $display("  %0d blocks, %0d real entries, %0d reads (%0d of SNAPSHOT_BLOCK at a block end), %0d writes, snapshot %0d cycles after the pacer at most",
             snapshots, entries_real, reads, reads_at_boundary, writes, snapshot_latency);
    if (errors == 0) begin
      passed++;
      $display("  pass");
    end else begin
      failed++;
      $display("  FAIL (%0d mismatches)", errors);
    end
    $fflush();
    dm_link_quality_destroy(model);
  endtask

  // Read words first to last, `spacing` cycles apart, from cycle `at`
  function automatic void queue_burst(input longint at, input int first, input int last, input int spacing);
    for (int w = first; w <= last; w++) queue_access(at + longint'((w - first) * spacing), 1'b0, w, 32'b0);
  endfunction

  // Cycle at which the snapshot of the next block will change, from the
  // latency seen so far
  function automatic longint next_boundary();
    return block_end_input.size() > 0 ? block_end_input[0] + longint'(snapshot_latency) : -1;
  endfunction

  task automatic wait_next_block_end();
    while (block_end_input.size() == 0) @(posedge clk);
  endtask

  initial begin
    int seed;
    longint boundary;
    passed = 0;
    failed = 0;
    cycle = 0;
    qam16 = int'(QAM16);
    entries_real = 0;
    model_block = 0;
    pause = 1'b0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("link quality and register window unit test, %s", QAM16 ? "16QAM" : "QPSK");
    control_value = '0;
    start_value = '0;
    manual_value = '0;
    latched_block = 0;

    // Register reset with the core reset, and every word read in the first
    // cycles after it
    start("register window", 90);
    queue_burst(cycle + 1, 0, 31, 1);
    for (int w = 0; w < 32; w++) queue_access(cycle + 40 + 3 * w, 1'b1, w, $urandom);
    queue_burst(cycle + 200, 0, 31, 2);
    run_blocks(2);
    for (int w = 0; w < 4; w++) queue_access(cycle + 2 * w, 1'b1, w, 32'hFFFF_FFFF);
    queue_burst(cycle + 10, 0, 31, 1);
    run_blocks(1);
    require(reads > 100 && writes > 30, "reads and writes of every word");
    finish();

    // Clipped inputs, large error squares and blocks across erasures
    start("clipped counts and error sums", 100);
    rail_percent = 60;
    erasure_percent = 20;
    error_mode = 2;
    run_blocks(2);
    rail_percent = 100;
    erasure_percent = 0;
    error_mode = 1;
    run_blocks(2);
    rail_percent = 0;
    error_mode = 0;
    gain_extreme = 1'b1;
    run_blocks(2);
    gain_extreme = 1'b0;
    gain_walk = 1'b0;
    gain_code = -32768;
    run_blocks(1);
    drain();
    require(seen_rails > 0, "a block of inputs at the rails");
    require(seen_level_limit > 0, "a level of 32,767 from a gain of -32,768");
    finish();

    // The offset average across a hold and a term that is not valid, over
    // more than 16 blocks, with extreme terms
    start("offset average across a hold", 100);
    host_percent = 2;
    run_blocks(3);
    run_entries(30000);
    down_left = 5000;
    run_blocks(2);
    update_percent = 100;
    run_blocks(18);
    drift_extreme = 1;
    run_blocks(17);
    drift_extreme = 2;
    run_blocks(17);
    drain();
    require(seen_held > 0 && seen_invalid > 0, "held and not valid terms");
    require(seen_unflagged > 0 && seen_all_flagged > 0, "offset averages with no flagged sample and with 16");
    if (QAM16) require(seen_saturated > 0, "a saturated offset average");
    finish();

    // Reads of SNAPSHOT_BLOCK at a block end: one cycle before, in the
    // cycle and one cycle after, a burst of reads across it, and a burst of
    // words 6 and 7 that reads word 8 after them as the host port's fetch
    // ahead does
    start("snapshot latch at block ends", 95);
    host_percent = 5;
    run_blocks(1);
    for (int n = 0; n < 13; n++) begin
      wait_next_block_end();
      boundary = next_boundary();
      case (n)
        0, 1, 2, 3, 4, 5, 6: queue_access(boundary - 3 + n, 1'b0, SNAPSHOT_BLOCK, 32'b0);
        7: queue_burst(boundary - 3, 8, 15, 1);
        8: queue_burst(boundary - 12, 8, 15, 4);
        9: begin
          queue_burst(boundary - 2, 6, 8, 1);
          queue_burst(boundary + 20, 9, 15, 1);
        end
        10: begin
          queue_burst(boundary - 30, 8, 15, 1);
          queue_burst(boundary - 1, 6, 8, 1);
          queue_burst(boundary + 20, 9, 15, 1);
        end
        11: queue_burst(boundary, 8, 15, 2);
        default: queue_burst(boundary - 2, 8, 15, 1);
      endcase
      run_blocks(1);
    end
    drain();
    require(reads_at_boundary >= 2, "reads of SNAPSHOT_BLOCK in the cycle of a block end");
    finish();

    // Core reset in mid-block, then a register reset alone
    start("core reset and register reset", 90);
    for (int w = 0; w < 3; w++) queue_access(cycle + 1 + w, 1'b1, w, $urandom);
    run_blocks(2);
    run_entries(20000);
    queue_burst(cycle, 8, 15, 1);
    core_reset(1'b0);
    queue_burst(cycle, 0, 15, 1);
    queue_burst(cycle + 20, 9, 15, 1);
    queue_burst(cycle + 30, 8, 8, 1);
    run_blocks(1);
    queue_burst(cycle, 8, 15, 1);
    wait_cycles(20);
    drain();
    reg_rst = 1'b1;
    wait_cycles(3);
    reg_rst = 1'b0;
    queue_burst(cycle, 0, 15, 1);
    run_blocks(1);
    finish();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
