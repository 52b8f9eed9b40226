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
    bool at_declaration = false;
    bool refused = false;        // a final block sum was left out of the history
    int64_t refused_block = 0;
    Decision accepted;
  };

  // Erasures that restart the detector, whatever the estimator window,
  // up to release 1.1
  static constexpr int kRestartRun = 64;

  // Drift history from release 1.2, in blocks of N entries
  static constexpr int kYoungBlocks = 4;
  static constexpr int kHistoryBlocks = 64;
  static constexpr int kFirstHistory = 8;
  static constexpr int kApplyEntry = 16;

  // Block sums in the median of the outlier test, release 1.3
  static constexpr int kMedianSums = 5;

  explicit SlipDetector(const Config &config);
  void reset();
  void set_start(int64_t start) { start_ = start; }

  // Quadrants to subtract from the unwrap state at entry k
  int correction_at(int64_t k) const;

  Result process(int64_t k, bool erased, bool up, uint32_t phase, bool fast = false);

  uint32_t sum_a() const { return sum_a_; }
  uint32_t sum_b() const { return sum_b_; }
  void exact_sums(int64_t k, uint32_t &a, uint32_t &b) const;
  int fill() const { return fill_; }
  bool armed() const { return armed_; }
  uint64_t overflow_count() const { return overflow_count_; }
  uint64_t decision_count() const { return decision_count_; }

  // Drift term P = N * N * F, release 1.2
  int32_t drift() const { return drift_; }
  bool drift_valid() const { return drift_valid_; }
  bool drift_applied() const { return drift_applied_; }
  int history_count() const { return history_count_; }
  int64_t history_sum() const { return history_sum_; }
  bool declared() const { return declared_; }

  // Drift history outlier test, release 1.3
  uint64_t refused_count() const { return refused_count_; }
  uint64_t final_count() const { return final_count_; }
  bool drift_waiting() const { return drift_waiting_; }
  bool window_full() const { return fill_ == window_; }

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

  // Drift history
  struct Young {
    bool valid = false;
    int64_t block = 0;
    uint32_t sum = 0;
  };
  void empty_history();
  void push_history(uint32_t block_sum);
  bool stands_out(uint32_t tested, const uint32_t *neighbours) const;
  Young young_[kYoungBlocks];
  std::vector<uint32_t> history_;
  int history_count_ = 0;
  int history_write_ = 0;
  int64_t history_sum_ = 0;
  int32_t drift_ = 0;
  int32_t drift_next_ = 0;
  bool drift_valid_ = false;
  bool drift_applied_ = false;
  bool update_pending_ = false;
  bool declared_run_ = false;
  bool declared_ = false;

  // Drift term formed, and waiting for IDLE, release 1.3
  bool drift_formed_ = false;
  bool drift_waiting_ = false;
  int32_t drift_waiting_value_ = 0;
  uint64_t refused_count_ = 0;
  uint64_t final_count_ = 0;
  int settled_ = 0;  // entries since the last one scaled in fast mode, up to W

  std::vector<Decision> pending_;
  std::deque<int64_t> live_kd_;
  uint64_t overflow_count_ = 0;
  uint64_t decision_count_ = 0;
};

}  // namespace demod
