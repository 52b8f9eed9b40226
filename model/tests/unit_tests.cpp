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
#include "link_quality.h"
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
  bool up = true;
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
    pipeline.push(symbol.erased, symbol.up, symbol.i, symbol.q);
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
    config.level_control = false;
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
  std::vector<Symbol> symbols = phase_symbols(config.qam16, std::vector<double>(spacing * (bursts + 1), phase), 43);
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

  // Release 1.2 holds the QPSK estimate too, and release 1.1 did not
  int qpsk_wander = hold_wander(Config::for_variant(false, 2), held_mismatches, decisions);
  std::printf("    QPSK release 1.2: theta moves up to %d units\n", qpsk_wander);
  CHECK(held_mismatches == 0 && qpsk_wander <= 64 && decisions == 0,
        "QPSK release 1.2: %d held estimates differ, theta moved %d units, %d decisions", held_mismatches,
        qpsk_wander, decisions);
  int qpsk_unheld = hold_wander(Config::for_variant(false, 1), held_mismatches, decisions);
  std::printf("    QPSK release 1.1: theta moves up to %d units, %d estimates not held\n", qpsk_unheld,
              held_mismatches);
  CHECK(held_mismatches > 0, "the QPSK check passed without the hold");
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

// First entry after the blind zone at revision 1.2, from which every test slip
// is placed a window later (a slip at x is localized from x = 12N + 17)
int64_t settled_entry(const Config &config) {
  return config.revision >= 2 ? 6 * int64_t(config.detect_window) + 17 : 0;
}

void check_single_slip(bool qam16, int sign, int log2_ramp, int revision) {
  Config config = Config::for_variant(qam16, revision);
  const int64_t window = config.detect_window;
  Injection injection{settled_entry(config) + 3 * window + 17, sign, log2_ramp};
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
  std::printf("    release 1.%d %s sign %+d ramp %d: k0 %lld (true %lld), kd %lld\n", revision,
              qam16 ? "16QAM" : "QPSK", sign, 1 << log2_ramp, (long long)decision.k0, (long long)true_k0(injection),
              (long long)decision.kd);
}

void test_single_slip() {
  for (int revision = 1; revision <= 2; ++revision) {
    check_single_slip(false, +1, 2, revision);
    check_single_slip(false, -1, 5, revision);
    check_single_slip(true, +1, 3, revision);
    check_single_slip(true, -1, 4, revision);
  }
}

void check_overlapping_slips(bool qam16, int second_sign, int revision) {
  Config config = Config::for_variant(qam16, revision);
  const int64_t window = config.detect_window;
  Injection first{settled_entry(config) + 3 * window + 5, +1, 2};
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
  std::printf("    release 1.%d %s second sign %+d: spans [%lld, %lld) and [%lld, %lld)\n", revision,
              qam16 ? "16QAM" : "QPSK", second_sign, (long long)one.k0, (long long)one.kd, (long long)two.k0,
              (long long)two.kd);
}

