// Phase estimator testbench

module tb_phase_estimator;
  import demod_pkg::*;

  import "DPI-C" function chandle dm_create_revision(input int qam16, input int llr_scale, input int revision);
  import "DPI-C" function void dm_reset(input chandle h);
  import "DPI-C" function void dm_push(input chandle h, input int erased, input int up, input int i, input int q);
  import "DPI-C" function int dm_trace(input chandle h, input int field);
  import "DPI-C" function chandle dm_channel_create(input int qam16, input int operating_point, input int unsigned seed);
  import "DPI-C" function void dm_channel_next(input chandle c, output int i, output int q);
  import "DPI-C" function void dm_channel_destroy(input chandle c);
  import "DPI-C" function int dm_operating_points(input int qam16);

  localparam int FIELD_EST_VALID = 0;
  localparam int FIELD_INDEX = 1;
  localparam int FIELD_ERASED = 2;
  localparam int FIELD_UP = 3;
  localparam int FIELD_I = 4;
  localparam int FIELD_Q = 5;
  localparam int FIELD_EST_OK = 6;
  localparam int FIELD_EST = 7;

  localparam int MAX_REPORTS = 20;
  localparam int DRAIN_CYCLES = 100;

  // Clock and device
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0, in_erased = 1'b0, in_up = 1'b0;
  logic [7:0] in_i = '0, in_q = '0;
  logic est_valid, est_erased, est_up, est_ok;
  logic [7:0] est_i, est_q;
  logic signed [11:0] est_phase;

  always #5 clk = ~clk;

  phase_estimator dut (
    .clk, .rst,
    .in_valid, .in_erased, .in_up, .in_i, .in_q,
    .est_valid, .est_erased, .est_up, .est_i, .est_q, .est_ok, .est_phase
  );

  // Expected entries from the model, oldest first
  typedef struct {
    int index;
    bit erased;
    bit up;
    int i;
    int q;
    bit ok;
    int est;
    int issued;
  } expected_t;

  expected_t expected [$];
  chandle model;
  int passed = 0;
  int failed = 0;
  int reports = 0;
  int cycle = 0;
  int latency = -1;
  int not_ok = 0;
  int unsigned random_state = 32'h1234_5678;

  // Draw a pseudo-random number (xorshift32)
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(draw() % span);
  endfunction

  // Report a failed check
  function automatic void fail(input string message);
    failed++;
    if (reports < MAX_REPORTS)
      $display("MISMATCH at %0t: %s", $time, message);
    else if (reports == MAX_REPORTS)
      $display("further mismatches not shown");
    reports++;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Compare every output entry with the model, in order
  // The latency runs from the cycle of the entry that completes the window to
  // the output, and must never change.
  always @(posedge clk) begin
    if (est_valid) begin
      if (expected.size() == 0) begin
        fail("output entry without a model entry");
      end else begin
        expected_t want;
        want = expected.pop_front();
        if (est_erased != want.erased || est_up != want.up
            || int'(signed'(est_i)) != want.i || int'(signed'(est_q)) != want.q
            || est_ok != want.ok || int'(est_phase) != want.est)
          fail($sformatf({"entry %0d: got erased %0b up %0b I %0d Q %0d ok %0b est %0d, ",
                          "model erased %0b up %0b I %0d Q %0d ok %0b est %0d"},
                         want.index, est_erased, est_up, signed'(est_i), signed'(est_q),
                         est_ok, est_phase, want.erased, want.up, want.i, want.q, want.ok,
                         want.est));
        else if (latency >= 0 && cycle - want.issued != latency)
          fail($sformatf("entry %0d: latency %0d cycles, earlier %0d", want.index,
                         cycle - want.issued, latency));
        else
          passed++;
        latency = cycle - want.issued;
        if (!want.ok)
          not_ok++;
      end
    end
  end

  // Drive one entry into the device and the model in this cycle
  // An erasure keeps its components, which the device must ignore.
  task automatic drive_entry(input bit erased, input bit up, input int i, input int q);
    in_valid = 1'b1;
    in_erased = erased;
    in_up = up;
    in_i = 8'(i);
    in_q = 8'(q);
    dm_push(model, int'(erased), int'(up), i, q);
    if (dm_trace(model, FIELD_EST_VALID) != 0) begin
      expected_t entry;
      entry.index = dm_trace(model, FIELD_INDEX);
      entry.erased = dm_trace(model, FIELD_ERASED) != 0;
      entry.up = dm_trace(model, FIELD_UP) != 0;
      entry.i = dm_trace(model, FIELD_I);
      entry.q = dm_trace(model, FIELD_Q);
      entry.ok = dm_trace(model, FIELD_EST_OK) != 0;
      entry.est = dm_trace(model, FIELD_EST);
      entry.issued = cycle;
      expected.push_back(entry);
    end
  endtask

  task automatic push_entry(input bit erased, input bit up, input int i, input int q);
    @(negedge clk);
    drive_entry(erased, up, i, q);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_erased = 1'b0;
      in_i = '0;
      in_q = '0;
    end
  endtask

  // Spacing between entries
  typedef enum {BACK_TO_BACK, PACED, RANDOM_GAPS, BURSTS} spacing_t;

  task automatic space(input spacing_t spacing, input int count);
    case (spacing)
      BACK_TO_BACK: ;
      PACED: if (count % 8 == 7) idle(1);
      RANDOM_GAPS: if (draw() % 3 == 0) idle(draw_range(1, 6));
      BURSTS: if (draw() % 12 == 0) idle(draw_range(1, 60));
    endcase
  endtask

  // Reset the device and the model together
  // The device drops the entries in flight, so their model entries are
  // dropped once the reset has been taken. Entries offered during the reset
  // must be ignored, so random ones are offered.
  task automatic start_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    in_valid = 1'b1;
    @(negedge clk);
    expected.delete();
    dm_reset(model);
    repeat (cycles) begin
      in_valid = draw() % 2 != 0;
      in_erased = draw() % 2 != 0;
      in_i = 8'(draw());
      in_q = 8'(draw());
      @(negedge clk);
    end
    rst = 1'b0;
    in_valid = 1'b0;
  endtask

  task automatic reset_both(input int cycles);
    start_reset(cycles);
    idle(1);
  endtask

  // Drain the pipeline and check that every model entry came out
  task automatic drain();
    idle(DRAIN_CYCLES);
    if (expected.size() != 0) begin
      fail($sformatf("%0d model entries never left the device", expected.size()));
      expected.delete();
    end
  endtask

  // Erasure runs
  // A run starts with the given probability and lasts a random length,
  // sometimes longer than the window. Runs of L/2 to L - 1 entries leave
  // windows with too few symbols for an estimate, which then holds (16QAM
  // from release 1.1, QPSK from release 1.2).
  int erasure_left = 0;

  function automatic bit next_erased(input int start_percent);
    if (erasure_left == 0 && draw() % 100 < start_percent)
      case (draw() % 4)
        0: erasure_left = draw_range(EST_WINDOW, 3 * EST_WINDOW);
        1: erasure_left = draw_range(EST_WINDOW / 2, EST_WINDOW - 1);
        default: erasure_left = draw_range(1, 40);
      endcase
    if (erasure_left > 0) begin
      erasure_left--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Random symbols over the full 8-bit range
  task automatic random_entries(input int count, input spacing_t spacing, input int erasure_percent);
    for (int n = 0; n < count; n++) begin
      bit erased;
      erased = next_erased(erasure_percent);
      push_entry(erased, draw() % 16 != 0, draw_range(-128, 127), draw_range(-128, 127));
      space(spacing, n);
    end
  endtask

  // Extreme components, to exercise the widths
  task automatic extreme_entries(input int count, input spacing_t spacing);
    int values [6] = '{-128, -127, -1, 0, 126, 127};
    for (int n = 0; n < count; n++) begin
      push_entry(1'b0, 1'b1, values[draw() % 6], values[draw() % 6]);
      space(spacing, n);
    end
  endtask

  // Noise-free constellation points
  task automatic ideal_entries(input int count, input spacing_t spacing);
    int levels [4] = '{-96, -32, 32, 96};
    for (int n = 0; n < count; n++) begin
      if (QAM16)
        push_entry(1'b0, 1'b1, levels[draw() % 4], levels[draw() % 4]);
      else
        push_entry(1'b0, 1'b1, (draw() % 2) != 0 ? 64 : -64, (draw() % 2) != 0 ? 64 : -64);
      space(spacing, n);
    end
  endtask

  // Symbols from the channel simulator
  task automatic channel_entries(input int point, input int unsigned seed, input int count,
                                 input spacing_t spacing, input int erasure_percent);
    chandle channel;
    channel = dm_channel_create(int'(QAM16), point, seed);
    for (int n = 0; n < count; n++) begin
      int i, q;
      bit erased;
      dm_channel_next(channel, i, q);
      erased = next_erased(erasure_percent);
      push_entry(erased, 1'b1, i, q);
      space(spacing, n);
    end
    dm_channel_destroy(channel);
  endtask

  // Report progress of one scenario
  task automatic scenario_done(input string name);
    drain();
    $display("%s: %0d passed, %0d failed so far", name, passed, failed);
  endtask

  initial begin
    int unsigned seed;
    int points;
    int count;
    int revision;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("count=%d", count))
      count = 20000;
    if (!$value$plusargs("revision=%d", revision))
      revision = 2;
    random_state = seed == 0 ? 32'h1234_5678 : seed;
    model = dm_create_revision(int'(QAM16), 16, revision);
    points = dm_operating_points(int'(QAM16));
    $display("phase estimator testbench, %s, model revision %s, seed %0d, %0d entries per scenario",
             QAM16 ? "16QAM" : "QPSK", revision == 2 ? "1.2" : (revision != 0 ? "1.1" : "1.0"), seed, count);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    random_entries(count, BACK_TO_BACK, 0);
    scenario_done("random, back to back");
    reset_both(2);

    random_entries(count, RANDOM_GAPS, 2);
    scenario_done("random, gaps, erasure runs");
    reset_both(1);

    random_entries(count, PACED, 5);
    scenario_done("random, 8 of 9, erasure runs");
    reset_both(1);

    extreme_entries(count / 4, BURSTS);
    scenario_done("extreme components, bursts");
    reset_both(1);

    ideal_entries(count / 4, RANDOM_GAPS);
    scenario_done("ideal constellation points");
    reset_both(1);

    for (int point = 0; point < points; point++) begin
      channel_entries(point, seed + 17 * point, count, BACK_TO_BACK, 0);
      scenario_done($sformatf("channel point %0d, back to back", point));
      reset_both(1);
      channel_entries(point, seed + 17 * point + 1, count, BURSTS, 3);
      scenario_done($sformatf("channel point %0d, bursts, erasure runs", point));
      reset_both(1);
    end

    // Only erasures, then symbols again
    for (int n = 0; n < 3 * EST_WINDOW; n++) begin
      push_entry(1'b1, 1'b0, draw_range(-128, 127), draw_range(-128, 127));
      space(RANDOM_GAPS, n);
    end
    random_entries(count / 10, BACK_TO_BACK, 0);
    scenario_done("erasures only, then symbols");
    reset_both(1);

    // Reset in mid-traffic, with an entry in the first cycle after each reset
    for (int round = 0; round < 40; round++) begin
      random_entries(draw_range(1, 300), RANDOM_GAPS, 3);
      start_reset(draw_range(0, 2));
      drive_entry(1'b0, 1'b1, draw_range(-128, 127), draw_range(-128, 127));
    end
    random_entries(200, BACK_TO_BACK, 0);
    scenario_done("resets in mid-traffic");

    $display("latency %0d cycles, %0d entries with est_ok clear", latency, not_ok);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
