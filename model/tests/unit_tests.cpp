// Model unit tests
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <sstream>
#include <string>
#include <vector>

#include "arithmetic.h"
#include "carrier_pipeline.h"
#include "channel.h"
#include "demod_model.h"
#include "derotate_demap.h"
#include "natural_slips.h"
#include "phase_estimator.h"

using namespace demod;

namespace {

int check_failures = 0;

#define CHECK(condition, ...)                                             \
  do {                                                                    \
    if (!(condition)) {                                                   \
      if (check_failures < 8) {                                           \
        std::printf("    failed: %s (line %d): ", #condition, __LINE__); \
        std::printf(__VA_ARGS__);                                         \
        std::printf("\n");                                                \
      }                                                                   \
      ++check_failures;                                                   \
    }                                                                     \
  } while (0)

// Test stimulus

struct Symbol {
  bool erased = false;
  int i = 0;
  int q = 0;
};

struct Injection {
  int64_t ks;
  int sign;
  int log2_ramp;
};

struct Record {
  std::vector<OutputEntry> outputs;  // by index j
  std::vector<Decision> decisions;
  int overflow_pulses = 0;
  uint64_t overflow_count = 0;
  int max_live = 0;
  bool sums_exact = true;
};

OperatingPoint test_point(double es_n0_db, double linewidth, double offset) {
  return OperatingPoint{"test", es_n0_db, linewidth, offset, 16};
}

std::vector<Symbol> channel_symbols(bool qam16, const OperatingPoint &point, uint64_t seed, int64_t count) {
  Channel channel(qam16, point, seed);
  std::vector<Symbol> symbols(count);
  for (Symbol &symbol : symbols) {
    const ChannelSymbol &drawn = channel.next();
    symbol.i = drawn.i;
    symbol.q = drawn.q;
  }
  return symbols;
}

// Noise-free symbols on a given phase trajectory (2^-14 turn)
std::vector<Symbol> phase_symbols(bool qam16, const std::vector<double> &phase, uint64_t seed) {
  Random random(seed);
  Transmitter transmitter(qam16);
  std::vector<Symbol> symbols(phase.size());
  for (size_t k = 0; k < phase.size(); ++k) {
    uint64_t bits = random.next() >> 60;
    ChannelSymbol drawn;
    int i0, q0;
    transmitter.map(int(bits & 1), int((bits >> 1) & 1), int((bits >> 2) & 1), int((bits >> 3) & 1), drawn, i0, q0);
    double angle = 2.0 * M_PI * phase[k] / 16384.0;
    symbols[k].i = int(std::lround(i0 * std::cos(angle) - q0 * std::sin(angle)));
    symbols[k].q = int(std::lround(i0 * std::sin(angle) + q0 * std::cos(angle)));
  }
  return symbols;
}

Record run(const Config &config, const std::vector<Symbol> &symbols, const std::vector<Injection> &injections,
           bool check_sums = false) {
  CarrierPipeline pipeline(config, 16);
  Record record;
  record.outputs.resize(symbols.size());
  std::vector<int64_t> live;
  size_t next_injection = 0;
  if (!injections.empty()) {
    pipeline.set_inject(uint32_t(injections[0].ks), injections[0].sign, injections[0].log2_ramp);
    next_injection = 1;
  }

  for (const Symbol &symbol : symbols) {
    pipeline.push(symbol.erased, true, symbol.i, symbol.q);
    if (!pipeline.est_valid()) continue;
    int64_t k = pipeline.estimate().index;

    // Arm the next injection once the previous ramp has started
    if (pipeline.inject_started() && next_injection < injections.size()) {
      const Injection &next = injections[next_injection++];
      pipeline.set_inject(uint32_t(next.ks), next.sign, next.log2_ramp);
    }

    if (pipeline.decision()) {
      record.decisions.push_back(pipeline.last_decision());
      live.push_back(pipeline.last_decision().kd);
    }
    if (pipeline.overflow()) ++record.overflow_pulses;
    int live_now = 0;
    for (int64_t kd : live)
      if (kd > k - config.span_depth) ++live_now;
    if (live_now > record.max_live) record.max_live = live_now;

    if (check_sums && (k % 61 == 0 || pipeline.decision())) {
      uint32_t a, b;
      pipeline.detector().exact_sums(k, a, b);
      if (a != pipeline.detector().sum_a() || b != pipeline.detector().sum_b()) record.sums_exact = false;
    }

    const OutputEntry &out = pipeline.output();
    if (out.index >= 0) record.outputs[out.index] = out;
  }
  record.overflow_count = pipeline.detector().overflow_count();
  return record;
}

bool same_llrs(const OutputEntry &a, const OutputEntry &b) {
  return a.u0 == b.u0 && a.u1 == b.u1 && a.b0 == b.b0 && a.b1 == b.b1;
}

// Count outputs that differ outside the ramp, the stretch between the ramp
// and k0, and the one differential symbol after them
int64_t mismatches_outside(const Record &reference, const Record &injected, const std::vector<Injection> &injections,
                           const std::vector<Decision> &decisions, int64_t last) {
  int64_t count = 0;
  for (int64_t j = 0; j <= last; ++j) {
    bool exempt = false;
    for (size_t n = 0; n < injections.size(); ++n) {
      int64_t begin = std::min(injections[n].ks, decisions[n].k0);
      int64_t end = std::max(injections[n].ks + (1 << injections[n].log2_ramp) - 1, decisions[n].k0) + 1;
      if (j >= begin && j < end) exempt = true;
    }
    if (!exempt && !same_llrs(reference.outputs[j], injected.outputs[j])) {
      if (count < 3) std::printf("    output %lld differs\n", (long long)j);
      ++count;
    }
  }
  return count;
}

int64_t true_k0(const Injection &injection) { return injection.ks + (1 << injection.log2_ramp) / 2 - 1; }

// Arithmetic

void test_rsym_symmetry() {
  for (int n = 1; n <= 12; ++n)
    for (int64_t x = -70000; x <= 70000; ++x) CHECK(rsym(-x, n) == -rsym(x, n), "x=%lld n=%d", (long long)x, n);
  CHECK(rsym(3, 1) == 2 && rsym(-3, 1) == -2, "halves round away from zero");
  CHECK(rsym(5, 2) == 1 && rsym(6, 2) == 2 && rsym(-6, 2) == -2, "quarters");
  CHECK(sat15(16) == 15 && sat15(-16) == -15 && sat15(-15) == -15, "sat15");
  CHECK(wrapq(2048) == -2048 && wrapq(2047) == 2047 && wrapq(-4097) == -1, "wrapq");
}

void test_cordic_accuracy() {
  // Cover window sums from 2^12 (a few symbols) to 2^21 (full scale)
  Random random(7);
  double worst = 0.0;
  for (int n = 0; n < 200000; ++n) {
    double magnitude = std::ldexp(1.0 + random.uniform(), 12 + int(random.next() % 10));
    double angle = 2.0 * M_PI * random.uniform();
    int64_t x = std::llround(magnitude * std::cos(angle));
    int64_t y = std::llround(magnitude * std::sin(angle));
    double reference = std::atan2(double(y), double(x)) * 16384.0 / (2.0 * M_PI);
    double error = std::remainder(FourthPowerEstimator::cordic_phi4(x, y) - reference, 16384.0);
    if (std::fabs(error) > worst) worst = std::fabs(error);
    CHECK(std::fabs(error) <= 4.5, "x=%lld y=%lld error %.2f", (long long)x, (long long)y, error);
  }
  std::printf("    worst CORDIC error %.2f units of 2^-14 turn\n", worst);

  int64_t x, y;
  FourthPowerEstimator::symbol_terms(64, 64, x, y);
  CHECK(x == 1024 && y == 0, "point at 45 degrees gives x=%lld y=%lld", (long long)x, (long long)y);
  CHECK(FourthPowerEstimator::angle_table()[0] == 2048, "first angle");
}

void test_blind_phase_search_tables() {
  BlindPhaseSearch search;
  CHECK(search.cosine(8) == 256 && search.sine(8) == 0, "test phase 8 is zero");
  CHECK(search.cosine(0) == 181 && search.sine(0) == -181, "test phase 0 is -45 degrees");
  int64_t sums[BlindPhaseSearch::kPhases] = {};
  CHECK(BlindPhaseSearch::estimate(sums) == -2048, "lowest b wins a tie");
  int32_t distance[BlindPhaseSearch::kPhases];
  search.distances(96, -32, distance);
  CHECK(distance[8] == 0, "grid point at phase 0 has zero distance");
}

// Estimator

void test_estimator_alignment() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16);
    double phase = 700.0;
    std::vector<Symbol> symbols = phase_symbols(qam16, std::vector<double>(400, phase), 3);
    CarrierPipeline pipeline(config, 16);
    for (int push = 0; push < 400; ++push) {
      pipeline.push(false, true, symbols[push].i, symbols[push].q);
      CHECK(pipeline.trace(kEstValid) == (push >= 31), "estimate valid at push %d", push);
      if (push < 31) continue;
      CHECK(pipeline.trace(kIndex) == push - 31, "index %d at push %d", pipeline.trace(kIndex), push);
      CHECK(pipeline.trace(kI) == symbols[push - 31].i, "entry delayed to match");
      int error = wrapq(pipeline.trace(kEst) - int(phase));
      CHECK(std::abs(error) <= (qam16 ? 132 : 4), "estimate error %d", error);
      CHECK(pipeline.trace(kOutValid) == 1, "one output per write");
    }
  }
}

