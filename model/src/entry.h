// Entry stream records
#pragma once

#include <cstdint>

namespace demod {

struct PacerEntry {
  bool erased = true;
  bool up = false;
  int i = 0;
  int q = 0;
  int channel_phase = 0;  // known to the statistics runs only
  bool fast = false;      // scaled while the level loop was in fast mode
};

struct EstimatorOutput {
  int64_t index = 0;
  PacerEntry entry;
  bool est_ok = false;
  int est = 0;
};

struct Decision {
  int64_t k0 = 0;
  int64_t kd = 0;
  int64_t k_trig = 0;
  int sign = 0;
};

struct AbsoluteLlrs {
  int li = 0;
  int lq = 0;
  int mi = 0;
  int mq = 0;
};

struct OutputEntry {
  int64_t index = -1;  // -1 for a fill entry
  int u0 = 0;
  int u1 = 0;
  int b0 = 0;
  int b1 = 0;
  bool up = false;
  bool slip = false;
  bool gap = true;
};

}  // namespace demod