void test_overlapping_slips() {
  for (int revision = 1; revision <= 2; ++revision) {
    check_overlapping_slips(false, +1, revision);
    check_overlapping_slips(false, -1, revision);
    check_overlapping_slips(true, +1, revision);
    check_overlapping_slips(true, -1, revision);
  }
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

// Up to release 1.1 the 64th erasure of a run restarts the detector. From
// release 1.2 a run in which the carrier stays up keeps the window.
void check_detector_restart(int revision) {
  Config config = Config::for_variant(false, revision);
  const int64_t window = config.detect_window;
  const int64_t run_start = settled_entry(config) + 3 * window;
  for (int run_length = SlipDetector::kRestartRun - 1; run_length <= SlipDetector::kRestartRun; ++run_length) {
    int64_t restart_entry = run_start + run_length;
    Injection injection{restart_entry + 100, +1, 2};
    std::vector<Symbol> symbols = phase_symbols(false, std::vector<double>(restart_entry + 3 * window, 500.0), 17);
    for (int64_t k = run_start; k < restart_entry; ++k) symbols[k].erased = true;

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
    bool restarts = revision < 2 && run_length >= SlipDetector::kRestartRun;
    CHECK(fill_at_restart == (restarts ? 1 : 2 * config.half_window),
          "release 1.%d, run %d: fill %d at the symbol after it", revision, run_length, fill_at_restart);
    CHECK(decisions == (restarts ? 0 : 1), "release 1.%d, run %d: %d decisions", revision, run_length, decisions);
  }
}

void test_detector_restart() {
  check_detector_restart(1);
  check_detector_restart(2);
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

IndexedRun run_from(bool qam16, int revision, uint32_t start, const std::vector<Symbol> &symbols,
                    int64_t ks_position) {
  void *handle = dm_create_revision(qam16, 40, revision);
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
  dm_destroy(handle);
  return record;
}

// From release 1.2 the drift term is formed from blocks of N entries counted
// on k, so a start that is not a multiple of N moves the blocks against the
// symbols. Each wrapped run is then compared with a run started at the same
// offset modulo N, which does not wrap.
void check_index_wrap(bool qam16, int revision) {
  Config config = Config::for_variant(qam16, revision);
  const int64_t window = config.detect_window;
  const int64_t half = config.half_window;
  const int64_t depth = config.span_depth;
  const int64_t ks = settled_entry(config) + 3 * window;
  OperatingPoint point = qam16 ? test_point(18.0, 2e-7, 1e-6) : test_point(9.0, 2e-7, 1e-6);
  std::vector<Symbol> symbols = channel_symbols(qam16, point, 61 + qam16, ks + 2 * window + depth + 300);

  // Erase a run longer than L across the second wrap, far from the slip
  const int64_t erased_from = ks + window + 40;
  for (int64_t k = erased_from; k < erased_from + 100; ++k) symbols[k].erased = true;

  // Release 1.2 keeps the window over the erasure run, so a slip that the
  // QPSK estimator takes at its end is decided as well
  IndexedRun reference = run_from(qam16, revision, 0, symbols, ks);
  const size_t expected_decisions = reference.decisions.size();
  CHECK(revision >= 2 ? expected_decisions >= 1 : expected_decisions == 1,
        "release 1.%d: reference run gives %zu decisions", revision, expected_decisions);
  if (expected_decisions < 1) return;
  const Decision &decision = reference.decisions[0];
  CHECK(std::llabs(decision.k0 - (ks + 3)) <= 32, "injected slip decided at k0 %lld", (long long)decision.k0);
  if (revision >= 2)
    CHECK(decision.k_trig >= 13 * half + 16, "decision at %lld, inside the blind zone", (long long)decision.k_trig);

  // Wrap inside the slip span, then inside the erasure run and at the fill's
  // end, and from release 1.2 just before the first drift term
  std::vector<int64_t> wraps = {(decision.k0 + decision.kd) / 2, erased_from + 50, depth - 1};
  if (revision >= 2) wraps.push_back(13 * half + 8);
  for (int64_t wrap : wraps) {
    uint32_t start = uint32_t((uint64_t(1) << 32) - uint64_t(wrap));
    uint32_t aligned = revision >= 2 ? uint32_t(start % uint32_t(half)) : 0;
    IndexedRun base = aligned == 0 ? reference : run_from(qam16, revision, aligned, symbols, ks);
    IndexedRun wrapped = run_from(qam16, revision, start, symbols, ks);
    const int64_t shift = int64_t(start) - int64_t(aligned);
    CHECK(base.decisions.size() == expected_decisions, "start %u: %zu decisions", aligned, base.decisions.size());
    CHECK(wrapped.outputs.size() == base.outputs.size(), "output count");
    CHECK(wrapped.decisions.size() == base.decisions.size(), "wrap at %lld: %zu decisions", (long long)wrap,
          wrapped.decisions.size());
    for (size_t n = 0; n < wrapped.decisions.size() && n < base.decisions.size(); ++n) {
      const Decision &expected = base.decisions[n];
      const Decision &other = wrapped.decisions[n];
      CHECK(other.k0 == expected.k0 + shift && other.kd == expected.kd + shift && other.sign == expected.sign,
            "wrap at %lld: k0 %lld kd %lld", (long long)wrap, (long long)other.k0, (long long)other.kd);
    }
    int64_t differing = 0;
    for (size_t n = 0; n < base.outputs.size() && n < wrapped.outputs.size(); ++n) {
      const OutputEntry &a = base.outputs[n];
      const OutputEntry &b = wrapped.outputs[n];
      bool fill = a.index < 0;
      int expected_trace = fill ? -1 : int(uint32_t(uint64_t(a.index + shift)));
      if (!same_llrs(a, b) || a.up != b.up || a.slip != b.slip || a.gap != b.gap ||
          (fill ? b.index != -1 : b.index != a.index + shift) || wrapped.out_index_trace[n] != expected_trace)
        ++differing;
    }
    CHECK(differing == 0, "wrap at %lld: %lld outputs differ from the run started at %u", (long long)wrap,
          (long long)differing, aligned);
  }
  std::printf("    release 1.%d %s: %zu decisions, span [%lld, %lld), erasures [%lld, %lld), wraps at", revision,
              qam16 ? "16QAM" : "QPSK", expected_decisions, (long long)decision.k0, (long long)decision.kd,
              (long long)erased_from, (long long)(erased_from + 100));
  for (int64_t wrap : wraps) std::printf(" %lld", (long long)wrap);
  std::printf("\n");
}

void test_index_wrap() {
  for (int revision = 1; revision <= 2; ++revision) {
    check_index_wrap(false, revision);
    check_index_wrap(true, revision);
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

// From release 1.2 the run is a declared drop.
void check_restart_blind_zone(int revision) {
  Config config = Config::for_variant(true, revision);
  const int64_t window = config.detect_window;
  const int64_t half = config.half_window;
  const int64_t run_start = settled_entry(config) + 3 * window;
  const int64_t run_end = run_start + 2500;  // r, the symbol after the run
  const int64_t blind = half * config.threshold_phase / kQuadrant;
  for (int64_t x : {100, 500, 700, 1000, 1100}) {
    Injection injection{run_end + x, +1, 2};
    std::vector<Symbol> symbols = phase_symbols(true, std::vector<double>(run_end + 4 * window, 900.0), 31);
    for (int64_t k = run_start; k < run_end; ++k) {
      symbols[k].erased = true;
      symbols[k].up = revision < 2;
    }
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

void test_restart_blind_zone() {
  check_restart_blind_zone(1);
  check_restart_blind_zone(2);
}

// Detector fed the channel phase

void test_channel_phase_feed() {
  // Give the detector a phase step that the symbols do not have
  for (int test = 0; test < 4; ++test) {
    bool qam16 = (test & 1) != 0;
    Config config = Config::for_variant(qam16, 1 + test / 2);
    config.detect_channel_phase = true;
    const int64_t window = config.detect_window;
    const int64_t settled = settled_entry(config);
    std::vector<double> phase(settled + 6 * window, 700.0);
    std::vector<Symbol> symbols = phase_symbols(qam16, phase, 23);
    Injection injection{settled + 3 * window, -1, 3};

    CarrierPipeline pipeline(config, 16);
    pipeline.set_inject(uint32_t(injection.ks), injection.sign, injection.log2_ramp);
    std::vector<Decision> decisions;
    bool feed_follows = true;
    for (size_t n = 0; n < symbols.size(); ++n) {
      // Turn the given channel phase by a quadrant a window after the slip, in eight steps
      int64_t steps = std::min<int64_t>(8, std::max<int64_t>(0, int64_t(n) - settled - 4 * window + 1));
      int channel = int(700 + steps * (kQuadrant / 8));
      pipeline.push(false, true, symbols[n].i, symbols[n].q, channel);
      if (!pipeline.est_valid()) continue;
      if (pipeline.decision()) decisions.push_back(pipeline.last_decision());
      int64_t k = pipeline.estimate().index;
      if (k > 10 && k < injection.ks) feed_follows &= wrapq(int64_t(pipeline.detector_phase()) - 700) == 0;
    }
    const char *name = qam16 ? "16QAM" : "QPSK";
    CHECK(feed_follows, "release 1.%d %s: detector phase is not the channel phase", config.revision, name);
    CHECK(decisions.size() == 2, "release 1.%d %s: %zu decisions", config.revision, name, decisions.size());
    if (decisions.size() == 2) {
      CHECK(decisions[0].sign == -1 && std::llabs(decisions[0].k0 - true_k0(injection)) <= 4,
            "injected slip decided with sign %d at k0 %lld", decisions[0].sign, (long long)decisions[0].k0);
      CHECK(decisions[1].sign == 1 && std::llabs(decisions[1].k0 - (settled + 4 * window + 3)) <= 4,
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
    CHECK(current.revision == 3 && kCurrentRevision == 3 && release10.revision == 0, "default revision %d",
          current.revision);

    // Add the outlier limit and the dropped drift term in release 1.3 only
    Config release12_detector = Config::for_variant(qam16, 2);
    CHECK(current.refuse_limit == kRefuseLimitRevision3 && current.drift_drop_armed &&
              release12_detector.refuse_limit == 0 && !release12_detector.drift_drop_armed,
          "release 1.3 refuse limit %d", current.refuse_limit);
    CHECK(current.level_control && !Config::for_variant(qam16, 2).level_control, "level control from release 1.3");
    CHECK(release10.threshold_phase == 2048, "release 1.0 threshold %d", release10.threshold_phase);
    Config release11 = Config::for_variant(qam16, 1);
    CHECK(release11.threshold_phase == (qam16 ? kQam16ThresholdRevision1 : 2048), "release 1.1 threshold %d",
          release11.threshold_phase);

    // Keep the threshold and the estimator of release 1.1 in release 1.2,
    // which adds the estimate hold to QPSK
    Config release12 = Config::for_variant(qam16, 2);
    CHECK(release12.threshold_phase == release11.threshold_phase &&
              release12.est_interpolate == release11.est_interpolate &&
              release12.est_hold_below == (qam16 ? release11.est_hold_below : kQpskHoldBelowRevision2),
          "release 1.2 threshold %d, hold below %d", release12.threshold_phase, release12.est_hold_below);
    CHECK(qam16 || release11.est_hold_below == 0, "release 1.1 QPSK hold below %d", release11.est_hold_below);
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

// Drift term and carrier loss (release 1.2)

// Drive the detector alone with an exact phase trajectory, subtracting each
// decision's quadrant from its kd on as the unwrap does
struct DetectorDrive {
  Config config;
  SlipDetector detector;
  int64_t k = 0;
  int64_t corrected = 0;
  std::vector<Decision> decisions;
  std::vector<bool> at_declaration;

  explicit DetectorDrive(const Config &given) : config(given), detector(given) {}

  SlipDetector::Result step(int64_t phase, bool erased = false, bool up = true) {
    corrected += detector.correction_at(k);
    SlipDetector::Result result =
        detector.process(k, erased, up, uint32_t(uint64_t(phase - corrected * int64_t(kQuadrant))));
    if (result.decision) {
      decisions.push_back(result.accepted);
      at_declaration.push_back(result.at_declaration);
    }
    ++k;
    return result;
  }

  // D' of the last entry, read as a signed value
  int32_t tested() const { return int32_t(detector.sum_a() - detector.sum_b() - uint32_t(detector.drift())); }
};

// Phase after k entries at an exact offset of sixteenths of a unit per entry.
// With N a multiple of 16 every phase advance over N entries is exactly N * F.
int64_t offset_phase(int64_t base, int sixteenths, int64_t k) {
  return base + (sixteenths >= 0 ? (sixteenths * k) >> 4 : -((-sixteenths * k) >> 4));
}

// 33/16 unit per entry is 10.07 kHz at 80 MBd (1.259e-4 cycles per symbol)
constexpr int kTenKilohertz = 33;

void test_drift_constant_offset() {
  for (int test = 0; test < 8; ++test) {
    bool qam16 = (test & 1) != 0;
    int sixteenths = (test & 2) ? -kTenKilohertz : kTenKilohertz;
    if (test & 4) sixteenths *= 3;
    Config config = Config::for_variant(qam16, 2);
    const int64_t n = config.half_window;
    const int64_t valid_from = 13 * n + 16;
    const int64_t length = 76 * n;
    const int64_t expected = n * n * sixteenths / 16;

    // Start U so that it wraps at 40N, upwards or downwards
    const int64_t wrap_entry = 40 * n;
    const int64_t base = (int64_t(1) << 32) - offset_phase(0, sixteenths, wrap_entry);
    DetectorDrive drive(config);
    int64_t wrong_valid = 0, wrong_drift = 0, wrong_tested = 0, wrong_window = 0;
    bool wrapped = false;
    for (int64_t k = 0; k < length; ++k) {
      int64_t phase = offset_phase(base, sixteenths, k);
      wrapped |= (phase >> 32) != (offset_phase(base, sixteenths, 0) >> 32);
      drive.step(phase);
      const SlipDetector &detector = drive.detector;
      bool valid = k >= valid_from;
      wrong_valid += detector.drift_valid() != valid;
      wrong_drift += detector.drift() != (valid ? expected : 0);
      if (k < 2 * n - 1) continue;
      wrong_window += int64_t(int32_t(detector.sum_a() - detector.sum_b())) != expected;
      wrong_tested += drive.tested() != (valid ? 0 : expected);
    }
    std::printf("    %s %+.4f units per entry: P %d, history of %d blocks, U wrapped %s\n", qam16 ? "16QAM" : "QPSK",
                sixteenths / 16.0, drive.detector.drift(), drive.detector.history_count(), wrapped ? "yes" : "no");
    CHECK(wrapped, "U did not wrap");
    CHECK(wrong_valid == 0, "%s %+d/16: P valid wrong at %lld entries", qam16 ? "16QAM" : "QPSK", sixteenths,
          (long long)wrong_valid);
    CHECK(wrong_drift == 0, "%s %+d/16: P wrong at %lld entries, last %d, expected %lld", qam16 ? "16QAM" : "QPSK",
          sixteenths, (long long)wrong_drift, drive.detector.drift(), (long long)expected);
    CHECK(wrong_window == 0, "%s %+d/16: D not N*N*F at %lld entries", qam16 ? "16QAM" : "QPSK", sixteenths,
          (long long)wrong_window);
    CHECK(wrong_tested == 0, "%s %+d/16: D' wrong at %lld entries", qam16 ? "16QAM" : "QPSK", sixteenths,
          (long long)wrong_tested);
    CHECK(drive.detector.history_count() == SlipDetector::kHistoryBlocks, "history of %d blocks",
          drive.detector.history_count());
    CHECK(drive.decisions.empty(), "%s %+d/16: %zu decisions, first at %lld", qam16 ? "16QAM" : "QPSK", sixteenths,
          drive.decisions.size(), drive.decisions.empty() ? -1LL : (long long)drive.decisions[0].k_trig);
  }
}

// An abrupt slip of one quadrant at entry x, after a core reset
void test_drift_blind_zone() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16, 2);
    const int64_t n = config.half_window;
    const int64_t valid_from = 13 * n + 16;
    struct Case {
      int64_t x;
      int64_t k0;  // 0 for no decision
    };

    // Peak before the first drift term, at it, and D back at T before it
    const Case cases[] = {{12 * n + 16, 12 * n + 17}, {12 * n + 17, 12 * n + 17}, {12 * n + 400, 12 * n + 400},
                          {10 * n, 0}};
    for (const Case &item : cases) {
      DetectorDrive drive(config);
      int64_t first_valid = -1;
      for (int64_t k = 0; k < std::max(item.x, 12 * n) + 3 * n; ++k) {
        drive.step(k >= item.x ? kQuadrant : 0);
        if (first_valid < 0 && drive.detector.drift_valid()) first_valid = k;
      }
      CHECK(first_valid == valid_from, "P valid from %lld, expected %lld", (long long)first_valid,
            (long long)valid_from);
      std::printf("    %s slip at 12N %+lld: %zu decisions", qam16 ? "16QAM" : "QPSK", (long long)(item.x - 12 * n),
                  drive.decisions.size());
      for (const Decision &decision : drive.decisions)
        std::printf(", k0 12N %+lld, k_trig 13N %+lld", (long long)(decision.k0 - 12 * n),
                    (long long)(decision.k_trig - 13 * n));
      std::printf("\n");
      size_t expected_count = item.k0 ? 1 : 0;
      CHECK(drive.decisions.size() == expected_count, "%s slip at 12N %+lld: %zu decisions", qam16 ? "16QAM" : "QPSK",
            (long long)(item.x - 12 * n), drive.decisions.size());
      for (const Decision &decision : drive.decisions)
        CHECK(decision.k_trig >= valid_from && decision.k0 == item.k0 && decision.sign == 1,
              "%s slip at 12N %+lld: k0 12N %+lld, k_trig 13N %+lld", qam16 ? "16QAM" : "QPSK",
              (long long)(item.x - 12 * n), (long long)(decision.k0 - 12 * n),
              (long long)(decision.k_trig - 13 * n));
    }
  }
}

// Longest erasure run in which the carrier stays up, from the carrier
// monitor's clock-activity and marker rules and the pacer
constexpr int kLongestUndeclaredRun = 475;

void test_undeclared_run() {
  for (int test = 0; test < 6; ++test) {
    bool qam16 = (test & 1) != 0;
    int revision = test < 4 ? 2 : 1;
    bool at_peak = (test & 2) != 0;
    Config config = Config::for_variant(qam16, revision);
    const int64_t window = config.detect_window;
    const int64_t n = config.half_window;

    // Noise-free symbols at +10 kHz, a slip, and the run on its rise or at its peak
    Injection injection{6 * window + 3 * window + 17, +1, 2};
    const int64_t slip = true_k0(injection);
    const int64_t run_start = at_peak ? slip + n - kLongestUndeclaredRun / 2 : slip + 10;
    const int64_t run_end = run_start + kLongestUndeclaredRun;
    std::vector<double> phase(slip + 2 * window + config.span_depth);
    for (size_t k = 0; k < phase.size(); ++k) phase[k] = 900.0 + kTenKilohertz / 16.0 * double(k);
    std::vector<Symbol> symbols = phase_symbols(qam16, phase, 37);
    for (int64_t k = run_start; k < run_end; ++k) symbols[k].erased = true;

    CarrierPipeline pipeline(config, 16);
    pipeline.set_inject(uint32_t(injection.ks), injection.sign, injection.log2_ramp);
    std::vector<Decision> decisions;
    int64_t window_lost = -1, declared = 0;
    for (const Symbol &symbol : symbols) {
      pipeline.push(symbol.erased, symbol.up, symbol.i, symbol.q);
      if (!pipeline.est_valid()) continue;
      int64_t k = pipeline.estimate().index;
      if (pipeline.decision()) decisions.push_back(pipeline.last_decision());
      declared += pipeline.detector().declared();
      if (window_lost < 0 && k >= 2 * window && !pipeline.detector().window_full()) window_lost = k;
    }
    const char *name = qam16 ? "16QAM" : "QPSK";
    std::printf("    release 1.%d %s, run of %d at slip %+lld: %zu decisions%s", revision, name,
                kLongestUndeclaredRun, (long long)(run_start - slip), decisions.size(),
                decisions.empty() ? "\n" : "");
    if (!decisions.empty())
      std::printf(", k0 %+lld from the slip, k_trig %+lld\n", (long long)(decisions[0].k0 - slip),
                  (long long)(decisions[0].k_trig - slip));
    if (revision < 2) {
      CHECK(window_lost == run_start + SlipDetector::kRestartRun - 1 && decisions.empty(),
            "release 1.1 %s: restart at %lld, %zu decisions", name, (long long)window_lost, decisions.size());
      continue;
    }
    CHECK(declared == 0, "%s: %lld entries declared", name, (long long)declared);
    CHECK(window_lost < 0, "%s: window lost at entry %lld (run %lld to %lld)", name, (long long)window_lost,
          (long long)run_start, (long long)run_end);
    CHECK(decisions.size() == 1, "%s: %zu decisions", name, decisions.size());
    if (decisions.size() == 1)
      CHECK(decisions[0].sign == 1 && std::llabs(decisions[0].k0 - slip) <= 4 && decisions[0].k_trig > run_end,
            "%s: decision k0 %lld sign %d k_trig %lld, slip at %lld", name, (long long)decisions[0].k0,
            decisions[0].sign, (long long)decisions[0].k_trig, (long long)slip);
  }
}

// A drop: erasures with the carrier up, then a declaration, then erasures
// after up has returned, then the symbol r after the run
void test_declared_run() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16, 2);
    const int64_t window = config.detect_window;
    const int64_t n = config.half_window;
    const int64_t drop = 7 * window + 300;
    const int64_t declared_from = drop + 40;
    const int64_t up_again = declared_from + 500;
    const int64_t r = up_again + 20;
    Injection injection{r + n + n / 2, -1, 3};
    std::vector<double> phase(r + 3 * window + config.span_depth);
    for (size_t k = 0; k < phase.size(); ++k)
      phase[k] = -300.0 - kTenKilohertz / 16.0 * double(k) + (int64_t(k) >= r ? kQuadrant + 700.0 : 0.0);
    std::vector<Symbol> symbols = phase_symbols(qam16, phase, 47);
    for (int64_t k = drop; k < r; ++k) symbols[k].erased = true;
    for (int64_t k = declared_from; k < up_again; ++k) symbols[k].up = false;

    CarrierPipeline pipeline(config, 16);
    pipeline.set_inject(uint32_t(injection.ks), injection.sign, injection.log2_ramp);
    std::vector<Decision> decisions;
    int64_t wrong_declared = 0, wrong_fill = 0;
    for (const Symbol &symbol : symbols) {
      pipeline.push(symbol.erased, symbol.up, symbol.i, symbol.q);
      if (!pipeline.est_valid()) continue;
      int64_t k = pipeline.estimate().index;
      if (pipeline.decision()) decisions.push_back(pipeline.last_decision());
      if (k < drop - 10) continue;
      bool declared = k >= declared_from && k < r;
      int64_t fill = k < declared_from ? 2 * n : (declared ? 1 : std::min<int64_t>(k - r + 1, 2 * n));
      if (pipeline.detector().declared() != declared) {
        if (wrong_declared < 3) std::printf("    entry %lld: declared %d\n", (long long)k, pipeline.detector().declared());
        ++wrong_declared;
      }
      if (pipeline.detector().fill() != fill) {
        if (wrong_fill < 3)
          std::printf("    entry r %+lld: fill %d, expected %lld\n", (long long)(k - r), pipeline.detector().fill(),
                      (long long)fill);
        ++wrong_fill;
      }
    }
    const char *name = qam16 ? "16QAM" : "QPSK";
    CHECK(wrong_declared == 0 && wrong_fill == 0, "%s: declared wrong at %lld entries, fill at %lld", name,
          (long long)wrong_declared, (long long)wrong_fill);
    CHECK(decisions.size() == 1, "%s: %zu decisions", name, decisions.size());
    if (decisions.size() == 1) {
      const Decision &decision = decisions[0];
      std::printf("    %s: slip at r %+lld decided with k0 r %+lld at r %+lld\n", name,
                  (long long)(true_k0(injection) - r), (long long)(decision.k0 - r), (long long)(decision.k_trig - r));
      CHECK(decision.sign == -1 && std::llabs(decision.k0 - true_k0(injection)) <= 4 && decision.k_trig >= r + 2 * n - 1,
            "%s: decision k0 %lld sign %d", name, (long long)decision.k0, decision.sign);
    }
  }
}

// P is held over a declared loss and measured again from blocks after the return
void check_held_drift(bool qam16, int before, int after, bool long_loss) {
  Config config = Config::for_variant(qam16, 2);
  const int64_t n = config.half_window;
  const int64_t loss_length = long_loss ? 3 * n + 250 : 250;
  const int64_t held = n * n * before / 16;
  const int64_t remeasured = n * n * after / 16;
  const int64_t loss = 30 * n + 700;
  const int64_t r = loss + loss_length;
  const int64_t declared_until = r - 50;  // then erasures with up returned
  const int64_t first_block = (r + n + n - 1) / n;
  const int64_t first_final = (first_block + 5) * n - 1;
  const int64_t taken = (first_block + 12) * n + 16;

  DetectorDrive drive(config);
  int64_t last_phase = 0, return_base = 0;
  int64_t wrong_held = 0, wrong_history = 0, wrong_tested = 0, wrong_after = 0;
  int history_at_loss = -1;
  for (int64_t k = 0; k < taken + 3 * n; ++k) {
    const SlipDetector &detector = drive.detector;
    if (k == loss) history_at_loss = detector.history_count();
    if (k >= loss && k < r) {
      drive.step(last_phase, true, k >= declared_until);
      wrong_held += detector.drift() != held || !detector.drift_valid();
      wrong_history += detector.history_count() != 0;
      continue;
    }

    // Return at an arbitrary phase, a quadrant and a bit away
    if (k == r) return_base = last_phase + kQuadrant + 1500;
    last_phase = k < loss ? offset_phase(7000, before, k) : offset_phase(return_base, after, k - r);
    drive.step(last_phase);
    if (k < r) continue;
    if (k < taken) {
      wrong_held += detector.drift() != held || !detector.drift_valid();
      wrong_history += detector.history_count() != (k < first_final ? 0 : (k - first_final) / n + 1);
      if (k >= r + 2 * n - 1) wrong_tested += drive.tested() != remeasured - held;
    } else {
      wrong_after += detector.drift() != remeasured;
      wrong_tested += drive.tested() != 0;
    }
  }
  const char *name = qam16 ? "16QAM" : "QPSK";
  std::printf("    %s loss of %lld entries: %d blocks at the loss, P %lld held, %lld from r %+lld on\n", name,
              (long long)loss_length, history_at_loss, (long long)held, (long long)remeasured, (long long)(taken - r));
  CHECK(history_at_loss > 8, "%s: %d blocks at the loss", name, history_at_loss);
  CHECK(wrong_held == 0, "%s: P not held at %lld entries", name, (long long)wrong_held);
  CHECK(wrong_history == 0, "%s: history count wrong at %lld entries", name, (long long)wrong_history);
  CHECK(wrong_after == 0, "%s: P not remeasured at %lld entries", name, (long long)wrong_after);
  CHECK(wrong_tested == 0, "%s: D' wrong at %lld entries", name, (long long)wrong_tested);
  CHECK(drive.decisions.empty(), "%s: %zu decisions", name, drive.decisions.size());
}

// A drift term formed before the declaration takes effect at its entry
void check_formed_before_loss(bool qam16) {
  Config config = Config::for_variant(qam16, 2);
  const int64_t n = config.half_window;
  const int64_t loss = 13 * n + 3;
  DetectorDrive drive(config);
  int64_t last_phase = 0;
  bool valid_before = false, valid_at = false;
  int32_t drift_at = 0;
  for (int64_t k = 0; k <= 13 * n + 16; ++k) {
    bool lost = k >= loss;
    if (!lost) last_phase = offset_phase(0, kTenKilohertz, k);
    drive.step(last_phase, lost, !lost);
    if (k == 13 * n + 15) valid_before = drive.detector.drift_valid();
    drift_at = drive.detector.drift();
    valid_at = drive.detector.drift_valid();
  }
  CHECK(!valid_before && valid_at && drift_at == n * n * kTenKilohertz / 16 && drive.detector.history_count() == 0,
        "%s: P %d valid %d at 13N + 16 after a loss at 13N + 3", qam16 ? "16QAM" : "QPSK", drift_at, valid_at);
}

// A loss before the first drift term: the blind zone starts again at the return
void check_loss_in_blind_zone(bool qam16) {
  Config config = Config::for_variant(qam16, 2);
  const int64_t n = config.half_window;
  const int64_t loss = 5 * n + 100;
  const int64_t r = loss + 300;
  const int64_t first_block = (r + n + n - 1) / n;
  const int64_t taken = (first_block + 12) * n + 16;

  DetectorDrive drive(config);
  int64_t last_phase = 0, first_valid = -1;
  for (int64_t k = 0; k < taken + 2 * n; ++k) {
    bool lost = k >= loss && k < r;
    if (!lost) last_phase = offset_phase(3000, kTenKilohertz, k);
    drive.step(last_phase, lost, !lost);
    if (first_valid < 0 && drive.detector.drift_valid()) first_valid = k;
  }
  const char *name = qam16 ? "16QAM" : "QPSK";
  std::printf("    %s loss at 5N + 100: P valid from r %+lld\n", name, (long long)(first_valid - r));
  CHECK(first_valid == taken, "%s: P valid from %lld, expected %lld", name, (long long)first_valid,
        (long long)taken);
  CHECK(drive.detector.drift() == n * n * kTenKilohertz / 16, "%s: P %d", name, drive.detector.drift());
  CHECK(drive.decisions.empty(), "%s: %zu decisions", name, drive.decisions.size());
}

void test_held_drift() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    check_held_drift(qam16, kTenKilohertz, 25, false);
    check_held_drift(qam16, -kTenKilohertz, -41, true);
    check_formed_before_loss(qam16);
    check_loss_in_blind_zone(qam16);
  }
}

// An armed candidate at the first declared entry
void test_armed_at_declaration() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16, 2);
    const int64_t n = config.half_window;
    const int64_t x = 16 * n + 5;
    struct Case {
      int64_t declared;  // from x
      int64_t k0;        // from x, or no decision
      bool decided;
    };

    // After the peak, before it, and before the candidate is armed
    const Case cases[] = {{n + 40, 0, true}, {3 * n / 4, 3 * n / 4 - n, true}, {n / 4, 0, false}};
    for (const Case &item : cases) {
      DetectorDrive drive(config);
      const int64_t loss = x + item.declared;
      const int64_t r = loss + 300;
      int64_t last_phase = 0;
      bool sums_exact = true;
      int64_t armed_after = -1;
      for (int64_t k = 0; k < r + 3 * n; ++k) {
        bool lost = k >= loss && k < r;
        if (!lost) last_phase = offset_phase(0, kTenKilohertz, k) + (k >= x ? kQuadrant : 0);
        drive.step(last_phase, lost, !lost);
        if (k >= loss && k < r && drive.detector.armed() && armed_after < 0) armed_after = k;
        if (k == loss || k == r + 10) {
          uint32_t a, b;
          drive.detector.exact_sums(k, a, b);
          sums_exact &= a == drive.detector.sum_a() && b == drive.detector.sum_b();
        }
      }
      const char *name = qam16 ? "16QAM" : "QPSK";
      CHECK(sums_exact, "%s: A and B are not the sums of the stored phases", name);
      CHECK(armed_after < 0, "%s: armed at %lld inside the loss", name, (long long)armed_after);
      CHECK(drive.decisions.size() == (item.decided ? 1u : 0u), "%s, loss at x %+lld: %zu decisions", name,
            (long long)item.declared, drive.decisions.size());
      if (drive.decisions.size() != 1 || !item.decided) continue;
      const Decision &decision = drive.decisions[0];
      std::printf("    %s loss at x %+lld: k0 x %+lld, k_trig x %+lld\n", name, (long long)item.declared,
                  (long long)(decision.k0 - x), (long long)(decision.k_trig - x));
      CHECK(drive.at_declaration[0] && decision.k_trig == loss && decision.kd == loss + config.decision_delay &&
                decision.k0 == x + item.k0 && decision.sign == 1,
            "%s, loss at x %+lld: k0 x %+lld, k_trig x %+lld, at declaration %d", name, (long long)item.declared,
            (long long)(decision.k0 - x), (long long)(decision.k_trig - x), int(drive.at_declaration[0]));
    }
  }
}

