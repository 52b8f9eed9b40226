// Top-level testbench
`timescale 1ns/1ps

module demod_tb;
  import demod_pkg::*;
  import demod_model_dpi::*;
  import capture_pkg::ERASURE_WORD;

  localparam int  QAM = QAM16 ? 1 : 0;
  localparam int  SB = SYMBOL_LLR_BITS;
  localparam int  D = SPAN_DEPTH;
  localparam int  RING = 65536;
  localparam int  RESYNC_RUN = 16;
  localparam int  RESYNC_SEARCH = 65536;
  localparam real FRAME_NS = 64.0 * 1000.0 / 150.0;
  localparam real SYMBOL_NS = 12.5;

  // Latency beyond the span buffer: receive 0.2 us, core pipeline 0.6 us,
  // output side 1.3 us, the bounds of the specification's latency table
  localparam real NOMINAL_EXTRA_NS = 2100.0;

  // Register addresses
  localparam logic [15:0] ID                 = 16'h0000;
  localparam logic [15:0] CONTROL            = 16'h0004;
  localparam logic [15:0] STATUS             = 16'h0008;
  localparam logic [15:0] LLR_SCALE          = 16'h000C;
  localparam logic [15:0] FRAME_COUNT        = 16'h0010;
  localparam logic [15:0] IRQ_STATUS         = 16'h0014;
  localparam logic [15:0] IRQ_ENABLE         = 16'h0018;
  localparam logic [15:0] CARRIER_STATUS     = 16'h0100;
  localparam logic [15:0] LANE_CFG           = 16'h0104;
  localparam logic [15:0] LANE_APPLY         = 16'h0118;
  localparam logic [15:0] SLIP_INJECT_INDEX  = 16'h0120;
  localparam logic [15:0] SLIP_INJECT_CTRL   = 16'h0124;
  localparam logic [15:0] SYMBOL_COUNT       = 16'h0140;
  localparam logic [15:0] ERASURE_COUNT      = 16'h0144;
  localparam logic [15:0] SLIP_COUNT         = 16'h0148;
  localparam logic [15:0] SLIP_OVERFLOW      = 16'h014C;
  localparam logic [15:0] MARKER_ERRORS      = 16'h0150;
  localparam logic [15:0] DROP_COUNT         = 16'h0154;
  localparam logic [15:0] INPUT_FIFO_ERRORS  = 16'h0158;
  localparam logic [15:0] OUTPUT_FIFO_ERRORS = 16'h015C;
  localparam logic [15:0] LAST_SLIP_K0       = 16'h0160;
  localparam logic [15:0] LAST_SLIP_KD       = 16'h0164;
  localparam logic [15:0] LAST_SLIP_SIGN     = 16'h0168;
  localparam logic [15:0] ENTRY_INDEX        = 16'h016C;
  localparam logic [15:0] CAPTURE_CTRL       = 16'h0800;
  localparam logic [15:0] CAPTURE_STATUS     = 16'h0804;
  localparam logic [15:0] CAPTURE_LENGTH     = 16'h0808;
  localparam logic [15:0] CAPTURE_READ_BASE  = 16'h080C;
  localparam logic [15:0] CAPTURE_WINDOW     = 16'h1000;

  function automatic logic [15:0] carrier_register(int c, logic [15:0] offset);
    return offset + 16'(c * 16'h0100);
  endfunction

  // Check counts
  longint passed = 0;
  longint failed = 0;

  function automatic void pass_check();
    passed++;
  endfunction

  function automatic void fail_check(string message);
    failed++;
    if (failed <= 60)
      $display("%10.3f us  FAIL  %s", $realtime / 1000.0, message);
    else if (failed == 61)
      $display("%10.3f us  further failures are counted but not printed", $realtime / 1000.0);
  endfunction

  function automatic void check(bit ok, string message);
    if (ok) pass_check();
    else fail_check(message);
  endfunction

  function automatic void note(string message);
    $display("%10.3f us  %s", $realtime / 1000.0, message);
  endfunction

  // Test selection
  string       test_name = "basic";
  int unsigned seed = 1;
  int          operating_point = 0;
  real         channel_linewidth = 0.0;
  real         channel_es_n0_db = 0.0;
  int          llr_scale_value = 16;
  real         timeout_us = 2000.0;
  int          target_real = 3000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("target=%d", target_real));
    void'($value$plusargs("op=%d", operating_point));
    void'($urandom(seed));
  end

  // Board oscillator, one part buffered to the three PLL inputs
  real  oscillator_ppm = 0.0;
  logic oscillator = 1'b0;

  initial begin
    realtime first_edge;
    longint  half_periods;
    real     half_ns;
    half_periods = 0;
    #1;
    first_edge = $realtime + ($urandom_range(0, 39999) / 1000.0);
    forever begin
      half_ns = 20.0 * (1.0 - oscillator_ppm * 1.0e-6);
      if (first_edge + half_periods * half_ns > $realtime)
        #(first_edge + half_periods * half_ns - $realtime);
      oscillator = !oscillator;
      half_periods++;
    end
  end

  // Pins
  logic                  reset_n = 1'b0;
  wire [3:0]             led;
  wire [3:0]             rx_clk, rx_marker;
  wire [3:0][3:0]        rx_data;
  wire                   tx_clk, tx_frame;
  wire [11:0]            tx_data;
  wire                   hram_ck, hram_ck_n, hram_cs_n, hram_reset_n;
  wire                   hram_rwds;
  wire [7:0]             hram_dq;
  wire                   qspi_sck, qspi_cs_n, irq_n;
  wire [3:0]             qspi_io;

  demod_top dut (
    .osc_ul(oscillator), .osc_ur(oscillator), .osc_lr(oscillator), .reset_n, .led,
    .rx_clk, .rx_marker, .rx_data,
    .tx_clk, .tx_frame, .tx_data,
    .hram_ck, .hram_ck_n, .hram_cs_n, .hram_reset_n, .hram_rwds, .hram_dq,
    .qspi_sck, .qspi_cs_n, .qspi_io, .irq_n
  );

  qspi_host host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  hyperram_model hyperram (
    .ck(hram_ck), .ck_n(hram_ck_n), .cs_n(hram_cs_n), .reset_n(hram_reset_n),
    .rwds(hram_rwds), .dq(hram_dq)
  );

  // Carrier settings, copied into each source at its start
  real     carrier_ppm [4] = '{default: 0.0};
  real     carrier_drift [4] = '{default: 0.0};
  real     carrier_jitter_ps [4] = '{default: 25.0};
  real     carrier_skew_ns [4][6] = '{default: '{default: 0.0}};
  real     carrier_offset_ns [4] = '{default: 0.0};
  bit      residual_offset_set [4] = '{default: 1'b0};
  real     residual_offset [4] = '{default: 0.0};
  bit      start_carrier [4] = '{default: 1'b0};

  // Commands to the sources
  localparam int COMMAND_DROP = 0;
  localparam int COMMAND_LOSE_CYCLE = 1;
  localparam int COMMAND_MARKERS = 2;
  localparam int COMMAND_DATA = 3;

  int      command_serial [4] = '{default: 0};
  int      command_kind [4];
  real     command_value [4];
  real     drop_turn [4] = '{default: 0.0};
  realtime command_time [4];

  // Scoreboard state per carrier
  typedef struct packed {
    logic [19:0]        llr;
    logic               up;
    logic               slip;
    logic               gap;
    logic signed [31:0] index;
    logic [15:0]        epoch;
  } out_entry_t;

  chandle     model [4];
  int         epoch [4] = '{default: 0};
  longint     entries_tapped [4] = '{default: 0};
  longint     symbols_tapped [4] = '{default: 0};
  longint     erasures_tapped [4] = '{default: 0};
  bit         declared_run [4] = '{default: 1'b0};
  longint     restart_k [4] = '{default: 0};
  bit         model_drift_valid [4] = '{default: 1'b0};
  int         model_drift [4] = '{default: 0};
  longint     drift_valid_k [4] = '{default: -1};
  out_entry_t core_queue [4][$];
  out_entry_t link_queue [4][$];
  bit         allow_loss [4] = '{default: 1'b1};
  bit         link_resync [4] = '{default: 1'b0};
  bit         tap_synced [4] = '{default: 1'b0};
  realtime    tap_time [4][RING];
  int         tap_epoch [4][RING];

  // Sent symbol and carrier phase of each followed entry, and the model's
  // unwrapped phase and correction of each estimate, for the phase checks
  longint     tap_symbol_k [4][RING] = '{default: '{default: -1}};
  longint     tap_symbol_m [4][RING];
  real        tap_phase [4][RING];
  longint     model_phase_k [4][RING] = '{default: '{default: -1}};
  int         model_phase [4][RING];
  int         model_correction [4][RING];
  longint     model_estimated [4] = '{default: -1};

  // A second model per carrier, fed the same entries but never a slip
  // injection, and the output LLRs of both models by index
  chandle     shadow [4];
  longint     output_k [4][RING] = '{default: '{default: -1}};
  logic [19:0] output_llr [4][RING];
  longint     shadow_k [4][RING] = '{default: '{default: -1}};
  logic [19:0] shadow_llr [4][RING];
  longint     core_resets = 0;
  longint     core_entries [4] = '{default: 0};

  // Decisions and injections seen in the model
  longint     decision_k0 [4][$];
  longint     decision_kd [4][$];
  int         decision_sign [4][$];
  int         decision_drift [4][$];
  longint     model_overflows [4] = '{default: 0};
  longint     inject_started_k [4][$];

  // Link statistics
  longint     link_entries [4] = '{default: 0};
  longint     link_real [4] = '{default: 0};
  longint     link_dropped [4] = '{default: 0};
  longint     link_mismatches [4] = '{default: 0};
  longint     link_last_index [4] = '{default: -1};
  longint     link_nonzero_fill [4] = '{default: 0};
  longint     kd_window_matched [4] = '{default: 0};
  longint     kd_watch [4] = '{default: -100};
  real        latency_min [4] = '{default: 1.0e12};
  real        latency_max [4] = '{default: 0.0};
  real        latency_sum [4] = '{default: 0.0};
  longint     latency_count [4] = '{default: 0};

  // Tap stream of one carrier, recorded for the capture check
  int         record_carrier = -1;
  logic [15:0] recorded [$];

  // Reset the statistics of the latency
  function automatic void clear_latency();
    for (int c = 0; c < 4; c++) begin
      latency_min[c] = 1.0e12;
      latency_max[c] = 0.0;
      latency_sum[c] = 0.0;
      latency_count[c] = 0;
    end
  endfunction

  // Push one pacer entry into the model and queue its output
  function automatic void model_push(int c, bit erased, bit up, logic [7:0] i, logic [7:0] q);
    out_entry_t entry;
    longint     estimated;
`ifndef DEMOD_NETLIST
    level_follow(c);
