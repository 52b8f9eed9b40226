// Slip detector
#include "slip_detector.h"

#include <algorithm>

#include "arithmetic.h"

namespace demod {

SlipDetector::SlipDetector(const Config &config) : config_(config) { reset(); }

void SlipDetector::reset() {
  window_ = 2 * config_.half_window;
  phases_.assign(window_, 0);
  sum_a_ = 0;
  sum_b_ = 0;
  fill_ = 0;
  erasure_run_ = 0;
  armed_ = false;
  sgn_ = 0;
  best_ = 0;
  best_c_ = 0;
  pending_.clear();
  live_kd_.clear();
  overflow_count_ = 0;
  decision_count_ = 0;
  history_.assign(kHistoryBlocks, 0);
  empty_history();
  drift_ = 0;
  drift_next_ = 0;
  drift_valid_ = false;
  drift_applied_ = false;
  update_pending_ = false;
  declared_run_ = false;
  declared_ = false;
  drift_formed_ = false;
  drift_waiting_ = false;
  drift_waiting_value_ = 0;
  refused_count_ = 0;
  final_count_ = 0;
  settled_ = 0;
}

namespace {

int64_t floor_div(int64_t a, int64_t b) { return a >= 0 ? a / b : -((-a + b - 1) / b); }

}  // namespace

void SlipDetector::empty_history() {
  for (Young &young : young_) young = Young();
  history_count_ = 0;
  history_write_ = 0;
  history_sum_ = 0;
}

// Add a final block sum, and take a new drift term at 8, 16, 32 and 64 blocks
void SlipDetector::push_history(uint32_t block_sum) {
  if (history_count_ == kHistoryBlocks) history_sum_ -= int32_t(history_[history_write_]);
  history_[history_write_] = block_sum;
  history_write_ = (history_write_ + 1) % kHistoryBlocks;
  history_sum_ += int32_t(block_sum);
  history_count_ = std::min(history_count_ + 1, kHistoryBlocks);
  for (int blocks = kFirstHistory, shift = 3; blocks <= kHistoryBlocks; blocks *= 2, ++shift)
    if (history_count_ == blocks) {
      drift_next_ = int32_t(history_sum_ >> shift);
      update_pending_ = config_.revision < 3;
      drift_formed_ = config_.revision >= 3;
    }
}

// Test a final block sum against the median of itself and its four younger
// neighbours. It lies more than the limit above that median exactly when at
// least three neighbours lie more than the limit below it, and the same holds
// for below, so no sort is needed.
bool SlipDetector::stands_out(uint32_t tested, const uint32_t *neighbours) const {
  const int64_t limit = int64_t(config_.refuse_limit) * (kQuadrant / 16) * config_.half_window;
  int lower = 0, higher = 0;
  for (int n = 0; n < kMedianSums - 1; ++n) {
    int64_t difference = int64_t(int32_t(tested)) - int64_t(int32_t(neighbours[n]));
    lower += difference > limit;
    higher += -difference > limit;
  }
  return lower >= 3 || higher >= 3;
}

int SlipDetector::correction_at(int64_t k) const {
  int quadrants = 0;
  for (const Decision &decision : pending_)
    if (decision.kd == k) quadrants += decision.sign;
  return quadrants;
}

void SlipDetector::exact_sums(int64_t k, uint32_t &a, uint32_t &b) const {
  const int n = config_.half_window;
  a = 0;
  b = 0;
  for (int64_t j = k - 2 * n + 1; j <= k; ++j) {
    uint32_t phase = j < start_ ? 0 : phases_[j % window_];
    if (j > k - n)
      a += phase;
    else
      b += phase;
  }
}

SlipDetector::Result SlipDetector::process(int64_t k, bool erased, bool up, uint32_t phase, bool fast) {
  const int n = config_.half_window;
  const uint32_t quadrant = kQuadrant;
  const bool drift_rule = config_.revision >= 2;
  const int64_t position = k - floor_div(k, n) * n;
  Result result;

  // Restart on a declared run and at the symbol after it (release 1.2),
  // or from the 64th erasure of a run (up to release 1.1)
  bool restart_symbol = false;
  drift_applied_ = false;
  if (drift_rule) {
    declared_ = !up || (declared_run_ && erased);
    restart_symbol = declared_run_ && !declared_;
    declared_run_ = declared_;
    if (declared_) empty_history();
    if (declared_ || restart_symbol) fill_ = 0;
    if (update_pending_ && position == kApplyEntry) {
      drift_ = drift_next_;
      drift_valid_ = true;
      drift_applied_ = true;
      update_pending_ = false;
    }

    // Take a formed drift term only while no candidate is armed (release 1.3)
    if (drift_formed_ && position == kApplyEntry) {
      drift_waiting_ = !(armed_ && config_.drift_drop_armed);
      drift_waiting_value_ = drift_next_;
      drift_formed_ = false;
    }
    if (drift_waiting_ && !armed_) {
      drift_ = drift_waiting_value_;
      drift_valid_ = true;
      drift_applied_ = true;
      drift_waiting_ = false;
    }
  } else {
    if (!erased && erasure_run_ >= kRestartRun) {
      fill_ = 0;
      armed_ = false;
    }
    erasure_run_ = erased ? std::min(erasure_run_ + 1, kRestartRun) : 0;
    if (erasure_run_ >= kRestartRun) {
      fill_ = 0;
      armed_ = false;
    }
  }
  fill_ = std::min(fill_ + 1, window_);
  settled_ = fast ? 0 : std::min(settled_ + 1, window_);

  // Correct entries unwrapped before a pending kd
  uint32_t stored = phase;
  for (const Decision &decision : pending_)
    if (k < decision.kd) stored -= uint32_t(decision.sign) * quadrant;
  pending_.erase(std::remove_if(pending_.begin(), pending_.end(),
                                [k](const Decision &decision) { return decision.kd <= k; }),
                 pending_.end());

  // Slide both half windows
  uint32_t &slot = phases_[k % window_];
  uint32_t middle = phases_[(k - n + window_) % window_];
  uint32_t oldest = slot;
  sum_a_ += stored - middle;
  sum_b_ += middle - oldest;
  slot = stored;

  // Step the state machine on D, less the drift term from release 1.2
  const uint32_t block_sum = sum_a_ - sum_b_;
  int64_t difference = int32_t(drift_rule ? block_sum - uint32_t(drift_) : block_sum);
  int64_t threshold = int64_t(n) * config_.threshold_phase;
  int64_t candidate = k - n + 1;
  bool decide = false;
  if (drift_rule && declared_) {
    decide = armed_;
    result.at_declaration = armed_;
    armed_ = false;
  } else if (fill_ < window_ || (drift_rule && !drift_valid_)) {
    armed_ = false;
  } else if (!armed_) {
    if ((difference > threshold || -difference > threshold) && !(config_.arm_after_fast && fast)) {
      armed_ = true;
      sgn_ = difference > 0 ? 1 : -1;
      best_ = sgn_ * difference;
      best_c_ = candidate;
    }
  } else {
    if (sgn_ * difference > best_) {
      best_ = sgn_ * difference;
      best_c_ = candidate;
    }
    if (sgn_ * difference <= threshold) {
      decide = true;
      armed_ = false;
    }
  }

  // Age the block four blocks back into the history, and take this block's sum
  if (drift_rule && !declared_ && position == n - 1) {
    int64_t block = floor_div(k, n);
    Young &young = young_[block % kYoungBlocks];
    if (young.valid && young.block == block - kYoungBlocks) {
      uint32_t neighbours[kMedianSums - 1] = {young_[(block + 1) % kYoungBlocks].sum,
                                              young_[(block + 2) % kYoungBlocks].sum,
                                              young_[(block + 3) % kYoungBlocks].sum, block_sum};
      bool refuse = config_.refuse_limit > 0 && stands_out(young.sum, neighbours);
      ++final_count_;
      if (refuse) {
        ++refused_count_;
        result.refused = true;
        result.refused_block = young.block;
      } else {
        push_history(young.sum);
      }
    }
    young.valid = fill_ == window_ && (!config_.history_after_fast || settled_ == window_);
    young.block = block;
    young.sum = block_sum;
  }
  if (!decide) {
    result.at_declaration = false;
    return result;
  }

  // Refuse at the live span limit
  const int64_t depth = config_.span_depth;
  while (!live_kd_.empty() && live_kd_.front() <= k - depth) live_kd_.pop_front();
  if (int(live_kd_.size()) >= config_.live_spans) {
    ++overflow_count_;
    result.overflow = true;
    return result;
  }

  Decision decision;
  decision.sign = sgn_;
  decision.k0 = std::max(best_c_, k - depth + 64);
  decision.kd = k + config_.decision_delay;
  decision.k_trig = k;

  // Correct the stored phases of [k0, k_trig]
  uint32_t step = uint32_t(decision.sign) * quadrant;
  int64_t first = std::max(decision.k0, k - window_ + 1);
  for (int64_t j = first; j <= k; ++j) phases_[j % window_] -= step;
  int64_t count_a = k - std::max(decision.k0, k - n + 1) + 1;
  int64_t count_b = std::max<int64_t>(0, k - n - std::max(decision.k0, k - window_ + 1) + 1);
  sum_a_ -= step * uint32_t(count_a);
  sum_b_ -= step * uint32_t(count_b);

  // Correct the block sums taken up to k_trig that hold entries from k0 on
  if (drift_rule) {
    int64_t first_block = floor_div(decision.k0, n);
    int64_t offset = decision.k0 - first_block * n;
    for (Young &young : young_) {
      if (!young.valid || young.block * n + n - 1 > k) continue;
      if (young.block == first_block) young.sum -= step * uint32_t(n - offset);
      if (young.block == first_block + 1) young.sum -= step * uint32_t(offset);
    }
  }

  pending_.push_back(decision);
  live_kd_.push_back(decision.kd);
  ++decision_count_;
  result.decision = true;
  result.accepted = decision;
  return result;
}

}  // namespace demod