// Release 1.3: a new drift term meets an armed candidate and is dropped
void test_drift_dropped_while_armed() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16, 3);
    const int64_t n = config.half_window;
    const int64_t change = 70 * n;
    const int64_t slip = 76 * n + 8 - n * config.threshold_phase / kQuadrant;
    const char *name = qam16 ? "16QAM" : "QPSK";

    // Raise the offset by 2/16 unit per entry at 70N, so that P moves at
    // every block, and slip one quadrant just before a drift entry
    DetectorDrive drive(config);
    int64_t phase = 0;
    int64_t changed_armed = 0, changed_elsewhere = 0, dropped = 0, taken = 0;
    bool armed_at_slip_entry = false;
    for (int64_t k = 0; k < 80 * n; ++k) {
      phase += k < change ? kTenKilohertz : kTenKilohertz + 2;
      bool armed_before = drive.detector.armed();
      int32_t drift_before = drive.detector.drift();
      drive.step((phase >> 4) + (k >= slip ? kQuadrant : 0));
      bool changed = drive.detector.drift() != drift_before;
      bool at_entry = k % n == SlipDetector::kApplyEntry && k > change + 5 * n;
      changed_armed += changed && armed_before;
      changed_elsewhere += changed && k % n != SlipDetector::kApplyEntry;
      dropped += at_entry && armed_before && !changed;
      taken += at_entry && !armed_before && changed;
      if (k == 76 * n + SlipDetector::kApplyEntry) armed_at_slip_entry = armed_before;
    }
    std::printf("    %s: drift entries after the change taken %lld, dropped while armed %lld, %zu decisions\n", name,
                (long long)taken, (long long)dropped, drive.decisions.size());
    CHECK(armed_at_slip_entry, "%s: candidate not armed at the drift entry", name);
    CHECK(changed_armed == 0 && changed_elsewhere == 0, "%s: P changed %lld times while armed, %lld off its entry",
          name, (long long)changed_armed, (long long)changed_elsewhere);
    CHECK(dropped >= 1 && taken >= 2, "%s: %lld drift terms dropped, %lld taken", name, (long long)dropped,
          (long long)taken);
    CHECK(drive.decisions.size() == 1 && drive.decisions[0].sign == 1 && drive.decisions[0].k0 == slip,
          "%s: %zu decisions, first k0 %lld", name, drive.decisions.size(),
          drive.decisions.empty() ? -1LL : (long long)drive.decisions[0].k0);
  }
}

