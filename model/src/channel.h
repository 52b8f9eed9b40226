// Channel simulator
#pragma once

#include <cmath>
#include <cstdint>

namespace demod {

// xoshiro256** with a splitmix64 seed expansion
class Random {
 public:
  explicit Random(uint64_t seed);
  uint64_t next();
  double uniform();   // in (0, 1)
  double gaussian();  // zero mean, unit variance (Box-Muller)

 private:
  uint64_t state_[4];
  bool has_spare_ = false;
  double spare_ = 0.0;
};

struct OperatingPoint {
  const char *name;
  double es_n0_db;
  double linewidth_symbol;   // linewidth times symbol period
  double frequency_offset;   // cycles per symbol
  int llr_scale;
  double gain_db = 0.0;      // front-end level error
  double offset_step = 0.0;  // added to the offset in every other period
  long long offset_step_period = 0;
  double level_step_db = 0.0;        // added to the level in every other period
  long long level_step_period = 0;
  double level_ramp_db = 0.0;        // dB per symbol, a triangle between the two levels
  double level_ramp_low_db = 0.0;
  double level_ramp_high_db = 0.0;
};

int operating_point_count(bool qam16);
const OperatingPoint &operating_point(bool qam16, int index);

struct ChannelSymbol {
  int i = 0;
  int q = 0;
  int u0 = 0;
  int u1 = 0;
  int b0 = 0;
  int b1 = 0;
  int quadrant = 0;
  double phase = 0.0;  // channel phase in 2^-14 turn, not wrapped
};

// Differential quadrant encoder and mapper
class Transmitter {
 public:
  explicit Transmitter(bool qam16) : qam16_(qam16) {}
  static int quadrant_change(int u0, int u1) { return u0 ? (u1 ? 2 : 3) : (u1 ? 1 : 0); }
  void map(int u0, int u1, int b0, int b1, ChannelSymbol &symbol, int &i, int &q);
  void reset() { quadrant_ = 0; }

 private:
  bool qam16_;
  int quadrant_ = 0;
};

class Channel {
 public:
  Channel(bool qam16, const OperatingPoint &point, uint64_t seed);
  Channel(bool qam16, int operating_point, uint64_t seed);
  const ChannelSymbol &next();
  static double symbol_energy(bool qam16) { return qam16 ? 10240.0 : 8192.0; }

  // Step the carrier phase, as after a carrier return
  void turn(double turns) { phase_ += 2.0 * M_PI * turns; }

  // Scale the received symbol, noise included, ahead of the input rounding
  void set_gain_db(double gain_db);
  double gain_db() const { return point_.gain_db; }

  // Level of the last symbol, with its steps and ramp
  double level_db() const { return level_db_; }

 private:
  bool qam16_;
  OperatingPoint point_;
  Random random_;
  Transmitter transmitter_;
  double noise_sigma_;
  double phase_step_sigma_;
  double gain_;
  double phase_;  // radians
  long long symbols_ = 0;
  bool stepped_ = false;
  long long level_symbols_ = 0;
  bool level_stepped_ = false;
  double level_db_ = 0.0;
  double ramp_db_ = 0.0;
  double ramp_direction_ = -1.0;
  ChannelSymbol symbol_;
};

}  // namespace demod