// Interpolated blind phase search

// Sums that follow a parabola around test phase position centre, wrapping with the quadrant
void parabola_sums(double centre, double curvature, int64_t sums[BlindPhaseSearch::kPhases]) {
  for (int b = 0; b < BlindPhaseSearch::kPhases; ++b) {
    double distance = std::remainder(b - centre, double(BlindPhaseSearch::kPhases));
    sums[b] = std::llround(5000.0 + curvature * distance * distance);
  }
}

// Count the parabolas whose estimate misses the minimum by more than 34 units
// The quotient is floored to a sixteenth of a step (16 units), and the key
// truncation adds up to 18 units. The curvatures keep every rise below 14
// key units, inside the modulus of 16.
int interpolation_misses(const std::function<int(const int64_t *)> &interpolate) {
  Random random(31);
  int misses = 0;
  for (int n = 0; n < 20000; ++n) {
    double centre = BlindPhaseSearch::kPhases * random.uniform();
    double curvature = 2000.0 + 1300.0 * random.uniform();
    int64_t sums[BlindPhaseSearch::kPhases];
    parabola_sums(centre, curvature, sums);
    double truth = (centre - BlindPhaseSearch::kPhases / 2) * (kQuadrant / BlindPhaseSearch::kPhases);
    double error = std::remainder(interpolate(sums) - truth, double(kQuadrant));
    if (std::fabs(error) > 34.0) ++misses;
  }
  return misses;
}

void test_interpolation_parabola() {
  int misses = interpolation_misses(BlindPhaseSearch::interpolate);
  CHECK(misses == 0, "%d of 20000 parabolas missed by more than 34 units", misses);

  // Check that a reversed move is caught
  auto reversed = [](const int64_t *sums) {
    int moved = BlindPhaseSearch::interpolate(sums);
    return wrapq(2 * BlindPhaseSearch::estimate(sums) - moved);
  };
  int reversed_misses = interpolation_misses(reversed);
  CHECK(reversed_misses > 10000, "a reversed move missed only %d of 20000", reversed_misses);
}

void test_interpolation_rules() {
  const int kPhases = BlindPhaseSearch::kPhases;
  const int64_t unit = int64_t(1) << BlindPhaseSearch::kKeyShift;
  int64_t sums[kPhases];
  auto flat = [&](int64_t key) {
    for (int b = 0; b < kPhases; ++b) sums[b] = key * unit;
  };

  // Zero total gives the test phase itself
  flat(0);
  CHECK(BlindPhaseSearch::interpolate(sums) == -2048, "all sums zero gives %d", BlindPhaseSearch::interpolate(sums));

  // Lowest b wins a tie of keys, and a zero rise moves the full limit
  flat(100);
  sums[5] = 2 * unit;
  sums[6] = 2 * unit + unit - 1;
  sums[4] = 6 * unit;
  CHECK(BlindPhaseSearch::interpolate(sums) == -768 + 7 * 16, "tie of keys gives %d",
        BlindPhaseSearch::interpolate(sums));

  // Wrap below test phase 0 to the top of the quadrant
  flat(100);
  sums[0] = 0;
  sums[15] = 1 * unit;
  sums[1] = 3 * unit;
  CHECK(BlindPhaseSearch::interpolate(sums) == 2048 - 64, "move below test phase 0 gives %d",
        BlindPhaseSearch::interpolate(sums));

  // Equal rises stay on the test phase
  flat(100);
  sums[9] = 3 * unit;
  sums[8] = 8 * unit + 17;
  sums[10] = 8 * unit + unit - 1;
  CHECK(BlindPhaseSearch::interpolate(sums) == 256, "equal rises give %d", BlindPhaseSearch::interpolate(sums));

  // Keep rises modulo 2^kRiseBits, so 18 counts as 2
  flat(200);
  sums[3] = 0;
  sums[2] = 18 * unit;
  sums[4] = 6 * unit;
  CHECK(BlindPhaseSearch::interpolate(sums) == -1280 - 4 * 16, "wrapped rise gives %d",
        BlindPhaseSearch::interpolate(sums));
}

void test_interpolated_estimator() {
  CHECK(!Config::for_variant(true, 0).est_interpolate && Config::for_variant(true, 1).est_interpolate &&
            !Config::for_variant(false, 1).est_interpolate,
        "interpolation belongs to 16QAM release 1.1 only");
  const double phases[] = {700.0, 100.0, -1000.0, 2000.0, -2040.0, 1530.0};
  int worst[2] = {0, 0};
  for (int revision = 0; revision < 2; ++revision) {
    Config config = Config::for_variant(true, revision);
    for (double phase : phases) {
      std::vector<Symbol> symbols = phase_symbols(true, std::vector<double>(300, phase), 41);
      CarrierPipeline pipeline(config, 16);
      for (const Symbol &symbol : symbols) {
        pipeline.push(false, true, symbol.i, symbol.q);
        if (!pipeline.est_valid() || pipeline.trace(kIndex) < 40) continue;
        int error = std::abs(wrapq(pipeline.trace(kEst) - int(phase)));
        worst[revision] = std::max(worst[revision], error);
      }
    }
  }
  std::printf("    worst noise-free error %d units (release 1.0), %d units (release 1.1)\n", worst[0], worst[1]);
  CHECK(worst[0] >= 64, "release 1.0 error %d", worst[0]);
  CHECK(worst[1] <= 24, "release 1.1 error %d", worst[1]);
}

