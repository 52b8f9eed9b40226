// Level control and link quality tests

  localparam logic [15:0] LEVEL_CONTROL_WORD  = 16'h0180;
  localparam logic [15:0] GAIN_START_WORD     = 16'h0184;
  localparam logic [15:0] GAIN_MANUAL_WORD    = 16'h0188;
  localparam logic [15:0] GAIN_WORD           = 16'h018C;
  localparam logic [15:0] SNAPSHOT_BLOCK_WORD = 16'h01A0;
  localparam longint      STATISTICS_BLOCK    = 65536;
  localparam int          FAST_SYMBOLS        = 4096;
  localparam int          GAIN_RING           = 1024;

  import "DPI-C" function void dm_channel_set_gain_db(input chandle channel, input real gain_db);

  // Level of each source, set by the test at any time
  real level_db [4] = '{default: 0.0};
  int  level_serial [4] = '{default: 0};

  for (genvar c = 0; c < 4; c++) begin : level_sources
    always @(level_serial[c]) begin
      carrier[c].source.gain_db = level_db[c];
      if (carrier[c].source.channel != null) dm_channel_set_gain_db(carrier[c].source.channel, level_db[c]);
    end
  end

  function automatic void set_level(int c, real db);
    level_db[c] = db;
    level_serial[c]++;
  endfunction

  // Model's GAIN word after each tapped entry, kept for the last entries
  bit          level_watch = 1'b0;
  int          model_gain [4][GAIN_RING];
  longint      model_gain_k [4][GAIN_RING];

  always @(negedge dut.core_clk)
    if (level_watch)
      for (int c = 0; c < 4; c++) begin
        model_gain[c][entries_tapped[c] % GAIN_RING] = dm_gain(model[c]);
        model_gain_k[c][entries_tapped[c] % GAIN_RING] = entries_tapped[c];
      end

  // Design probes and strobe records of the window
  longint      read_strobe_k [4][32];
  int          snapshot_model_live [4];
  longint      snapshot_model_changed_k [4] = '{default: -1000000};
  int          snapshot_model_last [4] = '{default: 0};
  logic [31:0] snapshot_design_latched [4];
  bit          snapshot_straddled [4];
  int          straddles_burst [4] = '{default: 0};
  int          straddles_single [4] = '{default: 0};
  longint      level_writes_checked = 0;
  longint      design_update_real [4] = '{default: -1};
  logic [31:0] design_block_last [4] = '{default: 0};

  // Real symbols and clipped components of each statistics block at the tap
  longint      level_real [4] = '{default: 0};
  longint      clipped_tapped [4][8];