// Release 1.3: no final sum is refused at an offset, and the larger part of
// a slip in the blind zone is left out of the history. The smaller part, a
// third of Q * N here, stays in P.
void test_refused_block_sums() {
  for (int test = 0; test < 8; ++test) {
    bool qam16 = (test & 1) != 0;
    int sixteenths = (test & 2) ? -kTenKilohertz : kTenKilohertz;
    bool with_slip = (test & 4) != 0;
    Config config = Config::for_variant(qam16, 3);
    const int64_t n = config.half_window;
    const int64_t slip = 5 * n + n / 3;
    const char *name = qam16 ? "16QAM" : "QPSK";
    DetectorDrive drive(config);
    int64_t first_valid = -1;
    int32_t first_drift = 0;
    for (int64_t k = 0; k < 20 * n; ++k) {
      drive.step(offset_phase(0, sixteenths, k) + (with_slip && k >= slip ? kQuadrant : 0));
      if (first_valid < 0 && drive.detector.drift_valid()) {
        first_valid = k;
        first_drift = drive.detector.drift();
      }
    }
    const int64_t refused = int64_t(drive.detector.refused_count());
    const int64_t expected = n * n * sixteenths / 16;
    std::printf("    %s %+d/16%s: %lld of %llu final sums refused, P %d from 13N %+lld\n", name, sixteenths,
                with_slip ? ", slip at 5N + N/3" : "", (long long)refused,
                (unsigned long long)drive.detector.final_count(), first_drift, (long long)(first_valid - 13 * n));
    const int64_t left_in = with_slip ? int64_t(kQuadrant) * (slip % n) / 8 : 0;
    CHECK(refused == (with_slip ? 1 : 0), "%s: %lld sums refused", name, (long long)refused);
    CHECK(first_drift == expected + left_in && first_valid == 13 * n + 16 + refused * n, "%s: P %d valid from %lld", name,
          first_drift, (long long)first_valid);
    CHECK(drive.decisions.empty(), "%s: %zu decisions", name, drive.decisions.size());
  }

  // Step the offset as a square wave at the input requirements' limit
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16, 3);
    const int64_t n = config.half_window;
    const int step = qam16 ? 13 : 8;
    DetectorDrive drive(config);
    int64_t phase = 0;
    for (int64_t k = 0; k < 200 * n; ++k) {
      phase += kTenKilohertz + ((k / (20 * n)) % 2 ? step : 0);
      drive.step(phase >> 4);
    }
    std::printf("    %s square wave of %d/16 unit per entry: %llu of %llu final sums refused\n", qam16 ? "16QAM" : "QPSK",
                step, (unsigned long long)drive.detector.refused_count(),
                (unsigned long long)drive.detector.final_count());
    CHECK(drive.detector.refused_count() == 0 && drive.detector.final_count() > 150, "%llu sums refused",
          (unsigned long long)drive.detector.refused_count());
  }
}