`endif
    dm_push(model[c], int'(erased), int'(up), int'($signed(i)), int'($signed(q)));
    if (dm_trace(model[c], DM_EST_VALID) != 0) begin
      estimated = longint'(unsigned'(dm_trace(model[c], DM_INDEX)));
      model_phase_k[c][estimated % RING] = estimated;
      model_phase[c][estimated % RING] = dm_phase(model[c]);
      model_correction[c][estimated % RING] = dm_correction(model[c]);
      model_estimated[c] = estimated;
      if (dm_trace(model[c], DM_DRIFT_VALID) != 0 && !model_drift_valid[c]) drift_valid_k[c] = estimated;
      model_drift_valid[c] = dm_trace(model[c], DM_DRIFT_VALID) != 0;
      model_drift[c] = dm_trace(model[c], DM_DRIFT);
    end
    if (dm_trace(model[c], DM_OUT_VALID) != 0) begin
      entry.llr   = 20'(dm_trace(model[c], DM_OUT_LLR));
      entry.up    = dm_trace(model[c], DM_OUT_UP) != 0;
      entry.slip  = dm_trace(model[c], DM_OUT_SLIP) != 0;
      entry.gap   = dm_trace(model[c], DM_OUT_GAP) != 0;
      entry.index = dm_trace(model[c], DM_OUT_INDEX);
      entry.epoch = 16'(epoch[c]);
      core_queue[c].push_back(entry);
      link_queue[c].push_back(entry);
      if (shadow[c] != null && entry.index >= 0) begin
        output_k[c][entry.index % RING] = entry.index;
        output_llr[c][entry.index % RING] = entry.llr;
      end
    end
    if (shadow[c] != null) begin
      dm_push(shadow[c], int'(erased), int'(up), int'($signed(i)), int'($signed(q)));
      if (dm_trace(shadow[c], DM_OUT_VALID) != 0 && dm_trace(shadow[c], DM_OUT_INDEX) >= 0) begin
        shadow_k[c][dm_trace(shadow[c], DM_OUT_INDEX) % RING] = dm_trace(shadow[c], DM_OUT_INDEX);
        shadow_llr[c][dm_trace(shadow[c], DM_OUT_INDEX) % RING] = 20'(dm_trace(shadow[c], DM_OUT_LLR));
      end
    end
    if (dm_trace(model[c], DM_DECISION) != 0) begin
      decision_k0[c].push_back(longint'(unsigned'(dm_trace(model[c], DM_K0))));
      decision_kd[c].push_back(longint'(unsigned'(dm_trace(model[c], DM_KD))));
      decision_sign[c].push_back(dm_trace(model[c], DM_SIGN));
      decision_drift[c].push_back(dm_trace(model[c], DM_DRIFT));
      note($sformatf("model: carrier %0d slip decision k0 %0d kd %0d sign %0d", c,
                     decision_k0[c][$], decision_kd[c][$], decision_sign[c][$]));
    end
    if (dm_trace(model[c], DM_OVERFLOW) != 0) model_overflows[c]++;
    if (dm_trace(model[c], DM_INJECT_STARTED) != 0)
      inject_started_k[c].push_back(longint'(unsigned'(dm_trace(model[c], DM_INDEX))));
  endfunction

  // Restart the model with the core
  function automatic void model_reset(int c);
    dm_reset(model[c]);
    epoch[c]++;
    entries_tapped[c] = 0;
    symbols_tapped[c] = 0;
    erasures_tapped[c] = 0;
    declared_run[c] = 1'b0;
    restart_k[c] = 0;
    model_drift_valid[c] = 1'b0;
    model_drift[c] = 0;
    drift_valid_k[c] = -1;
    core_queue[c].delete();
  endfunction

  // Carriers: source, pacer tap and core output
  for (genvar c = 0; c < 4; c++) begin : carrier

    carrier_source #(.CARRIER(c)) source (
      .clk_pin(rx_clk[c]), .marker_pin(rx_marker[c]), .data_pins(rx_data[c])
    );

    // Start the source
    initial begin
      wait (start_carrier[c]);
      source.ppm_base = carrier_ppm[c];
      source.ppm_drift = carrier_drift[c];
      source.drift_period_bits = 20000.0 + 7000.0 * c;
      source.jitter_ps = carrier_jitter_ps[c];
      for (int lane = 0; lane < 6; lane++) source.skew_ns[lane] = carrier_skew_ns[c][lane];
      source.qam16 = QAM;
      source.operating_point = operating_point;
      source.linewidth = channel_linewidth;
      source.es_n0_db = channel_es_n0_db;
      source.offset_set = residual_offset_set[c];
      source.residual_offset = residual_offset[c];
      source.seed = seed * 4 + c;
      source.start(carrier_offset_ns[c]);
    end

    // Run commands from the test
    always @(command_serial[c]) begin
      case (command_kind[c])
        COMMAND_DROP: begin
          source.drop_turn = drop_turn[c];
          command_time[c] = source.bit_time(source.drop_clock(command_value[c]));
        end
        COMMAND_LOSE_CYCLE: command_time[c] = source.bit_time(source.lose_cycle());
        COMMAND_MARKERS:    source.corrupt_markers(int'(command_value[c]));
        default:            source.corrupt_data(int'(command_value[c]));
      endcase
    end

    bit core_rst_seen = 1'b1;
    int input_discards = 0;
    int output_discards = 0;

    always @(posedge dut.core_clk) begin
      logic       erased;
      logic       up;
      logic [7:0] i;
      logic [7:0] q;
      longint     k;
      out_entry_t expected;

      // Follow the pacer
      if (dut.tap_valid[c]) begin
        erased = dut.tap_erased[c];
        up     = dut.core.carriers[c].entry_up;
        i      = dut.tap_symbol[c][7:0];
        q      = dut.tap_symbol[c][15:8];
        k      = entries_tapped[c];
        model_push(c, erased, up, i, q);
        source.allow_loss = allow_loss[c];

        // Follow the detector's restart: an entry with up = 0 and the
        // erasures after it are declared, and the detector restarts at the
        // first entry after a declared run
        if (declared_run[c] && up && !erased) restart_k[c] = k;
        declared_run[c] = !up || (declared_run[c] && erased);
        if (erased) begin
          erasures_tapped[c]++;
          source.tap_erasure(k);
        end else begin
          symbols_tapped[c]++;
          source.tap_symbol(k, i, q);
        end

        // Collect the results of the tap check
        tap_synced[c] = source.tap_synced;
        while (source.accepted_k.size() > 0) begin
          tap_time[c][source.accepted_k[0] % RING] = source.accepted_time[0];
          tap_epoch[c][source.accepted_k[0] % RING] = epoch[c];
          tap_symbol_k[c][source.accepted_k[0] % RING] = source.accepted_k[0];
          tap_symbol_m[c][source.accepted_k[0] % RING] = source.accepted_m[0];
          tap_phase[c][source.accepted_k[0] % RING] = source.accepted_phase[0];
          void'(source.accepted_k.pop_front());
          void'(source.accepted_time.pop_front());
          void'(source.accepted_m.pop_front());
          void'(source.accepted_phase.pop_front());
        end
        while (source.failures.size() > 0) fail_check(source.failures.pop_front());
        passed += source.passes;
        source.passes = 0;
        if (record_carrier == c)
          recorded.push_back(erased ? ERASURE_WORD : ({q, i} == ERASURE_WORD ? ERASURE_WORD | 16'h0001 : {q, i}));
        entries_tapped[c]++;
      end

      // Compare the core output with the model, entry by entry
      if (dut.out_valid[c]) begin
        core_entries[c]++;
        if (core_queue[c].size() == 0) begin
          fail_check($sformatf("carrier %0d: core output entry with no model entry", c));
        end else begin
          expected = core_queue[c].pop_front();
          if (dut.out_llr[c] == expected.llr[SB-1:0] && dut.out_up[c] == expected.up
              && dut.out_slip[c] == expected.slip && dut.out_gap[c] == expected.gap)
            pass_check();
          else
            fail_check($sformatf("carrier %0d core output entry %0d: LLR %h up %b slip %b gap %b, model %h %b %b %b",
                                 c, expected.index, dut.out_llr[c], dut.out_up[c], dut.out_slip[c],
                                 dut.out_gap[c], expected.llr[SB-1:0], expected.up, expected.slip, expected.gap));
        end
      end

      // Report the first FIFO losses as they happen
      if (dut.carrier_status[c].input_fifo_error) begin
        input_discards++;
        if (input_discards <= 3)
          note($sformatf("carrier %0d: input FIFO discard, entry %0d", c, entries_tapped[c]));
      end
      if (dut.output_fifo_error[c]) begin
        output_discards++;
        if (output_discards <= 3)
          note($sformatf("carrier %0d: output FIFO discard%s", c,
                         output_discards == 3 ? ", further ones not reported" : ""));
      end

      // Restart the model when the core reset begins. The tap and output
      // sampled at this edge were registered before the reset took effect.
      if (dut.core_rst && !core_rst_seen) begin
        model_reset(c);
        if (c == 0) core_resets++;
      end
      core_rst_seen = dut.core_rst;
    end
  end

  // Send a command to one source and wait for it to take effect
  task automatic source_command(int c, int kind, real value);
    command_kind[c] = kind;
    command_value[c] = value;
    command_serial[c]++;
    #1;
  endtask

  // Link entries waiting for the model comparison, per carrier
  logic [19:0] pending_llr [4][$];
  realtime     pending_time [4][$];
  longint      pending_region [4][$];

  // Regions waiting for their flags to be checked
  longint      region_serial [4] = '{default: 0};
  longint      pause_region [4] = '{default: -1};
  longint      region_id [4][$];
  int          region_count [4][$];
  int          region_matched [4][$];
  logic [2:0]  region_header [4][$];
  logic [2:0]  region_model [4][$];

  // The last entry matched, for a resynchronization that follows it
  bit          last_zero [4] = '{default: 1'b0};
  longint      last_region [4];
  logic [2:0]  last_flags [4];

  // Whether count link entries from the head match the model from position s
  function automatic bit link_run_matches(int c, int s, int count);
    if (s + count > link_queue[c].size()) return 1'b0;
    for (int j = 0; j < count; j++)
      if (pending_llr[c][j][SB-1:0] != link_queue[c][s + j].llr[SB-1:0]) return 1'b0;
    return 1'b1;
  endfunction

  // Compare waiting link entries with the model, in order
  function automatic void link_process(int c);
    out_entry_t expected;
    int         skip;
    real        latency;
    longint     slot;
    bit         after_pause;
    while (pending_llr[c].size() > 0 && link_queue[c].size() > 0) begin
      expected = link_queue[c][0];

      // Resynchronize once after a reset that loses entries in flight. After
      // a pause of the link a whole run must match, even at the head, because
      // a single entry often equals the model's by chance.
      after_pause = pause_region[c] >= 0 && pending_region[c][0] >= pause_region[c];
      if (link_resync[c] && (after_pause || pending_llr[c][0][SB-1:0] != expected.llr[SB-1:0])) begin
        if (pending_llr[c].size() < RESYNC_RUN) return;
        skip = -1;
        for (int s = after_pause ? 0 : 1; s < link_queue[c].size() && s <= RESYNC_SEARCH; s++)
          if (link_run_matches(c, s, RESYNC_RUN)) begin
            skip = s;
            break;
          end
        if ($test$plusargs("debug_resync")) begin
          for (int j = 0; j < RESYNC_RUN; j++)
            $display("  link %0d: %h", j, pending_llr[c][j][SB-1:0]);
          for (int j = 0; j < 100 && j < link_queue[c].size(); j++)
            $display("  model %0d: %h up %b slip %b gap %b index %0d epoch %0d", j, link_queue[c][j].llr[SB-1:0],
                     link_queue[c][j].up, link_queue[c][j].slip, link_queue[c][j].gap, link_queue[c][j].index,
                     link_queue[c][j].epoch);
        end
        if (skip > 0) begin
          note($sformatf("link: carrier %0d resumes after %0d model entries that never left", c, skip));

          // Give the entry matched just before the resynchronization the
          // flags of the model entry that precedes the new alignment, when
          // both have zero LLRs, because the first real symbol after a fill
          // has zero LLRs and matched the model's fill by chance
          if (last_zero[c] && link_queue[c][skip - 1].llr[SB-1:0] == '0)
            for (int r = 0; r < region_id[c].size(); r++)
              if (region_id[c][r] == last_region[c])
                region_model[c][r] = last_flags[c] | {link_queue[c][skip - 1].up, link_queue[c][skip - 1].slip,
                                                      link_queue[c][skip - 1].gap};
          link_dropped[c] += skip;
          for (int s = 0; s < skip; s++) void'(link_queue[c].pop_front());
          link_resync[c] = 1'b0;
          pause_region[c] = -1;
          continue;
        end
        link_resync[c] = 1'b0;
        pause_region[c] = -1;
      end

      // Match one entry
      void'(link_queue[c].pop_front());
      link_entries[c]++;
      if (pending_llr[c][0][SB-1:0] == expected.llr[SB-1:0]) begin
        pass_check();
      end else begin
        link_mismatches[c]++;
        fail_check($sformatf("carrier %0d link entry %0d (epoch %0d): LLR %h, model %h", c,
                             expected.index, expected.epoch, pending_llr[c][0][SB-1:0], expected.llr[SB-1:0]));
      end

      // Follow fills and slip windows
      if (expected.index < 0 && pending_llr[c][0][SB-1:0] != '0) link_nonzero_fill[c]++;
      if (expected.index >= kd_watch[c] - 2 && expected.index <= kd_watch[c] + 2
          && pending_llr[c][0][SB-1:0] == expected.llr[SB-1:0])
        kd_window_matched[c]++;
      if (expected.index >= 0) link_last_index[c] = expected.index;

      // Measure the latency of real symbols, pins to pins
      if (!expected.gap && expected.index >= 0) begin
        slot = expected.index % RING;
        if (tap_epoch[c][slot] == int'(expected.epoch)) begin
          latency = pending_time[c][0] - tap_time[c][slot];
          link_real[c]++;
          latency_sum[c] += latency;
          latency_count[c]++;
          if (latency < latency_min[c]) latency_min[c] = latency;
          if (latency > latency_max[c]) latency_max[c] = latency;
        end
      end

      // Collect the flags of the region
      last_zero[c] = 1'b0;
      for (int r = 0; r < region_id[c].size(); r++)
        if (region_id[c][r] == pending_region[c][0]) begin
          last_zero[c]   = expected.llr[SB-1:0] == '0;
          last_region[c] = region_id[c][r];
          last_flags[c]  = region_model[c][r];
          region_matched[c][r]++;
          region_model[c][r] |= {expected.up, expected.slip, expected.gap};
          break;
        end
      void'(pending_llr[c].pop_front());
      void'(pending_time[c].pop_front());
      void'(pending_region[c].pop_front());

      // Check the header flags of every complete region
      while (region_id[c].size() > 0 && region_matched[c][0] == region_count[c][0]) begin
        if (region_header[c][0] == region_model[c][0])
          pass_check();
        else
          fail_check($sformatf("carrier %0d region %0d: header up/slip/gap %b, model %b", c,
                               region_id[c][0], region_header[c][0], region_model[c][0]));
        void'(region_id[c].pop_front());
        void'(region_count[c].pop_front());
        void'(region_matched[c].pop_front());
        void'(region_header[c].pop_front());
        void'(region_model[c].pop_front());
      end
    end
  endfunction

  // Check one received frame and queue its entries
  logic [47:0] frame_words [64];
  realtime     word_times [64];
  longint      frames_received = 0;
  int          last_frame_count = -1;
  bit          first_frame_after_sync = 1'b1;

  function automatic void check_frame();
    logic [47:0]  header;
    logic [719:0] region;
    int           count;
    int           frame_count;
    bit           zero_tail;
    frames_received++;
    header = frame_words[0];
    frame_count = int'(header[47:40]);
    if (!first_frame_after_sync)
      check(frame_count == (last_frame_count + 1) % 256,
            $sformatf("frame count %0d after %0d", frame_count, last_frame_count));
    last_frame_count = frame_count;
    first_frame_after_sync = 1'b0;
    check(header[39:38] == 2'(QAM), $sformatf("header variant %0d", header[39:38]));
    check(header[37:36] == 2'b00, "header bits 37:36 not zero");
    check(frame_words[61] == '0 && frame_words[62] == '0 && frame_words[63] == '0,
          "frame words 61 to 63 not zero");

    for (int c = 0; c < 4; c++) begin
      count = int'(header[9 * c +: 6]);
      check(count <= 36, $sformatf("carrier %0d region count %0d", c, count));
      if (count > 36) count = 36;
      for (int w = 0; w < 15; w++) region[48 * w +: 48] = frame_words[1 + 15 * c + w];
      zero_tail = 1'b1;
      for (int b = SB * count; b < 720; b++)
        if (region[b]) zero_tail = 1'b0;
      check(zero_tail, $sformatf("carrier %0d region bits past symbol %0d not zero", c, count));
      for (int n = 0; n < count; n++) begin
        pending_llr[c].push_back(20'(region[SB * n +: SB]));
        pending_time[c].push_back(word_times[1 + 15 * c + (SB * n) / 48]);
        pending_region[c].push_back(region_serial[c]);
      end
      region_id[c].push_back(region_serial[c]);
      region_count[c].push_back(count);
      region_matched[c].push_back(0);
      region_header[c].push_back({header[9 * c + 8], header[9 * c + 7], header[9 * c + 6]});
      region_model[c].push_back(3'b000);
      region_serial[c]++;
      link_process(c);
    end
  endfunction

  // Transmit link receiver
  // Sample every lane 0.4 ns after each clock lane edge, inside the 1.67 ns
  // bit. A pause of the clock lane (transmit reset) drops the word alignment.
  bit          link_synced = 1'b0;
  int          bit_position;
  int          word_index;
  logic [47:0] word_bits;
  logic [3:0]  frame_bits;
  logic        previous_frame_bit = 1'b0;
  realtime     last_link_edge = -1.0e9;
  realtime     word_start;
  longint      link_pauses = 0;

  always @(posedge tx_clk or negedge tx_clk) begin : link_receiver
    realtime    edge_time;
    logic       clock_level;
    logic       frame_bit;
    logic [11:0] data;
    edge_time = $realtime;
    #0.4;
    clock_level = tx_clk;
    frame_bit = tx_frame;
    data = tx_data;
    if (edge_time - last_link_edge > 3.0) begin
      if (link_synced) link_pauses++;
      for (int c = 0; c < 4; c++)
        if (link_resync[c] && pause_region[c] < 0) pause_region[c] = region_serial[c];
      link_synced = 1'b0;
    end
    last_link_edge = edge_time;

    // Find word 0 from the frame lane
    if (!link_synced && clock_level && frame_bit && !previous_frame_bit) begin
      link_synced = 1'b1;
      bit_position = 0;
      word_index = 0;
      first_frame_after_sync = 1'b1;
    end

    if (link_synced) begin
      if (clock_level != (bit_position % 2 == 0))
        fail_check($sformatf("clock lane bit %0d is %b", bit_position, clock_level));
      if (bit_position == 0) word_start = edge_time;
      for (int n = 0; n < 12; n++) word_bits[4 * n + bit_position] = data[n];
      frame_bits[bit_position] = frame_bit;
      bit_position++;
      if (bit_position == 4) begin
        bit_position = 0;
        if (frame_bits != (word_index == 0 ? 4'hF : 4'h0)) begin
          fail_check($sformatf("frame lane %b in word %0d", frame_bits, word_index));
          link_synced = 1'b0;
        end else begin
          frame_words[word_index] = word_bits;
          word_times[word_index] = word_start;
          word_index++;
          if (word_index == 64) begin
            check_frame();
            word_index = 0;
          end
        end
      end
    end
    previous_frame_bit = frame_bit;
  end

  // Register access
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    host.write_word(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    for (int attempt = 0; attempt < 50; attempt++) begin
      host.read_word(address, status, data);
      if (status[0]) return;
      #500;
    end
    fail_check($sformatf("register 0x%04h never ready", address));
  endtask

  // Testbench counts of the pacer entries since the core reset
  function automatic longint tapped_count(int c, int which);
    case (which)
      0: return symbols_tapped[c];
      1: return erasures_tapped[c];
      default: return entries_tapped[c];
    endcase
  endfunction

  // Read a counter and check it against the testbench count around the read
  task automatic check_counter(int c, logic [15:0] offset, string name, int which);
    logic [31:0] value;
    longint      count_before;
    count_before = tapped_count(c, which);
    reg_read(carrier_register(c, offset), value);
    check(longint'(value) >= count_before && longint'(value) <= tapped_count(c, which),
          $sformatf("carrier %0d %s %0d, testbench counted %0d to %0d", c, name, value, count_before,
                    tapped_count(c, which)));
  endtask

  // Wait for a core clock edge count
  task automatic core_cycles(int count);
    repeat (count) @(posedge dut.core_clk);
  endtask

  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  // Wait until every carrier reports up, polling STATUS
  task automatic wait_all_up(real limit_us);
    logic [31:0] value;
    realtime     started_at;
    started_at = $realtime;
    forever begin
      reg_read(STATUS, value);
      if (value[3:0] == 4'hF) break;
      if ($realtime - started_at > limit_us * 1000.0) begin
        fail_check($sformatf("carriers up %b after %0.1f us", value[3:0], limit_us));
        break;
      end
      wait_us(2.0);
    end
    note($sformatf("carriers up, STATUS %h", value));
  endtask

  // Wait until every tap check has found its carrier's symbols
  task automatic wait_all_synced(real limit_us);
    realtime started_at;
    started_at = $realtime;
    while (!(tap_synced[0] && tap_synced[1] && tap_synced[2] && tap_synced[3])) begin
      if ($realtime - started_at > limit_us * 1000.0) begin
        fail_check($sformatf("pacer taps not in step with the sources: %b%b%b%b", tap_synced[3],
                             tap_synced[2], tap_synced[1], tap_synced[0]));
        break;
      end
      wait_us(0.5);
    end
  endtask

  logic [31:0] lane_setting [4][5] = '{default: '{default: 32'd0}};

  // Reset the design, check the register port and set LLR_SCALE
  task automatic reset_and_configure();
    logic [31:0] value;
    int model_scale;

    // A different model scale is a deliberately bad reference, to see the checks fail
    model_scale = llr_scale_value;
    void'($value$plusargs("model_llr_scale=%d", model_scale));
    for (int c = 0; c < 4; c++) model[c] = dm_create(QAM, model_scale);
    host.random_start = 1'b1;
    reset_n = 1'b0;
    wait_us(1.0);
    reset_n = 1'b1;
    note("reset released");
    wait (dut.core_rst === 1'b0);
    core_cycles(4);
    reg_read(ID, value);
    check(value == 32'h0DE0_0000 + 32'(QAM), $sformatf("ID %h", value));
    reg_read(STATUS, value);
    check(value[10:8] == 3'b111, $sformatf("PLL lock bits %b", value[10:8]));
    reg_write(LLR_SCALE, 32'(llr_scale_value));
    reg_read(LLR_SCALE, value);
    check(value == 32'(llr_scale_value), $sformatf("LLR_SCALE reads %0d", value));
  endtask

  // Apply lane settings, start the carriers and wait until they are followed
  task automatic start_up_carriers(bit lane_settings);
    if (lane_settings)
      for (int c = 0; c < 4; c++)
        for (int lane = 0; lane < 5; lane++)
          if (lane_setting[c][lane] != 0)
            reg_write(carrier_register(c, LANE_CFG + 16'(4 * lane)), lane_setting[c][lane]);
    for (int c = 0; c < 4; c++) begin
      if (carrier_offset_ns[c] == 0.0) carrier_offset_ns[c] = $urandom_range(0, 20000) / 100.0;
      start_carrier[c] = 1'b1;
    end
    note($sformatf("carriers started at %0.0f, %0.0f, %0.0f and %0.0f ppm, oscillator %0.0f ppm",
                   carrier_ppm[0], carrier_ppm[1], carrier_ppm[2], carrier_ppm[3], oscillator_ppm));
    wait_all_up(200.0);
    wait_all_synced(20.0);
    for (int c = 0; c < 4; c++) allow_loss[c] = 1'b0;
    clear_latency();
    note("all carriers up and followed, from here a carrier loses nothing unless the test allows it");
  endtask

  task automatic start_up(bit lane_settings);
    reset_and_configure();
    start_up_carriers(lane_settings);
  endtask

  // Wait until every carrier has sent count real symbols on the link, so the
  // span buffers hold real symbols
  task automatic wait_link_real(longint count);
    while (link_real[0] < count || link_real[1] < count || link_real[2] < count || link_real[3] < count)
      wait_us(5.0);
    note($sformatf("%0d real symbols on the link of every carrier", count));
  endtask

  // Run until every carrier has compared target real entries on the link since mark
  longint real_mark [4];

  function automatic void mark_real();
    for (int c = 0; c < 4; c++) real_mark[c] = link_real[c];
  endfunction

  task automatic run_until_compared(int target);
    bit done;
    do begin
      wait_us(5.0);
      done = 1'b1;
      for (int c = 0; c < 4; c++)
        if (link_real[c] - real_mark[c] < target) done = 1'b0;
    end while (!done);
  endtask

  // Progress report
  initial begin
    forever begin
      wait_us(25.0);
      $display("%10.3f us  progress: up %b%b%b%b, link entries %0d/%0d/%0d/%0d, real %0d/%0d/%0d/%0d, frames %0d",
               $realtime / 1000.0,
               dut.core.carriers[3].up, dut.core.carriers[2].up, dut.core.carriers[1].up, dut.core.carriers[0].up,
               link_entries[0], link_entries[1], link_entries[2], link_entries[3],
               link_real[0], link_real[1], link_real[2], link_real[3], frames_received);
    end
  end

  // Latency, pins to pins
  task automatic report_latency(real spread_limit_ns);
    for (int c = 0; c < 4; c++) begin
      if (latency_count[c] == 0) begin
        fail_check($sformatf("carrier %0d: no latency measured", c));
        continue;
      end
      $display("%10.3f us  latency carrier %0d: min %0.1f ns, mean %0.1f ns, max %0.1f ns, spread %0.1f ns over %0d symbols",
               $realtime / 1000.0, c, latency_min[c], latency_sum[c] / latency_count[c], latency_max[c],
               latency_max[c] - latency_min[c], latency_count[c]);
      check(latency_max[c] <= 200000.0, $sformatf("carrier %0d latency %0.1f ns above 200 us", c, latency_max[c]));
      check(latency_sum[c] / latency_count[c] >= D * SYMBOL_NS
            && latency_sum[c] / latency_count[c] <= D * SYMBOL_NS + NOMINAL_EXTRA_NS,
            $sformatf("carrier %0d mean latency %0.1f ns outside the nominal %0.1f to %0.1f ns", c,
                      latency_sum[c] / latency_count[c], D * SYMBOL_NS, D * SYMBOL_NS + NOMINAL_EXTRA_NS));
      check(latency_max[c] - latency_min[c] <= spread_limit_ns,
            $sformatf("carrier %0d latency spread %0.1f ns above %0.1f ns", c,
                      latency_max[c] - latency_min[c], spread_limit_ns));
    end
  endtask

  // Latency spread allowed: one frame of wait, a few symbols of pacing and
  // synchronizer, and the span buffer stretched by the worst clock offset
  function automatic real spread_limit();
    return FRAME_NS + 4.0 * SYMBOL_NS + 2.0 * 250.0e-6 * D * SYMBOL_NS;
  endfunction

  // Final counter checks common to every test
  task automatic check_counters(logic [3:0] input_errors_allowed, logic [3:0] output_errors_allowed);
    logic [31:0] value;
    int          frame_distance;

    // Frame count and LEDs
    reg_read(FRAME_COUNT, value);
    frame_distance = (int'(value[7:0]) - last_frame_count + 256) % 256;
    check(frame_distance <= 4, $sformatf("FRAME_COUNT %0d, last frame received %0d", value, last_frame_count));
    check(led === 4'hF, $sformatf("LEDs %b with every carrier up", led));
    for (int c = 0; c < 4; c++) begin
      check_counter(c, SYMBOL_COUNT, "SYMBOL_COUNT", 0);
      check_counter(c, ERASURE_COUNT, "ERASURE_COUNT", 1);
      check_counter(c, ENTRY_INDEX, "ENTRY_INDEX", 2);
      reg_read(carrier_register(c, SLIP_COUNT), value);
      check(value == 32'(decision_k0[c].size()),
            $sformatf("carrier %0d SLIP_COUNT %0d, model decisions %0d", c, value, decision_k0[c].size()));
      reg_read(carrier_register(c, SLIP_OVERFLOW), value);
      check(value == 32'(model_overflows[c]),
            $sformatf("carrier %0d SLIP_OVERFLOW_COUNT %0d, model %0d", c, value, model_overflows[c]));
      reg_read(carrier_register(c, INPUT_FIFO_ERRORS), value);
      if (input_errors_allowed[c]) note($sformatf("carrier %0d INPUT_FIFO_ERROR_COUNT %0d", c, value));
      else check(value == 0, $sformatf("carrier %0d INPUT_FIFO_ERROR_COUNT %0d", c, value));
      reg_read(carrier_register(c, OUTPUT_FIFO_ERRORS), value);
      if (output_errors_allowed[c]) note($sformatf("carrier %0d OUTPUT_FIFO_ERROR_COUNT %0d", c, value));
      else check(value == 0, $sformatf("carrier %0d OUTPUT_FIFO_ERROR_COUNT %0d", c, value));
    end
  endtask

  // Report and finish
  task automatic finish_test();
    for (int c = 0; c < 4; c++) begin
      $display("%10.3f us  carrier %0d: %0d core entries, %0d link entries (%0d real, %0d never left), %0d entries tapped",
               $realtime / 1000.0, c, core_entries[c], link_entries[c], link_real[c], link_dropped[c],
               entries_tapped[c]);
      check(link_real[c] > 0, $sformatf("carrier %0d: no real symbol compared on the link", c));
    end
    check(hyperram.errors == 0, $sformatf("HyperRAM model reported %0d errors", hyperram.errors));
    $display("test %s: %0d passed, %0d failed", test_name, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Stop a run that hangs, a test may extend the limit while it runs
  initial begin
    #1;
    while ($realtime < timeout_us * 1000.0) wait_us(10.0);
    fail_check($sformatf("test %s timed out at %0.0f us", test_name, timeout_us));
    finish_test();
  end

  `include "demod_tests.svh"

endmodule