`ifndef DEMOD_NETLIST
  for (genvar c = 0; c < 4; c++) begin : level_window
    logic        write_pending = 1'b0;
    logic [4:0]  write_word;
    logic [31:0] write_data;

    always @(negedge dut.core_clk) begin
      int block;

      // Count real symbols and clipped components by block
      if (dut.core_rst) begin
        level_real[c] = 0;
        for (int b = 0; b < 8; b++) clipped_tapped[c][b] = 0;
      end else if (dut.tap_valid[c] && !dut.tap_erased[c]) begin
        block = int'(level_real[c] / STATISTICS_BLOCK) + 1;
        if (block < 8) begin
          if (dut.tap_symbol[c][7:0] == 8'h80 || dut.tap_symbol[c][7:0] == 8'h7F) clipped_tapped[c][block]++;
          if (dut.tap_symbol[c][15:8] == 8'h80 || dut.tap_symbol[c][15:8] == 8'h7F) clipped_tapped[c][block]++;
        end
        level_real[c]++;
      end

      // Note where the model's newest snapshot changes
      if (model[c] != null && int'(dm_snapshot_block(model[c])) != snapshot_model_last[c]) begin
        snapshot_model_last[c] = int'(dm_snapshot_block(model[c]));
        snapshot_model_changed_k[c] = entries_tapped[c];
      end

      // Note the real symbol count at which the design's snapshot changes
      if (dut.core.carriers[c].readout.snapshot_block != design_block_last[c]) begin
        design_block_last[c] = dut.core.carriers[c].readout.snapshot_block;
        design_update_real[c] = level_real[c];
      end

      // Check that a level write reaches the gain stage in the next cycle
      if (write_pending) begin
        level_writes_checked++;
        if (write_word == 5'd0)
          check({dut.core.carriers[c].level.manual, dut.core.carriers[c].level.freeze} == write_data[1:0],
                $sformatf("carrier %0d: LEVEL_CONTROL %0d written, the gain stage has manual %b freeze %b in the next cycle",
                          c, write_data[1:0], dut.core.carriers[c].level.manual, dut.core.carriers[c].level.freeze));
        else if (write_word == 5'd2)
          check(dut.core.carriers[c].level.gain_manual == write_data[15:0],
                $sformatf("carrier %0d: GAIN_MANUAL %h written, the gain stage has %h in the next cycle", c,
                          write_data[15:0], dut.core.carriers[c].level.gain_manual));
        else if (write_word == 5'd1)
          check(dut.core.carriers[c].level.gain_start == write_data[15:0],
                $sformatf("carrier %0d: GAIN_START %h written, the gain stage has %h in the next cycle", c,
                          write_data[15:0], dut.core.carriers[c].level.gain_start));
        write_pending = 1'b0;
      end
      if (dut.core_register_write[c] && dut.core_register_address <= 5'd2) begin
        write_pending = 1'b1;
        write_word = dut.core_register_address;
        write_data = dut.core_register_write_data;
        note($sformatf("carrier %0d: window word %0d written with %h at entry %0d", c, write_word, write_data,
                       entries_tapped[c]));
      end

      // Record each read strobe, and whether a snapshot read has crossed a block end
      if (dut.core_register_read[c]) begin
        read_strobe_k[c][dut.core_register_address] = entries_tapped[c];
        if (dut.core_register_address == 5'd8) begin
          snapshot_model_live[c] = int'(dm_snapshot_block(model[c]));
          snapshot_design_latched[c] = dut.core.carriers[c].readout.snapshot_block;
          snapshot_straddled[c] = 1'b0;
        end else if (dut.core_register_address > 5'd8 && dut.core_register_address < 5'd14
                     && dut.core.carriers[c].readout.snapshot_block != snapshot_design_latched[c]) begin
          snapshot_straddled[c] = 1'b1;
        end
      end
    end
  end
`endif

  // Read GAIN and compare it with the model's word near the read strobe.
  // The design's code changes up to a few entries from the model's, so any
  // entry from 12 before the strobe to 2 after it may match.
  task automatic check_gain(int c, string what, output logic [31:0] value);
    longint k;
    bit     matched;
    int     nearest;
    reg_read(carrier_register(c, GAIN_WORD), value);
    k = read_strobe_k[c][3];
    while (entries_tapped[c] < k + 3) core_cycles(1);
    matched = 1'b0;
    nearest = 0;
    for (longint j = k - 12; j <= k + 2; j++)
      if (j >= 0 && model_gain_k[c][j % GAIN_RING] == j) begin
        nearest = model_gain[c][j % GAIN_RING];
        if (value[17:0] == 18'(model_gain[c][j % GAIN_RING])) matched = 1'b1;
      end
    check(matched, $sformatf("carrier %0d %s: GAIN %h at entry %0d, the model's word there %h", c, what, value[17:0],
                             k, nearest));
    note($sformatf("carrier %0d %s: GAIN code %0d, fast %b, held %b at entry %0d", c, what, $signed(value[15:0]),
                   value[16], value[17], k));
  endtask

  function automatic int gain_code(logic [31:0] value);
    return int'($signed(value[15:0]));
  endfunction

  // Read a window word back
  task automatic check_window_word(int c, logic [15:0] word, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(carrier_register(c, word), value);
    check(value == expected, $sformatf("carrier %0d %s reads %h, written %h", c, name, value, expected));
  endtask

  // Compare a snapshot read with the model's snapshot of the block it names
  function automatic void snapshot_compare(int c, logic [31:0] words [16], string what);
    int unsigned block;
    block = words[8];
    check(block == snapshot_model_live[c]
          || (block + 1 == snapshot_model_live[c] && read_strobe_k[c][8] - snapshot_model_changed_k[c] <= 128),
          $sformatf("carrier %0d %s: SNAPSHOT_BLOCK %0d, the model's newest block %0d since entry %0d, read at entry %0d",
                    c, what, block, snapshot_model_live[c], snapshot_model_changed_k[c], read_strobe_k[c][8]));
    check(block == 0 || dm_snapshot_kept(model[c], block) != 0,
          $sformatf("carrier %0d %s: block %0d not kept by the model", c, what, block));
    for (int n = 9; n < 16; n++)
      check(words[n] == dm_snapshot_word(model[c], block, n),
            $sformatf("carrier %0d %s: word %0d of block %0d reads %h, the model's %h", c, what, n, block, words[n],
                      dm_snapshot_word(model[c], block, n)));
  endfunction

  // Read SNAPSHOT_BLOCK and words 9 to 15, as one burst or as single reads
  task automatic snapshot_read(int c, bit burst, output logic [31:0] words [16]);
    string what;
    what = burst ? "burst snapshot read" : "single snapshot reads";
    if (burst) begin
      host.read_words(carrier_register(c, SNAPSHOT_BLOCK_WORD), 8);
      check(host.last_status[0] && !host.last_status[2], $sformatf("carrier %0d %s: status %h", c, what,
                                                                  host.last_status));
      for (int n = 8; n < 16; n++) words[n] = host.read_buffer[n - 8];
    end else begin
      for (int n = 8; n < 16; n++) reg_read(carrier_register(c, SNAPSHOT_BLOCK_WORD + 16'(4 * (n - 8))), words[n]);
    end
    core_cycles(4);
    snapshot_compare(c, words, what);
    if (snapshot_straddled[c]) begin
      if (burst) straddles_burst[c]++;
      else straddles_single[c]++;
      note($sformatf("carrier %0d %s: SNAPSHOT_BLOCK %0d latched, a block ended before the last word was read", c,
                     what, words[8]));
    end
  endtask

  // Wait until carrier c has tapped count real symbols since the core reset
  task automatic wait_real(int c, longint count);
    while (level_real[c] < count) core_cycles(1);
  endtask

  // Wait until every carrier has tapped entry k
  task automatic wait_entries(longint k);
    longint at [4];
    at = '{default: k};
    wait_tapped(at);
  endtask

  // Level steps and ramps with injected slips
  task automatic test_level_step_ramp();
    real    step_db [2][4] = '{'{-2.5, 2.0, 0.0, 0.0}, '{2.0, -2.5, 0.0, 0.0}};
    real    ramp_db [4] = '{0.0, 0.0, -0.012, 0.015};
    real    start_db [4] = '{0.0, -3.0, 0.0, -2.0};
    longint ks [4];
    longint settled [4];
    logic [31:0] gain_before [4];
    logic [31:0] gain_after;
    bit     ramping;
    real    moved;

    default_carriers();
    for (int c = 0; c < 4; c++) begin
      shadow[c] = dm_create(QAM, llr_scale_value);
      set_level(c, start_db[c]);
    end
    start_up(1'b0);
    level_watch = 1'b1;
    for (int c = 0; c < 4; c++) begin
      ks[c] = first_localized(c) - 4000;
      settled[c] = ks[c];
    end
    wait_tapped(settled);

    // Ramp carriers 2 and 3 between two levels 3 dB apart while the slips come
    ramping = 1'b1;
    fork
      while (ramping) begin
        wait_us(1.0);
        for (int c = 2; c < 4; c++) begin
          if (level_db[c] < -3.0 || level_db[c] > 1.0) ramp_db[c] = -ramp_db[c];
          set_level(c, level_db[c] + ramp_db[c]);
        end
      end
      begin
        for (int round = 0; round < 2; round++) begin

          // Step carriers 0 and 1, then inject a slip on every carrier
          for (int c = 0; c < 4; c++) check_gain(c, $sformatf("before step %0d", round), gain_before[c]);
          for (int c = 0; c < 2; c++) begin
            set_level(c, level_db[c] + step_db[round][c]);
            note($sformatf("carrier %0d: level steps by %0.1f dB to %0.1f dB at entry %0d", c, step_db[round][c],
                           level_db[c], entries_tapped[c]));
          end
          for (int c = 0; c < 4; c++) begin
            ks[c] = injection_start(c);
            inject_judged(c, ks[c], ((c + round) % 2 == 0) ? 1 : -1, 2 + (c + 2 * round) % 4);
            settled[c] = ks[c] + 2 * DETECT_WINDOW;
          end
          wait_tapped(settled);

          // The loop has followed each step, and the ramps moved the gain
          for (int c = 0; c < 4; c++) begin
            check_gain(c, $sformatf("after step %0d", round), gain_after);
            check_last_slip(c);
            // The loop corrects a thirty-second of the error per block, so
            // after 2W entries it has made up at least 40% of the step
            moved = real'(gain_code(gain_before[c]) - gain_code(gain_after)) / (256.0 * step_db[round][c]);
            if (c < 2)
              check(moved >= 0.4 && moved <= 1.25,
                    $sformatf("carrier %0d: gain moved from %0d to %0d over a %0.1f dB step", c, gain_code(gain_before[c]),
                              gain_code(gain_after), step_db[round][c]));
            else
              check(gain_code(gain_after) != gain_code(gain_before[c]),
                    $sformatf("carrier %0d: gain stayed at %0d during the ramp", c, gain_code(gain_after)));
          end
        end
        ramping = 1'b0;
      end
    join
    finish_comparison();
    for (int c = 0; c < 4; c++) void'(judge_slips(c));
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // A core reset with GAIN_START set through the pins
  task automatic test_level_start();
    logic [15:0] start_code [4] = '{16'd768, 16'hFC00, 16'h7FFF, 16'hFF38};
    real         start_db [4] = '{-3.0, 1.0, 0.0, -1.0};
    int          reset_epoch [4];
    logic [31:0] value;
    logic [31:0] first [4];

    default_carriers();
    for (int c = 0; c < 4; c++) set_level(c, start_db[c]);
    start_up(1'b0);
    level_watch = 1'b1;
    wait_link_real(200);

    // Write the start codes, which act only at the next core reset
    for (int c = 0; c < 4; c++) begin
      check_gain(c, "before GAIN_START", value);
      reg_write(carrier_register(c, GAIN_START_WORD), {16'hA5A5, start_code[c]});
      check_window_word(c, GAIN_START_WORD, {16'd0, start_code[c]}, "GAIN_START");
      dm_set_gain_start(model[c], int'($signed(start_code[c])));
      reg_write(carrier_register(c, GAIN_MANUAL_WORD), 32'h0000_1234 + 32'(c));
    end
    for (int c = 0; c < 4; c++) check_gain(c, "after GAIN_START", value);

    // Reset the core in mid-traffic
    for (int c = 0; c < 4; c++) begin
      allow_loss[c] = 1'b1;
      link_resync[c] = 1'b1;
      reset_epoch[c] = epoch[c];
    end
    reg_write(CONTROL, 32'h01);
    wait (dut.core_rst === 1'b1);
    wait (dut.core_rst === 1'b0);
    for (int c = 0; c < 4; c++) check(epoch[c] != reset_epoch[c], $sformatf("carrier %0d: model not reset", c));
    note("core reset ended");

    // The start code is kept and the loop starts from it in fast mode
    for (int c = 0; c < 4; c++) begin
      check_window_word(c, GAIN_START_WORD, {16'd0, start_code[c]}, "GAIN_START after the core reset");
      check_window_word(c, GAIN_MANUAL_WORD, 32'h0000_1234 + 32'(c), "GAIN_MANUAL after the core reset");
      check_window_word(c, LEVEL_CONTROL_WORD, 32'd0, "LEVEL_CONTROL after the core reset");
      check_gain(c, "after the core reset", first[c]);
      check(first[c][16] == 1'b1, $sformatf("carrier %0d: fast mode clear after the core reset", c));
    end
    wait_all_up(300.0);
    wait_all_synced(20.0);
    for (int c = 0; c < 4; c++) allow_loss[c] = 1'b0;
    for (int c = 0; c < 4; c++) check_gain(c, "when every carrier is up", value);
    for (int c = 0; c < 4; c++) wait_real(c, FAST_SYMBOLS + 2000);
    for (int c = 0; c < 4; c++) begin
      check_gain(c, "after fast mode", value);
      check(value[16] == 1'b0, $sformatf("carrier %0d: fast mode still set after %0d real symbols", c,
                                         level_real[c]));
    end
    mark_real();
    run_until_compared(target_real);
    report_latency(spread_limit());
    check_counters(4'b1111, 4'b1111);
    finish_test();
  endtask

  // Real symbols with up = 1 since the core reset or the last entry with
  // up = 0, as the loop numbers them, and that count at each GAIN read strobe
  longint loop_real [4] = '{default: 0};
  longint gain_read_real [4] = '{default: 0};

  for (genvar c = 0; c < 4; c++) begin : loop_count
    always @(negedge dut.core_clk) begin
      if (dut.core_rst || (dut.tap_valid[c] && !dut.core.carriers[c].entry_up)) loop_real[c] = 0;
      else if (dut.tap_valid[c] && !dut.tap_erased[c]) loop_real[c]++;
      if (dut.core_register_read[c] && dut.core_register_address == 5'd3) gain_read_real[c] = loop_real[c];
    end
  end

  task automatic wait_loop_real(int c, longint count);
    while (loop_real[c] < count) core_cycles(1);
  endtask

  // A core reset with GAIN_START at -12 dB and every carrier 3.5 to 6 dB
  // below nominal at 30 dB, so the loop starts 15.5 to 18 dB short. Each
  // fast block then steps by the clamp of +25, because e stays at 5 or more,
  // so GAIN reads -3,072 + 25 n with n one less than the fast blocks ended.
  task automatic test_level_deep_start();
    localparam int START_CODE = -3072;
    localparam int FAST_STEP = 25;
    localparam int FAST_BLOCK = 32;
    real         start_db [4] = '{-3.5, -4.5, -5.5, -6.0};
    int          reset_epoch [4];
    int          fast_reads [4] = '{default: 0};
    int          first_n [4] = '{default: -1};
    int          last_n [4] = '{default: -1};
    logic [31:0] value;
    int          code;
    int          n;
    longint      at;
    bit          reading;

    default_carriers();
    channel_es_n0_db = 30.0;
    for (int c = 0; c < 4; c++) set_level(c, start_db[c]);
    start_up(1'b0);
    level_watch = 1'b1;
    wait_link_real(200);

    // Write the start code, which acts at the next core reset
    for (int c = 0; c < 4; c++) begin
      reg_write(carrier_register(c, GAIN_START_WORD), 32'(START_CODE));
      check_window_word(c, GAIN_START_WORD, {16'd0, 16'(START_CODE)}, "GAIN_START");
      dm_set_gain_start(model[c], START_CODE);
    end

    // Reset the core in mid-traffic
    for (int c = 0; c < 4; c++) begin
      allow_loss[c] = 1'b1;
      link_resync[c] = 1'b1;
      reset_epoch[c] = epoch[c];
    end
    reg_write(CONTROL, 32'h01);
    wait (dut.core_rst === 1'b1);
    wait (dut.core_rst === 1'b0);
    for (int c = 0; c < 4; c++) check(epoch[c] != reset_epoch[c], $sformatf("carrier %0d: model not reset", c));
    note("core reset ended");
    for (int c = 0; c < 4; c++) begin
      check_gain(c, "after the core reset", value);
      check(value[16] == 1'b1, $sformatf("carrier %0d: fast mode clear after the core reset", c));
    end
    wait_all_up(300.0);
    wait_all_synced(20.0);
    for (int c = 0; c < 4; c++) allow_loss[c] = 1'b0;

    // Read GAIN through fast mode. A read may meet the code of an entry up
    // to 12 before or 2 after its strobe, as in check_gain.
    do begin
      reading = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (loop_real[c] < 2 * FAST_BLOCK || loop_real[c] > FAST_SYMBOLS - 4 * FAST_BLOCK) continue;
        reading = 1'b1;
        check_gain(c, "in fast mode", value);
        code = gain_code(value);
        at = gain_read_real[c];
        n = (code - START_CODE) / FAST_STEP;
        check(value[17:16] == 2'b01, $sformatf("carrier %0d: GAIN flags %b at %0d real symbols after the start",
                                               c, value[17:16], at));
        check(code >= START_CODE && (code - START_CODE) % FAST_STEP == 0,
              $sformatf("carrier %0d: GAIN %0d in fast mode, not -3072 + 25 n", c, code));
        check(n >= (at - 12) / FAST_BLOCK - 1 && n <= (at + 2) / FAST_BLOCK - 1,
              $sformatf("carrier %0d: GAIN %0d is -3072 + 25 x %0d after %0d fast blocks", c, code, n,
                        at / FAST_BLOCK));
        check(code <= int'(-256.0 * start_db[c]) - 512,
              $sformatf("carrier %0d: GAIN %0d in fast mode within 2 dB of the level %0.1f dB", c, code,
                        start_db[c]));
        note($sformatf("carrier %0d: GAIN %0d = -3072 + 25 x %0d after %0d real symbols", c, code, n, at));
        if (first_n[c] < 0) first_n[c] = n;
        last_n[c] = n;
        fast_reads[c]++;
      end
      wait_us(2.0);
    end while (reading);
    for (int c = 0; c < 4; c++) begin
      check(fast_reads[c] >= 4, $sformatf("carrier %0d: %0d GAIN reads in fast mode", c, fast_reads[c]));
      note($sformatf("carrier %0d: %0d GAIN reads in fast mode, n from %0d to %0d", c, fast_reads[c], first_n[c],
                     last_n[c]));
    end

    // Run 16 normal blocks past fast mode
    for (int c = 0; c < 4; c++) wait_loop_real(c, FAST_SYMBOLS + 16 * 128);
    for (int c = 0; c < 4; c++) begin
      check_gain(c, "in normal mode", value);
      check(value[17:16] == 2'b00, $sformatf("carrier %0d: GAIN flags %b after %0d real symbols", c, value[17:16],
                                             loop_real[c]));
    end
    mark_real();
    run_until_compared(target_real);
    report_latency(spread_limit());
    check_counters(4'b1111, 4'b1111);
    for (int c = 0; c < 4; c++) note($sformatf("carrier %0d: %0d link LLRs differ from the model", c, link_mismatches[c]));
    finish_test();
  endtask

  // A carrier drop with the level changed across it
  task automatic test_level_fade();
    real         across_db [4] = '{0.0, 3.0, -4.0, 0.0};
    real         drop_ns [4] = '{0.0, 30000.0, 40000.0, 0.0};
    realtime     returned [4];
    logic [31:0] gain_before [4];
    logic [31:0] down [4];
    logic [31:0] value;

    default_carriers();
    set_level(1, -3.0);
    start_up(1'b0);
    level_watch = 1'b1;
    for (int c = 0; c < 4; c++) wait_real(c, FAST_SYMBOLS + 1500);
    for (int c = 1; c < 3; c++) begin
      check_gain(c, "before the fade", gain_before[c]);
      check(gain_before[c][17:16] == 2'b00, $sformatf("carrier %0d: GAIN flags %b before the fade", c, gain_before[c][17:16]));
    end

    // Drop carriers 1 and 2, change their level while they are down
    for (int c = 1; c < 3; c++) begin
      allow_loss[c] = 1'b1;
      source_command(c, COMMAND_DROP, drop_ns[c]);
      returned[c] = command_time[c];
    end
    wait (dut.core.carriers[1].up === 1'b0 && dut.core.carriers[2].up === 1'b0);
    wait_us(2.0);
    for (int c = 1; c < 3; c++) begin
      set_level(c, level_db[c] + across_db[c]);
      note($sformatf("carrier %0d: level changes by %0.1f dB while the carrier is down", c, across_db[c]));
      check_gain(c, "while down", down[c]);
    end
    wait_us(5.0);
    for (int c = 1; c < 3; c++) begin
      check_gain(c, "still down", value);
      check(down[c][17] == 1'b1 && value[17:0] == down[c][17:0],
            $sformatf("carrier %0d: GAIN %h then %h while down", c, down[c][17:0], value[17:0]));
    end
    for (int c = 1; c < 3; c++) begin
      wait ($realtime >= returned[c]);
      wait_return(c, returned[c], "its clock returned");
      allow_loss[c] = 1'b0;
    end

    // The loop acquires the new level in fast mode after the return. It
    // measures the clipped total power, so its gain moves by the level
    // change only to within the change of the clipped and noise shares,
    // 0.5 dB at the operating points.
    for (int c = 1; c < 3; c++) begin
      check_gain(c, "after the return", value);
      check(value[17:16] == 2'b01, $sformatf("carrier %0d: GAIN flags %b after the return", c, value[17:16]));
    end
    for (int c = 1; c < 3; c++) wait_real(c, level_real[c] + FAST_SYMBOLS + 1500);
    for (int c = 1; c < 3; c++) begin
      check_gain(c, "settled after the return", value);
      check(value[17:16] == 2'b00 && gain_code(value) - gain_code(gain_before[c]) + int'(across_db[c] * 256.0) <= 128
            && gain_code(value) - gain_code(gain_before[c]) + int'(across_db[c] * 256.0) >= -128,
            $sformatf("carrier %0d: GAIN %h after the return, %h before a %0.1f dB change", c, value[17:0],
                      gain_before[c][17:0], across_db[c]));
    end
    run_and_finish(4'b0110, 4'b0000);
  endtask

  // Freeze and manual gain through the pins in mid-traffic
  task automatic test_level_host();
    logic [31:0] value;
    logic [31:0] frozen;

    default_carriers();
    set_level(0, -2.0);
    set_level(1, -1.0);
    set_level(3, -3.0);
    start_up(1'b0);
    level_watch = 1'b1;
    for (int c = 0; c < 4; c++) wait_real(c, FAST_SYMBOLS + 1500);

    // Freeze carrier 0 and step its level, set the others by hand
    reg_write(carrier_register(0, LEVEL_CONTROL_WORD), 32'd1);
    reg_write(carrier_register(1, GAIN_MANUAL_WORD), 32'd384);
    reg_write(carrier_register(1, LEVEL_CONTROL_WORD), 32'd2);
    reg_write(carrier_register(2, GAIN_MANUAL_WORD), 32'h0000_8000);
    reg_write(carrier_register(2, LEVEL_CONTROL_WORD), 32'd2);
    reg_write(carrier_register(3, GAIN_MANUAL_WORD), 32'hFFFF_03E8);
    reg_write(carrier_register(3, LEVEL_CONTROL_WORD), 32'hFFFF_FFFF);
    check_window_word(0, LEVEL_CONTROL_WORD, 32'd1, "LEVEL_CONTROL");
    check_window_word(2, GAIN_MANUAL_WORD, 32'h0000_8000, "GAIN_MANUAL");
    check_window_word(3, GAIN_MANUAL_WORD, 32'h0000_03E8, "GAIN_MANUAL");
    check_window_word(3, LEVEL_CONTROL_WORD, 32'd3, "LEVEL_CONTROL");
    for (int c = 0; c < 4; c++) wait_real(c, level_real[c] + 600);
    check_gain(0, "frozen", frozen);
    set_level(0, 1.0);
    for (int c = 0; c < 4; c++) wait_real(c, level_real[c] + 2500);
    check_gain(0, "frozen over a 3 dB step", value);
    check(value[15:0] == frozen[15:0], $sformatf("carrier 0: frozen GAIN %h, %h before the step", value[15:0],
                                                  frozen[15:0]));
    check_gain(1, "manual", value);
    check(gain_code(value) == 384, $sformatf("carrier 1: manual GAIN %0d, set 384", gain_code(value)));
    check_gain(2, "manual beyond the range", value);
    check(gain_code(value) == -3072, $sformatf("carrier 2: manual GAIN %0d, set -32768", gain_code(value)));
    check_gain(3, "manual over freeze", value);
    check(gain_code(value) == 1000, $sformatf("carrier 3: manual GAIN %0d, set 1000", gain_code(value)));

    // Change every setting again, several times in one block
    reg_write(carrier_register(0, LEVEL_CONTROL_WORD), 32'd0);
    reg_write(carrier_register(1, GAIN_MANUAL_WORD), 32'hFF00);
    reg_write(carrier_register(2, LEVEL_CONTROL_WORD), 32'd0);
    reg_write(carrier_register(3, LEVEL_CONTROL_WORD), 32'd1);
    for (int n = 0; n < 6; n++) reg_write(carrier_register(1, GAIN_MANUAL_WORD), 32'(16'hFF00 - 16'(40 * n)));
    for (int c = 0; c < 4; c++) wait_real(c, level_real[c] + 2500);
    check_gain(0, "released", value);
    check(gain_code(value) != gain_code(frozen), $sformatf("carrier 0: GAIN %0d still frozen", gain_code(value)));
    check_gain(1, "manual set again", value);
    check(gain_code(value) == int'($signed(16'hFF00 - 16'(200))),
          $sformatf("carrier 1: manual GAIN %0d, last set %0d", gain_code(value), $signed(16'hFF00 - 16'(200))));
    check_gain(2, "back to the loop", value);
    check_gain(3, "frozen after manual", frozen);
    check(gain_code(frozen) == 1000, $sformatf("carrier 3: GAIN %0d frozen after manual 1000", gain_code(frozen)));
    check(level_writes_checked >= 16, $sformatf("%0d level writes checked at the gain stage", level_writes_checked));
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // Snapshot reads across the end of the first statistics block. The
  // carriers start 20 us apart, so that one boundary at a time is read.
  // Carriers 0 and 2 are read by single reads back to back. Carriers 1 and 3
  // are read by bursts, timed from the lag of carrier 0's snapshot behind
  // its input and from the strobe times of a burst, so that the block ends
  // between the strobes of words 8 and 13.
  task automatic test_snapshot_boundary();
    logic [31:0] words [16];
    bit          burst;
    longint      called;
    longint      strobe_first;
    longint      strobe_last;
    longint      lag;
    longint      start;

    default_carriers();
    for (int c = 0; c < 4; c++) carrier_offset_ns[c] = 50.0 + 20000.0 * c;
    start_up(1'b0);

    // Every word reads zero before the first block ends
    for (int c = 0; c < 4; c++) begin
      called = entries_tapped[c];
      snapshot_read(c, 1'b1, words);
      strobe_first = read_strobe_k[c][8] - called;
      strobe_last = read_strobe_k[c][13] - called;
      check(words[8] == 0, $sformatf("carrier %0d: SNAPSHOT_BLOCK %0d before the first block end", c, words[8]));
      snapshot_read(c, 1'b0, words);
    end
    note($sformatf("a burst read strobes word 8 %0d entries and word 13 %0d entries after it is called",
                   strobe_first, strobe_last));

    // Read carrier by carrier until a read has crossed the block end
    lag = 0;
    for (int c = 0; c < 4; c++) begin
      burst = c % 2 == 1;
      start = burst ? STATISTICS_BLOCK + lag - (strobe_first + strobe_last) / 2 : STATISTICS_BLOCK - 60;
      wait_real(c, start);
      do snapshot_read(c, burst, words);
      while ((burst ? straddles_burst[c] : straddles_single[c]) == 0 && level_real[c] < STATISTICS_BLOCK + 800);
      check((burst ? straddles_burst[c] : straddles_single[c]) > 0,
            $sformatf("carrier %0d: no %s read crossed the block end", c, burst ? "burst" : "single"));
      snapshot_read(c, burst, words);
      check(words[8] == 1, $sformatf("carrier %0d: SNAPSHOT_BLOCK %0d after the first block end", c, words[8]));
      snapshot_read(c, !burst, words);
      if (c == 0) begin
        lag = design_update_real[0] - STATISTICS_BLOCK;
        note($sformatf("carrier 0: the design's snapshot changed %0d real symbols after the block's last", lag));
      end
    end
    mark_real();
    run_until_compared(target_real);
    report_latency(spread_limit());
    check_counters(4'b0000, 4'b0000);
    finish_test();
  endtask

  // Inputs at -128 and 127, counted in CLIPPED
  task automatic test_clipped_input();
    real         input_db [4] = '{6.0, 2.0, 0.0, -1.0};
    logic [31:0] words [16];

    default_carriers();
    for (int c = 0; c < 4; c++) set_level(c, input_db[c]);
    start_up(1'b0);
    for (int c = 0; c < 4; c++) wait_real(c, STATISTICS_BLOCK + 200);
    for (int c = 0; c < 4; c++) begin
      snapshot_read(c, 1'b1, words);
      note($sformatf("carrier %0d at %0.1f dB: block %0d, CLIPPED %0d, %0d counted at the tap, LEVEL %0d", c,
                     input_db[c], words[8], words[10], clipped_tapped[c][1], $signed(words[9][15:0])));
      check(words[8] == 1 && longint'(words[10]) == clipped_tapped[c][1],
            $sformatf("carrier %0d: block %0d CLIPPED %0d, %0d components at -128 or 127 at the tap", c, words[8],
                      words[10], clipped_tapped[c][1]));
      check(words[10] > 0, $sformatf("carrier %0d: no clipped input at %0.1f dB", c, input_db[c]));
    end
    check(words[10] < clipped_tapped[0][1], "the carrier at +6 dB clipped less than the one at -1 dB");
    mark_real();
    run_until_compared(target_real);
    report_latency(spread_limit());
    check_counters(4'b0000, 4'b0000);
    finish_test();
  endtask