// Estimate hold on a short window
// Erasure bursts of L/2 + 1 to L - 1 entries leave windows with fewer than
// L/2 symbols. Returns the largest move of theta from its level before the
// bursts, and counts the held estimates that differ from the last full one.

int hold_wander(const Config &config, int &held_mismatches, int &decisions) {
  const double phase = 900.0;
  const int64_t bursts = 32;
  const int64_t spacing = 3000;
  std::vector<Symbol> symbols = phase_symbols(true, std::vector<double>(spacing * (bursts + 1), phase), 43);
  for (int64_t n = 0; n < bursts; ++n)
    for (int64_t k = spacing * (n + 1); k < spacing * (n + 1) + 33 + n % 31; ++k) symbols[k].erased = true;

  CarrierPipeline pipeline(config, 16);
  const int window = config.est_window;
  int wander = 0;
  int reference = -1;
  int last_full = 0;
  held_mismatches = 0;
  decisions = 0;
  for (size_t push = 0; push < symbols.size(); ++push) {
    pipeline.push(symbols[push].erased, true, symbols[push].i, symbols[push].q);
    if (!pipeline.est_valid()) continue;
    int64_t k = pipeline.estimate().index;
    decisions += pipeline.decision();

    // Count the symbols of the window [k - L/2, k + L/2 - 1]
    int count = 0;
    for (int64_t j = std::max<int64_t>(0, k - window / 2); j < k + window / 2; ++j) count += !symbols[j].erased;
    if (count >= window / 2)
      last_full = pipeline.trace(kEst);
    else
      held_mismatches += pipeline.trace(kEst) != last_full;

    if (k == spacing - 1) reference = pipeline.trace(kTheta);
    if (reference >= 0) wander = std::max(wander, std::abs(wrapq(pipeline.trace(kTheta) - reference)));
  }
  return wander;
}

void test_estimate_hold() {
  CHECK(Config::for_variant(true, 1).est_hold_below == 32 && Config::for_variant(true, 0).est_hold_below == 0 &&
            Config::for_variant(false, 1).est_hold_below == 0,
        "the hold belongs to 16QAM release 1.1 only");

  // Release 1.1 holds, so theta stays put
  int held_mismatches = 0, decisions = 0;
  int wander = hold_wander(Config::for_variant(true, 1), held_mismatches, decisions);
  std::printf("    theta moves up to %d units with the hold\n", wander);
  CHECK(held_mismatches == 0, "%d held estimates differ from the last full one", held_mismatches);
  CHECK(wander <= 64 && decisions == 0, "theta moved %d units, %d decisions", wander, decisions);

  // Without the hold the same check must fail
  Config unheld = Config::for_variant(true, 1);
  unheld.est_hold_below = 0;
  int unheld_wander = hold_wander(unheld, held_mismatches, decisions);
  std::printf("    theta moves up to %d units without the hold, %d estimates not held\n", unheld_wander,
              held_mismatches);
  CHECK(unheld_wander > 64 && held_mismatches > 0, "the check passed without the hold");
}

// Derotation and demapper

void test_quadrant_rotation_exact() {
  DerotateDemap demapper;
  Random random(11);
  for (int n = 0; n < 200000; ++n) {
    uint32_t theta = uint32_t(random.next() & 0x3FFFF);
    int i = int(random.next() % 256) - 128;
    int q = int(random.next() % 256) - 128;
    int scale = int(random.next() % 256);
    bool qam16 = (n & 1) != 0;
    AbsoluteLlrs correct = demapper.demap(theta, i, q, scale, qam16);
    for (int turn = 1; turn < 4; ++turn) {
      uint32_t slipped = (theta + uint32_t(turn) * kQuadrant) & 0x3FFFF;
      AbsoluteLlrs rotated = DerotateDemap::rotate(demapper.demap(slipped, i, q, scale, qam16), turn);
      CHECK(rotated.li == correct.li && rotated.lq == correct.lq && rotated.mi == correct.mi &&
                rotated.mq == correct.mq,
            "theta=%u i=%d q=%d scale=%d turn=%d", theta, i, q, scale, turn);
    }
  }
}

// Evaluate the derotation and the LLR table directly in floating point
void test_demapper_direct() {
  DerotateDemap demapper;
  Random random(12);
  auto round_away = [](double x) { return x < 0 ? -std::floor(-x + 0.5) : std::floor(x + 0.5); };
  auto clamp15 = [](double x) { return int(std::max(-15.0, std::min(15.0, x))); };
  for (int n = 0; n < 300000; ++n) {
    uint32_t theta = uint32_t(random.next() & 0x3FFFF);
    int i = int(random.next() % 256) - 128;
    int q = int(random.next() % 256) - 128;
    int scale = int(random.next() % 256);
    int index = int(((theta % 16384) + 8) / 16) % 1024;
    double c = std::round(1024.0 * std::cos(2.0 * M_PI * (index % 256) / 1024.0));
    double s = std::round(1024.0 * std::sin(2.0 * M_PI * (index % 256) / 1024.0));
    double yi = round_away((i * c + q * s) / 1024.0);
    double yq = round_away((q * c - i * s) / 1024.0);
    for (int turn = 0; turn < index / 256; ++turn) {
      double t = yi;
      yi = yq;
      yq = -t;
    }
    AbsoluteLlrs llrs = demapper.demap(theta, i, q, scale, true);
    CHECK(llrs.li == clamp15(round_away(yi * scale / 256.0)) && llrs.lq == clamp15(round_away(yq * scale / 256.0)) &&
              llrs.mi == clamp15(round_away((64.0 - std::fabs(yi)) * scale / 256.0)) &&
              llrs.mq == clamp15(round_away((64.0 - std::fabs(yq)) * scale / 256.0)),
          "theta=%u i=%d q=%d scale=%d", theta, i, q, scale);
  }
}

void test_noise_free_bits() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16);
    OperatingPoint point = test_point(INFINITY, 0.0, 0.0);
    Channel channel(qam16, point, 5);
    CarrierPipeline pipeline(config, 64);
    std::vector<ChannelSymbol> sent;
    int64_t errors = 0, checked = 0;
    for (int push = 0; push < config.span_depth + 3000; ++push) {
      sent.push_back(channel.next());
      pipeline.push(false, true, sent.back().i, sent.back().q);
      if (!pipeline.out_valid() || pipeline.output().index < 1) continue;
      const OutputEntry &out = pipeline.output();
      const ChannelSymbol &symbol = sent[out.index];
      errors += (out.u0 < 0) != (symbol.u0 == 1);
      errors += (out.u1 < 0) != (symbol.u1 == 1);
      if (qam16) {
        errors += (out.b0 < 0) != (symbol.b0 == 1);
        errors += (out.b1 < 0) != (symbol.b1 == 1);
      }
      errors += out.u0 == 0 || out.u1 == 0;
      ++checked;
    }
    CHECK(checked > 2000 && errors == 0, "%s: %lld bit errors in %lld symbols", qam16 ? "16QAM" : "QPSK",
          (long long)errors, (long long)checked);
  }
}

