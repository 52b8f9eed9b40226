// Link quality readout
#include "link_quality.h"

namespace demod {

uint32_t LinkQuality::Snapshot::word(int n) const {
  switch (n) {
    case kSnapshotBlock: return block;
    case kLevel: return uint32_t(level) & 0xFFFF;
    case kClipped: return clipped;
    case kErrorSum: return error_sum;
    case kOffset: return uint32_t(offset);
    case kFlags:
      return uint32_t(flagged != 0) | uint32_t(drift_invalid) << 1 | uint32_t(drift_held) << 2 |
             uint32_t(level_fast) << 3 | uint32_t(level_held) << 4 | uint32_t(flagged) << 8;
    default: return 0;
  }
}

int32_t LinkQuality::saturate32(int64_t x) {
  if (x > INT32_MAX) return INT32_MAX;
  if (x < INT32_MIN) return INT32_MIN;
  return int32_t(x);
}

LinkQuality::LinkQuality(bool qam16) : qam16_(qam16) { reset(); }

void LinkQuality::reset() {
  input_count_ = 0;
  clipped_ = 0;
  block_clipped_ = 0;
  block_level_ = 0;
  block_fast_ = false;
  block_held_ = false;
  output_count_ = 0;
  error_sum_ = 0;
  declared_run_ = false;
  held_ = false;
  invalid_seen_ = false;
  held_seen_ = false;

  // Start the average from samples of zero, each flagged
  for (int n = 0; n < kOffsetBlocks; ++n) {
    samples_[n] = 0;
    sample_flags_[n] = true;
  }
  sample_pointer_ = 0;
  offset_sum_ = 0;
  flagged_ = kOffsetBlocks;

  live_ = Snapshot();
  block_ended_ = false;
  history_.clear();
}

void LinkQuality::input(bool erased, int i, int q, int gain, bool fast, bool held) {
  if (erased) return;

  // Count the components at the rails
  clipped_ += (i == -128 || i == 127) + (q == -128 || q == 127);

  // Take the block's values at its last real symbol
  if (++input_count_ < kBlockSymbols) return;
  input_count_ = 0;
  block_clipped_ = clipped_;
  clipped_ = 0;
  block_level_ = saturate16(-int64_t(gain));
  block_fast_ = fast;
  block_held_ = held;
}

void LinkQuality::output(bool erased, bool up, int error_square, int32_t drift, bool drift_valid,
                         bool drift_applied) {
  block_ended_ = false;

  // Hold the drift term from a declared entry to the next new term
  bool declared = !up || (declared_run_ && erased);
  declared_run_ = declared;
  if (declared)
    held_ = true;
  else if (drift_applied)
    held_ = false;
  invalid_seen_ = invalid_seen_ || !drift_valid;
  held_seen_ = held_seen_ || held_;
  if (erased) return;

  error_sum_ += uint32_t(error_square);
  if (++output_count_ < kBlockSymbols) return;
  output_count_ = 0;

  // Average the drift term over the last 16 blocks
  bool flag = invalid_seen_ || held_seen_;
  offset_sum_ += int64_t(drift) - samples_[sample_pointer_];
  flagged_ += int(flag) - int(sample_flags_[sample_pointer_]);
  samples_[sample_pointer_] = drift;
  sample_flags_[sample_pointer_] = flag;
  sample_pointer_ = (sample_pointer_ + 1) % kOffsetBlocks;

  // Take the snapshot
  live_.block += 1;
  live_.level = block_level_;
  live_.level_fast = block_fast_;
  live_.level_held = block_held_;
  live_.clipped = block_clipped_;
  live_.error_sum = error_sum_;
  live_.offset = saturate32(offset_sum_ >> (qam16_ ? 2 : 4));
  live_.drift_invalid = invalid_seen_;
  live_.drift_held = held_seen_;
  invalid_seen_ = false;
  held_seen_ = false;
  live_.flagged = flagged_;
  error_sum_ = 0;
  block_ended_ = true;

  history_.push_back(live_);
  if (int(history_.size()) > kHistory) history_.pop_front();
}

bool LinkQuality::find(uint32_t block, Snapshot &snapshot) const {
  if (block == 0) {
    snapshot = Snapshot();
    return true;
  }
  for (const Snapshot &kept : history_)
    if (kept.block == block) {
      snapshot = kept;
      return true;
    }
  return false;
}

}  // namespace demod
