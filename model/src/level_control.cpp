// Gain stage and level loop
#include "level_control.h"

#include <algorithm>

#include "arithmetic.h"

namespace demod {

constexpr int LevelControl::kCoarse[25];
constexpr int LevelControl::kFine[16];

LevelControl::LevelControl(bool qam16) : qam16_(qam16) { reset(); }

void LevelControl::reset() {
  code_ = 0;
  word_ = kUnityWord;
  has_next_ = true;
  next_code_ = gain_start_;
  position_ = 0;
  sum_ = 0;
  fast_blocks_ = kFastBlocks;
  held_ = false;
  blocks_ = 0;
  last_error_ = 0;
}

void LevelControl::set_registers_from(int64_t index, const LevelRegisters &registers) {
  while (!pending_registers_.empty() && pending_registers_.back().index >= index) pending_registers_.pop_back();
  pending_registers_.push_back({index, registers});
}

int LevelControl::clamp_code(int code) {
  int value = int(int16_t(uint16_t(code)));
  return std::max(-kGainLimit, std::min(kGainLimit, value));
}

int LevelControl::word_of(int code) {
  int steps = (clamp_code(code) + kGainLimit + 8) >> 4;
  int64_t product = int64_t(kCoarse[steps >> 4]) * kFine[steps & 15];
  return int((product + 32768) >> 16);
}

int LevelControl::scale(int x, int word) {
  int64_t rounded = (int64_t(x < 0 ? -x : x) * word + (1 << (kWordShift - 1))) >> kWordShift;
  return x < 0 ? -int(std::min<int64_t>(rounded, 128)) : int(std::min<int64_t>(rounded, 127));
}

int LevelControl::log_of(int64_t sum) {
  if (sum <= 0) return 0;
  int top = 0;
  while ((sum >> (top + 1)) != 0) ++top;
  int mantissa = int(((sum << 6) >> top) & 63);
  return 64 * top + mantissa;
}

int LevelControl::step_of(int error, bool fast) {
  int step = int(rsym(12 * int64_t(error), fast ? 1 : 5));
  return std::max(-kStepLimit, std::min(kStepLimit, step));
}

bool LevelControl::apply(int64_t index, PacerEntry &entry) {
  // Take the register writes due at this entry
  while (!pending_registers_.empty() && pending_registers_.front().index <= index) {
    registers_ = pending_registers_.front().registers;
    pending_registers_.pop_front();
  }

  // Hold at a declared loss, and acquire again after it
  if (!entry.up) {
    held_ = true;
    position_ = 0;
    sum_ = 0;
    fast_blocks_ = kFastBlocks;
    if (!entry.erased) {
      entry.i = scale(entry.i, word_);
      entry.q = scale(entry.q, word_);
    }
    return false;
  }
  held_ = false;
  if (entry.erased) return false;

  // Scale and measure
  entry.i = scale(entry.i, word_);
  entry.q = scale(entry.q, word_);
  sum_ += entry.i * entry.i + entry.q * entry.q;
  ++position_;

  // Switch to the new code for the entries after this one
  const bool fast = fast_blocks_ > 0;
  if (position_ == (fast ? kFastBlock : kApplyAt) && has_next_) {
    code_ = next_code_;
    word_ = word_of(code_);
    has_next_ = false;
  }
  if (position_ < (fast ? kFastBlock : kBlock)) return false;

  // Update the loop at the block end
  last_error_ = reference_log(qam16_, fast) - log_of(sum_);
  if (registers_.manual)
    next_code_ = clamp_code(registers_.gain_manual);
  else if (registers_.freeze)
    next_code_ = code_;
  else
    next_code_ = clamp_code(code_ + step_of(last_error_, fast));
  has_next_ = true;
  if (fast_blocks_ > 0) --fast_blocks_;

  // Acquire again in fast mode after a large level change
  const bool looping = !registers_.manual && !registers_.freeze;
  if (fast_on_error_ > 0 && looping && !fast && std::abs(last_error_) >= fast_on_error_)
    fast_blocks_ = kFastBlocks;
  ++blocks_;
  position_ = 0;
  sum_ = 0;
  return true;
}

}  // namespace demod