// Slip injection

void test_injection_ramp() {
  Config config = Config::for_variant(false);
  std::vector<Symbol> symbols = phase_symbols(false, std::vector<double>(600, 300.0), 9);
  symbols[150].erased = true;
  CarrierPipeline pipeline(config, 16);
  pipeline.set_inject(148, -1, 3);
  int started = 0;
  for (const Symbol &symbol : symbols) {
    pipeline.push(symbol.erased, true, symbol.i, symbol.q);
    if (!pipeline.est_valid()) continue;
    int k = pipeline.trace(kIndex);
    started += pipeline.trace(kInjectStarted);
    CHECK(pipeline.trace(kInjectStarted) == (k == 148), "start flag at %d", k);
    int expected = pipeline.trace(kEst);
    if (k >= 148 && k < 148 + 7 && k != 150) expected = wrapq(expected - (k - 148 + 1) * (kQuadrant / 8));
    CHECK(pipeline.trace(kEstInjected) == expected, "k=%d est'=%d expected %d", k, pipeline.trace(kEstInjected),
          expected);
  }
  CHECK(started == 1, "started %d times", started);
}

// Slip detector and re-encode

void check_single_slip(bool qam16, int sign, int log2_ramp) {
  Config config = Config::for_variant(qam16);
  const int64_t window = config.detect_window;
  Injection injection{3 * window + 17, sign, log2_ramp};
  int64_t length = injection.ks + window + config.span_depth + 200;
  OperatingPoint point = qam16 ? test_point(18.0, 2e-7, 1e-6) : test_point(8.0, 2e-7, 1e-6);
  std::vector<Symbol> symbols = channel_symbols(qam16, point, 21 + sign, length);

  Record reference = run(config, symbols, {});
  Record injected = run(config, symbols, {injection}, true);
  CHECK(reference.decisions.empty(), "reference run has %zu decisions", reference.decisions.size());
  CHECK(injected.decisions.size() == 1, "one slip gives %zu decisions", injected.decisions.size());
  CHECK(injected.sums_exact, "A and B are exact sums of the stored phases");
  if (injected.decisions.size() != 1) return;

  const Decision &decision = injected.decisions[0];
  CHECK(decision.sign == sign, "sign %d", decision.sign);
  CHECK(std::llabs(decision.k0 - true_k0(injection)) <= 32, "k0 %lld, true %lld", (long long)decision.k0,
        (long long)true_k0(injection));
  CHECK(decision.kd == decision.k_trig + config.decision_delay, "kd = k_trig + G");
  int64_t last = length - 32 - config.span_depth;
  CHECK(last > decision.kd + 2, "run covers kd + 2");

  // Compare kd - 2 to kd + 2 and everything outside the injection region
  for (int64_t j = decision.kd - 2; j <= decision.kd + 2; ++j)
    CHECK(same_llrs(reference.outputs[j], injected.outputs[j]), "output %lld at kd%+lld differs", (long long)j,
          (long long)(j - decision.kd));
  CHECK(mismatches_outside(reference, injected, {injection}, injected.decisions, last) == 0,
        "outputs outside the region differ");
  for (int64_t j = 0; j <= last; ++j)
    CHECK(injected.outputs[j].slip == (j >= decision.k0 && j < decision.kd), "slip flag at %lld", (long long)j);
  std::printf("    %s sign %+d ramp %d: k0 %lld (true %lld), kd %lld\n", qam16 ? "16QAM" : "QPSK", sign,
              1 << log2_ramp, (long long)decision.k0, (long long)true_k0(injection), (long long)decision.kd);
}

void test_single_slip() {
  check_single_slip(false, +1, 2);
  check_single_slip(false, -1, 5);
  check_single_slip(true, +1, 3);
  check_single_slip(true, -1, 4);
}

void check_overlapping_slips(bool qam16, int second_sign) {
  Config config = Config::for_variant(qam16);
  const int64_t window = config.detect_window;
  Injection first{3 * window + 5, +1, 2};
  int64_t length = first.ks + 2 * window + config.span_depth + 200;
  OperatingPoint point = qam16 ? test_point(18.0, 2e-7, 1e-6) : test_point(8.0, 2e-7, 1e-6);
  std::vector<Symbol> symbols = channel_symbols(qam16, point, 40 + second_sign, length);

  // Find the first trigger, then start the second slip two entries later
  Record alone = run(config, symbols, {first});
  CHECK(alone.decisions.size() == 1, "first slip alone gives %zu decisions", alone.decisions.size());
  if (alone.decisions.size() != 1) return;
  Injection second{alone.decisions[0].k_trig + 2, second_sign, 2};

  Record reference = run(config, symbols, {});
  Record injected = run(config, symbols, {first, second}, true);
  CHECK(reference.decisions.empty(), "reference run has %zu decisions", reference.decisions.size());
  CHECK(injected.decisions.size() == 2, "two slips give %zu decisions", injected.decisions.size());
  CHECK(injected.sums_exact, "A and B are exact sums of the stored phases");
  if (injected.decisions.size() != 2) return;

  const Decision &one = injected.decisions[0];
  const Decision &two = injected.decisions[1];
  CHECK(one.sign == +1 && two.sign == second_sign, "signs %d %d", one.sign, two.sign);
  CHECK(std::llabs(one.k0 - true_k0(first)) <= 32, "first k0 %lld", (long long)one.k0);
  CHECK(std::llabs(two.k0 - true_k0(second)) <= 32, "second k0 %lld", (long long)two.k0);
  CHECK(two.k0 < one.kd, "spans overlap");
  CHECK(two.k_trig < one.kd + config.span_depth, "second decided while the first span is live");
  int64_t last = length - 32 - config.span_depth;
  CHECK(mismatches_outside(reference, injected, {first, second}, injected.decisions, last) == 0,
        "outputs outside the regions differ");
  for (int64_t j = 0; j <= last; ++j) {
    bool inside = (j >= one.k0 && j < one.kd) || (j >= two.k0 && j < two.kd);
    CHECK(injected.outputs[j].slip == inside, "slip flag at %lld", (long long)j);
  }
  std::printf("    %s second sign %+d: spans [%lld, %lld) and [%lld, %lld)\n", qam16 ? "16QAM" : "QPSK",
              second_sign, (long long)one.k0, (long long)one.kd, (long long)two.k0, (long long)two.kd);
}

void test_overlapping_slips() {
  check_overlapping_slips(false, +1);
  check_overlapping_slips(false, -1);
  check_overlapping_slips(true, +1);
  check_overlapping_slips(true, -1);
}

// Erasures and fill

