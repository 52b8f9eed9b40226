// Natural slip labels
#pragma once

#include <cstdint>
#include <vector>

namespace demod {

// A move of the quadrant offset that held for the hold length
struct NaturalSlip {
  int64_t k = 0;   // first entry at the new offset
  int step = 0;    // quadrants, usually +-1
  long long from = 0;
  bool after_restart = false;  // k in the first N entries after a detector restart
};

// A move that returned or changed again before the hold length
struct Excursion {
  int64_t first = 0;
  int64_t last = 0;
  int step = 0;
};

class NaturalSlipLabeller {
 public:
  explicit NaturalSlipLabeller(int hold) : hold_(hold) {}

  // Take the quadrant offset of entry k, entries in order. restart_zone
  // marks an entry at which the detector holds at most N entries.
  void update(int64_t k, long long offset, bool paused, bool restart_zone = false);

  // Close a move still open at the end of the run
  void finish(int64_t last);

  const std::vector<NaturalSlip> &slips() const { return slips_; }
  const std::vector<Excursion> &excursions() const { return excursions_; }

 private:
  int hold_;
  bool settled_ = false;
  long long level_ = 0;
  bool moving_ = false;
  long long candidate_ = 0;
  int64_t since_ = 0;
  int64_t held_ = 0;
  bool zone_ = false;
  std::vector<NaturalSlip> slips_;
  std::vector<Excursion> excursions_;
};

}  // namespace demod
