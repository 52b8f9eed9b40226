// Natural slip labels
#include "natural_slips.h"

namespace demod {

void NaturalSlipLabeller::update(int64_t k, long long offset, bool paused, bool restart_zone) {
  // Forget the offset across a pause
  if (paused) {
    finish(k - 1);
    settled_ = false;
    return;
  }
  if (!settled_) {
    settled_ = true;
    level_ = offset;
    return;
  }

  // Follow an open move
  if (moving_) {
    if (offset == candidate_) {
      if (++held_ >= hold_) {
        slips_.push_back({since_, int(candidate_ - level_), level_, zone_});
        level_ = candidate_;
        moving_ = false;
      }
      return;
    }
    finish(k - 1);
  }

  // Open a move
  if (offset != level_) {
    moving_ = true;
    candidate_ = offset;
    since_ = k;
    held_ = 1;
    zone_ = restart_zone;
    if (held_ >= hold_) {
      slips_.push_back({since_, int(candidate_ - level_), level_, zone_});
      level_ = candidate_;
      moving_ = false;
    }
  }
}

void NaturalSlipLabeller::finish(int64_t last) {
  if (moving_) excursions_.push_back({since_, last, int(candidate_ - level_)});
  moving_ = false;
}

}  // namespace demod
