// Derotation and demapper
#pragma once

#include <cstdint>

#include "entry.h"

namespace demod {

class DerotateDemap {
 public:
  DerotateDemap();
  void derotate(uint32_t theta, int i, int q, int64_t &yi, int64_t &yq) const;
  AbsoluteLlrs demap(uint32_t theta, int i, int q, int llr_scale, bool qam16) const;

  // Squared distance of the derotated symbol to the nearest point
  int error_square(uint32_t theta, int i, int q, bool qam16) const;
  static int error_magnitude(int64_t y, bool qam16);

  // Rotate the LLRs by a number of quadrants (multiply the symbol by j^n)
  static AbsoluteLlrs rotate(const AbsoluteLlrs &llrs, int quadrants);

  int cosine(int f) const { return cosine_[f]; }
  int sine(int f) const { return sine_[f]; }

 private:
  int cosine_[256];
  int sine_[256];
};

}  // namespace demod