// Channel gain error

void test_channel_gain() {
  for (int variant = 0; variant < 2; ++variant) {
    bool qam16 = variant == 1;
    const char *name = qam16 ? "16QAM" : "QPSK";

    // Check 0 dB against the channel without a gain setting
    void *plain = dm_channel_create(qam16, 0, 41);
    void *zero = dm_channel_create(qam16, 0, 41);
    dm_channel_set_gain_db(zero, 0.0);
    int differ = 0;
    for (int n = 0; n < 20000; ++n) {
      int ia, qa, ib, qb;
      dm_channel_next(plain, &ia, &qa);
      dm_channel_next(zero, &ib, &qb);
      differ += ia != ib || qa != qb;
    }
    CHECK(differ == 0, "%s: %d symbols differ at 0 dB", name, differ);
    dm_channel_destroy(plain);
    dm_channel_destroy(zero);

    // Scale signal and noise together, ahead of the rounding
    for (double gain_db : {-2.0, -1.0, 1.0, 2.0}) {
      double gain = std::pow(10.0, gain_db / 20.0);
      OperatingPoint point = operating_point(qam16, 0);
      Channel reference(qam16, point, 43);
      point.gain_db = gain_db;
      Channel scaled(qam16, point, 43);
      void *entry = dm_channel_create(qam16, 0, 43);
      dm_channel_set_gain_db(entry, gain_db);
      long long far = 0, entry_differ = 0, saturated = 0;
      double power_reference = 0.0, power_scaled = 0.0;
      for (int n = 0; n < 20000; ++n) {
        ChannelSymbol a = reference.next();
        const ChannelSymbol &b = scaled.next();
        int ic, qc;
        dm_channel_next(entry, &ic, &qc);
        entry_differ += b.i != ic || b.q != qc;
        if (std::max({std::abs(a.i), std::abs(a.q), std::abs(b.i), std::abs(b.q)}) >= 127) {
          ++saturated;
          continue;
        }
        double bound = 0.5 + 0.5 * gain;
        far += std::fabs(b.i - gain * a.i) > bound || std::fabs(b.q - gain * a.q) > bound;
        power_reference += double(a.i) * a.i + double(a.q) * a.q;
        power_scaled += double(b.i) * b.i + double(b.q) * b.q;
      }
      double measured_db = 10.0 * std::log10(power_scaled / power_reference);
      CHECK(far == 0, "%s at %+.0f dB: %lld symbols off the scaled received symbol", name, gain_db, far);
      CHECK(std::fabs(measured_db - gain_db) < 0.02, "%s at %+.0f dB: power ratio %.3f dB", name, gain_db,
            measured_db);
      CHECK(entry_differ == 0, "%s at %+.0f dB: C entry differs in %lld symbols", name, gain_db, entry_differ);
      CHECK(saturated < 10000, "%s at %+.0f dB: only %lld of 20000 symbols compared", name, gain_db,
            20000 - saturated);
      dm_channel_destroy(entry);
    }
  }

  // Saturate to the input format
  OperatingPoint loud = test_point(INFINITY, 0.0, 0.0);
  loud.gain_db = 6.0;
  Channel channel(true, loud, 5);
  int largest = 0, smallest = 0;
  for (int n = 0; n < 1000; ++n) {
    const ChannelSymbol &symbol = channel.next();
    largest = std::max({largest, symbol.i, symbol.q});
    smallest = std::min({smallest, symbol.i, symbol.q});
  }
  CHECK(largest == 127 && smallest == -128, "16QAM at +6 dB: range %d to %d", smallest, largest);
}

