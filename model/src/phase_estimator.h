// Phase estimator
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "config.h"
#include "entry.h"

namespace demod {

// Fourth-power estimator terms and angle CORDIC
class FourthPowerEstimator {
 public:
  static void symbol_terms(int i, int q, int64_t &x, int64_t &y);
  static int cordic_phi4(int64_t x_sum, int64_t y_sum);
  static int estimate(int64_t x_sum, int64_t y_sum) { return int(cordic_phi4(x_sum, y_sum) >> 2); }
  static const std::array<int, 14> &angle_table();
};

// Blind phase search distances and minimum tree
class BlindPhaseSearch {
 public:
  static constexpr int kPhases = 16;
  static constexpr int kKeyShift = 9;
  static constexpr int kRiseBits = 4;
  static constexpr int kFractionBits = 3;
  BlindPhaseSearch();
  void distances(int i, int q, int32_t out[kPhases]) const;
  static int slice(int64_t t);
  static int estimate(const int64_t sums[kPhases]);
  static int interpolate(const int64_t sums[kPhases]);
  int cosine(int b) const { return cosine_[b]; }
  int sine(int b) const { return sine_[b]; }

 private:
  int cosine_[kPhases];
  int sine_[kPhases];
};

// Centred sliding window over L entries
class PhaseEstimator {
 public:
  explicit PhaseEstimator(const Config &config);
  void reset();
  void set_start(int64_t start) { start_ = start; }
  bool push(const PacerEntry &entry, EstimatorOutput &output);

 private:
  struct Slot {
    PacerEntry entry;
    int64_t x = 0;
    int64_t y = 0;
    int32_t distance[BlindPhaseSearch::kPhases] = {};
  };

  Config config_;
  BlindPhaseSearch search_;
  std::vector<Slot> window_;
  int64_t start_ = 0;
  int64_t pushed_ = 0;
  int64_t x_sum_ = 0;
  int64_t y_sum_ = 0;
  int64_t distance_sum_[BlindPhaseSearch::kPhases] = {};
  int symbols_in_window_ = 0;
  int held_est_ = 0;
};

}  // namespace demod
