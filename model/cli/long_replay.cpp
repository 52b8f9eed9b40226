// Long-run carrier replay
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <string>
#include <vector>

#include "arithmetic.h"
#include "carrier_pipeline.h"
#include "channel.h"
#include "natural_slips.h"

using namespace demod;

namespace {

struct Options {
  std::map<std::string, std::string> values;

  bool has(const std::string &key) const { return values.count(key) != 0; }
  double real(const std::string &key, double fallback) const {
    return has(key) ? std::stod(values.at(key)) : fallback;
  }
  long long number(const std::string &key, long long fallback) const {
    return has(key) ? std::stoll(values.at(key)) : fallback;
  }
};

[[noreturn]] void fail(const std::string &message) {
  std::fprintf(stderr, "long_replay: %s\n", message.c_str());
  std::exit(2);
}

struct Settings {
  bool qam16 = true;
  OperatingPoint point;
  Config config;
  int carrier = 0;
  double gain_db = 0.0;
  double step_db = 0.0;
  long long step_period = 40000;
  long long step_phase = 0;
  long long restart = 1400;
  long long first_ks = -1;
  int rounds = 1;
  long long round_gap = 0;
  bool trace = false;
};

struct Slip {
  long long ks = 0;
  int sign = 1;
  int log2_ramp = 2;
  long long centre() const { return ks + (1 << log2_ramp) / 2 - 1; }
  int decisions = 0;
  bool first_near = false;
};

struct Tally {
  long long runs = 0;
  long long rounds = 0;
  long long missed = 0;
  long long extra = 0;
  long long far = 0;
  long long late_drift = 0;
  long long at_natural = 0;
  long long at_excursion = 0;
  long long false_decisions = 0;
  std::vector<long long> natural_after_up;    // entries after a step up
  std::vector<long long> natural_after_down;  // entries after a step down
};

// Drift term entry of the blind zone when no sum is refused
long long nominal_drift_entry(const Settings &settings) {
  const long long n = settings.config.half_window;
  long long first_window = settings.restart + 2 * n - 1;
  if (settings.config.history_after_fast)
    first_window += LevelControl::kFastBlocks * LevelControl::kFastBlock;
  const long long first_block = (first_window - (n - 1) + n - 1) / n;
  return (first_block + 12) * n + 16;
}

void run_one(const Settings &settings, uint64_t seed, Tally &tally) {
  const Config &config = settings.config;
  const int n = config.half_window;
  const int window = config.detect_window;
  Channel channel(settings.qam16, settings.point, seed);
  channel.set_gain_db(settings.gain_db);
  CarrierPipeline pipeline(config, settings.point.llr_scale);

  // Place the rounds as the long link test does
  const long long first_ks =
      settings.first_ks >= 0 ? settings.first_ks : nominal_drift_entry(settings) - n + 1 + 500;
  std::vector<Slip> slips(settings.rounds);
  for (int r = 0; r < settings.rounds; ++r) {
    slips[r].ks = first_ks + r * settings.round_gap;
    slips[r].sign = (r + settings.carrier) % 2 == 0 ? 1 : -1;
    slips[r].log2_ramp = 2 + (r + settings.carrier) % 4;
  }
  pipeline.set_inject(uint32_t(slips[0].ks), slips[0].sign, slips[0].log2_ramp);
  size_t next = 1;

  NaturalSlipLabeller raw_labels(n);
  std::vector<Decision> decisions;
  std::vector<std::pair<long long, double>> steps;
  std::vector<double> channel_phase(256);
  int64_t unwrapped = 0;
  uint32_t last_phase = 0;
  int64_t corrections = 0;
  int64_t drift_from = -1;
  uint64_t refused_before_drift = 0;
  double residual_sum = 0.0;
  long long residual_count = 0;
  long long raw_offset = 0;
  bool was_armed = false;
  int64_t peak = 0, peak_k = 0;
  bool stepped = false;
  uint64_t refused_seen = 0;
  const double quadrant_n = double(kQuadrant) * n;
  const long long total = first_ks + settings.rounds * settings.round_gap + 2 * window;

  for (long long entry = 0; entry < total; ++entry) {
    // Hold the carrier down until the restart, as the receivers lock
    if (entry < settings.restart) {
      pipeline.push(true, false, 0, 0);
      continue;
    }

    // Step the level as the carrier source does
    if (settings.step_db != 0.0 && entry + settings.step_phase > 0 &&
        (entry + settings.step_phase) % settings.step_period == 0) {
      stepped = !stepped;
      double level = settings.gain_db + (stepped ? settings.step_db : 0.0);
      channel.set_gain_db(level);
      steps.push_back({entry, level});
      if (settings.trace) std::printf("  entry %lld: level %+.1f dB\n", entry, level);
    }
    const ChannelSymbol &symbol = channel.next();
    channel_phase[entry % 256] = symbol.phase;
    pipeline.push(false, true, symbol.i, symbol.q);
    if (!pipeline.est_valid()) continue;
    const int64_t k = pipeline.estimate().index;
    if (pipeline.inject_started() && next < slips.size()) {
      pipeline.set_inject(uint32_t(slips[next].ks), slips[next].sign, slips[next].log2_ramp);
      ++next;
    }

    // Offset of the unwrapped phase against the channel, in quadrants, with
    // the corrections added back
    double injected = 0.0;
    for (const Slip &slip : slips)
      if (k >= slip.ks)
        injected += double(slip.sign) * kQuadrant * std::min<long long>(k - slip.ks + 1, 1 << slip.log2_ramp) /
                    (1 << slip.log2_ramp);
    unwrapped += int32_t(pipeline.phase() - last_phase);
    last_phase = pipeline.phase();
    corrections += pipeline.correction();
    double raw = (double(unwrapped) + double(corrections) * kQuadrant - channel_phase[k % 256] - injected) / kQuadrant;
    raw_offset = std::llround(raw);
    residual_sum += raw;
    ++residual_count;

    const SlipDetector &detector = pipeline.detector();
    if (drift_from < 0 && detector.drift_valid()) {
      drift_from = k;
      refused_before_drift = detector.refused_count();
    }
    if (drift_from >= 0) raw_labels.update(k, raw_offset, false);

    // Arming, decisions and refused sums
    const int64_t block_sum = int32_t(detector.sum_a() - detector.sum_b());
    const int64_t tested = int32_t(uint32_t(block_sum) - uint32_t(detector.drift()));
    if (detector.armed() && !was_armed) {
      peak = tested;
      peak_k = k;
      if (settings.trace)
        std::printf("  k %lld: armed, D-P %+.3f QN, gain %+.2f dB%s\n", (long long)k, tested / quadrant_n,
                    pipeline.level().gain() / 256.0, pipeline.level().fast() ? " fast" : "");
    }
    if (detector.armed() && std::llabs(tested) > std::llabs(peak)) peak = tested, peak_k = k;
    if (!detector.armed() && was_armed && settings.trace)
      std::printf("  k %lld: disarmed, peak D-P %+.3f QN at %lld%s\n", (long long)k, peak / quadrant_n,
                  (long long)peak_k, pipeline.decision() ? ", decided" : "");
    was_armed = detector.armed();
    if (pipeline.decision()) {
      decisions.push_back(pipeline.last_decision());
      if (settings.trace)
        std::printf("  k %lld: decision, sign %+d, k0 %lld\n", (long long)k, pipeline.last_decision().sign,
                    (long long)pipeline.last_decision().k0);
    }
    if (detector.refused_count() != refused_seen) {
      refused_seen = detector.refused_count();
      if (settings.trace) std::printf("  k %lld: final sum of block %lld refused\n", (long long)k, (long long)(k / n - 4));
    }

    // Print one line a block
    if (k % n == n - 1) {
      if (settings.trace)
        std::printf("block %3lld k %6lld gain %+6.2f dB %s, phase %+5.2f Q, D %+6.3f QN, P %+6.3f QN %s, history %2d%s\n",
                    (long long)(k / n), (long long)k, pipeline.level().gain() / 256.0,
                    pipeline.level().fast() ? "fast" : "slow", residual_sum / double(std::max(1LL, residual_count)),
                    block_sum / quadrant_n, detector.drift() / quadrant_n, detector.drift_valid() ? "valid" : "     ",
                    detector.history_count(), detector.armed() ? ", armed" : "");
      residual_sum = 0.0;
      residual_count = 0;
    }
  }
  raw_labels.finish(total);

  // Give each decision to the round whose slip lies nearest
  for (const Decision &decision : decisions) {
    Slip *nearest = nullptr;
    for (Slip &slip : slips)
      if (std::llabs(decision.k0 - slip.centre()) <= window &&
          (!nearest || std::llabs(decision.k0 - slip.centre()) < std::llabs(decision.k0 - nearest->centre())))
        nearest = &slip;
    if (!nearest) continue;
    if (nearest->decisions == 0)
      nearest->first_near = decision.sign == nearest->sign && std::llabs(decision.k0 - nearest->centre()) <= 32;
    ++nearest->decisions;
  }

  // Judge the rounds as the long link test does
  std::string text;
  long long missed = 0, extra = 0, far = 0;
  for (size_t r = 0; r < slips.size(); ++r) {
    if (slips[r].decisions == 0) ++missed, text += " r" + std::to_string(r) + " missed";
    if (slips[r].decisions > 1)
      extra += slips[r].decisions - 1, text += " r" + std::to_string(r) + " x" + std::to_string(slips[r].decisions);
    if (slips[r].decisions > 0 && !slips[r].first_near) ++far, text += " r" + std::to_string(r) + " far";
  }

  // Judge the decisions as the statistics do, against injected and natural slips
  long long at_natural = 0, at_excursion = 0, false_decisions = 0;
  for (const Decision &decision : decisions) {
    if (decision.k_trig < drift_from) continue;
    bool injected = false, natural = false, excursion = false;
    for (const Slip &slip : slips)
      injected |= decision.sign == slip.sign && std::llabs(decision.k0 - slip.centre()) <= 32;
    for (const NaturalSlip &slip : raw_labels.slips())
      natural |= decision.sign == slip.step && std::llabs(decision.k0 - slip.k) <= 32;
    for (const Excursion &move : raw_labels.excursions())
      excursion |= decision.k0 >= move.first - window && decision.k0 <= move.last + window;
    if (injected) continue;
    if (natural)
      ++at_natural;
    else if (excursion)
      ++at_excursion;
    else
      ++false_decisions;
  }

  // Time natural slips from the last level step
  for (const NaturalSlip &slip : raw_labels.slips()) {
    if (settings.trace) std::printf("  natural slip %+d at k %lld\n", slip.step, (long long)slip.k);
    auto after = std::upper_bound(steps.begin(), steps.end(), std::make_pair((long long)slip.k, 1e9));
    if (after == steps.begin()) continue;
    --after;
    bool up = after->second > settings.gain_db;
    (up ? tally.natural_after_up : tally.natural_after_down).push_back(slip.k - after->first);
  }

  std::printf("seed %3llu: %d rounds, %lld missed, %lld extra decisions, %lld far, drift term from %lld after %llu "
              "refused sums, %zu natural slips, decisions at natural slips %lld, at excursions %lld, false %lld%s\n",
              (unsigned long long)seed, settings.rounds, missed, extra, far, (long long)drift_from,
              (unsigned long long)refused_before_drift, raw_labels.slips().size(), at_natural, at_excursion,
              false_decisions, text.c_str());
  std::fflush(stdout);
  ++tally.runs;
  tally.rounds += settings.rounds;
  tally.missed += missed;
  tally.extra += extra;
  tally.far += far;
  tally.late_drift += drift_from != nominal_drift_entry(settings);
  tally.at_natural += at_natural;
  tally.at_excursion += at_excursion;
  tally.false_decisions += false_decisions;
}

std::string spread_of(std::vector<long long> values) {
  if (values.empty()) return "none";
  std::sort(values.begin(), values.end());
  return std::to_string(values.size()) + ", " + std::to_string(values.front()) + " to " + std::to_string(values.back()) +
         " entries after the step, median " + std::to_string(values[values.size() / 2]);
}

}  // namespace