// Offset step every period
void test_channel_offset_step() {
  OperatingPoint point = test_point(INFINITY, 0.0, 1.0e-5);
  point.offset_step = 4.0e-5;
  point.offset_step_period = 100;
  Channel channel(false, point, 7);
  double previous = channel.next().phase;
  long long wrong = 0;
  for (int n = 1; n < 1000; ++n) {
    double phase = channel.next().phase;
    double expected = (n / 100) % 2 ? 5.0e-5 : 1.0e-5;
    wrong += std::fabs((phase - previous) / 16384.0 - expected) > 1e-12;
    previous = phase;
  }
  CHECK(wrong == 0, "%lld of 999 phase steps differ from the stepped offset", wrong);
}


// Level control

void test_level_arithmetic() {
  // Compare the tables with their formulas
  for (int a = 0; a < 25; ++a)
    CHECK(LevelControl::kCoarse[a] == int(std::lround(4096.0 * std::pow(10.0, (a - 12) / 20.0))), "coarse %d", a);
  for (int f = 0; f < 16; ++f)
    CHECK(LevelControl::kFine[f] == int(std::lround(65536.0 * std::pow(10.0, f / 320.0))), "fine %d", f);

  // Keep every gain word within 0.01 dB of its code, rounded to 1/16 dB
  CHECK(LevelControl::word_of(0) == 4096, "word of 0 dB %d", LevelControl::word_of(0));
  double worst = 0.0;
  for (int code = -LevelControl::kGainLimit; code <= LevelControl::kGainLimit; ++code) {
    double steps = std::floor((code + LevelControl::kGainLimit + 8) / 16.0);
    double exact = 20.0 * std::log10(LevelControl::word_of(code) / 4096.0);
    worst = std::max(worst, std::fabs(exact - (steps * 16.0 - LevelControl::kGainLimit) / 256.0));
  }
  CHECK(worst < 0.01, "word off its code by %.4f dB", worst);
  CHECK(LevelControl::clamp_code(0x8000) == -3072 && LevelControl::clamp_code(5000) == 3072 &&
            LevelControl::clamp_code(0xFF00) == -256,
        "code clamp");

  // Round half away from zero and saturate to the 8-bit input
  CHECK(LevelControl::scale(1, 6144) == 2 && LevelControl::scale(-1, 6144) == -2, "half rounds away");
  CHECK(LevelControl::scale(127, 4096) == 127 && LevelControl::scale(-128, 4096) == -128, "unity");
  CHECK(LevelControl::scale(100, 16306) == 127 && LevelControl::scale(-100, 16306) == -128, "saturation");
  for (int x = -128; x < 128; ++x) CHECK(LevelControl::scale(x, 4096) == x, "unity at %d", x);

  // Take the log at powers of two and between them
  CHECK(LevelControl::log_of(0) == 0 && LevelControl::log_of(1) == 0 && LevelControl::log_of(2) == 64, "log low");
  CHECK(LevelControl::log_of(128 * 8192) == LevelControl::reference_log(false), "QPSK reference");
  CHECK(LevelControl::log_of(128 * 10240) == LevelControl::reference_log(true), "16QAM reference");
  CHECK(LevelControl::log_of(3 << 20) == 64 * 21 + 32, "log of 3 * 2^20 %d", LevelControl::log_of(3 << 20));
  CHECK(LevelControl::step_of(1000, true) == 25 && LevelControl::step_of(-1000, false) == -25, "step limit");
  CHECK(LevelControl::step_of(1, false) == 0 && LevelControl::step_of(2, false) == 1 && LevelControl::step_of(1, true) == 6,
        "small steps");
}

// Run QPSK points of one scale through the stage and return the codes at block ends
std::vector<int> level_codes(LevelControl &level, int amplitude, int blocks, int64_t &index) {
  std::vector<int> codes;
  uint64_t random = 12345;
  while (int(codes.size()) < blocks) {
    random = random * 6364136223846793005ull + 1442695040888963407ull;
    PacerEntry entry;
    entry.erased = false;
    entry.up = true;
    entry.i = (random >> 40) & 1 ? amplitude : -amplitude;
    entry.q = (random >> 41) & 1 ? amplitude : -amplitude;
    if (level.apply(index++, entry)) codes.push_back(level.gain());
  }
  return codes;
}

void test_level_loop() {
  // Acquire a level 6 dB low in fast mode, never above 25 codes a block
  LevelControl level(false);
  int64_t index = 0;
  std::vector<int> codes = level_codes(level, 32, 200, index);
  int largest = 0;
  for (size_t n = 1; n < codes.size(); ++n) largest = std::max(largest, std::abs(codes[n] - codes[n - 1]));
  CHECK(largest <= LevelControl::kStepLimit, "step of %d codes", largest);
  CHECK(std::abs(codes.back() - 1541) <= 24, "code %d after 200 blocks at -6 dB", codes.back());
  CHECK(!level.fast(), "fast mode after 200 blocks");
  CHECK(std::abs(codes[LevelControl::kFastBlocks - 1] - 1541) <= 24, "code %d at the end of fast mode",
        codes[LevelControl::kFastBlocks - 1]);
  std::printf("    QPSK at -6.02 dB: code %d after 64 blocks, %d after 200\n", codes[63], codes.back());

  // Apply a new code at the end of the next fast block
  LevelControl step(false);
  index = 0;
  PacerEntry entry;
  entry.erased = false;
  entry.up = true;
  int seen_word_change = -1;
  for (int n = 0; n < 2 * LevelControl::kBlock; ++n) {
    entry.i = 20;
    entry.q = -20;
    int before = step.gain_word();
    step.apply(index++, entry);
    if (step.gain_word() != before && seen_word_change < 0) seen_word_change = n;
  }
  CHECK(seen_word_change == 2 * LevelControl::kFastBlock - 1, "new word at entry %d", seen_word_change);

  // Hold through a declared loss, and acquire in fast mode after it
  int held_code = level.gain();
  entry.erased = true;
  entry.up = false;
  for (int n = 0; n < 1000; ++n) level.apply(index++, entry);
  CHECK(level.held() && level.fast() && level.gain() == held_code && level.position() == 0, "hold at a loss");
  codes = level_codes(level, 64, 100, index);
  CHECK(!level.held() && std::abs(codes.back()) <= 24, "code %d after the return to nominal", codes.back());

  // Use blocks of 32 in fast mode, 128 after it
  LevelControl blocks(true);
  index = 0;
  entry.erased = false;
  entry.up = true;
  entry.i = 32;
  entry.q = 96;
  int64_t last_end = 0, fast_length = 0, slow_length = 0;
  for (int n = 0; n < 200 * LevelControl::kBlock; ++n)
    if (blocks.apply(index++, entry)) {
      if (blocks.blocks() == 2) fast_length = index - last_end;
      if (blocks.blocks() == LevelControl::kFastBlocks + 2) slow_length = index - last_end;
      last_end = index;
    }
  CHECK(fast_length == LevelControl::kFastBlock && slow_length == LevelControl::kBlock, "blocks of %lld and %lld",
        (long long)fast_length, (long long)slow_length);
}

// First entry at which the drift term is valid, with the loop in fast mode
// for the first fast_entries entries and a quadrant step at step_at (or none)
int64_t first_drift_entry(const Config &config, int64_t fast_entries, int64_t step_at) {
  SlipDetector detector(config);
  const int64_t n = config.half_window;
  for (int64_t k = 0; k < 24 * n; ++k) {
    uint32_t phase = step_at >= 0 && k >= step_at ? uint32_t(kQuadrant) : 0u;
    detector.process(k, false, true, phase, k < fast_entries);
    if (detector.drift_valid()) return k;
  }
  return -1;
}

