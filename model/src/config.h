// Carrier pipeline sizes
#pragma once

namespace demod {

// 16QAM detector threshold from release 1.1
constexpr int kQam16ThresholdRevision1 = 2560;

// 16QAM estimator hold from release 1.1, in symbols of the window
constexpr int kQam16HoldBelowRevision1 = 32;

// QPSK estimator hold from release 1.2, in symbols of the window
constexpr int kQpskHoldBelowRevision2 = 32;

// Revision that the RTL builds, 3 for release 1.3
constexpr int kCurrentRevision = 3;

// Drift history refusal limit from release 1.3, in sixteenths of Q * N
constexpr int kRefuseLimitRevision3 = 8;

struct Config {
  bool qam16 = false;
  int revision = 0;            // 0 release 1.0, 1 release 1.1, 2 release 1.2, 3 release 1.3
  int est_window = 64;         // L
  bool est_interpolate = false;  // interpolate between test phases (16QAM)
  int est_hold_below = 0;      // symbols in the window below which est holds
  int detect_window = 4096;    // W
  int half_window = 2048;      // N
  int span_depth = 8192;       // D
  int decision_delay = 16;     // G
  int live_spans = 8;
  int threshold_phase = 2048;  // T = N * THRESHOLD_PHASE

  // Drift history outlier limit in sixteenths of Q * N, and whether a drift
  // term that meets an armed candidate is dropped instead of waiting
  int refuse_limit = 0;
  bool drift_drop_armed = false;

  // Feed the detector the channel phase instead of the estimate. Statistics
  // runs use it to split the false slips between detector and estimator.
  bool detect_channel_phase = false;

  // Gain stage and level loop ahead of the estimator, from release 1.3
  bool level_control = false;

  // Level rules after release 1.3, off unless asked for. The drift history
  // takes only block sums whose whole window the loop scaled out of fast
  // mode, a slow block whose error reaches fast_on_error (log units, 0 for
  // never) puts the loop back in fast mode, and no candidate arms on an
  // entry scaled in fast mode.
  bool history_after_fast = false;
  int fast_on_error = 0;
  bool arm_after_fast = false;

  // GAIN_START of every core reset, the signed 16-bit register code in
  // 1/256 dB, which the loop clamps like every other code
  int gain_start = 0;

  static Config for_variant(bool qam16, int revision = kCurrentRevision) {
    Config config;
    config.qam16 = qam16;
    config.revision = revision;
    config.detect_window = qam16 ? 2048 : 4096;
    config.half_window = config.detect_window / 2;
    config.span_depth = 2 * config.detect_window;

    // Release 1.1, 16QAM only
    if (qam16 && revision >= 1) {
      config.threshold_phase = kQam16ThresholdRevision1;
      config.est_interpolate = true;
      config.est_hold_below = kQam16HoldBelowRevision1;
    }

    // Release 1.2, QPSK
    if (!qam16 && revision >= 2) config.est_hold_below = kQpskHoldBelowRevision2;

    // Release 1.3, both variants
    if (revision >= 3) {
      config.refuse_limit = kRefuseLimitRevision3;
      config.drift_drop_armed = true;
    }
    config.level_control = revision >= 3;
    return config;
  }
};

}  // namespace demod