void test_erasure_rules() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16);
    const int depth = config.span_depth;
    const int erased_entry = depth + 500;
    std::vector<Symbol> symbols = phase_symbols(qam16, std::vector<double>(2 * depth + 1000, 100.0), 13);
    symbols[erased_entry].erased = true;
    symbols[erased_entry].i = 77;

    void *handle = dm_create(qam16, 40);
    for (int pass = 0; pass < 2; ++pass) {
      // Run once from creation and once after a reset in mid-stream
      if (pass == 1) {
        for (int push = 0; push < 777; ++push) dm_push(handle, 0, 1, symbols[push].i, symbols[push].q);
        dm_reset(handle);
      }
      int fills = 0;
      for (size_t push = 0; push < symbols.size(); ++push) {
        const Symbol &symbol = symbols[push];
        dm_push(handle, symbol.erased, 1, symbol.i, symbol.q);
        if (dm_trace(handle, DM_EST_VALID) && dm_trace(handle, DM_INDEX) == erased_entry)
          CHECK(dm_trace(handle, DM_I) == 0 && dm_trace(handle, DM_ABS_LLR) == 0, "erased entry carries no data");
        if (!dm_trace(handle, DM_OUT_VALID)) continue;
        int j = dm_trace(handle, DM_OUT_INDEX);
        int llr = dm_trace(handle, DM_OUT_LLR);
        if (j < 0) {
          ++fills;
          CHECK(llr == 0 && dm_trace(handle, DM_OUT_GAP) == 1 && dm_trace(handle, DM_OUT_UP) == 0 &&
                    dm_trace(handle, DM_OUT_SLIP) == 0,
                "fill entry");
          continue;
        }
        bool zero = j == 0 || j == erased_entry || j == erased_entry + 1;
        CHECK((llr == 0) == zero, "output %d LLRs %05x", j, llr);
        CHECK(dm_trace(handle, DM_OUT_GAP) == (j == erased_entry), "gap flag at %d", j);
        CHECK(dm_trace(handle, DM_OUT_UP) == 1, "up flag at %d", j);
      }
      CHECK(fills == depth, "pass %d: %d fill entries", pass, fills);
    }
    dm_destroy(handle);
  }
}

void test_detector_restart() {
  Config config = Config::for_variant(false);
  const int64_t window = config.detect_window;
  for (int run_length = SlipDetector::kRestartRun - 1; run_length <= SlipDetector::kRestartRun; ++run_length) {
    int64_t restart_entry = 3 * window + run_length;
    Injection injection{restart_entry + 100, +1, 2};
    std::vector<Symbol> symbols = phase_symbols(false, std::vector<double>(restart_entry + 3 * window, 500.0), 17);
    for (int64_t k = 3 * window; k < restart_entry; ++k) symbols[k].erased = true;

    CarrierPipeline pipeline(config, 16);
    pipeline.set_inject(uint32_t(injection.ks), injection.sign, injection.log2_ramp);
    int decisions = 0;
    int fill_at_restart = -1;
    for (const Symbol &symbol : symbols) {
      pipeline.push(symbol.erased, true, symbol.i, symbol.q);
      if (!pipeline.est_valid()) continue;
      decisions += pipeline.decision();
      if (pipeline.estimate().index == restart_entry) fill_at_restart = pipeline.detector().fill();
    }
    bool restarts = run_length >= SlipDetector::kRestartRun;
    CHECK(fill_at_restart == (restarts ? 1 : 2 * config.half_window), "run %d: fill %d at the symbol after it",
          run_length, fill_at_restart);
    CHECK(decisions == (restarts ? 0 : 1), "run %d: %d decisions", run_length, decisions);
  }
}

// Reduced sizes for the span limit and the k0 clamp

Config small_config(int span_depth) {
  Config config = Config::for_variant(false);
  config.detect_window = 128;
  config.half_window = 64;
  config.span_depth = span_depth;
  return config;
}

void test_live_span_limit() {
  Config config = small_config(4096);
  std::vector<Injection> injections;
  for (int n = 0; n < 12; ++n) injections.push_back({1000 + 300 * n, +1, 2});
  injections.push_back({9000, +1, 2});
  std::vector<Symbol> symbols = phase_symbols(false, std::vector<double>(11000, -900.0), 19);
  Record record = run(config, symbols, injections, true);
  CHECK(record.decisions.size() == 9, "%zu decisions accepted", record.decisions.size());
  CHECK(record.overflow_pulses == 4 && record.overflow_count == 4, "%d refusals, counter %llu",
        record.overflow_pulses, (unsigned long long)record.overflow_count);
  CHECK(record.max_live == config.live_spans, "at most %d spans live, saw %d", config.live_spans, record.max_live);
  CHECK(record.sums_exact, "A and B are exact sums of the stored phases");
  if (record.decisions.size() == 9) CHECK(record.decisions[8].k0 > 9000, "the last slip is taken after the spans end");
}

void test_live_span_boundary() {
  // Time the ninth decision to one entry before and at the end of the first span's life
  Config config = small_config(4096);
  std::vector<Symbol> symbols = phase_symbols(false, std::vector<double>(8000, -900.0), 19);
  Record alone = run(config, symbols, {{1000, +1, 2}});
  CHECK(alone.decisions.size() == 1, "one slip alone gives %zu decisions", alone.decisions.size());
  if (alone.decisions.size() != 1) return;
  int64_t delay = alone.decisions[0].k_trig - 1000;
  int64_t first_kd = alone.decisions[0].kd;

  for (int late = 0; late < 2; ++late) {
    std::vector<Injection> injections;
    for (int n = 0; n < 8; ++n) injections.push_back({1000 + 300 * n, +1, 2});
    injections.push_back({first_kd + config.span_depth - 1 + late - delay, +1, 2});
    Record record = run(config, symbols, injections);
    size_t accepted = late ? 9 : 8;
    CHECK(record.decisions.size() == accepted, "trigger at kd + D %+d: %zu decisions", late - 1,
          record.decisions.size());
    CHECK(record.overflow_count == 9 - accepted, "trigger at kd + D %+d: %llu refused", late - 1,
          (unsigned long long)record.overflow_count);
  }
}

void test_k0_clamp() {
  Config config = small_config(256);
  std::vector<double> phase(3000, 0.0);
  // Hold the mean step above the threshold long after its peak
  double level = 0.0;
  for (size_t k = 0; k < phase.size(); ++k) {
    if (k >= 1000 && k < 1200) level += 60.0;
    if (k >= 1200 && k < 1600) level += 40.0;
    phase[k] = level;
  }
  std::vector<Symbol> symbols = phase_symbols(false, phase, 23);
  Record record = run(config, symbols, {}, true);
  CHECK(!record.decisions.empty(), "the ramp is decided");
  for (const Decision &decision : record.decisions)
    CHECK(decision.k0 >= decision.k_trig - config.span_depth + 64, "k0 %lld below the clamp", (long long)decision.k0);
  if (!record.decisions.empty())
    CHECK(record.decisions[0].k0 == record.decisions[0].k_trig - config.span_depth + 64, "first k0 %lld, trigger %lld",
          (long long)record.decisions[0].k0, (long long)record.decisions[0].k_trig);
}

// Index start and the 32-bit wrap

struct IndexedRun {
  std::vector<OutputEntry> outputs;  // by position, fills included
  std::vector<Decision> decisions;
  std::vector<int> out_index_trace;
};