void test_level_rules() {
  // Drift term after a reset, fast mode over the first 4,096 entries
  const int64_t fast_entries = LevelControl::kFastBlocks * LevelControl::kFastBlock;
  for (int variant = 0; variant < 2; ++variant) {
    const bool qam16 = variant == 1;
    Config config = Config::for_variant(qam16);
    const int64_t n = config.half_window;

    // Delay the term by N for a refused sum, as release 1.3 does
    const int64_t early_step = n + n / 4;
    int64_t plain = first_drift_entry(config, fast_entries, -1);
    int64_t refused = first_drift_entry(config, fast_entries, early_step);
    CHECK(plain == 13 * n + 16 && refused == 14 * n + 16, "%s release 1.3: P valid from %lld and %lld",
          qam16 ? "16QAM" : "QPSK", (long long)plain, (long long)refused);

    // Take sums only from windows scaled out of fast mode, so the step never counts
    config.history_after_fast = true;
    const int64_t first_block = (fast_entries + n + n - 1) / n;
    const int64_t expected = (first_block + 12) * n + 16;
    int64_t settled = first_drift_entry(config, fast_entries, -1);
    int64_t stepped = first_drift_entry(config, fast_entries, early_step);
    std::printf("    %s: P valid from %lld (%lld with a step at %lld), %lld with the history after fast mode\n",
                qam16 ? "16QAM" : "QPSK", (long long)plain, (long long)refused, (long long)early_step,
                (long long)settled);
    CHECK(settled == expected && stepped == expected, "%s history after fast mode: P valid from %lld and %lld, expected %lld",
          qam16 ? "16QAM" : "QPSK", (long long)settled, (long long)stepped, (long long)expected);
  }

  // Carry the fast flag with the entry through the estimator
  Config config = Config::for_variant(true);
  config.history_after_fast = true;
  CarrierPipeline pipeline(config, 80);
  Channel channel(true, 0, 7);
  int64_t valid_from = -1;
  for (int64_t entry = 0; entry < 20 * config.half_window && valid_from < 0; ++entry) {
    const ChannelSymbol &symbol = channel.next();
    pipeline.push(false, true, symbol.i, symbol.q);
    if (pipeline.est_valid() && pipeline.detector().drift_valid()) valid_from = pipeline.estimate().index;
  }
  CHECK(valid_from == 17 * config.half_window + 16, "pipeline: P valid from %lld, expected 17N + 16",
        (long long)valid_from);

  // Go back to fast mode after a slow block 1.8 dB low, not after one 1 dB low
  const int amplitudes[3] = {52, 57, 40};
  const int limits[3] = {32, 32, 0};
  const bool refast[3] = {true, false, false};
  for (int item = 0; item < 3; ++item) {
    LevelControl level(false);
    level.set_fast_on_error(limits[item]);
    int64_t index = 0;
    level_codes(level, 64, LevelControl::kFastBlocks + 40, index);
    bool slow = !level.fast();
    level_codes(level, amplitudes[item], 3, index);
    std::printf("    amplitude 64 to %d, limit %d: fast mode %s\n", amplitudes[item], limits[item],
                level.fast() ? "again" : "not again");
    CHECK(slow && level.fast() == refast[item], "amplitude %d, limit %d: fast %d", amplitudes[item], limits[item],
          level.fast());
  }

  // Hold arming on entries scaled in fast mode
  for (int hold = 0; hold < 2; ++hold) {
    Config held = Config::for_variant(true);
    held.arm_after_fast = hold == 1;
    SlipDetector detector(held);
    const int64_t n = held.half_window;
    int decisions = 0;
    int64_t corrected = 0;
    for (int64_t k = 0; k < 20 * n; ++k) {
      corrected += detector.correction_at(k);
      int64_t phase = (k >= 15 * n ? kQuadrant : 0) - corrected * kQuadrant;
      bool fast = k >= 15 * n - 64 && k < 17 * n;
      decisions += detector.process(k, false, true, uint32_t(phase), fast).decision;
    }
    CHECK(decisions == 1 - hold, "arming %s in fast mode: %d decisions", hold ? "held" : "allowed", decisions);
  }
}

void test_level_registers() {
  // Freeze and manual from an entry, start code after a reset
  LevelControl level(false);
  level.set_gain_start(-512);
  level.reset();
  int64_t index = 0;
  std::vector<int> codes = level_codes(level, 64, 4, index);
  CHECK(codes[0] == -512 && codes[3] > -512, "start code %d, then %d", codes[0], codes[3]);

  LevelRegisters frozen;
  frozen.freeze = true;
  level.set_registers_from(index + 10, frozen);
  codes = level_codes(level, 64, 5, index);
  CHECK(codes[1] == codes[0] && codes[4] == codes[0], "frozen codes %d %d", codes[0], codes[4]);

  LevelRegisters manual;
  manual.manual = true;
  manual.gain_manual = 0x0200;
  level.set_registers_from(index + 3 * LevelControl::kFastBlock - 1, manual);
  codes = level_codes(level, 64, 5, index);
  CHECK(codes[2] != 512 && codes[3] == 512 && codes[4] == 512, "manual codes %d %d %d", codes[2], codes[3], codes[4]);
  CHECK(level.gain() == 512 && level.gain_word() == LevelControl::word_of(512), "manual code live %d", level.gain());

  // Leave the pipeline of revision 1.2 without a gain stage
  CarrierPipeline before(Config::for_variant(true, 2), 16);
  for (int n = 0; n < 1000; ++n) before.push(false, true, 10, 10);
  CHECK(before.level().blocks() == 0, "revision 1.2 ran the loop");
}

void test_configured_gain_start() {
  // Start each reset of a pipeline from the configured code
  Config config = Config::for_variant(true);
  config.gain_start = 2048;
  CarrierPipeline pipeline(config, 16);
  for (int pass = 0; pass < 2; ++pass) {
    int before = 0;
    for (int n = 0; n < LevelControl::kFastBlock; ++n) {
      before = pipeline.level().gain();
      pipeline.push(false, true, 32, -32);
    }
    CHECK(before == 0 && pipeline.level().gain() == 2048, "reset %d: code %d before the 32nd symbol, %d after it", pass,
          before, pipeline.level().gain());
    pipeline.reset();
  }

  // Clamp a code beyond 12 dB, and keep 0 dB by default
  config.gain_start = 5120;
  CarrierPipeline clamped(config, 16);
  CarrierPipeline plain(Config::for_variant(true), 16);
  for (int n = 0; n < LevelControl::kFastBlock; ++n) {
    clamped.push(false, true, 32, -32);
    plain.push(false, true, 32, -32);
  }
  CHECK(clamped.level().gain() == LevelControl::kGainLimit, "code 5120 started at %d", clamped.level().gain());
  CHECK(plain.level().gain() == 0, "default start code %d", plain.level().gain());
}

void test_channel_level_steps() {
  OperatingPoint point = operating_point(false, 0);
  point.es_n0_db = INFINITY;
  point.linewidth_symbol = 0.0;
  point.frequency_offset = 0.0;
  point.level_step_db = 2.0;
  point.level_step_period = 100;
  Channel stepped(false, point, 7);
  for (int n = 0; n < 400; ++n) {
    stepped.next();
    double expected = (n / 100) % 2 ? 2.0 : 0.0;
    CHECK(stepped.level_db() == expected, "level %.2f at symbol %d", stepped.level_db(), n);
  }

  point.level_step_period = 0;
  point.level_ramp_db = 0.01;
  point.level_ramp_low_db = -1.0;
  point.level_ramp_high_db = 0.0;
  Channel ramped(false, point, 7);
  double lowest = 0.0, highest = -10.0;
  for (int n = 0; n < 400; ++n) {
    ramped.next();
    lowest = std::min(lowest, ramped.level_db());
    highest = std::max(highest, ramped.level_db());
  }
  CHECK(lowest >= -1.0 && lowest < -0.98 && highest <= 0.0 && highest > -0.02, "ramp range %.3f to %.3f", lowest, highest);
}

}  // namespace

// Link quality readout

void test_error_magnitude() {
  struct Case {
    bool qam16;
    int y;
    int expected;
  };
  const Case cases[] = {{false, 64, 0},  {false, 0, 64},   {false, -1, 63},  {false, 181, 117}, {false, -181, 117},
                        {false, -70, 6}, {true, 0, 32},    {true, 63, 31},   {true, 64, 32},    {true, -64, 32},
                        {true, 96, 0},   {true, -100, 4},  {true, 181, 85},  {true, -33, 1},    {true, 31, 1}};
  for (const Case &item : cases)
    CHECK(DerotateDemap::error_magnitude(item.y, item.qam16) == item.expected, "%s y %d: %d, expected %d",
          item.qam16 ? "16QAM" : "QPSK", item.y, DerotateDemap::error_magnitude(item.y, item.qam16), item.expected);

  // Cover every input at every angle step for the widest error
  DerotateDemap demapper;
  int widest = 0;
  for (int qam16 = 0; qam16 < 2; ++qam16)
    for (uint32_t theta = 0; theta < 16384; theta += 16)
      for (int i = -128; i < 128; i += 5)
        for (int q = -128; q < 128; q += 3) {
          int64_t yi, yq;
          demapper.derotate(theta, i, q, yi, yq);
          widest = std::max({widest, DerotateDemap::error_magnitude(yi, qam16), DerotateDemap::error_magnitude(yq, qam16)});
          int square = demapper.error_square(theta, i, q, qam16);
          int ei = DerotateDemap::error_magnitude(yi, qam16), eq = DerotateDemap::error_magnitude(yq, qam16);
          if (square != ei * ei + eq * eq) CHECK(false, "error square %d at theta %u", square, theta);
        }
  CHECK(widest <= 127, "error magnitude %d does not fit 7 bits", widest);
  std::printf("    widest error magnitude %d\n", widest);
}

