// Tests at the noisy 16QAM point

  localparam int NOISY_POINT = 3;
  localparam int NOISY_ROUNDS = 2;

  // Channels with a natural slip at the noisy point, one row per model
  // revision, from the model's natural-slip search (demod_model natural).
  // Carrier c of testbench seed s runs channel seed 4 * s + c, and the symbol
  // is the first one at the new quadrant offset. A linewidth of zero is the
  // point's own. The first channel has its slip in release 1.0 only, the
  // second in releases 1.1 and 1.2, whose estimators are the same. Release
  // 1.3's gain stage moves the estimates, and none of 12,000 channels at the
  // point's own linewidth gave a decided natural slip within 200,000
  // symbols, so its channel runs at a linewidth x T of 1.2e-5.
  localparam int          NATURAL_REVISIONS = 4;
  localparam int unsigned NATURAL_SEED [NATURAL_REVISIONS] = '{525, 2218, 2218, 5186};
  localparam int          NATURAL_CARRIER [NATURAL_REVISIONS] = '{0, 1, 1, 0};
  localparam longint      NATURAL_SYMBOL [NATURAL_REVISIONS] = '{67427, 122164, 122164, 57680};
  localparam real         NATURAL_LINEWIDTH [NATURAL_REVISIONS] = '{0.0, 0.0, 0.0, 1.2e-5};

  // A planted fault (+noisy_fault=name) gives one check a bad input, so a
  // run shows that the check fails
  string noisy_fault = "";

  initial void'($value$plusargs("noisy_fault=%s", noisy_fault));

  function automatic int noisy_planted(string name);
    return noisy_fault == name ? 1 : 0;
  endfunction

  // Select the noisy point for the sources and LLR_SCALE
  task automatic select_noisy_point();
    if (!QAM16) begin
      fail_check($sformatf("test %s needs the 16QAM image", test_name));
      finish_test();
    end
    if (dm_operating_points(QAM) <= NOISY_POINT) begin
      fail_check($sformatf("the model has %0d 16QAM operating points, no point %0d", dm_operating_points(QAM),
                           NOISY_POINT));
      finish_test();
    end

    // The quieter qam16-low channel is a deliberately bad input
    operating_point = noisy_planted("point") ? 0 : NOISY_POINT;
    llr_scale_value = dm_operating_point_llr_scale(QAM, operating_point);
    note($sformatf("operating point %0d, LLR_SCALE %0d", operating_point, llr_scale_value));
  endtask

  // Compare the outputs of the model and of its copy without injections

  longint compared_to [4] = '{default: 0};
  longint outputs_compared [4] = '{default: 0};
  longint outputs_in_windows [4] = '{default: 0};
  longint outputs_differing [4] = '{default: 0};
  longint window_first [4][$];
  longint window_last [4][$];

  function automatic void compare_outputs(int c);
    longint slot;
    bit     in_window;
    forever begin
      slot = compared_to[c] % RING;
      if (output_k[c][slot] != compared_to[c] || shadow_k[c][slot] != compared_to[c]) break;
      in_window = 1'b0;
      foreach (window_first[c][n])
        if (compared_to[c] >= window_first[c][n] && compared_to[c] <= window_last[c][n]) in_window = 1'b1;
      if (in_window) begin
        outputs_in_windows[c]++;
      end else begin
        outputs_compared[c]++;
        if (output_llr[c][slot][SB-1:0] == shadow_llr[c][slot][SB-1:0]) begin
          pass_check();
        end else begin
          outputs_differing[c]++;
          fail_check($sformatf("carrier %0d entry %0d: LLR %h outside every slip window, %h without the injection",
                               c, compared_to[c], output_llr[c][slot][SB-1:0], shadow_llr[c][slot][SB-1:0]));
        end
      end
      compared_to[c]++;
    end
  endfunction

  // Injected slips at the noisy point, two rounds on every carrier
  task automatic test_noisy_slips();
    longint ks [4];
    longint center [4][$];
    int     sign [4][$];
    longint decisions_before [4];
    longint awaited [4];
    longint kd;
    int     log2_ramp;
    int     near;

    select_noisy_point();
    default_carriers();
    for (int c = 0; c < 4; c++) shadow[c] = dm_create(QAM, llr_scale_value);
    start_up(1'b0);
    note($sformatf("model revision %0d", dm_revision(model[0])));

    for (int round = 0; round < NOISY_ROUNDS; round++) begin
      for (int c = 0; c < 4; c++) begin
        decisions_before[c] = decision_k0[c].size();
        ks[c] = injection_start(c);
        log2_ramp = 2 + (2 * round + c) % 4;
        sign[c].push_back((round + c) % 2 == 0 ? 1 : -1);
        inject(c, ks[c], sign[c][$], log2_ramp);
        center[c].push_back(ks[c] + (1 << log2_ramp) / 2 - 1);

        // An empty window is a deliberately bad input, the ramp's LLRs then differ
        window_first[c].push_back(noisy_planted("window") ? ks[c] : ks[c] - 32);
        window_last[c].push_back(noisy_planted("window") ? ks[c] - 1 : ks[c] + (1 << log2_ramp) + 31);
      end

      // Wait for one decision per carrier and two windows past its slip
      for (int c = 0; c < 4; c++) begin
        while (decision_k0[c].size() == decisions_before[c] && entries_tapped[c] < ks[c] + 4 * DETECT_WINDOW) begin
          wait_us(5.0);
          for (int n = 0; n < 4; n++) compare_outputs(n);
        end
        check(decision_k0[c].size() == decisions_before[c] + 1,
              $sformatf("carrier %0d round %0d: %0d model decisions for one slip", c, round,
                        decision_k0[c].size() - decisions_before[c]));
        while (entries_tapped[c] < ks[c] + 2 * DETECT_WINDOW) begin
          wait_us(5.0);
          for (int n = 0; n < 4; n++) compare_outputs(n);
        end
        check_last_slip(c);
      end
    end

    // Let the corrected spans leave the link
    for (int c = 0; c < 4; c++)
      awaited[c] = decision_kd[c].size() > 0 ? decision_kd[c][$] + 200 : 0;
    wait_link_index(awaited, 600.0);
    for (int c = 0; c < 4; c++) compare_outputs(c);

    // Sign, k0 within 32 and the correction at kd, per slip
    for (int c = 0; c < 4; c++) begin
      near = 0;
      check(decision_k0[c].size() == center[c].size(),
            $sformatf("carrier %0d: %0d decisions for %0d injected slips", c, decision_k0[c].size(), center[c].size()));
      for (int n = 0; n < decision_k0[c].size() && n < center[c].size(); n++) begin
        kd = decision_kd[c][n];
        if (decision_k0[c][n] - center[c][n] <= 32 - 64 * noisy_planted("k0")
            && center[c][n] - decision_k0[c][n] <= 32 && decision_sign[c][n] == sign[c][n])
          near++;
        else
          fail_check($sformatf("carrier %0d slip %0d: k0 %0d sign %0d, not within 32 of %0d or not sign %0d", c, n,
                               decision_k0[c][n], decision_sign[c][n], center[c][n], sign[c][n]));
        check(model_phase_k[c][kd % RING] == kd
              && model_correction[c][kd % RING] == sign[c][n] * (1 - 2 * noisy_planted("correction")),
              $sformatf("carrier %0d slip %0d: correction at kd %0d is not %0d quadrant", c, n, kd, sign[c][n]));
        note($sformatf("carrier %0d slip %0d: sign %0d at %0d, decision k0 %0d (%0d from it) kd %0d", c, n,
                       sign[c][n], center[c][n], decision_k0[c][n], decision_k0[c][n] - center[c][n], kd));
      end
      note($sformatf("carrier %0d: %0d slips, %0d localized within 32 symbols; %0d entries equal to the run without injections, %0d differ, %0d in the slip windows",
                     c, center[c].size(), near, outputs_compared[c] - outputs_differing[c], outputs_differing[c],
                     outputs_in_windows[c]));
      check(outputs_compared[c] > longint'(NOISY_ROUNDS) * 2 * DETECT_WINDOW,
            $sformatf("carrier %0d: only %0d entries compared with the run without injections", c,
                      outputs_compared[c]));
    end
    run_and_finish(4'b0000, 4'b0000);
  endtask

  // Natural slips from the channel phase
  // The offset between the model's unwrapped phase, with its corrections
  // added back, and the channel phase is followed in quadrants, and a move
  // that holds for N entries is labelled a natural slip, as the
  // specification's statistics define it.

  longint follow_first [4] = '{default: -1};
  longint follow_next [4] = '{default: -1};
  longint follow_unwrapped [4];
  int     follow_last_phase [4];
  longint follow_corrections [4];
  int     follow_pause [4];
  longint follow_missing [4] = '{default: 0};
  longint follow_paused [4] = '{default: 0};
  bit     label_settled [4];
  longint label_level [4];
  bit     label_moving [4];
  longint label_candidate [4];
  longint label_since [4];
  longint label_held [4];
  longint natural_k [4][$];
  longint natural_m [4][$];
  int     natural_step [4][$];
  longint natural_from [4][$];
  longint excursions [4] = '{default: 0};
  longint offset_at_kd_k [4][$];
  longint offset_at_kd [4][$];

  function automatic void follow_start(int c);
    follow_first[c] = entries_tapped[c];
    follow_next[c] = entries_tapped[c];
    follow_unwrapped[c] = 0;
    follow_last_phase[c] = 0;
    follow_corrections[c] = 0;
    follow_pause[c] = 0;
    label_settled[c] = 1'b0;
    label_moving[c] = 1'b0;
  endfunction

  // Close an open move as a shorter excursion
  function automatic void label_finish(int c);
    if (label_moving[c]) excursions[c]++;
    label_moving[c] = 1'b0;
  endfunction

  // Label the held move a natural slip
  function automatic void label_hold(int c);
    longint slot;
    slot = label_since[c] % RING;
    natural_k[c].push_back(label_since[c]);
    natural_m[c].push_back(tap_symbol_k[c][slot] == label_since[c] ? tap_symbol_m[c][slot] : -1);
    natural_step[c].push_back(int'(label_candidate[c] - label_level[c]));
    natural_from[c].push_back(label_level[c]);
    label_level[c] = label_candidate[c];
    label_moving[c] = 1'b0;
  endfunction

  // Take the quadrant offset of entry k
  function automatic void label_update(int c, longint k, longint offset, bit paused);
    if (paused) begin
      label_finish(c);
      label_settled[c] = 1'b0;
      return;
    end
    if (!label_settled[c]) begin
      label_settled[c] = 1'b1;
      label_level[c] = offset;
      return;
    end

    // Follow an open move
    if (label_moving[c]) begin
      if (offset == label_candidate[c]) begin
        label_held[c]++;
        if (label_held[c] >= HALF_WINDOW) label_hold(c);
        return;
      end
      label_finish(c);
    end

    // Open a move
    if (offset != label_level[c]) begin
      label_moving[c] = 1'b1;
      label_candidate[c] = offset;
      label_since[c] = k;
      label_held[c] = 1;
    end
  endfunction

  // Label the entries that the model has estimated and the source has resolved
  function automatic void follow(int c);
    longint k;
    longint slot;
    longint offset;
    real    raw;
    bit     known;
    if (follow_next[c] < 0) return;
    while (follow_next[c] <= model_estimated[c] && follow_next[c] + 128 <= entries_tapped[c]) begin
      k = follow_next[c];
      slot = k % RING;
      if (model_phase_k[c][slot] != k) begin
        follow_missing[c]++;
        label_update(c, k, 0, 1'b1);
        follow_next[c]++;
        continue;
      end
      follow_unwrapped[c] += longint'(int'(model_phase[c][slot] - follow_last_phase[c]));
      follow_last_phase[c] = model_phase[c][slot];
      follow_corrections[c] += model_correction[c][slot];

      // Pause on an entry without a sent symbol and for L entries after it
      known = tap_symbol_k[c][slot] == k;
      if (!known) follow_pause[c] = EST_WINDOW + 1;
      if (follow_pause[c] > 0) begin
        follow_pause[c]--;
        follow_paused[c]++;
        label_update(c, k, 0, 1'b1);
      end else begin
        raw = real'(follow_unwrapped[c] + follow_corrections[c] * QUADRANT);
        offset = longint'((raw - tap_phase[c][slot]) / real'(QUADRANT));
        if (model_correction[c][slot] != 0) begin
          offset_at_kd_k[c].push_back(k);
          offset_at_kd[c].push_back(offset);
        end
        label_update(c, k, offset, 1'b0);
      end
      follow_next[c]++;
    end
  endfunction

  // Judge every natural slip of a carrier by the decisions near it
  function automatic int judge_natural(int c);
    int     near;
    int     first;
    int     good;
    bit     localized;
    bit     corrected;
    longint k;
    longint shift;
    good = 0;
    shift = 64 * noisy_planted("k0");
    foreach (natural_k[c][s]) begin
      k = natural_k[c][s];
      near = 0;
      first = -1;
      foreach (decision_k0[c][n])
        if (decision_k0[c][n] - k <= DETECT_WINDOW && k - decision_k0[c][n] <= DETECT_WINDOW) begin
          near++;
          if (first < 0) first = n;
        end
      localized = near == 1 && (natural_step[c][s] == 1 || natural_step[c][s] == -1)
                  && decision_sign[c][first] == natural_step[c][s]
                  && decision_k0[c][first] - (k + shift) <= 32 && (k + shift) - decision_k0[c][first] <= 32;
      corrected = 1'b0;
      if (localized)
        foreach (offset_at_kd_k[c][n])
          if (offset_at_kd_k[c][n] == decision_kd[c][first])
            corrected = offset_at_kd[c][n] == natural_from[c][s] + natural_step[c][s];
      if (first >= 0)
        note($sformatf("carrier %0d: natural slip %0d at entry %0d (symbol %0d), step %0d; %0d decisions within W, k0 %0d (%0d from it), kd %0d, sign %0d%s",
                       c, s, k, natural_m[c][s], natural_step[c][s], near, decision_k0[c][first],
                       decision_k0[c][first] - k, decision_kd[c][first], decision_sign[c][first],
                       corrected ? ", localized and corrected" : ""));
      else
        note($sformatf("carrier %0d: natural slip %0d at entry %0d (symbol %0d), step %0d, no decision within W", c,
                       s, k, natural_m[c][s], natural_step[c][s]));
      check(localized, $sformatf("carrier %0d: natural slip at entry %0d not localized within 32 entries", c, k));
      check(corrected, $sformatf("carrier %0d: natural slip at entry %0d not corrected at kd", c, k));
      good += localized && corrected;
    end
    return good;
  endfunction

  // A natural slip of the channel, decided and corrected
  task automatic test_noisy_natural_slip();
    int          revision;
    int          carrier;
    longint      symbol;
    longint      expected_k;
    longint      last_k;
    longint      awaited [4];
    int          seen [4];
    int          good;

    select_noisy_point();
    default_carriers();
    reset_and_configure();

    // Pick the channel for the model's revision, before the sources start
    revision = dm_revision(model[0]);
    carrier = revision < NATURAL_REVISIONS ? NATURAL_CARRIER[revision] : 0;
    symbol = revision < NATURAL_REVISIONS ? NATURAL_SYMBOL[revision] : -1;
    // A planted wrong point takes that point's own linewidth too, since a
    // linewidth set here would otherwise keep the slip at any point
    if (revision < NATURAL_REVISIONS) begin
      seed = NATURAL_SEED[revision];
      channel_linewidth = noisy_planted("point") ? 0.0 : NATURAL_LINEWIDTH[revision];
    end
    void'($value$plusargs("natural_seed=%d", seed));
    void'($value$plusargs("natural_carrier=%d", carrier));
    void'($value$plusargs("natural_symbol=%d", symbol));
    void'($value$plusargs("natural_linewidth=%f", channel_linewidth));
    if (symbol < 0) begin
      fail_check($sformatf("no channel with a natural slip is known for model revision %0d", revision));
      finish_test();
    end
    note($sformatf("model revision %0d: channel seed %0d on carrier %0d%s, natural slip expected at symbol %0d",
                   revision, 4 * seed + carrier, carrier,
                   channel_linewidth > 0.0 ? $sformatf(" at a linewidth x T of %0.2e", channel_linewidth) : "",
                   symbol));
    start_up_carriers(1'b0);
    for (int c = 0; c < 4; c++) begin
      follow_start(c);
      seen[c] = 0;
    end

    // Place the symbol among the entries, found from an entry already resolved
    last_k = -1;
    for (longint k = entries_tapped[carrier] - 1; k > entries_tapped[carrier] - 200 && last_k < 0; k--)
      if (tap_symbol_k[carrier][k % RING] == k) last_k = k;
    if (last_k < 0) begin
      fail_check($sformatf("carrier %0d: no resolved entry to place symbol %0d", carrier, symbol));
      finish_test();
    end
    expected_k = symbol + last_k - tap_symbol_m[carrier][last_k % RING];
    note($sformatf("carrier %0d: symbol %0d is entry %0d, the detector restarted at entry %0d and localizes slips from entry %0d",
                   carrier, symbol, expected_k, restart_k[carrier], first_localized(carrier)));
    check(expected_k >= first_localized(carrier) && expected_k > follow_next[carrier] + HALF_WINDOW,
          $sformatf("carrier %0d: entry %0d comes before the detector localizes slips", carrier, expected_k));
    if (!$test$plusargs("timeout_us="))
      timeout_us = $realtime / 1000.0 + (expected_k - entries_tapped[carrier] + 3 * DETECT_WINDOW + D) * SYMBOL_NS
                   / 1000.0 * 1.2 + 500.0;

    // Follow the phase until the slip has held N entries and its decision
    // has come, comparing each decision with the LAST_SLIP registers
    while (entries_tapped[carrier] < expected_k + 2 * DETECT_WINDOW) begin
      wait_us(5.0);
      for (int c = 0; c < 4; c++) begin
        follow(c);
        if (decision_k0[c].size() > seen[c]) begin
          seen[c] = decision_k0[c].size();
          wait_us(2.0);
          check_last_slip(c);
        end
      end
    end

    // Judge every carrier, the chosen one must show the slip
    for (int c = 0; c < 4; c++) begin
      follow(c);
      label_finish(c);
      good = judge_natural(c);
      note($sformatf("carrier %0d: entries %0d to %0d followed, %0d paused, %0d natural slips (%0d localized and corrected), %0d shorter excursions, %0d decisions",
                     c, follow_first[c], follow_next[c] - 1, follow_paused[c], natural_k[c].size(), good,
                     excursions[c], decision_k0[c].size()));
      check(follow_missing[c] == 0, $sformatf("carrier %0d: %0d entries without a model estimate", c,
                                              follow_missing[c]));
      if (c == carrier) begin
        check(natural_k[c].size() > 0,
              $sformatf("carrier %0d: no natural slip in the channel phase by entry %0d", c, follow_next[c] - 1));
        if (natural_k[c].size() > 0)
          check(natural_m[c][0] == symbol, $sformatf("carrier %0d: natural slip at symbol %0d, the model's search found %0d",
                                                     c, natural_m[c][0], symbol));
      end
      awaited[c] = decision_kd[c].size() > 0 ? decision_kd[c][$] + 200 : 0;
    end

    // Let the corrected spans leave the link
    wait_link_index(awaited, 600.0);
    run_and_finish(4'b0000, 4'b0000);
  endtask
