// Slip detector
#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "config.h"
#include "entry.h"

namespace demod {

class SlipDetector {
 public:
  struct Result {
    bool decision = false;
    bool overflow = false;
    Decision accepted;
  };

  // Erasures that restart the detector, whatever the estimator window
  static constexpr int kRestartRun = 64;

  explicit SlipDetector(const Config &config);
  void reset();
  void set_start(int64_t start) { start_ = start; }

  // Quadrants to subtract from the unwrap state at entry k
  int correction_at(int64_t k) const;

  Result process(int64_t k, bool erased, uint32_t phase);

  uint32_t sum_a() const { return sum_a_; }
  uint32_t sum_b() const { return sum_b_; }
  void exact_sums(int64_t k, uint32_t &a, uint32_t &b) const;
  int fill() const { return fill_; }
  bool armed() const { return armed_; }
  uint64_t overflow_count() const { return overflow_count_; }
  uint64_t decision_count() const { return decision_count_; }

 private:
  Config config_;
  int64_t start_ = 0;
  int window_ = 0;
  std::vector<uint32_t> phases_;
  uint32_t sum_a_ = 0;
  uint32_t sum_b_ = 0;
  int fill_ = 0;
  int erasure_run_ = 0;

  bool armed_ = false;
  int sgn_ = 0;
  int64_t best_ = 0;
  int64_t best_c_ = 0;

  std::vector<Decision> pending_;
  std::deque<int64_t> live_kd_;
  uint64_t overflow_count_ = 0;
  uint64_t decision_count_ = 0;
};

}  // namespace demod
