// Derotation and demapper
#include "derotate_demap.h"

#include <cmath>

#include "arithmetic.h"

namespace demod {

DerotateDemap::DerotateDemap() {
  for (int f = 0; f < 256; ++f) {
    cosine_[f] = int(std::round(1024.0 * std::cos(2.0 * M_PI * f / 1024.0)));
    sine_[f] = int(std::round(1024.0 * std::sin(2.0 * M_PI * f / 1024.0)));
  }
}

void DerotateDemap::derotate(uint32_t theta, int i, int q, int64_t &yi, int64_t &yq) const {
  // Round the angle to 1/1024 turn
  int index = int((((theta & 0x3FFF) + 8) >> 4) & 1023);
  int quadrant = index >> 8;
  int fine = index & 255;

  // Rotate by the fine angle
  int64_t ri = rsym(int64_t(i) * cosine_[fine] + int64_t(q) * sine_[fine], 10);
  int64_t rq = rsym(int64_t(q) * cosine_[fine] - int64_t(i) * sine_[fine], 10);

  // Rotate back by whole quadrants
  switch (quadrant) {
    case 0: yi = ri; yq = rq; break;
    case 1: yi = rq; yq = -ri; break;
    case 2: yi = -ri; yq = -rq; break;
    default: yi = -rq; yq = ri; break;
  }
}

AbsoluteLlrs DerotateDemap::demap(uint32_t theta, int i, int q, int llr_scale, bool qam16) const {
  int64_t yi, yq;
  derotate(theta, i, q, yi, yq);

  AbsoluteLlrs llrs;
  llrs.li = sat15(rsym(yi * llr_scale, 8));
  llrs.lq = sat15(rsym(yq * llr_scale, 8));
  if (qam16) {
    int64_t inner_i = 64 - (yi < 0 ? -yi : yi);
    int64_t inner_q = 64 - (yq < 0 ? -yq : yq);
    llrs.mi = sat15(rsym(inner_i * llr_scale, 8));
    llrs.mq = sat15(rsym(inner_q * llr_scale, 8));
  }
  return llrs;
}

int DerotateDemap::error_magnitude(int64_t y, bool qam16) {
  int64_t magnitude = y < 0 ? -y : y;
  int64_t level = qam16 && magnitude >= 64 ? 96 : (qam16 ? 32 : 64);
  int64_t error = magnitude - level;
  return int(error < 0 ? -error : error);
}

int DerotateDemap::error_square(uint32_t theta, int i, int q, bool qam16) const {
  int64_t yi, yq;
  derotate(theta, i, q, yi, yq);
  int error_i = error_magnitude(yi, qam16);
  int error_q = error_magnitude(yq, qam16);
  return error_i * error_i + error_q * error_q;
}

AbsoluteLlrs DerotateDemap::rotate(const AbsoluteLlrs &llrs, int quadrants) {
  AbsoluteLlrs out = llrs;
  for (int n = 0; n < (quadrants & 3); ++n) {
    AbsoluteLlrs turned;
    turned.li = -out.lq;
    turned.lq = out.li;
    turned.mi = out.mq;
    turned.mq = out.mi;
    out = turned;
  }
  return out;
}

}  // namespace demod