IndexedRun run_from(bool qam16, uint32_t start, const std::vector<Symbol> &symbols, int64_t ks_position) {
  Config config = Config::for_variant(qam16);
  void *handle = dm_create(qam16, 40);
  dm_set_index_start(handle, start);
  CarrierPipeline &pipeline = *static_cast<CarrierPipeline *>(handle);
  dm_set_inject(handle, uint32_t(start + uint64_t(ks_position)), +1, 3);
  IndexedRun record;
  for (const Symbol &symbol : symbols) {
    dm_push(handle, symbol.erased, 1, symbol.i, symbol.q);
    if (pipeline.decision()) record.decisions.push_back(pipeline.last_decision());
    if (!dm_trace(handle, DM_OUT_VALID)) continue;
    record.outputs.push_back(pipeline.output());
    record.out_index_trace.push_back(dm_trace(handle, DM_OUT_INDEX));
  }
  (void)config;
  dm_destroy(handle);
  return record;
}

void test_index_wrap() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16);
    const int64_t window = config.detect_window;
    const int64_t depth = config.span_depth;
    const int64_t ks = 3 * window;
    OperatingPoint point = qam16 ? test_point(18.0, 2e-7, 1e-6) : test_point(9.0, 2e-7, 1e-6);
    std::vector<Symbol> symbols = channel_symbols(qam16, point, 61 + variant, ks + 2 * window + depth + 300);

    // Erase a run longer than L across the second wrap, far from the slip
    const int64_t erased_from = ks + window + 40;
    for (int64_t k = erased_from; k < erased_from + 100; ++k) symbols[k].erased = true;

    IndexedRun reference = run_from(qam16, 0, symbols, ks);
    CHECK(reference.decisions.size() == 1, "reference run gives %zu decisions", reference.decisions.size());
    if (reference.decisions.size() != 1) continue;
    const Decision &decision = reference.decisions[0];

    // Wrap inside the slip span, then inside the erasure run and at the fill's end
    const int64_t wraps[3] = {(decision.k0 + decision.kd) / 2, erased_from + 50, depth - 1};
    for (int64_t wrap : wraps) {
      uint32_t start = uint32_t((uint64_t(1) << 32) - uint64_t(wrap));
      IndexedRun wrapped = run_from(qam16, start, symbols, ks);
      CHECK(wrapped.outputs.size() == reference.outputs.size(), "output count");
      CHECK(wrapped.decisions.size() == 1, "wrap at %lld: %zu decisions", (long long)wrap, wrapped.decisions.size());
      if (wrapped.decisions.size() == 1) {
        const Decision &other = wrapped.decisions[0];
        CHECK(other.k0 == decision.k0 + start && other.kd == decision.kd + start && other.sign == decision.sign,
              "wrap at %lld: k0 %lld kd %lld", (long long)wrap, (long long)other.k0, (long long)other.kd);
      }
      int64_t differing = 0;
      for (size_t n = 0; n < reference.outputs.size() && n < wrapped.outputs.size(); ++n) {
        const OutputEntry &a = reference.outputs[n];
        const OutputEntry &b = wrapped.outputs[n];
        bool fill = a.index < 0;
        int expected_trace = fill ? -1 : int(uint32_t(start + uint64_t(a.index)));
        if (!same_llrs(a, b) || a.up != b.up || a.slip != b.slip || a.gap != b.gap ||
            (fill ? b.index != -1 : b.index != a.index + start) || wrapped.out_index_trace[n] != expected_trace)
          ++differing;
      }
      CHECK(differing == 0, "wrap at %lld: %lld outputs differ from the run started at 0", (long long)wrap,
            (long long)differing);
    }
    std::printf("    %s: span [%lld, %lld), erasures [%lld, %lld), wraps at %lld, %lld and %lld\n",
                qam16 ? "16QAM" : "QPSK", (long long)decision.k0, (long long)decision.kd, (long long)erased_from,
                (long long)(erased_from + 100), (long long)wraps[0], (long long)wraps[1], (long long)wraps[2]);
  }
}

// LLR scale changed from a given entry

std::vector<OutputEntry> scaled_run(bool qam16, const std::vector<Symbol> &symbols, uint32_t start, int first_scale,
                                    int64_t change_position, int second_scale, int64_t call_position,
                                    int *refused = nullptr) {
  void *handle = dm_create(qam16, first_scale);
  dm_set_index_start(handle, start);
  CarrierPipeline &pipeline = *static_cast<CarrierPipeline *>(handle);
  std::vector<OutputEntry> outputs;
  int64_t pushed = 0;
  for (const Symbol &symbol : symbols) {
    if (pushed == call_position) {
      uint32_t index = uint32_t(start + uint64_t(change_position));
      if (refused) *refused = dm_set_llr_scale_from(handle, index, second_scale) == 0;
      else dm_set_llr_scale_from(handle, index, second_scale);
    }
    dm_push(handle, symbol.erased, 1, symbol.i, symbol.q);
    ++pushed;
    if (pipeline.out_valid()) outputs.push_back(pipeline.output());
  }
  dm_destroy(handle);
  return outputs;
}

void test_llr_scale_change() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16);
    const int64_t depth = config.span_depth;
    const int half = config.est_window / 2;
    OperatingPoint point = qam16 ? test_point(18.0, 2e-7, 1e-6) : test_point(9.0, 2e-7, 1e-6);
    std::vector<Symbol> symbols = channel_symbols(qam16, point, 71 + variant, 3 * depth);
    const int64_t change = depth + 777;

    std::vector<OutputEntry> before = scaled_run(qam16, symbols, 0, 16, 0, 16, -1);
    std::vector<OutputEntry> after = scaled_run(qam16, symbols, 0, 40, 0, 40, -1);
    std::vector<OutputEntry> ahead = scaled_run(qam16, symbols, 0, 16, change, 40, 100);

    // Call D - 1 entries after the demap of the change entry, and across the 32-bit wrap
    const int64_t pushed_at_demap = change + half;
    std::vector<OutputEntry> late = scaled_run(qam16, symbols, 0, 16, change, 40, pushed_at_demap + depth - 1);
    std::vector<OutputEntry> wrapped =
        scaled_run(qam16, symbols, uint32_t(-uint32_t(change) + 5u), 16, change, 40, pushed_at_demap + 300);
    int refused = 0;
    std::vector<OutputEntry> too_late =
        scaled_run(qam16, symbols, 0, 16, change, 40, pushed_at_demap + depth, &refused);
    CHECK(refused == 1, "a change %lld entries back is refused", (long long)depth);

    int64_t wrong_before = 0, wrong_after = 0, unequal = 0;
    for (size_t n = 0; n < ahead.size(); ++n) {
      const OutputEntry &entry = ahead[n];
      if (entry.index >= 0 && entry.index < change && !same_llrs(entry, before[n])) ++wrong_before;
      if (entry.index > change && !same_llrs(entry, after[n])) ++wrong_after;
      if (!same_llrs(entry, late[n]) || !same_llrs(entry, wrapped[n])) ++unequal;
    }
    CHECK(wrong_before == 0 && wrong_after == 0, "%lld outputs before and %lld after the change differ",
          (long long)wrong_before, (long long)wrong_after);
    CHECK(unequal == 0, "%lld outputs differ between a change set ahead and one set late", (long long)unequal);
    int64_t changed = 0;
    for (size_t n = 0; n < ahead.size(); ++n) changed += !same_llrs(before[n], after[n]);
    CHECK(changed > depth / 2, "the two scales give different LLRs (%lld differ)", (long long)changed);
  }
}

// Channel simulator

