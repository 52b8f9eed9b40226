// Core register window tests

  localparam logic [15:0] CORE_WINDOW = 16'h0180;

  // Answer window reads from the testbench (+window_responder=0 leaves the
  // core's own answer)
  bit window_responder = 1'b1;

  initial begin
    int value;
    if ($value$plusargs("window_responder=%d", value)) window_responder = value != 0;
  end

  // Window strobes seen at the core ports
  typedef struct {
    bit          write;
    int          carrier;
    int          word;
    logic [31:0] data;
    int          age;
  } window_strobe_t;

  // Register requests as the QSPI target issued them
  typedef struct {
    bit          write;
    logic [13:0] address;
    logic [31:0] data;
    int          age;
  } window_request_t;

  window_strobe_t  window_seen [$];
  window_request_t window_requests [$];
  logic [31:0]     window_answer [$];
  longint          window_strobes = 0;
  longint          window_fetched_ahead = 0;
  int              window_reset_age = 0;
  bit              window_in_reset_last = 1'b1;

  // Carrier whose window holds a word address, -1 for none
  function automatic int window_carrier(logic [13:0] address);
    if (address[13:10] == 4'h0 && address[9:6] >= 4'd1 && address[9:6] <= 4'd4 && address[5])
      return int'(address[9:6]) - 1;
    return -1;
  endfunction

  // Responder state
  logic [3:0]       responder_pending = '0;
  logic [4:0]       responder_word [4];
  logic [15:0]      responder_count = '0;
  logic [3:0][31:0] responder_data = '0;
  logic [3:0]       answer_pending = '0;

  function automatic logic [31:0] responder_value(int c, logic [4:0] word, logic [15:0] count);
    return {8'hC0 + 8'(c), 3'b000, word, count};
  endfunction

  // Sample the window ports between clock edges
  always @(negedge dut.core_clk) begin
    window_strobe_t  strobe;
    window_request_t request;
    logic [3:0]      expected_read;
    logic [3:0]      expected_write;
    int              target;

    // Count the cycles since the core reset ended, 0 in the first one
    if (dut.core_rst) window_reset_age = -1;
    else if (window_in_reset_last) window_reset_age = 0;
    else window_reset_age++;
    window_in_reset_last = dut.core_rst;

    // Expect one strobe for each request to a window outside a core reset
    expected_read = '0;
    expected_write = '0;
    if (dut.host.request_valid) begin
      request.write   = dut.host.request_write;
      request.address = dut.host.request_address;
      request.data    = dut.host.request_data;
      request.age     = window_reset_age;
      window_requests.push_back(request);
      target = window_carrier(request.address);
      if (target >= 0 && !dut.core_rst) begin
        expected_read[target] = !request.write;
        expected_write[target] = request.write;
      end
    end
    if (dut.host.request_valid || (dut.core_register_read | dut.core_register_write) != '0) begin
      check(dut.core_register_read === expected_read && dut.core_register_write === expected_write,
            $sformatf("window strobes read %b write %b, the request to 0x%04h (%s, %0d cycles after the core reset) expects %b and %b",
                      dut.core_register_read, dut.core_register_write, {request.address, 2'b00},
                      request.write ? "write" : "read", window_reset_age, expected_read, expected_write));
      if ((expected_read | expected_write) != '0)
        check(dut.core_register_address === request.address[4:0]
              && (!request.write || dut.core_register_write_data === request.data),
              $sformatf("window word %0d data %h, the request to 0x%04h has word %0d data %h",
                        dut.core_register_address, dut.core_register_write_data, {request.address, 2'b00},
                        request.address[4:0], request.data));
    end

    // Answer the strobes of the last cycle
    if (responder_active) responder_drive();

    // Take the core's answer in the cycle after each read strobe
    for (int c = 0; c < 4; c++)
      if (answer_pending[c]) window_answer.push_back(dut.core_register_read_data[c]);
    answer_pending = dut.core_register_read;

    // Record every strobe
    for (int c = 0; c < 4; c++)
      if (dut.core_register_read[c] || dut.core_register_write[c]) begin
        strobe.write   = dut.core_register_write[c];
        strobe.carrier = c;
        strobe.word    = int'(dut.core_register_address);
        strobe.data    = strobe.write ? dut.core_register_write_data : 32'd0;
        strobe.age     = window_reset_age;
        window_seen.push_back(strobe);
        window_strobes++;
      end

    // Queue the responder's answers for the next cycle
    responder_pending = dut.core_register_read;
    for (int c = 0; c < 4; c++) responder_word[c] = dut.core_register_address;
  end

  // Answer in the cycle after each read strobe and drive another word in
  // the cycles before and after it, so that a response taken a cycle early or
  // late reads the wrong word. The answer changes at the falling edge, because
  // a force at the rising edge would race the register file's sampling.
  bit responder_active = 1'b0;

  task automatic responder_drive();
    for (int c = 0; c < 4; c++)
      if (responder_pending[c]) begin
        responder_data[c] = responder_value(c, responder_word[c], responder_count);
        responder_count++;
      end else begin
        responder_data[c] = {16'hDEAD, responder_count + 16'(c)};
      end
    force dut.core_register_read_data = responder_data;
  endtask

  task automatic responder_on();
    responder_active = 1'b1;
    note("window responder driving core_register_read_data");
  endtask

  task automatic responder_off();
    responder_active = 1'b0;
    release dut.core_register_read_data;
    note("window responder released, the core answers");
  endtask

  // Writes reach only words that keep the core's traffic unchanged: the
  // level words 0 to 2 get their reset value, so the LLRs stay the model's
  function automatic logic [31:0] window_write_value(int n);
    return n <= 2 ? 32'd0 : $urandom();
  endfunction

  // Start an access with empty records
  function automatic void window_clear();
    window_seen.delete();
    window_requests.delete();
    window_answer.delete();
  endfunction

  // Compare the strobes of an access with its requests, which the monitor
  // has already checked cycle by cycle
  task automatic window_compare(string what);
    int inside_window;
    core_cycles(4);
    inside_window = 0;
    foreach (window_requests[r])
      if (window_carrier(window_requests[r].address) >= 0 && window_requests[r].age >= 0) inside_window++;
    check(window_seen.size() == inside_window,
          $sformatf("%s: %0d window strobes for %0d window requests", what, window_seen.size(), inside_window));
  endtask

  // Check that the first requests are the words that the host named
  function automatic void window_check_requests(string what, bit write, int c, int n, int count);
    check(write ? window_requests.size() == count : window_requests.size() >= count,
          $sformatf("%s: %0d requests", what, window_requests.size()));
    for (int w = 0; w < count && w < window_requests.size(); w++)
      check(window_requests[w].write == write
            && window_requests[w].address == 14'(carrier_register(c, CORE_WINDOW + 16'(4 * (n + w))) >> 2)
            && (!write || window_requests[w].data == host.write_buffer[w]),
            $sformatf("%s: request %0d to 0x%04h", what, w, {window_requests[w].address, 2'b00}));
  endfunction

  // Write count words of carrier c's window from word n, landing outside a reset
  task automatic window_write(int c, int n, int count);
    string what;
    what = $sformatf("write of carrier %0d words %0d to %0d", c, n, n + count - 1);
    window_clear();
    for (int w = 0; w < count; w++) host.write_buffer[w] = window_write_value(n + w);
    host.write_words(carrier_register(c, CORE_WINDOW + 16'(4 * n)), count);
    window_compare(what);
    window_check_requests(what, 1'b1, c, n, count);
    for (int w = 0; w < count && w < window_seen.size(); w++)
      check(window_seen[w].write && window_seen[w].carrier == c && window_seen[w].word == n + w
            && window_seen[w].data == host.write_buffer[w],
            $sformatf("%s: strobe %0d %s carrier %0d word %0d data %h", what, w, window_seen[w].write ? "write" : "read",
                      window_seen[w].carrier, window_seen[w].word, window_seen[w].data));
  endtask

  // Read count words of carrier c's window from word n, landing outside a
  // reset. The target fetches words ahead of the host, which raise strobes
  // of their own and are discarded.
  task automatic window_read(int c, int n, int count);
    string what;
    what = $sformatf("read of carrier %0d words %0d to %0d", c, n, n + count - 1);
    window_clear();
    host.read_words(carrier_register(c, CORE_WINDOW + 16'(4 * n)), count);
    check(host.last_status[0] && !host.last_status[2], $sformatf("%s: status %h", what, host.last_status));
    window_compare(what);
    window_check_requests(what, 1'b0, c, n, count);
    window_fetched_ahead += window_seen.size() - count;
    check(window_answer.size() == window_seen.size(),
          $sformatf("%s: %0d answers sampled for %0d strobes", what, window_answer.size(), window_seen.size()));
    for (int w = 0; w < count && w < window_answer.size() && w < window_seen.size(); w++) begin
      check(!window_seen[w].write && window_seen[w].carrier == c && window_seen[w].word == n + w,
            $sformatf("%s: strobe %0d %s carrier %0d word %0d", what, w, window_seen[w].write ? "write" : "read",
                      window_seen[w].carrier, window_seen[w].word));
      check(host.read_buffer[w] === window_answer[w],
            $sformatf("%s: word %0d reads %h, the core drove %h", what, n + w, host.read_buffer[w], window_answer[w]));
      if (window_responder)
        check(window_answer[w][31:21] == {8'hC0 + 8'(c), 3'b000} && window_answer[w][20:16] == 5'(n + w),
              $sformatf("%s: word %0d answer %h not the responder's", what, n + w, window_answer[w]));

      // Reserved words read zero from the core
      if (!window_responder && (n + w inside {[4:7], [16:31]}))
        check(host.read_buffer[w] == 32'd0, $sformatf("%s: reserved word %0d reads %h", what, n + w,
                                                      host.read_buffer[w]));
    end
  endtask

  // Register accesses beside the windows, which only the fetch ahead of the
  // read of 0x17C carries into the window
  task automatic window_neighbours(int c);
    logic [31:0] value;
    window_clear();
    reg_read(carrier_register(c, ENTRY_INDEX), value);
    reg_read(carrier_register(c, 16'h017C), value);
    reg_read(carrier_register(c, 16'h0200), value);
    host.read_words(carrier_register(c, 16'h0174), 3);
    reg_write(carrier_register(c, 16'h017C), 32'hFFFF_FFFF);
    window_compare($sformatf("accesses beside carrier %0d's window", c));
  endtask

  // Every word of every carrier, single and burst accesses, mid-traffic
  task automatic window_sweep(string phase);
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 32; n++) begin
        window_write(c, n, 1);
        window_read(c, n, 1);
      end
      window_write(c, 24, 8);
      window_read(c, 0, 16);
      window_read(c, 28, 4);
      window_neighbours(c);
    end
    note($sformatf("%s: every window word of every carrier written and read, %0d strobes so far", phase,
                   window_strobes));
  endtask

  // Hold the core in reset while an access runs, the reset pulse being
  // shorter than a QSPI write. The reset ends through the design's own count.
  task automatic hold_core_reset();
    reg_write(CONTROL, 32'h01);
    wait (dut.core_rst === 1'b1);
    force dut.clocks.soft_count = 1;
  endtask

  task automatic end_core_reset();
    release dut.clocks.soft_count;
  endtask

  // An access during a core reset, which the core never sees
  task automatic window_in_reset(int c, int n);
    logic [31:0] value;
    hold_core_reset();
    window_clear();
    host.write_word(carrier_register(c, CORE_WINDOW + 16'(4 * n)), 32'h5A5A_0000 + 32'(n));
    host.read_words(carrier_register(c, CORE_WINDOW + 16'(4 * n)), 2);
    check(!host.last_status[0] && host.last_status[2] && host.read_buffer[0] == 32'd0 && host.read_buffer[1] == 32'd0,
          $sformatf("carrier %0d word %0d read in a core reset: status %h data %h %h", c, n, host.last_status,
                    host.read_buffer[0], host.read_buffer[1]));
    check(dut.core_rst === 1'b1, "core reset ended before the accesses");
    end_core_reset();
    wait (dut.core_rst === 1'b0);
    window_compare($sformatf("accesses to carrier %0d word %0d in a core reset", c, n));

    // The dropped write set the sticky error
    reg_read(STATUS, value);
    check(value[4] == 1'b1, $sformatf("sticky error clear after a window write in a core reset, STATUS %h", value));
    reg_write(STATUS, 32'h10);
    reg_read(STATUS, value);
    check(value[4] == 1'b0, $sformatf("sticky error not cleared, STATUS %h", value));
  endtask

  // An access whose request falls near the end of a core reset: it must be
  // dropped inside the reset and handled in the first cycle after it
  int window_first_cycle [2] = '{0, 0};
  int window_dropped [2] = '{0, 0};

  task automatic window_at_reset_end(bit write, int c, int n, real delay_ns);
    logic [31:0] value;
    logic [31:0] data;
    string       what;
    int          age;
    hold_core_reset();
    core_cycles(2);
    window_clear();
    data = window_write_value(n);
    fork
      if (write) host.write_word(carrier_register(c, CORE_WINDOW + 16'(4 * n)), data);
      else host.read_words(carrier_register(c, CORE_WINDOW + 16'(4 * n)), 1);
      begin
        #(delay_ns);
        end_core_reset();
      end
    join
    wait (dut.core_rst === 1'b0);
    core_cycles(2);
    age = window_requests.size() > 0 ? window_requests[0].age : -2;
    what = $sformatf("%s of carrier %0d word %0d at %0d cycles after the core reset", write ? "write" : "read", c, n,
                     age);
    check(age > -2, $sformatf("%s: no request seen", what));
    if (age == 0) window_first_cycle[write]++;
    if (age < 0) window_dropped[write]++;
    window_compare(what);
    if (age >= 0)
      check(window_seen.size() > 0 && window_seen[0].write == write && window_seen[0].carrier == c
            && window_seen[0].word == n && (!write || window_seen[0].data == data),
            $sformatf("%s: first strobe missing or wrong", what));

    // Dropped or handled, as the register file saw the reset
    if (write) begin
      reg_read(STATUS, value);
      check(value[4] == (age < 0), $sformatf("%s: sticky error %b", what, value[4]));
      if (value[4]) reg_write(STATUS, 32'h10);
    end else if (age < 0) begin
      check(!host.last_status[0] && host.last_status[2] && host.read_buffer[0] == 32'd0,
            $sformatf("%s: status %h data %h", what, host.last_status, host.read_buffer[0]));
    end else begin
      check(host.last_status[0] && !host.last_status[2] && window_answer.size() > 0
            && host.read_buffer[0] === window_answer[0],
            $sformatf("%s: status %h data %h, %0d answers", what, host.last_status, host.read_buffer[0],
                      window_answer.size()));
    end
  endtask

  // Every window word, with traffic, core resets and accesses at their end
  task automatic test_core_window();
    default_carriers();
    reset_and_configure();
    if (window_responder) responder_on();

    // Accesses in a core reset and at its end, before the carriers start,
    // because a reset every few microseconds would restart the link each time
    for (int c = 0; c < 4; c++) window_in_reset(c, 31 - 9 * c);
    note("accesses in a core reset dropped");

    // Sweep the end of the reset across the request, 4 ns a step
    host.random_start = 1'b0;
    for (int step = 0; step < 48; step++) begin
      window_at_reset_end(1'b1, step % 4, step % 32, 210.0 + 4.0 * step);
      window_at_reset_end(1'b0, step % 4, (step + 7) % 32, 70.0 + 4.0 * step);
    end
    host.random_start = 1'b1;
    note($sformatf("writes: %0d in the first cycle after the core reset, %0d dropped; reads: %0d and %0d",
                   window_first_cycle[1], window_dropped[1], window_first_cycle[0], window_dropped[0]));
    check(window_first_cycle[1] > 0 && window_first_cycle[0] > 0,
          "no window access in the first cycle after a core reset");
    check(window_dropped[1] > 0 && window_dropped[0] > 0, "no window access dropped at the end of a core reset");

    // Window traffic answered by the testbench, then by the core
    for (int c = 0; c < 4; c++) link_resync[c] = 1'b1;
    start_up_carriers(1'b0);
    wait_link_real(200);
    window_sweep("responder");
    if (window_responder) begin
      responder_off();
      window_responder = 1'b0;
      window_sweep("core answers");
      window_responder = 1'b1;
      responder_on();
    end

    // One core reset in mid-traffic with an access in it
    for (int c = 0; c < 4; c++) begin
      allow_loss[c] = 1'b1;
      link_resync[c] = 1'b1;
    end
    window_in_reset(1, 17);
    wait_all_up(300.0);
    wait_all_synced(20.0);
    for (int c = 0; c < 4; c++) allow_loss[c] = 1'b0;
    window_sweep("after the reset");
    if (window_responder) responder_off();
    core_cycles(4);
    note($sformatf("%0d window strobes, each checked against its request, %0d of them fetched ahead of the host",
                   window_strobes, window_fetched_ahead));
    run_and_finish(4'b1111, 4'b1111);
  endtask
