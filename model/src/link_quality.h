// Link quality readout
#pragma once

#include <cstdint>
#include <deque>

namespace demod {

class LinkQuality {
 public:
  static constexpr int kBlockSymbols = 65536;
  static constexpr int kOffsetBlocks = 16;
  static constexpr int kHistory = 256;

  // Window words of the snapshot
  enum Word {
    kSnapshotBlock = 8,
    kLevel = 9,
    kClipped = 10,
    kErrorSum = 11,
    kOffset = 12,
    kFlags = 13,
  };

  struct Snapshot {
    uint32_t block = 0;
    int level = 0;
    bool level_fast = false;
    bool level_held = false;
    uint32_t clipped = 0;
    uint32_t error_sum = 0;
    int32_t offset = 0;
    bool drift_invalid = false;
    bool drift_held = false;
    int flagged = 0;
    uint32_t word(int n) const;
  };

  explicit LinkQuality(bool qam16);
  void reset();

  // Raw entry as the pacer issues it, with the gain code that scaled it
  void input(bool erased, int i, int q, int gain, bool fast, bool held);

  // Entry past the detector and the demapper. drift_applied marks the entry
  // at which the detector took a new drift term.
  void output(bool erased, bool up, int error_square, int32_t drift, bool drift_valid, bool drift_applied);

  const Snapshot &snapshot() const { return live_; }
  bool block_ended() const { return block_ended_; }

  // Snapshot of an earlier block, if still kept (block 0 reads all zero)
  bool find(uint32_t block, Snapshot &snapshot) const;

  static int saturate16(int64_t x) { return x > 32767 ? 32767 : (x < -32768 ? -32768 : int(x)); }
  static int32_t saturate32(int64_t x);

 private:
  bool qam16_;

  // Input side
  int input_count_ = 0;
  uint32_t clipped_ = 0;
  uint32_t block_clipped_ = 0;
  int block_level_ = 0;
  bool block_fast_ = false;
  bool block_held_ = false;

  // Detector and demapper side
  int output_count_ = 0;
  uint32_t error_sum_ = 0;
  bool declared_run_ = false;
  bool held_ = false;
  bool invalid_seen_ = false;
  bool held_seen_ = false;

  // Offset average
  int32_t samples_[kOffsetBlocks];
  bool sample_flags_[kOffsetBlocks];
  int sample_pointer_ = 0;
  int64_t offset_sum_ = 0;
  int flagged_ = 0;

  Snapshot live_;
  bool block_ended_ = false;
  std::deque<Snapshot> history_;
};

}  // namespace demod