void test_channel() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    CHECK(dm_operating_points(qam16) >= 3, "operating points");
    for (int point = 0; point < dm_operating_points(qam16); ++point) {
      int scale = dm_operating_point_llr_scale(qam16, point);
      CHECK(scale > 0 && scale < 256, "LLR scale %d", scale);
    }
    void *a = dm_channel_create(qam16, 0, 99);
    void *b = dm_channel_create(qam16, 0, 99);
    void *c = dm_channel_create(qam16, 0, 100);
    int differ = 0;
    for (int n = 0; n < 1000; ++n) {
      int ia, qa, ib, qb, ic, qc;
      dm_channel_next(a, &ia, &qa);
      dm_channel_next(b, &ib, &qb);
      dm_channel_next(c, &ic, &qc);
      CHECK(ia == ib && qa == qb, "same seed, same symbols");
      CHECK(ia >= -128 && ia <= 127 && qa >= -128 && qa <= 127, "8-bit range");
      differ += ia != ic || qa != qc;
    }
    CHECK(differ > 500, "another seed gives other symbols");
    dm_channel_destroy(a);
    dm_channel_destroy(b);
    dm_channel_destroy(c);
  }

  // Check the nominal scale without impairments
  Channel channel(true, test_point(INFINITY, 0.0, 0.0), 3);
  double first = channel.next().phase;
  for (int n = 0; n < 100; ++n) {
    const ChannelSymbol &symbol = channel.next();
    double angle = 2.0 * M_PI * first / 16384.0;
    int x = symbol.b0 ? 96 : 32, y = symbol.b1 ? 96 : 32;
    double i0 = x, q0 = y;
    for (int turn = 0; turn < symbol.quadrant; ++turn) {
      double t = i0;
      i0 = -q0;
      q0 = t;
    }
    CHECK(symbol.i == std::lround(i0 * std::cos(angle) - q0 * std::sin(angle)) &&
              symbol.q == std::lround(i0 * std::sin(angle) + q0 * std::cos(angle)),
          "16QAM point on the nominal grid");
  }
}

// Natural slip labels

struct LabelCase {
  std::string name;
  bool bad = false;
  std::vector<std::pair<long long, int64_t>> segments;  // offset, entries
  std::vector<bool> paused;
  std::vector<bool> zone;
  std::vector<std::string> labels;
};

std::string case_path(const char *name) {
  std::string source = __FILE__;
  std::string root = source.substr(0, source.rfind("model/tests/"));
  return root + "tests/cases/model/" + name;
}

std::vector<LabelCase> read_label_cases(const std::string &path, bool &ok) {
  std::vector<LabelCase> cases;
  std::ifstream in(path);
  ok = bool(in);
  std::string line;
  while (ok && std::getline(in, line)) {
    std::istringstream words(line);
    std::string word;
    if (!(words >> word) || word[0] == '#') continue;
    if (word == "case") {
      cases.emplace_back();
      std::getline(words, cases.back().name);
    } else if (cases.empty()) {
      ok = false;
    } else if (word == "bad") {
      cases.back().bad = true;
    } else if (word == "segment") {
      long long offset;
      int64_t entries;
      std::string pause;
      ok = bool(words >> offset >> entries);
      words >> pause;
      cases.back().segments.push_back({offset, entries});
      cases.back().paused.push_back(pause == "pause");
      cases.back().zone.push_back(pause == "zone");
    } else if (word == "slip" || word == "excursion") {
      std::string rest;
      std::getline(words, rest);
      std::istringstream numbers(rest);
      long long a, b, c;
      std::string label = word;
      std::string apart;
      if (word == "slip" && numbers >> a >> b) {
        label += " " + std::to_string(a) + " " + std::to_string(b);
        if (numbers >> apart) label += " " + apart;
      } else if (word == "excursion" && numbers >> a >> b >> c)
        label += " " + std::to_string(a) + " " + std::to_string(b) + " " + std::to_string(c);
      else ok = false;
      cases.back().labels.push_back(label);
    } else if (word != "end") {
      ok = false;
    }
  }
  return cases;
}

std::vector<std::string> label(const LabelCase &item, int hold) {
  NaturalSlipLabeller labeller(hold);
  int64_t k = 0;
  for (size_t n = 0; n < item.segments.size(); ++n)
    for (int64_t m = 0; m < item.segments[n].second; ++m)
      labeller.update(k++, item.segments[n].first, item.paused[n], item.zone[n]);
  labeller.finish(k - 1);

  // List slips and excursions in order of their first entry
  std::vector<std::pair<int64_t, std::string>> found;
  for (const NaturalSlip &slip : labeller.slips())
    found.push_back({slip.k, "slip " + std::to_string(slip.k) + " " + std::to_string(slip.step) +
                                 (slip.after_restart ? " apart" : "")});
  for (const Excursion &excursion : labeller.excursions())
    found.push_back({excursion.first, "excursion " + std::to_string(excursion.first) + " " +
                                          std::to_string(excursion.last) + " " + std::to_string(excursion.step)});
  std::stable_sort(found.begin(), found.end(),
                   [](const std::pair<int64_t, std::string> &a, const std::pair<int64_t, std::string> &b) {
                     return a.first < b.first;
                   });
  std::vector<std::string> labels;
  for (const auto &item_found : found) labels.push_back(item_found.second);
  return labels;
}

void test_natural_slip_labels() {
  bool ok = false;
  std::string path = case_path("natural_slip_labels.txt");
  std::vector<LabelCase> cases = read_label_cases(path, ok);
  CHECK(ok && cases.size() >= 8, "cannot read the cases in %s", path.c_str());
  int bad_cases = 0;
  for (const LabelCase &item : cases) {
    std::vector<std::string> labels = label(item, 1024);
    bool match = labels == item.labels;
    if (item.bad) {
      ++bad_cases;
      CHECK(!match, "case%s: the wrong labels were accepted", item.name.c_str());
      std::printf("    case%s: wrong labels rejected\n", item.name.c_str());
      continue;
    }
    CHECK(match, "case%s: got %zu labels%s%s", item.name.c_str(), labels.size(), labels.empty() ? "" : ", first ",
          labels.empty() ? "" : labels[0].c_str());
  }
  CHECK(bad_cases >= 1, "no bad case to reject");
}

// Slips after a detector restart
// The first full window after a restart at r compares [r, r + N) with
// [r + N, r + 2N). A slip at r + x gives D = x * Q there, and D only falls
// afterwards, so x <= N * THRESHOLD_PHASE / Q is never decided and a larger
// x below N is decided with k0 = r + N.

