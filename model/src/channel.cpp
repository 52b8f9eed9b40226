// Channel simulator
#include "channel.h"

#include <cmath>

namespace demod {

// Random numbers

namespace {

uint64_t splitmix64(uint64_t &x) {
  uint64_t z = (x += 0x9E3779B97F4A7C15ull);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

int round_saturate(double x) {
  double r = std::round(x);
  if (r > 127.0) return 127;
  if (r < -128.0) return -128;
  return int(r);
}

}  // namespace

Random::Random(uint64_t seed) {
  uint64_t x = seed;
  for (uint64_t &word : state_) word = splitmix64(x);
}

uint64_t Random::next() {
  uint64_t result = rotl(state_[1] * 5, 7) * 9;
  uint64_t t = state_[1] << 17;
  state_[2] ^= state_[0];
  state_[3] ^= state_[1];
  state_[1] ^= state_[2];
  state_[0] ^= state_[3];
  state_[2] ^= t;
  state_[3] = rotl(state_[3], 45);
  return result;
}

double Random::uniform() { return (double(next() >> 11) + 0.5) * 0x1.0p-53; }

double Random::gaussian() {
  if (has_spare_) {
    has_spare_ = false;
    return spare_;
  }
  double radius = std::sqrt(-2.0 * std::log(uniform()));
  double angle = 2.0 * M_PI * uniform();
  spare_ = radius * std::sin(angle);
  has_spare_ = true;
  return radius * std::cos(angle);
}

// Transmitter

void Transmitter::map(int u0, int u1, int b0, int b1, ChannelSymbol &symbol, int &i, int &q) {
  quadrant_ = (quadrant_ + quadrant_change(u0, u1)) & 3;
  symbol.u0 = u0;
  symbol.u1 = u1;
  symbol.b0 = qam16_ ? b0 : 0;
  symbol.b1 = qam16_ ? b1 : 0;
  symbol.quadrant = quadrant_;

  // Place the point in the quadrant 0 frame, then turn it by the quadrant
  int x = qam16_ ? (b0 ? 96 : 32) : 64;
  int y = qam16_ ? (b1 ? 96 : 32) : 64;
  switch (quadrant_) {
    case 0: i = x; q = y; break;
    case 1: i = -y; q = x; break;
    case 2: i = -x; q = -y; break;
    default: i = y; q = -x; break;
  }
}

// Channel

Channel::Channel(bool qam16, const OperatingPoint &point, uint64_t seed)
    : qam16_(qam16), point_(point), random_(seed), transmitter_(qam16) {
  double es_n0 = std::pow(10.0, point_.es_n0_db / 10.0);
  noise_sigma_ = std::isinf(point_.es_n0_db) ? 0.0 : std::sqrt(symbol_energy(qam16) / (2.0 * es_n0));
  phase_step_sigma_ = std::sqrt(2.0 * M_PI * point_.linewidth_symbol);
  set_gain_db(point_.gain_db);
  ramp_db_ = point_.level_ramp_high_db;
  if (point_.level_ramp_db > 0.0) {
    // Start each seed's ramp at its own level and direction
    ramp_db_ = point_.level_ramp_low_db + random_.uniform() * (point_.level_ramp_high_db - point_.level_ramp_low_db);
    ramp_direction_ = random_.uniform() < 0.5 ? -1.0 : 1.0;
  }
  phase_ = 2.0 * M_PI * random_.uniform();
}

void Channel::set_gain_db(double gain_db) {
  point_.gain_db = gain_db;
  level_db_ = gain_db;
  gain_ = std::pow(10.0, gain_db / 20.0);
}

Channel::Channel(bool qam16, int operating_point_index, uint64_t seed)
    : Channel(qam16, operating_point(qam16, operating_point_index), seed) {}

const ChannelSymbol &Channel::next() {
  // Draw the bits and map them
  uint64_t bits = random_.next() >> 60;
  int i0, q0;
  transmitter_.map(int(bits & 1), int((bits >> 1) & 1), int((bits >> 2) & 1), int((bits >> 3) & 1),
                   symbol_, i0, q0);

  // Advance the carrier phase, with the offset stepped as by a retuned front end
  if (point_.offset_step_period > 0 && symbols_++ % point_.offset_step_period == 0 && symbols_ > 1)
    stepped_ = !stepped_;
  phase_ += 2.0 * M_PI * (point_.frequency_offset + (stepped_ ? point_.offset_step : 0.0));
  if (phase_step_sigma_ > 0.0) phase_ += phase_step_sigma_ * random_.gaussian();
  symbol_.phase = phase_ * 16384.0 / (2.0 * M_PI);

  // Rotate, add noise and quantize
  double c = std::cos(phase_);
  double s = std::sin(phase_);
  double i = i0 * c - q0 * s;
  double q = i0 * s + q0 * c;
  if (noise_sigma_ > 0.0) {
    i += noise_sigma_ * random_.gaussian();
    q += noise_sigma_ * random_.gaussian();
  }

  // Step the level every period, and ramp it between its two limits
  bool level_moves = false;
  if (point_.level_step_period > 0 && level_symbols_++ % point_.level_step_period == 0 && level_symbols_ > 1) {
    level_stepped_ = !level_stepped_;
    level_moves = true;
  }
  if (point_.level_ramp_db > 0.0) {
    ramp_db_ += ramp_direction_ * point_.level_ramp_db;
    if (ramp_db_ <= point_.level_ramp_low_db) {
      ramp_db_ = point_.level_ramp_low_db;
      ramp_direction_ = 1.0;
    } else if (ramp_db_ >= point_.level_ramp_high_db) {
      ramp_db_ = point_.level_ramp_high_db;
  if (point_.level_ramp_db > 0.0) {
    // Start each seed's ramp at its own level and direction
    ramp_db_ = point_.level_ramp_low_db + random_.uniform() * (point_.level_ramp_high_db - point_.level_ramp_low_db);
    ramp_direction_ = random_.uniform() < 0.5 ? -1.0 : 1.0;
  }
      ramp_direction_ = -1.0;
    }
    level_moves = true;
  }
  if (level_moves) {
    level_db_ = (point_.level_ramp_db > 0.0 ? ramp_db_ : point_.gain_db) + (level_stepped_ ? point_.level_step_db : 0.0);
    gain_ = std::pow(10.0, level_db_ / 20.0);
  }

  // Apply the level error, exactly 1 at 0 dB
  symbol_.i = round_saturate(gain_ * i);
  symbol_.q = round_saturate(gain_ * q);
  return symbol_;
}

}  // namespace demod