// Feed one block of real symbols with an erasure after every seventh
void feed_block(LinkQuality &readout, int gain, int error_square, int32_t drift, bool valid, bool applied_first) {
  for (int n = 0; n < LinkQuality::kBlockSymbols; ++n) {
    int i = n % 1000 == 0 ? 127 : 5;
    int q = n % 1000 == 1 ? -128 : (n % 1000 == 2 ? 127 : -5);
    readout.input(false, i, q, gain, n & 1, false);
    readout.output(false, true, error_square, drift, valid, applied_first && n == 0);
    if (n % 7 == 6) {
      readout.input(true, 127, 127, gain, false, false);
      readout.output(true, true, 9999, drift, valid, false);
    }
  }
}

void test_link_quality_block() {
  LinkQuality readout(false);
  CHECK(readout.snapshot().word(LinkQuality::kSnapshotBlock) == 0, "block count after reset");
  for (int n = 8; n < 16; ++n) CHECK(readout.snapshot().word(n) == 0, "word %d after reset", n);

  // Check one block word by word
  feed_block(readout, -300, 5, 1 << 20, true, true);
  const LinkQuality::Snapshot &snapshot = readout.snapshot();
  CHECK(readout.block_ended(), "no block end at the last real symbol");
  CHECK(snapshot.word(8) == 1, "block count %u", snapshot.word(8));
  CHECK(snapshot.word(9) == 300, "level %u", snapshot.word(9));
  CHECK(snapshot.word(10) == 198, "clipped %u", snapshot.word(10));
  CHECK(snapshot.word(11) == 5u * 65536u, "error sum %u", snapshot.word(11));
  CHECK(snapshot.word(12) == (1u << 16), "offset %u", snapshot.word(12));
  CHECK(snapshot.word(13) == ((15u << 8) | 1u | 8u), "flags 0x%x", snapshot.word(13));
  CHECK(snapshot.word(14) == 0 && snapshot.word(15) == 0, "reserved words");

  // Fill the average, then hold and invalidate the drift term
  for (int b = 2; b <= 16; ++b) feed_block(readout, 256, 1, 1 << 20, true, false);
  CHECK(readout.snapshot().word(12) == (1u << 20), "full average %u", readout.snapshot().word(12));
  CHECK(readout.snapshot().word(13) == 8u, "flags 0x%x after 16 blocks", readout.snapshot().word(13));
  CHECK(readout.snapshot().word(9) == 0xFF00, "level -256 as 0x%x", readout.snapshot().word(9));
  readout.output(true, false, 0, 1 << 20, true, false);
  feed_block(readout, 0, 1, 3 << 20, true, false);
  CHECK(readout.snapshot().word(13) == ((1u << 8) | 1u | 4u | 8u), "held flags 0x%x", readout.snapshot().word(13));
  CHECK(readout.snapshot().word(12) == (18u << 16), "average with one new sample %u", readout.snapshot().word(12));
  feed_block(readout, 0, 1, 3 << 20, true, true);
  CHECK(readout.snapshot().word(13) == ((1u << 8) | 1u | 8u), "flags 0x%x after a new term", readout.snapshot().word(13));
  feed_block(readout, 0, 1, 0, false, false);
  CHECK(readout.snapshot().word(13) == ((2u << 8) | 1u | 2u | 8u), "invalid flags 0x%x", readout.snapshot().word(13));

  // Check the kept history and the reset
  LinkQuality::Snapshot kept;
  CHECK(readout.find(3, kept) && kept.block == 3, "block 3 not kept");
  CHECK(!readout.find(40, kept), "block 40 found");
  readout.reset();
  CHECK(readout.snapshot().word(8) == 0 && readout.snapshot().word(13) == 0, "snapshot after reset");
  CHECK(!readout.find(3, kept), "history after reset");
}

void test_link_quality_saturation() {
  LinkQuality readout(true);
  feed_block(readout, -32768, 27848, INT32_MAX, true, true);
  for (int b = 2; b <= 16; ++b) feed_block(readout, -32768, 27848, INT32_MAX, true, false);
  CHECK(readout.snapshot().word(9) == 32767, "level %u", readout.snapshot().word(9));
  CHECK(readout.snapshot().word(11) == 27848u * 65536u, "error sum %u", readout.snapshot().word(11));
  CHECK(readout.snapshot().word(12) == uint32_t(INT32_MAX), "offset 0x%x", readout.snapshot().word(12));
  for (int b = 0; b < 16; ++b) feed_block(readout, 0, 0, INT32_MIN, true, false);
  CHECK(readout.snapshot().word(12) == uint32_t(INT32_MIN), "offset 0x%x", readout.snapshot().word(12));

  // Take the average of a 16QAM term as sum >> 2
  LinkQuality small(true);
  feed_block(small, 0, 0, -7, true, true);
  CHECK(int32_t(small.snapshot().word(12)) == -2, "offset %d, expected floor(-7/4)", int32_t(small.snapshot().word(12)));
}

void test_link_quality_pipeline() {
  for (int qam16 = 0; qam16 < 2; ++qam16) {
    Config config = Config::for_variant(qam16);
    const OperatingPoint &point = operating_point(qam16, qam16 ? 3 : 0);
    CarrierPipeline pipeline(config, point.llr_scale);
    Channel channel(qam16, point, 11);
    uint64_t error_sum = 0;
    int64_t real_outputs = 0, real_inputs = 0, clipped = 0;
    uint32_t blocks = 0;
    bool sums_match = true;
    for (int64_t n = 0; blocks < 3; ++n) {
      const ChannelSymbol &symbol = channel.next();
      bool erased = n % 97 < 3;
      pipeline.push(erased, true, symbol.i, symbol.q);
      if (!erased && real_inputs < 3 * LinkQuality::kBlockSymbols) {
        ++real_inputs;
        clipped += (symbol.i == -128 || symbol.i == 127) + (symbol.q == -128 || symbol.q == 127);
      }
      if (!pipeline.est_valid() || pipeline.estimate().entry.erased) continue;
      ++real_outputs;
      error_sum += pipeline.error_square();
      if (!pipeline.link_quality().block_ended()) continue;
      ++blocks;
      const LinkQuality::Snapshot &snapshot = pipeline.link_quality().snapshot();
      sums_match = sums_match && snapshot.error_sum == uint32_t(error_sum);
      CHECK(real_outputs == int64_t(blocks) * LinkQuality::kBlockSymbols, "block %u after %lld real entries", blocks,
            (long long)real_outputs);
      error_sum = 0;
    }
    CHECK(sums_match, "%s error sums differ from the summed squares", qam16 ? "16QAM" : "QPSK");
    LinkQuality::Snapshot first, second, third;
    pipeline.link_quality().find(1, first);
    pipeline.link_quality().find(2, second);
    pipeline.link_quality().find(3, third);
    CHECK(int64_t(first.clipped) + second.clipped + third.clipped == clipped, "clipped %u + %u + %u against %lld",
          first.clipped, second.clipped, third.clipped, (long long)clipped);
    std::printf("    %s: 3 blocks, clipped %u %u %u, error sums %u %u %u\n", qam16 ? "16QAM" : "QPSK", first.clipped,
                second.clipped, third.clipped, first.error_sum, second.error_sum, third.error_sum);

    // Clear the snapshot on a reset
    pipeline.reset();
    CHECK(pipeline.link_quality().snapshot().block == 0, "block count after a pipeline reset");
  }
}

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
      {"drift term at a constant offset", test_drift_constant_offset},
      {"blind zone after a core reset", test_drift_blind_zone},
      {"longest undeclared erasure run", test_undeclared_run},
      {"declared run and the fill after it", test_declared_run},
      {"drift term held over a declared loss", test_held_drift},
      {"armed candidate at a declaration", test_armed_at_declaration},
      {"channel gain error", test_channel_gain},
      {"channel offset step", test_channel_offset_step},
      {"drift term dropped while armed", test_drift_dropped_while_armed},
      {"refused block sums", test_refused_block_sums},
      {"level control arithmetic", test_level_arithmetic},
      {"level loop, hold and fast mode", test_level_loop},
      {"level registers from an entry", test_level_registers},
      {"GAIN_START from the pipeline configuration", test_configured_gain_start},
      {"level rules after release 1.3", test_level_rules},
      {"channel level steps and ramp", test_channel_level_steps},
      {"demapper error magnitude and square", test_error_magnitude},
      {"link quality block words", test_link_quality_block},
      {"link quality saturation", test_link_quality_saturation},
      {"link quality in the pipeline", test_link_quality_pipeline},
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
