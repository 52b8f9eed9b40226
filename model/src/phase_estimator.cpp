// Phase estimator
#include "phase_estimator.h"

#include <algorithm>
#include <cmath>

#include "arithmetic.h"

namespace demod {

namespace {

constexpr int kCordicBits = 26;
constexpr int kCordicIterations = 14;

int64_t wrap26(int64_t x) { return sext(x, kCordicBits); }

}  // namespace

// Fourth-power estimator

void FourthPowerEstimator::symbol_terms(int i, int q, int64_t &x, int64_t &y) {
  int64_t a = int64_t(i) * i - int64_t(q) * q;
  int64_t b = 2 * int64_t(i) * q;
  int64_t a2 = asr(a, 4);
  int64_t b2 = asr(b, 4);
  x = asr(b2 * b2 - a2 * a2, 8);
  y = asr(-2 * a2 * b2, 8);
}

const std::array<int, 14> &FourthPowerEstimator::angle_table() {
  static const std::array<int, 14> table = [] {
    std::array<int, 14> t{};
    for (int n = 0; n < kCordicIterations; ++n)
      t[n] = int(std::round(16384.0 * std::atan(std::ldexp(1.0, -n)) / (2.0 * M_PI)));
    return t;
  }();
  return table;
}

int FourthPowerEstimator::cordic_phi4(int64_t x_sum, int64_t y_sum) {
  const std::array<int, 14> &table = angle_table();
  int64_t x = wrap26(x_sum);
  int64_t y = wrap26(y_sum);
  int64_t z = 0;

  // Fold the left half plane
  if (x < 0) {
    x = wrap26(-x);
    y = wrap26(-y);
    z = 8192;
  }

  // Vector onto the positive x axis
  for (int n = 0; n < kCordicIterations; ++n) {
    int64_t x_next, y_next;
    if (y >= 0) {
      x_next = x + asr(y, n);
      y_next = y - asr(x, n);
      z += table[n];
    } else {
      x_next = x - asr(y, n);
      y_next = y + asr(x, n);
      z -= table[n];
    }
    x = wrap26(x_next);
    y = wrap26(y_next);
  }
  return int(sext(z, kPhaseBits));
}

// Blind phase search

BlindPhaseSearch::BlindPhaseSearch() {
  for (int b = 0; b < kPhases; ++b) {
    double phase = (b - kPhases / 2) * (kQuadrant / kPhases);
    cosine_[b] = int(std::round(256.0 * std::cos(2.0 * M_PI * phase / 16384.0)));
    sine_[b] = int(std::round(256.0 * std::sin(2.0 * M_PI * phase / 16384.0)));
  }
}

int BlindPhaseSearch::slice(int64_t t) {
  if (t >= 64) return 96;
  if (t >= 0) return 32;
  if (t >= -64) return -32;
  return -96;
}

void BlindPhaseSearch::distances(int i, int q, int32_t out[kPhases]) const {
  for (int b = 0; b < kPhases; ++b) {
    int64_t u = asr(int64_t(i) * cosine_[b] + int64_t(q) * sine_[b], 8);
    int64_t v = asr(int64_t(q) * cosine_[b] - int64_t(i) * sine_[b], 8);
    int64_t du = u - slice(u);
    int64_t dv = v - slice(v);
    int64_t d = asr(du * du + dv * dv, 2);
    out[b] = int32_t(d > 4095 ? 4095 : d);
  }
}

int BlindPhaseSearch::estimate(const int64_t sums[kPhases]) {
  // Keep the lowest b on a tie
  int best = 0;
  for (int b = 1; b < kPhases; ++b)
    if (sums[b] < sums[best]) best = b;
  return (best - kPhases / 2) * (kQuadrant / kPhases);
}

int BlindPhaseSearch::interpolate(const int64_t sums[kPhases]) {
  // Compare the sums without their low bits, keeping the lowest b on a tie
  int64_t key[kPhases];
  for (int b = 0; b < kPhases; ++b) key[b] = sums[b] >> kKeyShift;
  int best = 0;
  for (int b = 1; b < kPhases; ++b)
    if (key[b] < key[best]) best = b;

  // Take the rise of each neighbour over the winner
  // The test phases wrap around the quadrant. The rises are kept modulo
  // 2^kRiseBits, as the RTL carries them.
  const int64_t mask = (int64_t(1) << kRiseBits) - 1;
  int64_t left = (key[(best + kPhases - 1) % kPhases] - key[best]) & mask;
  int64_t right = (key[(best + 1) % kPhases] - key[best]) & mask;

  // Move towards the lower neighbour by floor(8 * spread / total) sixteenths of a step
  const int limit = (1 << kFractionBits) - 1;
  int64_t spread = left >= right ? left - right : right - left;
  int64_t total = left + right;
  int64_t quotient = total == 0 ? 0 : std::min<int64_t>(limit, (spread << kFractionBits) / total);
  int offset = int(quotient) * ((kQuadrant / kPhases) >> (kFractionBits + 1));
  int coarse = (best - kPhases / 2) * (kQuadrant / kPhases);
  return wrapq(left >= right ? coarse + offset : coarse - offset);
}

// Centred window

PhaseEstimator::PhaseEstimator(const Config &config) : config_(config) { reset(); }

void PhaseEstimator::reset() {
  window_.assign(config_.est_window, Slot());
  pushed_ = 0;
  x_sum_ = 0;
  y_sum_ = 0;
  for (int64_t &sum : distance_sum_) sum = 0;
  symbols_in_window_ = 0;
  held_est_ = 0;
}

bool PhaseEstimator::push(const PacerEntry &entry, EstimatorOutput &output) {
  const int length = config_.est_window;
  Slot &slot = window_[pushed_ % length];

  // Remove the entry leaving the window
  if (!slot.entry.erased) {
    --symbols_in_window_;
    x_sum_ -= slot.x;
    y_sum_ -= slot.y;
    for (int b = 0; b < BlindPhaseSearch::kPhases; ++b) distance_sum_[b] -= slot.distance[b];
  }

  // Form the terms of the new entry
  slot = Slot();
  slot.entry = entry;
  if (entry.erased) {
    slot.entry.i = 0;
    slot.entry.q = 0;
  } else {
    ++symbols_in_window_;
    if (config_.qam16) {
      search_.distances(entry.i, entry.q, slot.distance);
      for (int b = 0; b < BlindPhaseSearch::kPhases; ++b) distance_sum_[b] += slot.distance[b];
    } else {
      FourthPowerEstimator::symbol_terms(entry.i, entry.q, slot.x, slot.y);
      x_sum_ += slot.x;
      y_sum_ += slot.y;
    }
  }
  ++pushed_;

  // Emit the centre entry once it has L/2 - 1 successors
  int64_t position = pushed_ - length / 2;
  if (position < 0) return false;
  output.index = start_ + position;
  output.entry = window_[position % length].entry;
  output.est_ok = symbols_in_window_ > 0;
  if (!config_.qam16)
    output.est = FourthPowerEstimator::estimate(x_sum_, y_sum_);
  else if (config_.est_interpolate)
    output.est = BlindPhaseSearch::interpolate(distance_sum_);
  else
    output.est = BlindPhaseSearch::estimate(distance_sum_);

  // Repeat the last estimate while the window holds too few symbols
  // The unwrap then keeps its state, as it does for an empty window.
  if (config_.est_hold_below > 0) {
    if (symbols_in_window_ >= config_.est_hold_below)
      held_est_ = output.est;
    else
      output.est = held_est_;
  }
  return true;
}

}  // namespace demod