int main(int argc, char **argv) {
  Options options;
  for (int n = 1; n < argc; ++n) {
    std::string word = argv[n];
    if (word.rfind("--", 0) != 0) fail("unexpected argument " + word);
    bool valued = n + 1 < argc && std::string(argv[n + 1]).rfind("--", 0) != 0;
    options.values[word.substr(2)] = valued ? argv[++n] : "1";
  }
  const std::vector<std::string> known = {"variant", "point", "offset", "history-after-fast", "fast-on-error",
                                          "arm-after-fast", "carrier", "gain-db", "step-db", "step-period",
                                          "step-phase", "restart", "first-ks", "rounds", "round-gap", "trace",
                                          "first-seed", "seeds", "phases"};
  for (const auto &item : options.values)
    if (std::find(known.begin(), known.end(), item.first) == known.end()) fail("unknown option --" + item.first);

  // Carrier and rule settings
  Settings settings;
  std::string variant = options.has("variant") ? options.values.at("variant") : "qam16";
  if (variant != "qpsk" && variant != "qam16") fail("--variant must be qpsk or qam16");
  settings.qam16 = variant == "qam16";
  int point = int(options.number("point", settings.qam16 ? 3 : 0));
  if (point < 0 || point >= operating_point_count(settings.qam16)) fail("--point out of range");
  settings.point = operating_point(settings.qam16, point);
  settings.point.frequency_offset = options.real("offset", settings.point.frequency_offset);
  settings.config = Config::for_variant(settings.qam16);
  settings.config.history_after_fast = options.has("history-after-fast");
  settings.config.fast_on_error = int(options.number("fast-on-error", 0));
  settings.config.arm_after_fast = options.has("arm-after-fast");
  settings.carrier = int(options.number("carrier", 0));
  settings.gain_db = options.real("gain-db", 0.0);
  settings.step_db = options.real("step-db", 0.0);
  settings.step_period = options.number("step-period", 40000);
  settings.step_phase = options.number("step-phase", 0);
  settings.restart = options.number("restart", 1400);
  settings.first_ks = options.number("first-ks", -1);
  settings.rounds = int(options.number("rounds", 1));
  settings.round_gap = options.number("round-gap", 2 * settings.config.detect_window + 1700);
  settings.trace = options.has("trace");
  const long long first_seed = options.number("first-seed", 1);
  const long long seeds = options.number("seeds", 1);
  std::vector<long long> phases;
  for (long long phase = 0; phase < options.number("phases", 1); ++phase)
    phases.push_back(phase * settings.step_period / std::max(1LL, options.number("phases", 1)));
  if (settings.rounds < 1 || seeds < 1 || settings.step_period < 1) fail("--rounds, --seeds and --step-period must be positive");

  std::printf("long replay: %s %s, carrier %d pattern, level %+.1f dB, offset %.3e, restart at %lld, %d rounds from "
              "%lld every %lld, nominal drift term from %lld\n",
              settings.qam16 ? "16QAM" : "QPSK", settings.point.name, settings.carrier, settings.gain_db,
              settings.point.frequency_offset, settings.restart, settings.rounds,
              settings.first_ks >= 0 ? settings.first_ks
                                     : nominal_drift_entry(settings) - settings.config.half_window + 1 + 500,
              settings.round_gap, nominal_drift_entry(settings));
  if (settings.step_db != 0.0)
    std::printf("  level steps of %+.1f dB every %lld entries, %zu step phases\n", settings.step_db,
                settings.step_period, phases.size());
  std::printf("  level rules: history after fast mode %s, fast mode again at a slow error of %d, arming in fast mode %s\n",
              settings.config.history_after_fast ? "on" : "off", settings.config.fast_on_error,
              settings.config.arm_after_fast ? "held" : "allowed");

  // Run every seed at every step phase
  Tally tally;
  for (long long phase : phases) {
    settings.step_phase = phase;
    for (long long seed = first_seed; seed < first_seed + seeds; ++seed) run_one(settings, uint64_t(seed), tally);
  }
  std::printf("TOTAL runs %lld, rounds %lld, missed %lld, extra decisions %lld, far %lld, drift term late in %lld runs, "
              "decisions at natural slips %lld, at excursions %lld, false %lld\n",
              tally.runs, tally.rounds, tally.missed, tally.extra, tally.far, tally.late_drift, tally.at_natural,
              tally.at_excursion, tally.false_decisions);
  if (settings.step_db != 0.0) {
    std::printf("  natural slips after a step up: %s\n", spread_of(tally.natural_after_up).c_str());
    std::printf("  natural slips after a step down: %s\n", spread_of(tally.natural_after_down).c_str());
  }
  return 0;
}