void test_restart_blind_zone() {
  Config config = Config::for_variant(true, 1);
  const int64_t window = config.detect_window;
  const int64_t half = config.half_window;
  const int64_t run_end = 3 * window + 2500;  // r, the symbol after the run
  const int64_t blind = half * config.threshold_phase / kQuadrant;
  for (int64_t x : {100, 500, 700, 1000, 1100}) {
    Injection injection{run_end + x, +1, 2};
    std::vector<Symbol> symbols = phase_symbols(true, std::vector<double>(run_end + 4 * window, 900.0), 31);
    for (int64_t k = 3 * window; k < run_end; ++k) symbols[k].erased = true;
    Record record = run(config, symbols, {injection});
    int64_t late = true_k0(injection) - run_end;
    if (late <= blind) {
      CHECK(record.decisions.empty(), "slip at r + %lld: %zu decisions", (long long)late, record.decisions.size());
      continue;
    }
    int64_t expected = late < half ? run_end + half : true_k0(injection);
    CHECK(record.decisions.size() == 1, "slip at r + %lld: %zu decisions", (long long)late, record.decisions.size());
    if (record.decisions.size() == 1)
      CHECK(record.decisions[0].sign == 1 && std::llabs(record.decisions[0].k0 - expected) <= 1,
            "slip at r + %lld: k0 at r + %lld, expected r + %lld", (long long)late,
            (long long)(record.decisions[0].k0 - run_end), (long long)(expected - run_end));
  }
}

// Detector fed the channel phase

void test_channel_phase_feed() {
  // Give the detector a phase step that the symbols do not have
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16);
    config.detect_channel_phase = true;
    const int64_t window = config.detect_window;
    std::vector<double> phase(6 * window, 700.0);
    std::vector<Symbol> symbols = phase_symbols(qam16, phase, 23);
    Injection injection{3 * window, -1, 3};

    CarrierPipeline pipeline(config, 16);
    pipeline.set_inject(uint32_t(injection.ks), injection.sign, injection.log2_ramp);
    std::vector<Decision> decisions;
    bool feed_follows = true;
    for (size_t n = 0; n < symbols.size(); ++n) {
      // Turn the given channel phase by a quadrant at 4W, in eight steps
      int64_t steps = std::min<int64_t>(8, std::max<int64_t>(0, int64_t(n) - 4 * window + 1));
      int channel = int(700 + steps * (kQuadrant / 8));
      pipeline.push(false, true, symbols[n].i, symbols[n].q, channel);
      if (!pipeline.est_valid()) continue;
      if (pipeline.decision()) decisions.push_back(pipeline.last_decision());
      int64_t k = pipeline.estimate().index;
      if (k > 10 && k < injection.ks) feed_follows &= wrapq(int64_t(pipeline.detector_phase()) - 700) == 0;
    }
    CHECK(feed_follows, "%s: detector phase is not the channel phase", qam16 ? "16QAM" : "QPSK");
    CHECK(decisions.size() == 2, "%s: %zu decisions", qam16 ? "16QAM" : "QPSK", decisions.size());
    if (decisions.size() == 2) {
      CHECK(decisions[0].sign == -1 && std::llabs(decisions[0].k0 - true_k0(injection)) <= 4,
            "injected slip decided with sign %d at k0 %lld", decisions[0].sign, (long long)decisions[0].k0);
      CHECK(decisions[1].sign == 1 && std::llabs(decisions[1].k0 - (4 * window + 3)) <= 4,
            "channel step decided with sign %d at k0 %lld", decisions[1].sign, (long long)decisions[1].k0);
    }
  }
}

// Revisions

void test_revisions() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config current = Config::for_variant(qam16);
    Config release10 = Config::for_variant(qam16, 0);
    CHECK(current.revision == 1 && release10.revision == 0, "default revision %d", current.revision);
    CHECK(release10.threshold_phase == 2048, "release 1.0 threshold %d", release10.threshold_phase);
    Config release11 = Config::for_variant(qam16, 1);
    CHECK(release11.threshold_phase == (qam16 ? kQam16ThresholdRevision1 : 2048), "release 1.1 threshold %d",
          release11.threshold_phase);
  }
  CHECK(SlipDetector::kRestartRun == 64, "restart run %d", SlipDetector::kRestartRun);

  // Keep the 16QAM point numbers, with qam16-noisy appended
  const OperatingPoint &noisy = operating_point(true, 3);
  CHECK(operating_point_count(true) == 4 && std::string(noisy.name) == "qam16-noisy" && noisy.es_n0_db == 14.0 &&
            noisy.linewidth_symbol == 8.0e-6 && noisy.frequency_offset == 5.0e-6 && noisy.llr_scale == 80,
        "point 3 is %s", noisy.name);
  CHECK(std::string(operating_point(true, 0).name) == "qam16-low", "point 0 is %s", operating_point(true, 0).name);

  // Keep the restart run at 64 whatever the estimator window
  Config config = Config::for_variant(true, 1);
  config.est_window = 32;
  const int64_t window = config.detect_window;
  for (int run_length = 63; run_length <= 64; ++run_length) {
    int64_t restart_entry = 3 * window + run_length;
    std::vector<Symbol> symbols = phase_symbols(true, std::vector<double>(restart_entry + 3 * window, 300.0), 29);
    for (int64_t k = 3 * window; k < restart_entry; ++k) symbols[k].erased = true;
    CarrierPipeline pipeline(config, 16);
    int fill_at_restart = -1;
    for (const Symbol &symbol : symbols) {
      pipeline.push(symbol.erased, true, symbol.i, symbol.q);
      if (pipeline.est_valid() && pipeline.estimate().index == restart_entry)
        fill_at_restart = pipeline.detector().fill();
    }
    CHECK(fill_at_restart == (run_length >= 64 ? 1 : 2 * config.half_window), "L = 32, run %d: fill %d",
          run_length, fill_at_restart);
  }
}

}  // namespace

int main() {
  const std::vector<std::pair<std::string, std::function<void()>>> tests = {
      {"rsym symmetry", test_rsym_symmetry},
      {"CORDIC accuracy", test_cordic_accuracy},
      {"blind phase search tables", test_blind_phase_search_tables},
      {"estimator alignment", test_estimator_alignment},
      {"interpolation on parabolas", test_interpolation_parabola},
      {"interpolation rules", test_interpolation_rules},
      {"interpolated estimator", test_interpolated_estimator},
      {"estimate hold on a short window", test_estimate_hold},
      {"quadrant rotation exactness", test_quadrant_rotation_exact},
      {"demapper against direct evaluation", test_demapper_direct},
      {"noise-free bits", test_noise_free_bits},
      {"injection ramp", test_injection_ramp},
      {"single slip (DR-1, DR-2)", test_single_slip},
      {"overlapping slips", test_overlapping_slips},
      {"erasure and fill rules", test_erasure_rules},
      {"detector restart", test_detector_restart},
      {"live span limit", test_live_span_limit},
      {"live span boundary", test_live_span_boundary},
      {"k0 clamp", test_k0_clamp},
      {"channel simulator", test_channel},
      {"index start across the 32-bit wrap", test_index_wrap},
      {"LLR scale changed from an entry", test_llr_scale_change},
      {"natural slip labels", test_natural_slip_labels},
      {"slips after a detector restart", test_restart_blind_zone},
      {"detector fed the channel phase", test_channel_phase_feed},
      {"revisions, threshold, restart run and points", test_revisions},
  };

  int passed = 0, failed = 0;
  for (size_t n = 0; n < tests.size(); ++n) {
    std::printf("[%2zu/%zu] %s\n", n + 1, tests.size(), tests[n].first.c_str());
    std::fflush(stdout);
    check_failures = 0;
    tests[n].second();
    if (check_failures == 0) {
      ++passed;
      std::printf("    pass\n");
    } else {
      ++failed;
      std::printf("    FAIL (%d checks)\n", check_failures);
    }
    std::fflush(stdout);
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
