// Gain stage and level loop
#pragma once

#include <cstdint>
#include <deque>

#include "entry.h"

namespace demod {

struct LevelRegisters {
  bool freeze = false;
  bool manual = false;
  int gain_manual = 0;  // signed 16-bit code
};

class LevelControl {
 public:
  static constexpr int kBlock = 128;          // real symbols per loop update
  static constexpr int kApplyAt = 64;         // real symbols of a block after which a new code applies
  static constexpr int kFastBlock = 32;       // the same in fast mode, where a new code applies at the block end
  static constexpr int kFastBlocks = 128;     // blocks of fast mode after a reset or a return
  static constexpr int kStepLimit = 25;       // codes per update (0.1 dB)
  static constexpr int kGainLimit = 3072;     // codes (12 dB)
  static constexpr int kUnityWord = 4096;     // gain word of 0 dB
  static constexpr int kWordShift = 12;
  static constexpr int kSumBits = 23;
  // Tables written by level_control_tables.py
  static constexpr int kCoarse[25] = {1029, 1154, 1295, 1453, 1631, 1830, 2053, 2303, 2584, 2900, 3254, 3651, 4096, 4596, 5157, 5786, 6492, 7284, 8173, 9170, 10289, 11544, 12953, 14533, 16306};
  static constexpr int kFine[16] = {65536, 66009, 66486, 66966, 67450, 67937, 68427, 68922, 69419, 69921, 70425, 70934, 71446, 71962, 72482, 73005};

  explicit LevelControl(bool qam16);
  void reset();

  // Start code of the next reset (GAIN_START)
  void set_gain_start(int code) { gain_start_ = clamp_code(code); }

  // Go back to fast mode after a slow block whose error reaches limit, 0 for never
  void set_fast_on_error(int limit) { fast_on_error_ = limit; }

  // Register values used by the block ends of entry index and later
  void set_registers_from(int64_t index, const LevelRegisters &registers);
  void set_registers(const LevelRegisters &registers) { registers_ = registers; pending_registers_.clear(); }

  // Scale one entry in place. Returns true when the entry ended a block.
  bool apply(int64_t index, PacerEntry &entry);

  int gain() const { return code_; }
  int gain_word() const { return word_; }
  bool fast() const { return fast_blocks_ > 0; }
  bool held() const { return held_; }
  int position() const { return position_; }
  int64_t blocks() const { return blocks_; }
  int last_error() const { return last_error_; }
  const LevelRegisters &registers() const { return registers_; }

  // Arithmetic of the stage, shared with the tests
  static int clamp_code(int code);
  static int word_of(int code);
  static int scale(int x, int word);
  static int log_of(int64_t sum);
  static int reference_log(bool qam16, bool fast = false) { return (qam16 ? 1296 : 1280) - (fast ? 128 : 0); }
  static int step_of(int error, bool fast);

 private:
  struct RegisterChange {
    int64_t index;
    LevelRegisters registers;
  };

  bool qam16_;
  int gain_start_ = 0;
  int fast_on_error_ = 0;
  LevelRegisters registers_;
  std::deque<RegisterChange> pending_registers_;
  int code_ = 0;
  int word_ = kUnityWord;
  bool has_next_ = false;
  int next_code_ = 0;
  int position_ = 0;
  int64_t sum_ = 0;
  int fast_blocks_ = 0;
  bool held_ = false;
  int64_t blocks_ = 0;
  int last_error_ = 0;
};

}  // namespace demod
