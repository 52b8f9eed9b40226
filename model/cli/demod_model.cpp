// Model command line
#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <mutex>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

#include "arithmetic.h"
#include "carrier_pipeline.h"
#include "channel.h"
#include "natural_slips.h"
#include "phase_estimator.h"

using namespace demod;

namespace {

// Command-line options

struct Options {
  std::map<std::string, std::vector<std::string>> values;

  bool has(const std::string &key) const { return values.count(key) != 0; }
  std::string text(const std::string &key, const std::string &fallback) const {
    return has(key) ? values.at(key).back() : fallback;
  }
  long long number(const std::string &key, long long fallback) const {
    return has(key) ? std::stoll(values.at(key).back()) : fallback;
  }
  double real(const std::string &key, double fallback) const {
    return has(key) ? std::stod(values.at(key).back()) : fallback;
  }
};

[[noreturn]] void fail(const std::string &message) {
  std::fprintf(stderr, "demod_model: %s\n", message.c_str());
  std::exit(2);
}

Options parse(int argc, char **argv, int first) {
  Options options;
  for (int n = first; n < argc; ++n) {
    std::string word = argv[n];
    if (word.rfind("--", 0) != 0) fail("unexpected argument " + word);
    std::string key = word.substr(2);
    if (n + 1 >= argc || std::string(argv[n + 1]).rfind("--", 0) == 0) {
      options.values[key].push_back("1");
    } else {
      options.values[key].push_back(argv[++n]);
    }
  }
  return options;
}

bool variant_of(const Options &options) {
  std::string variant = options.text("variant", "");
  if (variant == "qpsk") return false;
  if (variant == "qam16") return true;
  fail("--variant must be qpsk or qam16");
}

int point_of(const Options &options, bool qam16) {
  long long point = options.number("point", -1);
  if (point < 0 || point >= operating_point_count(qam16)) fail("--point out of range");
  return int(point);
}

// Take a table point, with optional overrides for margin runs
OperatingPoint point_from(const Options &options, bool qam16, int index) {
  OperatingPoint point = operating_point(qam16, index);
  point.es_n0_db = options.real("es-n0", point.es_n0_db);
  point.linewidth_symbol = options.real("linewidth", point.linewidth_symbol);
  point.frequency_offset = options.real("offset", point.frequency_offset);
  point.offset_step = options.real("offset-step", 0.0);
  point.offset_step_period = options.number("offset-step-period", 0);
  if (point.offset_step != 0.0 && point.offset_step_period <= 0) fail("--offset-step needs --offset-step-period");
  point.llr_scale = int(options.number("llr-scale", point.llr_scale));
  point.gain_db = options.real("gain-db", point.gain_db);

  // Level steps and ramps, the ramp given in dB/s at 80 MBd
  point.level_step_db = options.real("level-step", 0.0);
  point.level_step_period = options.number("level-step-period", 0);
  if (point.level_step_db != 0.0 && point.level_step_period <= 0) fail("--level-step needs --level-step-period");
  point.level_ramp_db = options.real("level-ramp", 0.0) / 80.0e6;
  point.level_ramp_low_db = options.real("level-low", point.gain_db);
  point.level_ramp_high_db = options.real("level-high", point.gain_db);
  if (point.level_ramp_db > 0.0 && point.level_ramp_low_db >= point.level_ramp_high_db)
    fail("--level-ramp needs --level-low below --level-high");
  return point;
}

// Take the model revision and the detector options of the statistics runs
Config config_from(const Options &options, bool qam16) {
  std::string revision = options.text("revision", "1.3");
  if (revision != "1.0" && revision != "1.1" && revision != "1.2" && revision != "1.3")
    fail("--revision must be 1.0, 1.1, 1.2 or 1.3");
  Config config = Config::for_variant(qam16, revision == "1.3" ? 3 : (revision == "1.2" ? 2 : (revision == "1.1" ? 1 : 0)));
  config.threshold_phase = int(options.number("threshold", config.threshold_phase));
  config.est_hold_below = int(options.number("hold-below", config.est_hold_below));
  std::string input = options.text("detector-input", "estimate");
  if (input != "estimate" && input != "channel") fail("--detector-input must be estimate or channel");
  config.detect_channel_phase = input == "channel";
  if (config.revision >= 3) {
    config.refuse_limit = int(options.number("refuse-limit", config.refuse_limit));
    std::string armed = options.text("drift-armed", "drop");
    if (armed != "wait" && armed != "drop") fail("--drift-armed must be wait or drop");
    config.drift_drop_armed = armed == "drop";
    config.history_after_fast = options.has("history-after-fast");
    config.fast_on_error = int(options.number("fast-on-error", 0));
    config.arm_after_fast = options.has("arm-after-fast");
  }

  // Round GAIN_START to the register's 1/256 dB and refuse what the 16-bit field cannot hold
  if (options.has("gain-start")) {
    if (!config.level_control) fail("--gain-start needs --revision 1.3");
    std::string text = options.text("gain-start", "");
    char *end = nullptr;
    double decibels = std::strtod(text.c_str(), &end);
    if (text.empty() || *end != '\0' || !std::isfinite(decibels)) fail("--gain-start takes a gain in dB, not " + text);
    double code = std::round(decibels * 256.0);
    if (code < -32768.0 || code > 32767.0)
      fail("--gain-start " + text + " dB lies outside the GAIN_START register (-128 to +127.996 dB, codes -32768 to 32767)");
    config.gain_start = int(code);
  }
  return config;
}

void print_config(const Config &config) {
  static const char *const names[] = {"1.0", "1.1", "1.2", "1.3"};
  std::printf("  revision %s, THRESHOLD_PHASE %d, estimate held below %d symbols, detector fed the %s\n",
              names[config.revision], config.threshold_phase, std::max(1, config.est_hold_below),
              config.detect_channel_phase ? "channel phase" : "estimate");
  if (config.revision >= 3)
    std::printf("  drift history refuses a final sum more than %d/16 of Q*N from the median of 5; a drift term that "
                "meets an armed candidate %s\n",
                config.refuse_limit, config.drift_drop_armed ? "is dropped" : "waits for IDLE");
  if (config.history_after_fast || config.fast_on_error > 0 || config.arm_after_fast)
    std::printf("  level rules: history from blocks scaled out of fast mode %s, fast mode again at a slow error of %d, "
                "arming in fast mode %s\n", config.history_after_fast ? "only" : "too", config.fast_on_error,
                config.arm_after_fast ? "held" : "allowed");
  if (config.gain_start != 0) {
    const int taken = LevelControl::clamp_code(config.gain_start);
    std::printf("  GAIN_START %+.3f dB (code %d)", config.gain_start / 256.0, config.gain_start);
    if (taken != config.gain_start) std::printf(", clamped by the loop to %+.3f dB (code %d)", taken / 256.0, taken);
    std::printf("\n");
  }
}

// Channel phase in detector units, modulo a turn
int channel_units(const ChannelSymbol &symbol) { return int(std::llround(symbol.phase) & 16383); }

void print_point(const OperatingPoint &point) {
  std::printf("  Es/N0 %.2f dB, linewidth*T %.2e, offset %.2e cycles/symbol, LLR_SCALE %d, gain error %+.2f dB\n",
              point.es_n0_db, point.linewidth_symbol, point.frequency_offset, point.llr_scale, point.gain_db);
  if (point.level_step_period > 0)
    std::printf("  level steps of %+.2f dB every %lld symbols\n", point.level_step_db, point.level_step_period);
  if (point.level_ramp_db > 0.0)
    std::printf("  level ramp of %.2f dB/s between %+.2f and %+.2f dB\n", point.level_ramp_db * 80.0e6,
                point.level_ramp_low_db, point.level_ramp_high_db);
}

uint64_t chunk_seed(uint64_t seed, bool qam16, int point, int chunk) {
  return seed * 1000003ull + (qam16 ? 500000ull : 0ull) + uint64_t(point) * 10007ull + uint64_t(chunk);
}

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// Run chunks on worker threads, in any order, results by chunk index
template <typename Result, typename Work>
std::vector<Result> run_chunks(int chunks, int threads, Work work) {
  std::vector<Result> results(chunks);
  std::atomic<int> next{0};
  std::atomic<int> done{0};
  std::mutex print_lock;
  auto worker = [&]() {
    for (int chunk = next++; chunk < chunks; chunk = next++) {
      results[chunk] = work(chunk);
      std::lock_guard<std::mutex> guard(print_lock);
      std::printf("  chunk %d of %d done\n", ++done, chunks);
      std::fflush(stdout);
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < std::max(1, threads); ++t) pool.emplace_back(worker);
  for (std::thread &thread : pool) thread.join();
  return results;
}

// 95% one-sided Poisson upper bound on the mean for n events
double poisson_upper(long long events) {
  auto cdf = [events](double mean) {
    double term = std::exp(-mean), sum = term;
    for (long long n = 1; n <= events; ++n) {
      term *= mean / double(n);
      sum += term;
    }
    return sum;
  };
  double low = 0.0, high = 10.0 + 10.0 * double(events);
  for (int step = 0; step < 200; ++step) {
    double middle = 0.5 * (low + high);
    if (cdf(middle) > 0.05)
      low = middle;
    else
      high = middle;
  }
  return high;
}

// Quadrant offset between the unwrapped phase, with the corrections added
// back, and the channel phase
class OffsetTracker {
 public:
  long long update(uint32_t phase, int correction, double phase_true, double injected_offset) {
    unwrapped_ += int32_t(phase - last_phase_);
    last_phase_ = phase;
    corrections_ += correction;
    double raw = double(unwrapped_) + double(corrections_) * kQuadrant;
    long long offset = std::llround((raw - phase_true - injected_offset) / kQuadrant);
    changes_ += started_ && offset != offset_;
    started_ = true;
    offset_ = offset;
    return offset;
  }
  void restart() {
    started_ = false;
    last_phase_ = 0;
    unwrapped_ = 0;
    corrections_ = 0;
  }
  long long changes() const { return changes_; }

 private:
  bool started_ = false;
  uint32_t last_phase_ = 0;
  int64_t unwrapped_ = 0;
  int64_t corrections_ = 0;
  long long offset_ = 0;
  long long changes_ = 0;
};

// Entries at which the detector holds at most N entries, after a restart or
// the start. A slip there is seen only partly or not at all, so it is
// reported apart.
bool in_restart_zone(int fill, const Config &config) { return fill <= config.half_window; }

class RestartZones {
 public:
  void update(int64_t k, int fill, const Config &config) {
    if (!in_restart_zone(fill, config)) return;
    if (!zones_.empty() && zones_.back().second == k - 1)
      zones_.back().second = k;
    else
      zones_.push_back({k, k});
  }
  bool holds(int64_t k) const {
    for (const auto &zone : zones_)
      if (k >= zone.first && k <= zone.second) return true;
    return false;
  }
  bool starts_within(int64_t first, int64_t last) const {
    for (const auto &zone : zones_)
      if (zone.first >= first && zone.first <= last) return true;
    return false;
  }

 private:
  std::vector<std::pair<int64_t, int64_t>> zones_;
};

// Natural slips and the decisions at them

struct NaturalTally {
  long long offset_changes = 0;
  long long slips = 0;
  long long localized = 0;
  long long corrected = 0;
  long long after_restart = 0;
  long long multi_quadrant = 0;
  long long excursions = 0;
  long long excursion_decisions = 0;
  long long slip_decisions = 0;
  long long unexplained = 0;
  std::vector<std::string> events;

  void add(const NaturalTally &other) {
    offset_changes += other.offset_changes;
    slips += other.slips;
    localized += other.localized;
    corrected += other.corrected;
    after_restart += other.after_restart;
    multi_quadrant += other.multi_quadrant;
    excursions += other.excursions;
    excursion_decisions += other.excursion_decisions;
    slip_decisions += other.slip_decisions;
    unexplained += other.unexplained;
    for (const std::string &event : other.events)
      if (events.size() < 40) events.push_back(event);
  }
};

// Judge each labelled slip by its decisions, and mark each decision as at a
// slip, at an excursion or unexplained. A slip is localized when exactly one
// decision lies within W of it, with its sign and k0 within 32 entries, and
// corrected when the offset still holds the slip's level at that kd. Slips
// in a restart zone are counted apart and not judged.
NaturalTally judge_natural(const NaturalSlipLabeller &labels, const std::vector<Decision> &decisions,
                           const std::vector<std::pair<int64_t, long long>> &offset_at_kd, int64_t window,
                           std::vector<int> &kind, uint64_t seed) {
  NaturalTally tally;
  kind.assign(decisions.size(), 0);
  tally.excursions = labels.excursions().size();
  for (const NaturalSlip &slip : labels.slips()) {
    bool apart = slip.after_restart;
    tally.after_restart += apart;
    tally.slips += !apart;
    tally.multi_quadrant += !apart && std::abs(slip.step) > 1;
    std::vector<size_t> near;
    for (size_t n = 0; n < decisions.size(); ++n)
      if (std::llabs(decisions[n].k0 - slip.k) <= window) {
        near.push_back(n);
        kind[n] = 1;
      }
    bool localized = !apart && near.size() == 1 && decisions[near[0]].sign == (slip.step > 0 ? 1 : -1) &&
                     std::abs(slip.step) == 1 && std::llabs(decisions[near[0]].k0 - slip.k) <= 32;
    bool corrected = false;
    if (localized)
      for (const auto &item : offset_at_kd)
        if (item.first == decisions[near[0]].kd) corrected = item.second == slip.from + slip.step;
    tally.localized += localized;
    tally.corrected += corrected;
    char line[200];
    std::snprintf(line, sizeof line, "natural slip at %lld step %+d%s: %zu decisions%s%s (seed %llu)",
                  (long long)slip.k, slip.step, apart ? " after a restart" : "", near.size(),
                  near.empty() ? "" : (", k0 - k " + std::to_string(decisions[near[0]].k0 - slip.k)).c_str(),
                  corrected ? ", corrected" : (localized ? ", localized" : ""), (unsigned long long)seed);
    tally.events.push_back(line);
  }
  for (size_t n = 0; n < decisions.size(); ++n) {
    if (kind[n]) continue;
    for (const Excursion &excursion : labels.excursions())
      if (decisions[n].k0 >= excursion.first - window && decisions[n].k0 <= excursion.last + window) kind[n] = 2;
  }
  for (int value : kind) {
    tally.slip_decisions += value == 1;
    tally.excursion_decisions += value == 2;
    tally.unexplained += value == 0;
  }
  return tally;
}

void print_natural(const NaturalTally &tally) {
  std::printf("  natural slips %lld (held %s), localized %lld, corrected %lld, over one quadrant %lld; "
              "within N after a restart %lld; shorter excursions %lld; decisions at natural slips %lld, "
              "at excursions %lld; offset changes %lld\n",
              tally.slips, "N entries", tally.localized, tally.corrected, tally.multi_quadrant, tally.after_restart,
              tally.excursions, tally.slip_decisions, tally.excursion_decisions, tally.offset_changes);
}

// Erasure bursts and carrier drops

struct ErasureOptions {
  bool enabled = false;
  int64_t burst_spacing = 4000;  // mean entries between burst starts
  int burst_longest = 48;
  int burst_length = 0;           // every burst this long, 0 for 1 to burst_longest
  int64_t drop_spacing = 262144;  // false-slip runs
  int drop_shortest = 2400;       // 30 us at 80 MBd
  int drop_longest = 3000;
  int declare_after = 90;         // entries of a drop before up falls
  int slips_per_drop = 4;         // injected runs, 0 for no drops
  bool drops_at_steps = false;    // false-slip runs, a drop across every offset step
};

ErasureOptions erasures_from(const Options &options) {
  ErasureOptions erasures;
  erasures.enabled = options.has("erasures");
  erasures.burst_spacing = options.number("burst-spacing", erasures.burst_spacing);
  erasures.burst_longest = int(options.number("burst-longest", erasures.burst_longest));
  erasures.burst_length = int(options.number("burst-length", 0));
  if (erasures.burst_length > 0) erasures.burst_longest = erasures.burst_length;
  erasures.drop_spacing = options.number("drop-spacing", erasures.drop_spacing);
  erasures.declare_after = int(options.number("declare-after", erasures.declare_after));
  erasures.slips_per_drop = int(options.number("slips-per-drop", erasures.slips_per_drop));
  erasures.drops_at_steps = options.has("drops-at-steps");
  long long drop_length = options.number("drop-length", 0);
  if (drop_length > 0) erasures.drop_shortest = erasures.drop_longest = int(drop_length);
  if (erasures.declare_after < 0) fail("--declare-after must not be negative");
  if (erasures.burst_spacing < 2 * erasures.burst_longest || erasures.burst_longest < 1)
    fail("--burst-spacing must be at least twice --burst-longest");
  return erasures;
}

void print_erasures(const ErasureOptions &erasures) {
  if (!erasures.enabled) return;
  if (erasures.burst_length > 0)
    std::printf("  erasure bursts of exactly %d entries,", erasures.burst_length);
  else
    std::printf("  erasure bursts of 1 to %d entries,", erasures.burst_longest);
  std::printf(" starts %lld entries apart on average; drops of %d to %d entries, declared from their entry %d\n",
              (long long)erasures.burst_spacing, erasures.drop_shortest, erasures.drop_longest,
              erasures.declare_after + 1);
}

// Entry n of a stream with bursts and drops, asked in order. A drop is a run
// of erasures as the pacer issues them while a carrier is down. The carrier
// phase takes a random step across it, so the unwrap resumes on an arbitrary
// quadrant and only the detector restart keeps that from being decided.
class ErasureStream {
 public:
  struct Entry {
    bool erased = false;
    bool in_drop = false;
    bool declared = false;  // up has fallen, from the drop's entry declare_after on
    bool returned = false;  // first symbol after a drop
  };

  ErasureStream(const ErasureOptions &options, uint64_t seed) : options_(options), random_(seed ^ 0xE7A5E7A5ull) {
    next_burst_ = draw_gap();
  }

  // Add a drop, in order, and keep bursts off a stretch
  void add_drop(int64_t start) { drops_.push_back({start, draw_drop()}); }
  void keep_clear(int64_t first, int64_t last) { clear_.push_back({first, last - first + 1}); }

  Entry at(int64_t n) {
    Entry entry;
    if (!options_.enabled) return entry;

    // Drops
    while (drop_ < drops_.size() && n >= drops_[drop_].first + drops_[drop_].second) {
      if (n == drops_[drop_].first + drops_[drop_].second) entry.returned = true;
      ++drop_;
    }
    if (drop_ < drops_.size() && n >= drops_[drop_].first) {
      entry.erased = entry.in_drop = true;
      entry.declared = n >= drops_[drop_].first + options_.declare_after;
      ++dropped_;
      while (next_burst_ <= n) next_burst_ += draw_gap();
      return entry;
    }

    // Bursts, skipped where they would meet a kept stretch or a drop
    if (n == next_burst_) {
      int length = 1 + int(random_.next() % uint64_t(options_.burst_longest));
      if (options_.burst_length > 0) length = options_.burst_length;
      if (!meets_kept(n, n + length + 1)) {
        burst_end_ = n + length;
        ++bursts_;
      }
      next_burst_ = n + draw_gap();
    }
    entry.erased = n < burst_end_;
    erased_ += entry.erased;
    return entry;
  }

  long long bursts() const { return bursts_; }
  long long burst_entries() const { return erased_; }
  long long drop_entries() const { return dropped_; }
  long long drops_done() const { return (long long)drop_; }

  // Drop holding entry n, as start and length, or -1
  std::pair<int64_t, int64_t> drop_at(int64_t n) const {
    if (!options_.enabled) return {-1, 0};
    for (const auto &drop : drops_)
      if (n >= drop.first && n < drop.first + drop.second) return drop;
    return {-1, 0};
  }

 private:
  int64_t draw_gap() {
    int64_t longest = options_.burst_longest;
    return longest + 1 + int64_t(random_.next() % uint64_t(2 * (options_.burst_spacing - longest)));
  }
  int draw_drop() {
    return options_.drop_shortest + int(random_.next() % uint64_t(options_.drop_longest - options_.drop_shortest + 1));
  }
  bool meets_kept(int64_t first, int64_t last) {
    while (clear_index_ < clear_.size() && clear_[clear_index_].first + clear_[clear_index_].second < first)
      ++clear_index_;
    if (clear_index_ < clear_.size() && clear_[clear_index_].first <= last) return true;
    for (size_t n = drop_; n < drops_.size() && drops_[n].first <= last + 64; ++n)
      if (drops_[n].first + drops_[n].second + 64 >= first) return true;
    return false;
  }

  ErasureOptions options_;
  Random random_;
  std::vector<std::pair<int64_t, int64_t>> drops_;  // start, length
  std::vector<std::pair<int64_t, int64_t>> clear_;
  size_t drop_ = 0;
  size_t clear_index_ = 0;
  int64_t next_burst_ = 0;
  int64_t burst_end_ = 0;
  long long bursts_ = 0;
  long long erased_ = 0;
  long long dropped_ = 0;
};

// gen

int command_gen(const Options &options) {
  bool qam16 = variant_of(options);
  int point = point_of(options, qam16);
  uint64_t seed = uint64_t(options.number("seed", 1));
  long long count = options.number("symbols", 10000);
  std::string path = options.text("out", "");
  if (path.empty()) fail("--out is required");

  std::FILE *file = std::fopen(path.c_str(), "w");
  if (!file) fail("cannot write " + path);
  std::fprintf(file, "# demod_model gen --variant %s --point %d --seed %llu --symbols %lld\n",
               qam16 ? "qam16" : "qpsk", point, (unsigned long long)seed, count);
  std::fprintf(file, "# erased up i q\n");
  Channel channel(qam16, point, seed);
  for (long long n = 0; n < count; ++n) {
    const ChannelSymbol &symbol = channel.next();
    std::fprintf(file, "0 1 %d %d\n", symbol.i, symbol.q);
  }
  std::fclose(file);
  std::printf("wrote %lld symbols to %s\n", count, path.c_str());
  return 0;
}

// run

int command_run(const Options &options) {
  bool qam16 = variant_of(options);
  std::string input = options.text("in", "");
  std::string output = options.text("out", "");
  if (input.empty() || output.empty()) fail("--in and --out are required");
  int scale = int(options.number("llr-scale", 16));

  // Read the injections as ks:sign:log2
  struct Injection {
    unsigned index;
    int sign;
    int log2_ramp;
  };
  std::vector<Injection> injections;
  if (options.has("inject")) {
    for (const std::string &text : options.values.at("inject")) {
      Injection injection{};
      if (std::sscanf(text.c_str(), "%u:%d:%d", &injection.index, &injection.sign, &injection.log2_ramp) != 3)
        fail("--inject takes ks:sign:log2");
      injections.push_back(injection);
    }
  }

  std::ifstream in(input);
  if (!in) fail("cannot read " + input);
  std::FILE *out = std::fopen(output.c_str(), "w");
  if (!out) fail("cannot write " + output);
  std::FILE *trace = nullptr;
  if (options.has("trace")) {
    trace = std::fopen(options.text("trace", "").c_str(), "w");
    if (!trace) fail("cannot write the trace file");
    std::fprintf(trace, "# push and the %d trace fields\n", int(kTraceFields));
  }
  std::fprintf(out, "# index up slip gap u0 u1%s\n", qam16 ? " b0 b1" : "");

  CarrierPipeline pipeline(config_from(options, qam16), scale);
  size_t next_injection = 0;
  if (!injections.empty()) {
    pipeline.set_inject(injections[0].index, injections[0].sign, injections[0].log2_ramp);
    next_injection = 1;
  }

  std::string line;
  long long pushes = 0, decisions = 0, line_number = 0;
  while (std::getline(in, line)) {
    ++line_number;
    if (line.empty() || line[0] == '#') continue;
    int erased, up, i, q;
    if (std::sscanf(line.c_str(), "%d %d %d %d", &erased, &up, &i, &q) != 4)
      fail(input + ":" + std::to_string(line_number) + ": expected 'erased up i q'");
    pipeline.push(erased != 0, up != 0, i, q);

    if (trace) {
      std::fprintf(trace, "%lld", pushes);
      for (int field = 0; field < kTraceFields; ++field) std::fprintf(trace, " %d", pipeline.trace(field));
      std::fprintf(trace, "\n");
    }
    ++pushes;
    if (pipeline.inject_started() && next_injection < injections.size()) {
      const Injection &next = injections[next_injection++];
      pipeline.set_inject(next.index, next.sign, next.log2_ramp);
    }
    if (pipeline.decision()) {
      const Decision &decision = pipeline.last_decision();
      std::printf("decision at %lld: k0 %lld kd %lld sign %+d\n", (long long)decision.k_trig,
                  (long long)decision.k0, (long long)decision.kd, decision.sign);
      ++decisions;
    }
    if (pipeline.overflow()) std::printf("decision refused at %lld\n", (long long)pipeline.estimate().index);
    if (!pipeline.out_valid()) continue;
    const OutputEntry &entry = pipeline.output();
    std::fprintf(out, "%lld %d %d %d %d %d", (long long)entry.index, entry.up, entry.slip, entry.gap, entry.u0,
                 entry.u1);
    if (qam16) std::fprintf(out, " %d %d", entry.b0, entry.b1);
    std::fprintf(out, "\n");
  }
  std::fclose(out);
  if (trace) std::fclose(trace);
  std::printf("%lld entries pushed, %lld decisions\n", pushes, decisions);
  return 0;
}

// ber and scale

struct BerResult {
  long long bits = 0;
  long long errors = 0;
  long long genie_errors = 0;
  long long histogram[4][2][31] = {};  // bit position, sent bit, LLR + 15
};

BerResult measure_ber(const Config &config, const OperatingPoint &point, uint64_t seed, long long symbols,
                      int scale) {
  const bool qam16 = config.qam16;
  BerResult result;
  CarrierPipeline pipeline(config, scale);
  Channel channel(qam16, point, seed);
  std::vector<ChannelSymbol> sent(config.span_depth + 64);
  const size_t ring = sent.size();
  int genie_previous = 0;

  for (long long n = 0; n < symbols + config.span_depth + 32; ++n) {
    const ChannelSymbol &symbol = channel.next();
    sent[n % ring] = symbol;

    // Decide with the known channel phase
    double angle = -2.0 * M_PI * symbol.phase / 16384.0;
    double yi = symbol.i * std::cos(angle) - symbol.q * std::sin(angle);
    double yq = symbol.i * std::sin(angle) + symbol.q * std::cos(angle);
    int quadrant = yi > 0 ? (yq > 0 ? 0 : 3) : (yq > 0 ? 1 : 2);
    int change = (quadrant - genie_previous) & 3;
    genie_previous = quadrant;
    if (n >= 1 && n < symbols) {
      int u0 = change >= 2, u1 = change == 1 || change == 2;
      result.genie_errors += (u0 != symbol.u0) + (u1 != symbol.u1);
      if (qam16) {
        bool outer_i = std::fabs(yi) > 64.0, outer_q = std::fabs(yq) > 64.0;
        int b0 = (quadrant & 1) ? outer_q : outer_i;
        int b1 = (quadrant & 1) ? outer_i : outer_q;
        result.genie_errors += (b0 != symbol.b0) + (b1 != symbol.b1);
      }
    }

    pipeline.push(false, true, symbol.i, symbol.q);
    if (!pipeline.out_valid()) continue;
    const OutputEntry &out = pipeline.output();
    if (out.index < 1 || out.index >= symbols) continue;
    const ChannelSymbol &reference = sent[out.index % ring];
    const int llrs[4] = {out.u0, out.u1, out.b0, out.b1};
    const int bits[4] = {reference.u0, reference.u1, reference.b0, reference.b1};
    for (int position = 0; position < (qam16 ? 4 : 2); ++position) {
      // Take the sign bit, as a hardware slicer does
      result.errors += (llrs[position] < 0) != (bits[position] == 1);
      ++result.histogram[position][bits[position]][llrs[position] + 15];
      ++result.bits;
    }
  }
  return result;
}

// Mutual information between each sent bit and its 5-bit LLR, averaged
double mutual_information(const BerResult &result, bool qam16) {
  double total = 0.0;
  int positions = qam16 ? 4 : 2;
  for (int position = 0; position < positions; ++position) {
    double count = 0.0, sent[2] = {0.0, 0.0};
    for (int bit = 0; bit < 2; ++bit)
      for (int value = 0; value < 31; ++value) {
        sent[bit] += double(result.histogram[position][bit][value]);
        count += double(result.histogram[position][bit][value]);
      }
    double information = 0.0;
    for (int value = 0; value < 31; ++value) {
      double either = double(result.histogram[position][0][value] + result.histogram[position][1][value]);
      for (int bit = 0; bit < 2; ++bit) {
        double joint = double(result.histogram[position][bit][value]);
        if (joint > 0.0) information += joint / count * std::log2(joint * count / (sent[bit] * either));
      }
    }
    total += information;
  }
  return total / positions;
}

BerResult merge(const std::vector<BerResult> &parts) {
  BerResult total;
  for (const BerResult &part : parts) {
    total.bits += part.bits;
    total.errors += part.errors;
    total.genie_errors += part.genie_errors;
    for (int p = 0; p < 4; ++p)
      for (int b = 0; b < 2; ++b)
        for (int v = 0; v < 31; ++v) total.histogram[p][b][v] += part.histogram[p][b][v];
  }
  return total;
}

int command_ber(const Options &options) {
  bool qam16 = variant_of(options);
  int point_index = point_of(options, qam16);
  OperatingPoint point = point_from(options, qam16, point_index);
  Config config = config_from(options, qam16);
  int scale = point.llr_scale;
  long long symbols = options.number("symbols", 1000000);
  int chunks = int(options.number("chunks", 8));
  int threads = int(options.number("threads", 2));
  uint64_t seed = uint64_t(options.number("seed", 1));

  // Run the channel as given and without phase impairments
  std::vector<std::pair<const char *, OperatingPoint>> cases = {{"operating point", point}};
  OperatingPoint awgn = point;
  awgn.linewidth_symbol = 0.0;
  awgn.frequency_offset = 0.0;
  cases.push_back({"AWGN only", awgn});

  std::printf("%s point %d (%s), LLR_SCALE %d, %lld symbols per case\n", qam16 ? "16QAM" : "QPSK", point_index,
              point.name, scale, symbols);
  print_point(point);
  print_config(config);
  for (const auto &item : cases) {
    std::vector<BerResult> parts = run_chunks<BerResult>(chunks, threads, [&](int chunk) {
      return measure_ber(config, item.second, chunk_seed(seed, qam16, point_index, chunk), symbols / chunks, scale);
    });
    BerResult total = merge(parts);
    double bits = double(total.bits);
    std::printf("%s: BER %.4e, ideal-phase BER %.4e, mutual information %.4f bit\n", item.first,
                double(total.errors) / bits, double(total.genie_errors) / bits, mutual_information(total, qam16));
  }
  return 0;
}

int command_scale(const Options &options) {
  bool qam16 = variant_of(options);
  int point_index = point_of(options, qam16);
  OperatingPoint point = point_from(options, qam16, point_index);
  Config config = config_from(options, qam16);
  long long symbols = options.number("symbols", 400000);
  int first = int(options.number("from", 2));
  int last = int(options.number("to", 128));
  int step = int(options.number("step", 2));
  int threads = int(options.number("threads", 2));
  uint64_t seed = uint64_t(options.number("seed", 1));

  // Use the same symbols for every scale, the table's own scale included
  std::vector<int> scales;
  for (int scale = first; scale <= last; scale += step) scales.push_back(scale);
  if (std::find(scales.begin(), scales.end(), point.llr_scale) == scales.end()) scales.push_back(point.llr_scale);
  std::sort(scales.begin(), scales.end());
  print_point(point);
  std::vector<BerResult> results = run_chunks<BerResult>(int(scales.size()), threads, [&](int n) {
    return measure_ber(config, point, chunk_seed(seed, qam16, point_index, 0), symbols, scales[n]);
  });
  std::vector<double> information(scales.size());
  double best = 0.0;
  for (size_t n = 0; n < scales.size(); ++n) {
    information[n] = mutual_information(results[n], qam16);
    best = std::max(best, information[n]);
    long long saturated = 0;
    for (int position = 0; position < 4; ++position)
      for (int bit = 0; bit < 2; ++bit)
        saturated += results[n].histogram[position][bit][0] + results[n].histogram[position][bit][30];
    std::printf("LLR_SCALE %3d: mutual information %.5f bit, BER %.4e, saturated %.2f%%\n", scales[n],
                information[n], double(results[n].errors) / double(results[n].bits),
                100.0 * double(saturated) / double(results[n].bits));
  }

  size_t best_index = std::max_element(information.begin(), information.end()) - information.begin();
  std::printf("best LLR_SCALE %d (%.5f bit)\n", scales[best_index], best);
  for (size_t n = 0; n < scales.size(); ++n) {
    if (scales[n] == point.llr_scale)
      std::printf("table LLR_SCALE %d (%.5f bit, %.3f%% of the best)\n", scales[n], information[n],
                  100.0 * information[n] / best);
  }
  return 0;
}

// stats, injected slips

struct InjectChunk {
  long long slips = 0;
  long long localized = 0;
  long long corrected = 0;
  long long after_restart = 0;            // judged apart
  long long after_restart_localized = 0;
  long long blind_zone = 0;               // before the first drift term, judged apart
  long long blind_zone_localized = 0;
  long long at_declaration = 0;           // decisions at a declaration, injected run
  long long at_declaration_localized = 0;
  long long missed = 0;
  long long missed_at_restart = 0;  // a restart within W after the slip
  long long wrong_sign = 0;
  long long far_k0 = 0;
  long long extra_decisions = 0;
  long long output_mismatch = 0;
  NaturalTally natural;
  long long symbols = 0;
  long long k0_error_histogram[65] = {};  // k0 - k0_true + 32, clipped
  long long localized_histogram[65] = {};  // k0 - k0_true + 32, localized slips only
  long long longest_span = 0;             // kd - k0
  double seconds = 0.0;
  long long bursts = 0;
  long long burst_entries = 0;
  long long drops = 0;
  long long drop_entries = 0;
  long long final_sums = 0;               // block sums that became final
  long long refused = 0;                  // of those, left out of the drift history
  long long refused_at_slips = 0;         // refused blocks holding an injected slip's k0_true
};

// Pause the natural-slip count across a drop and until the estimator window
// is full again, because the quadrant after a return is arbitrary
class DropTracking {
 public:
  void entry(int64_t n, const ErasureStream::Entry &entry, int window) {
    dropped_[n % kRing] = entry.in_drop;
    if (entry.returned) resume_at_ = n + window;
  }
  bool paused(int64_t k) const { return dropped_[k % kRing] || k < resume_at_; }

 private:
  static constexpr int kRing = 256;
  std::vector<char> dropped_ = std::vector<char>(kRing, 0);
  int64_t resume_at_ = -1;
};

InjectChunk inject_chunk(const Config &config, const OperatingPoint &point, uint64_t seed, long long slips,
                         const ErasureOptions &erasure_options) {
  auto start = std::chrono::steady_clock::now();
  const bool qam16 = config.qam16;
  InjectChunk result;
  const int64_t window = config.detect_window;
  const int64_t spacing = 4 * window;
  const int64_t first = 2 * window;
  Channel channel(qam16, point, seed);
  Random random(seed ^ 0x5A5A5A5A5A5A5A5Aull);
  CarrierPipeline reference(config, point.llr_scale);
  CarrierPipeline injected(config, point.llr_scale);

  // Draw every slip
  struct Slip {
    int64_t ks;
    int sign;
    int log2_ramp;
    bool mismatch = false;
    std::vector<Decision> reference_decisions;
    std::vector<Decision> injected_decisions;
  };
  std::vector<Slip> plan(slips);
  for (long long n = 0; n < slips; ++n) {
    plan[n].ks = first + n * spacing + int64_t(random.next() % uint64_t(window / 2));
    plan[n].sign = (random.next() >> 63) ? 1 : -1;
    plan[n].log2_ramp = 2 + int(random.next() % 4);
  }
  auto territory = [&](int64_t k) -> long long {
    long long n = (k - first + window) / spacing;
    return (k < first - window || n >= slips) ? -1 : n;
  };
  injected.set_inject(uint32_t(plan[0].ks), plan[0].sign, plan[0].log2_ramp);
  size_t next = 1;

  // Keep bursts off every ramp, and drop the carrier after every fourth slip
  // once its decision is made, leaving W + N/2 entries before the next one
  ErasureStream erasures(erasure_options, seed);
  Random phase_step(seed ^ 0x7E7E7E7E7E7E7E7Eull);
  for (long long n = 0; n < slips; ++n) {
    erasures.keep_clear(plan[n].ks - 2, plan[n].ks + (1 << plan[n].log2_ramp) + 1);
    int every = erasure_options.slips_per_drop;
    if (every > 0 && n % every == every - 1) erasures.add_drop(plan[n].ks + window + 200);
  }
  DropTracking drop_tracking;
  RestartZones zones;

  std::vector<double> phase(64);
  OffsetTracker tracker;
  NaturalSlipLabeller labels(config.half_window);
  std::vector<Decision> reference_all;
  std::vector<std::pair<int64_t, long long>> offset_at_kd;
  std::vector<int64_t> declaration_trigs;
  std::vector<int64_t> refused_blocks;
  uint64_t refused_before = 0;
  int64_t ready_from = config.revision >= 2 ? -1 : 0;
  int64_t total = first + slips * spacing + config.span_depth + 64;
  for (int64_t n = 0; n < total; ++n) {
    ErasureStream::Entry entry = erasures.at(n);
    if (entry.returned) channel.turn(phase_step.uniform());
    const ChannelSymbol &symbol = channel.next();
    phase[n % 64] = symbol.phase;
    drop_tracking.entry(n, entry, config.est_window);
    reference.push(entry.erased, !entry.declared, symbol.i, symbol.q, channel_units(symbol));
    injected.push(entry.erased, !entry.declared, symbol.i, symbol.q, channel_units(symbol));
    if (!reference.est_valid()) continue;
    int64_t k = reference.estimate().index;
    bool zone = in_restart_zone(reference.detector().fill(), config);
    zones.update(k, reference.detector().fill(), config);

    if (injected.inject_started() && next < plan.size()) {
      injected.set_inject(uint32_t(plan[next].ks), plan[next].sign, plan[next].log2_ramp);
      ++next;
    }
    if (drop_tracking.paused(k)) {
      tracker.restart();
      labels.update(k, 0, true);
    } else {
      long long offset = tracker.update(reference.phase(), reference.correction(), phase[k % 64], 0.0);
      labels.update(k, offset, false, zone);
      if (reference.correction() != 0) offset_at_kd.push_back({k, offset});
    }
    if (reference.decision()) reference_all.push_back(reference.last_decision());
    if (reference.decision()) {
      long long n_slip = territory(reference.last_decision().k0);
      if (n_slip >= 0) plan[n_slip].reference_decisions.push_back(reference.last_decision());
    }
    if (injected.decision()) {
      long long n_slip = territory(injected.last_decision().k0);
      if (n_slip >= 0) plan[n_slip].injected_decisions.push_back(injected.last_decision());
      if (injected.at_declaration()) declaration_trigs.push_back(injected.last_decision().k_trig);
    }
    if (ready_from < 0 && injected.detector().drift_valid()) ready_from = k;

    // Note each refused block of the injected run, four blocks back
    if (injected.detector().refused_count() != refused_before) {
      refused_before = injected.detector().refused_count();
      refused_blocks.push_back(k / config.half_window - SlipDetector::kYoungBlocks);
    }

    // Compare outputs outside the exempt region of their slip
    const OutputEntry &a = reference.output();
    const OutputEntry &b = injected.output();
    if (a.index < 0) continue;
    long long n_slip = territory(a.index);
    if (n_slip < 0) continue;
    const Slip &slip = plan[n_slip];
    bool exempt = a.index >= slip.ks - 32 && a.index < slip.ks + (1 << slip.log2_ramp) + 32;
    if (!exempt && (a.u0 != b.u0 || a.u1 != b.u1 || a.b0 != b.b0 || a.b1 != b.b1)) plan[n_slip].mismatch = true;
  }
  result.symbols = total;
  labels.finish(total);
  std::vector<int> kind;
  result.natural = judge_natural(labels, reference_all, offset_at_kd, window, kind, seed);
  result.natural.offset_changes = tracker.changes();
  result.bursts = erasures.bursts();
  result.burst_entries = erasures.burst_entries();
  result.drops = erasures.drops_done();
  result.drop_entries = erasures.drop_entries();
  result.final_sums = injected.detector().final_count();
  result.refused = injected.detector().refused_count();

  // Count the refused blocks that hold an injected slip or follow one
  for (int64_t block : refused_blocks) {
    bool at_slip = false;
    for (const Slip &slip : plan) {
      int64_t slip_block = (slip.ks + (1 << slip.log2_ramp) / 2 - 1) / config.half_window;
      at_slip |= block == slip_block || block == slip_block + 1;
    }
    result.refused_at_slips += at_slip;
  }

  // Judge every slip, those in a restart zone or in the blind zone after reset apart
  for (const Slip &slip : plan) {
    int64_t k0_true = slip.ks + (1 << slip.log2_ramp) / 2 - 1;
    bool at_declaration = false;
    for (const Decision &decision : slip.injected_decisions)
      for (int64_t trig : declaration_trigs) at_declaration |= decision.k_trig == trig;
    if (at_declaration) {
      ++result.at_declaration;
      for (const Decision &decision : slip.injected_decisions)
        result.at_declaration_localized += decision.sign == slip.sign && std::llabs(decision.k0 - k0_true) <= 32;
    }
    if (ready_from < 0 || k0_true + config.half_window - 1 < ready_from) {
      ++result.blind_zone;
      bool found = false;
      for (const Decision &decision : slip.injected_decisions)
        found |= decision.sign == slip.sign && std::llabs(decision.k0 - k0_true) <= 32;
      result.blind_zone_localized += found;
      continue;
    }
    if (zones.holds(k0_true)) {
      ++result.after_restart;
      bool found = false;
      for (const Decision &decision : slip.injected_decisions)
        found |= decision.sign == slip.sign && std::llabs(decision.k0 - k0_true) <= 32;
      result.after_restart_localized += found;
      continue;
    }
    ++result.slips;
    std::vector<Decision> own;
    for (const Decision &decision : slip.injected_decisions) {
      bool shared = false;
      for (const Decision &other : slip.reference_decisions)
        shared |= other.k0 == decision.k0 && other.kd == decision.kd && other.sign == decision.sign;
      if (!shared) own.push_back(decision);
    }
    if (own.empty()) {
      ++result.missed;
      result.missed_at_restart += zones.starts_within(k0_true + 1, k0_true + window);
      continue;
    }
    if (own.size() > 1) ++result.extra_decisions;
    result.longest_span = std::max<long long>(result.longest_span, own[0].kd - own[0].k0);
    int64_t error = own[0].k0 - k0_true;
    ++result.k0_error_histogram[std::min<int64_t>(64, std::max<int64_t>(0, error + 32))];
    if (own[0].sign != slip.sign) {
      ++result.wrong_sign;
      continue;
    }
    if (std::llabs(error) > 32) {
      ++result.far_k0;
      continue;
    }
    if (own.size() > 1) continue;
    ++result.localized;
    ++result.localized_histogram[error + 32];
    if (slip.mismatch) {
      ++result.output_mismatch;
      continue;
    }
    ++result.corrected;
  }
  result.seconds = seconds_since(start);
  return result;
}

int stats_inject(const Options &options, bool qam16, int point_index) {
  long long slips = options.number("slips", 10000);
  int chunks = int(options.number("chunks", 50));
  int threads = int(options.number("threads", 6));
  uint64_t seed = uint64_t(options.number("seed", 1));
  auto start = std::chrono::steady_clock::now();
  OperatingPoint point = point_from(options, qam16, point_index);
  Config config = config_from(options, qam16);
  ErasureOptions erasures = erasures_from(options);
  std::printf("injected slips: %s point %d (%s), %lld slips in %d chunks, seed %llu\n", qam16 ? "16QAM" : "QPSK",
              point_index, point.name, slips, chunks, (unsigned long long)seed);
  print_point(point);
  print_config(config);
  print_erasures(erasures);
  std::fflush(stdout);

  std::vector<InjectChunk> parts = run_chunks<InjectChunk>(chunks, threads, [&](int chunk) {
    long long count = slips / chunks + (chunk < slips % chunks ? 1 : 0);
    return inject_chunk(config, point, chunk_seed(seed, qam16, point_index, chunk), count, erasures);
  });
  InjectChunk total;
  for (const InjectChunk &part : parts) {
    total.slips += part.slips;
    total.localized += part.localized;
    total.corrected += part.corrected;
    total.after_restart += part.after_restart;
    total.after_restart_localized += part.after_restart_localized;
    total.blind_zone += part.blind_zone;
    total.blind_zone_localized += part.blind_zone_localized;
    total.at_declaration += part.at_declaration;
    total.at_declaration_localized += part.at_declaration_localized;
    total.missed += part.missed;
    total.missed_at_restart += part.missed_at_restart;
    total.wrong_sign += part.wrong_sign;
    total.far_k0 += part.far_k0;
    total.extra_decisions += part.extra_decisions;
    total.output_mismatch += part.output_mismatch;
    total.natural.add(part.natural);
    total.symbols += part.symbols;
    total.bursts += part.bursts;
    total.burst_entries += part.burst_entries;
    total.drops += part.drops;
    total.drop_entries += part.drop_entries;
    total.final_sums += part.final_sums;
    total.refused += part.refused;
    total.refused_at_slips += part.refused_at_slips;
    for (int n = 0; n < 65; ++n) total.k0_error_histogram[n] += part.k0_error_histogram[n];
    for (int n = 0; n < 65; ++n) total.localized_histogram[n] += part.localized_histogram[n];
    total.longest_span = std::max(total.longest_span, part.longest_span);
  }
  int low = 64, high = 0;
  double sum = 0.0, count = 0.0;
  for (int n = 0; n < 65; ++n) {
    if (total.k0_error_histogram[n] == 0) continue;
    low = std::min(low, n);
    high = std::max(high, n);
    sum += double(n - 32) * double(total.k0_error_histogram[n]);
    count += double(total.k0_error_histogram[n]);
  }
  std::printf("RESULT inject variant=%s point=%d slips=%lld localized=%lld (%.4f%%) corrected=%lld (%.4f%%)\n",
              qam16 ? "qam16" : "qpsk", point_index, total.slips, total.localized,
              100.0 * double(total.localized) / double(total.slips), total.corrected,
              100.0 * double(total.corrected) / double(total.slips));
  std::printf("  missed %lld, wrong sign %lld, k0 off by more than 32 %lld, extra decisions %lld, "
              "outputs differing %lld\n",
              total.missed, total.wrong_sign, total.far_k0, total.extra_decisions,
              total.output_mismatch);
  if (total.missed_at_restart > 0)
    std::printf("  missed with a detector restart within W after the slip: %lld\n", total.missed_at_restart);
  if (total.after_restart > 0)
    std::printf("  within N after a detector restart, judged apart: %lld slips, %lld with a decision within 32\n",
                total.after_restart, total.after_restart_localized);
  if (config.revision >= 2)
    std::printf("  before the first drift term after reset (blind zone), judged apart: %lld slips, %lld with a "
                "decision within 32; slips decided at a declaration %lld, %lld of them within 32\n",
                total.blind_zone, total.blind_zone_localized, total.at_declaration, total.at_declaration_localized);
  if (config.revision >= 3)
    std::printf("  refused block sums %lld of %lld final, %lld of them at an injected slip, %lld elsewhere\n",
                total.refused, total.final_sums, total.refused_at_slips, total.refused - total.refused_at_slips);
  std::printf("  k0 - k0_true: mean %+.2f, range %d to %d (clipped at +-32), longest kd - k0 %lld\n",
              count ? sum / count : 0.0, low - 32, high - 32, total.longest_span);

  // Give the spread of the localized slips alone, which the clipped range hides
  int localized_low = 64, localized_high = 0;
  for (int n = 0; n < 65; ++n)
    if (total.localized_histogram[n]) {
      localized_low = std::min(localized_low, n);
      localized_high = std::max(localized_high, n);
    }
  if (total.localized > 0)
    std::printf("  k0 - k0_true of the localized slips: range %d to %d\n", localized_low - 32, localized_high - 32);
  std::printf("  reference runs:\n");
  print_natural(total.natural);
  for (const std::string &event : total.natural.events) std::printf("  %s\n", event.c_str());
  std::printf("  symbols %lld, time %.0f s\n", total.symbols, seconds_since(start));
  if (erasures.enabled)
    std::printf("  erasure bursts %lld (%lld entries), drops %lld (%lld entries)\n", total.bursts,
                total.burst_entries, total.drops, total.drop_entries);
  return 0;
}

// stats, false slips

struct FalseChunk {
  long long symbols = 0;
  long long exposed = 0;  // entries with a full detector window
  long long decisions = 0;
  long long false_slips = 0;
  NaturalTally natural;
  long long overflow = 0;
  long long bursts = 0;
  long long burst_entries = 0;
  long long drops = 0;
  long long drop_entries = 0;
  long long restarts = 0;
  long long false_in_drop = 0;
  long long rotated_outside_drop = 0;  // entries of those spans outside the drop
  long long at_declaration = 0;        // decisions at a declaration
  long long false_at_declaration = 0;
  long long false_after_return = 0;    // false, with k0 within 2W after a return
  long long exempt = 0;                // entries where a decision is judged apart, not false
  long long final_sums = 0;
  long long refused = 0;
  std::vector<std::string> events;
};

FalseChunk false_chunk(const Config &config, const OperatingPoint &point, uint64_t seed, long long first_symbol,
                       long long symbols, const ErasureOptions &erasure_options) {
  const bool qam16 = config.qam16;
  FalseChunk result;
  const int64_t window = config.detect_window;
  Channel channel(qam16, point, seed);
  CarrierPipeline pipeline(config, point.llr_scale);
  std::vector<double> phase(64);
  std::vector<Decision> decisions;
  OffsetTracker tracker;
  NaturalSlipLabeller labels(config.half_window);
  std::vector<std::pair<int64_t, long long>> offset_at_kd;

  // Drop the carrier on a grid of the drop spacing laid over the whole run,
  // with up to a quarter of it of jitter, so that the run holds one drop per
  // spacing however it is split into chunks. A drop that would pass the end
  // of the chunk is moved back to fit.
  ErasureStream erasures(erasure_options, seed);
  Random phase_step(seed ^ 0x7E7E7E7E7E7E7E7Eull);
  Random drop_jitter(seed ^ 0x3C3C3C3C3C3C3C3Cull);
  const int64_t drop_spacing = erasure_options.drop_spacing;
  int64_t free_from = 0;
  if (erasure_options.drops_at_steps) {
    // Centre a drop on every offset step instead
    const int64_t period = point.offset_step_period;
    if (period <= 0) fail("--drops-at-steps needs --offset-step-period");
    for (int64_t step = period; step + erasure_options.drop_longest < symbols; step += period)
      erasures.add_drop(step - erasure_options.drop_longest / 2);
  } else {
    int64_t grid = first_symbol <= drop_spacing / 2
                       ? drop_spacing / 2
                       : drop_spacing / 2 + (first_symbol - drop_spacing / 2 + drop_spacing - 1) / drop_spacing * drop_spacing;
    for (; grid < first_symbol + symbols; grid += drop_spacing) {
      int64_t start = grid - first_symbol + int64_t(drop_jitter.next() % uint64_t(drop_spacing / 4));
      start = std::min<int64_t>(start, symbols - erasure_options.drop_longest - 2 * window);
      if (start < free_from) continue;
      erasures.add_drop(start);
      free_from = start + erasure_options.drop_longest + 2 * window;
    }
  }
  DropTracking drop_tracking;
  int previous_fill = 0;
  std::vector<int64_t> declaration_trigs;
  std::vector<int64_t> returns;

  for (long long n = 0; n < symbols; ++n) {
    ErasureStream::Entry entry = erasures.at(n);
    if (entry.returned) channel.turn(phase_step.uniform());
    const ChannelSymbol &symbol = channel.next();
    phase[n % 64] = symbol.phase;
    drop_tracking.entry(n, entry, config.est_window);
    pipeline.push(entry.erased, !entry.declared, symbol.i, symbol.q, channel_units(symbol));
    if (!pipeline.est_valid()) continue;
    int64_t k = pipeline.estimate().index;
    int fill = pipeline.detector().fill();
    if (fill == 2 * config.half_window) ++result.exposed;
    if (fill < previous_fill) ++result.restarts;
    previous_fill = fill;
    if (drop_tracking.paused(k)) {
      tracker.restart();
      labels.update(k, 0, true);
    } else {
      long long offset = tracker.update(pipeline.phase(), pipeline.correction(), phase[k % 64], 0.0);
      labels.update(k, offset, false, in_restart_zone(fill, config));
      if (pipeline.correction() != 0) offset_at_kd.push_back({k, offset});
    }
    if (pipeline.decision()) decisions.push_back(pipeline.last_decision());
    if (pipeline.decision() && pipeline.at_declaration()) declaration_trigs.push_back(pipeline.last_decision().k_trig);
    if (entry.returned) returns.push_back(k);
    result.overflow += pipeline.overflow();
    if ((long long)pipeline.detector().refused_count() != result.refused && result.events.size() < 20) {
      char line[160];
      std::snprintf(line, sizeof line, "block sum of block %lld refused (seed %llu)",
                    (long long)(k / config.half_window - SlipDetector::kYoungBlocks), (unsigned long long)seed);
      result.events.push_back(line);
    }
    result.refused = (long long)pipeline.detector().refused_count();
  }
  result.symbols = symbols;
  result.final_sums = pipeline.detector().final_count();
  result.bursts = erasures.bursts();
  result.burst_entries = erasures.burst_entries();
  result.drops = erasures.drops_done();
  result.drop_entries = erasures.drop_entries();
  result.decisions = decisions.size();
  labels.finish(symbols);
  std::vector<int> kind;
  result.natural = judge_natural(labels, decisions, offset_at_kd, window, kind, seed);
  result.natural.offset_changes = tracker.changes();

  // Measure the entries within W of a natural slip or an excursion, where no
  // decision can count as false
  std::vector<std::pair<int64_t, int64_t>> exempt;
  for (const NaturalSlip &slip : labels.slips()) exempt.push_back({slip.k - window, slip.k + window});
  for (const Excursion &excursion : labels.excursions())
    exempt.push_back({excursion.first - window, excursion.last + window});
  std::sort(exempt.begin(), exempt.end());
  int64_t covered_to = -1;
  for (const auto &span : exempt) {
    int64_t first = std::max<int64_t>({span.first, covered_to + 1, 0});
    int64_t last = std::min<int64_t>(span.second, symbols - 1);
    if (last >= first) result.exempt += last - first + 1;
    covered_to = std::max(covered_to, span.second);
  }

  // Count the decisions at neither a natural slip nor an excursion as false
  for (size_t n = 0; n < decisions.size(); ++n) {
    const Decision &decision = decisions[n];
    bool near = kind[n] != 0;
    result.false_slips += !near;
    std::pair<int64_t, int64_t> drop = erasures.drop_at(decision.k_trig);
    bool in_drop = drop.first >= 0;
    bool at_declaration = std::find(declaration_trigs.begin(), declaration_trigs.end(), decision.k_trig) !=
                          declaration_trigs.end();
    bool after_return = false;
    for (int64_t back : returns) after_return |= decision.k0 >= back - 64 && decision.k0 < back + 2 * window;
    result.at_declaration += at_declaration;
    result.false_at_declaration += !near && at_declaration;
    result.false_after_return += !near && after_return;
    result.false_in_drop += !near && in_drop;
    if (!near && in_drop)
      result.rotated_outside_drop += std::max<int64_t>(0, drop.first - decision.k0) +
                                     std::max<int64_t>(0, decision.kd - (drop.first + drop.second));
    char line[200];
    std::snprintf(line, sizeof line, "decision k0 %lld kd %lld sign %+d%s%s (seed %llu)", (long long)decision.k0,
                  (long long)decision.kd, decision.sign,
                  kind[n] == 1 ? " at a natural slip" : (kind[n] == 2 ? " at a shorter excursion" : " FALSE"),
                  in_drop ? (at_declaration ? ", decided at a declaration" : ", decided inside a drop")
                          : (after_return ? ", after a return" : ""),
                  (unsigned long long)seed);
    result.events.push_back(line);
  }
  return result;
}

int stats_false(const Options &options, bool qam16, int point_index) {
  long long symbols = options.number("symbols", 1000000000);
  int chunks = int(options.number("chunks", 60));
  int threads = int(options.number("threads", 6));
  uint64_t seed = uint64_t(options.number("seed", 1));
  auto start = std::chrono::steady_clock::now();
  OperatingPoint point = point_from(options, qam16, point_index);
  Config config = config_from(options, qam16);
  ErasureOptions erasures = erasures_from(options);
  std::printf("false slips: %s point %d (%s), %lld symbols in %d chunks, seed %llu\n", qam16 ? "16QAM" : "QPSK",
              point_index, point.name, symbols, chunks, (unsigned long long)seed);
  print_point(point);
  print_config(config);
  print_erasures(erasures);
  std::fflush(stdout);

  std::vector<FalseChunk> parts = run_chunks<FalseChunk>(chunks, threads, [&](int chunk) {
    long long count = symbols / chunks + (chunk < symbols % chunks ? 1 : 0);
    long long first = chunk * (symbols / chunks) + std::min<long long>(chunk, symbols % chunks);
    return false_chunk(config, point, chunk_seed(seed, qam16, point_index, 1000 + chunk), first, count, erasures);
  });
  FalseChunk total;
  for (const FalseChunk &part : parts) {
    total.symbols += part.symbols;
    total.exposed += part.exposed;
    total.decisions += part.decisions;
    total.false_slips += part.false_slips;
    total.natural.add(part.natural);
    total.overflow += part.overflow;
    total.bursts += part.bursts;
    total.burst_entries += part.burst_entries;
    total.drops += part.drops;
    total.drop_entries += part.drop_entries;
    total.restarts += part.restarts;
    total.false_in_drop += part.false_in_drop;
    total.rotated_outside_drop += part.rotated_outside_drop;
    total.at_declaration += part.at_declaration;
    total.false_at_declaration += part.false_at_declaration;
    total.false_after_return += part.false_after_return;
    total.exempt += part.exempt;
    total.final_sums += part.final_sums;
    total.refused += part.refused;
    for (const std::string &event : part.events)
      if (total.events.size() < 40) total.events.push_back(event);
  }
  for (const std::string &event : total.events) std::printf("  %s\n", event.c_str());
  for (const std::string &event : total.natural.events) std::printf("  %s\n", event.c_str());
  double bound = poisson_upper(total.false_slips) / double(total.exposed);
  std::printf("RESULT false variant=%s point=%d symbols=%lld exposed=%lld decisions=%lld natural=%lld "
              "false=%lld bound95=%.2e overflow=%lld\n",
              qam16 ? "qam16" : "qpsk", point_index, total.symbols, total.exposed, total.decisions,
              total.natural.slips, total.false_slips, bound, total.overflow);
  print_natural(total.natural);
  if (config.revision >= 3)
    std::printf("  refused block sums %lld of %lld final\n", total.refused, total.final_sums);
  std::printf("  entries within W of a natural slip or an excursion, where a decision is not judged: %lld (%.2f%% of the "
              "symbols); bound over the other exposed entries %.2e\n",
              total.exempt, 100.0 * double(total.exempt) / double(total.symbols),
              poisson_upper(total.false_slips) / double(std::max<long long>(1, total.exposed - total.exempt)));
  if (erasures.enabled)
    std::printf("  erasure bursts %lld (%lld entries), drops %lld (%lld entries), detector restarts %lld, "
                "false slips decided inside a drop %lld (their spans hold %lld entries outside the drop)\n",
                total.bursts, total.burst_entries, total.drops, total.drop_entries, total.restarts,
                total.false_in_drop, total.rotated_outside_drop);
  if (erasures.enabled)
    std::printf("  decisions at a declaration %lld (false %lld), false slips with k0 within 2W after a return %lld\n",
                total.at_declaration, total.false_at_declaration, total.false_after_return);
  std::printf("  time %.0f s\n", seconds_since(start));
  return 0;
}

// natural, a search for short channels with a natural slip

struct SeedResult {
  std::vector<std::string> lines;
};

int command_natural(const Options &options) {
  bool qam16 = variant_of(options);
  int point_index = point_of(options, qam16);
  OperatingPoint point = point_from(options, qam16, point_index);
  Config config = config_from(options, qam16);
  long long symbols = options.number("symbols", 200000);
  long long first = options.number("first-seed", 1);
  int seeds = int(options.number("seeds", 1000));
  int threads = int(options.number("threads", 6));
  std::printf("natural slips: %s point %d (%s), channel seeds %lld to %lld, %lld symbols each\n",
              qam16 ? "16QAM" : "QPSK", point_index, point.name, first, first + seeds - 1, symbols);
  print_point(point);
  print_config(config);
  std::fflush(stdout);

  // Run each channel seed as the testbench's channel source does, without erasures
  std::vector<SeedResult> results = run_chunks<SeedResult>(seeds, threads, [&](int n) {
    SeedResult result;
    uint64_t seed = uint64_t(first + n);
    Channel channel(qam16, point, seed);
    CarrierPipeline pipeline(config, point.llr_scale);
    OffsetTracker tracker;
    NaturalSlipLabeller labels(config.half_window);
    std::vector<double> phase(64);
    std::vector<Decision> decisions;
    std::vector<std::pair<int64_t, long long>> offset_at_kd;
    for (long long m = 0; m < symbols; ++m) {
      const ChannelSymbol &symbol = channel.next();
      phase[m % 64] = symbol.phase;
      pipeline.push(false, true, symbol.i, symbol.q, channel_units(symbol));
      if (!pipeline.est_valid()) continue;
      int64_t k = pipeline.estimate().index;
      long long offset = tracker.update(pipeline.phase(), pipeline.correction(), phase[k % 64], 0.0);
      labels.update(k, offset, false, in_restart_zone(pipeline.detector().fill(), config));
      if (pipeline.correction() != 0) offset_at_kd.push_back({k, offset});
      if (pipeline.decision()) decisions.push_back(pipeline.last_decision());
    }
    labels.finish(symbols);
    std::vector<int> kind;
    NaturalTally tally = judge_natural(labels, decisions, offset_at_kd, config.detect_window, kind, seed);
    if (tally.slips + tally.after_restart == 0 && decisions.empty()) return result;
    for (const std::string &event : tally.events) result.lines.push_back(event);
    for (size_t d = 0; d < decisions.size(); ++d) {
      char line[200];
      std::snprintf(line, sizeof line, "decision k0 %lld kd %lld sign %+d, %s (seed %llu)",
                    (long long)decisions[d].k0, (long long)decisions[d].kd, decisions[d].sign,
                    kind[d] == 1 ? "at a natural slip" : (kind[d] == 2 ? "at a shorter excursion" : "false"),
                    (unsigned long long)seed);
      result.lines.push_back(line);
    }
    return result;
  });
  long long found = 0;
  for (const SeedResult &result : results) {
    found += !result.lines.empty();
    for (const std::string &line : result.lines) std::printf("  %s\n", line.c_str());
  }
  std::printf("RESULT natural seeds=%d with_events=%lld\n", seeds, found);
  return 0;
}

int command_stats(const Options &options) {
  bool qam16 = variant_of(options);
  std::string mode = options.text("mode", "");
  std::vector<int> points;
  if (options.text("point", "") == "all") {
    for (int point = 0; point < operating_point_count(qam16); ++point) points.push_back(point);
  } else {
    points.push_back(point_of(options, qam16));
  }
  for (int point : points) {
    if (mode == "inject")
      stats_inject(options, qam16, point);
    else if (mode == "false")
      stats_false(options, qam16, point);
    else
      fail("--mode must be inject or false");
  }
  return 0;
}

// rises, the blind phase search's interpolation rises over the window

struct RiseChunk {
  long long windows = 0;
  long long largest = 0;
  long long wrapped = 0;             // a rise of 16 or more
  long long moved = 0;               // of those, the estimate changed by the wrap
  long long inconsistent = 0;        // estimate differs with no rise wrapped
  long long histogram[34] = {};      // larger rise of the window, 33 and over together
  int largest_move = 0;
  double error_square = 0.0;         // estimate against the channel phase
  int largest_error = 0;
  int largest_wrapped_error = 0;
};

// Interpolate as the specification does, but with the rises kept whole
int interpolate_whole(int best, int64_t left, int64_t right) {
  int64_t spread = std::llabs(left - right);
  int64_t total = left + right;
  int64_t fraction = total == 0 ? 0 : std::min<int64_t>(7, (spread << 3) / total);
  int coarse = (best - BlindPhaseSearch::kPhases / 2) * (kQuadrant / BlindPhaseSearch::kPhases);
  return wrapq(left >= right ? coarse + 16 * fraction : coarse - 16 * fraction);
}

RiseChunk rise_chunk(const OperatingPoint &point, uint64_t seed, long long symbols) {
  constexpr int kPhases = BlindPhaseSearch::kPhases;
  constexpr int kLength = 64;
  RiseChunk result;
  Channel channel(true, point, seed);
  BlindPhaseSearch search;
  std::vector<std::array<int32_t, kPhases>> distance(kLength);
  std::vector<double> phase(kLength);
  int64_t sums[kPhases] = {};

  for (long long n = 0; n < symbols + kLength - 1; ++n) {
    // Slide the window by one symbol
    const ChannelSymbol &symbol = channel.next();
    std::array<int32_t, kPhases> &slot = distance[n % kLength];
    for (int b = 0; b < kPhases; ++b) sums[b] -= slot[b];
    search.distances(symbol.i, symbol.q, slot.data());
    for (int b = 0; b < kPhases; ++b) sums[b] += slot[b];
    phase[n % kLength] = symbol.phase;
    if (n < kLength - 1) continue;

    // Take the whole rises of the winner's neighbours
    int64_t key[kPhases];
    for (int b = 0; b < kPhases; ++b) key[b] = sums[b] >> BlindPhaseSearch::kKeyShift;
    int best = 0;
    for (int b = 1; b < kPhases; ++b)
      if (key[b] < key[best]) best = b;
    int64_t left = key[(best + kPhases - 1) % kPhases] - key[best];
    int64_t right = key[(best + 1) % kPhases] - key[best];
    int64_t larger = std::max(left, right);
    ++result.windows;
    ++result.histogram[std::min<int64_t>(33, larger)];
    result.largest = std::max<long long>(result.largest, larger);

    // Compare the model's estimate with the whole-rise one and the channel
    int estimate = BlindPhaseSearch::interpolate(sums);
    int move = std::abs(wrapq(estimate - interpolate_whole(best, left, right)));
    bool wrapped = larger >= 16;
    int64_t centre = n - kLength / 2 + 1;
    int error = std::abs(wrapq(estimate - std::llround(phase[centre % kLength])));
    result.wrapped += wrapped;
    result.moved += wrapped && move != 0;
    result.inconsistent += !wrapped && move != 0;
    result.largest_move = std::max(result.largest_move, move);
    result.error_square += double(error) * error;
    result.largest_error = std::max(result.largest_error, error);
    if (wrapped) result.largest_wrapped_error = std::max(result.largest_wrapped_error, error);
  }
  return result;
}

int command_rises(const Options &options) {
  if (!variant_of(options)) fail("rises takes --variant qam16");
  std::vector<int> points;
  if (options.text("point", "") == "all") {
    for (int point = 0; point < operating_point_count(true); ++point) points.push_back(point);
  } else {
    points.push_back(point_of(options, true));
  }
  long long symbols = options.number("symbols", 100000000);
  int chunks = int(options.number("chunks", 10));
  int threads = int(options.number("threads", 2));
  uint64_t seed = uint64_t(options.number("seed", 1));

  for (int point_index : points) {
    auto start = std::chrono::steady_clock::now();
    OperatingPoint point = point_from(options, true, point_index);
    std::printf("interpolation rises: 16QAM point %d (%s), %lld windows in %d chunks, seed %llu\n", point_index,
                point.name, symbols, chunks, (unsigned long long)seed);
    print_point(point);
    std::fflush(stdout);
    std::vector<RiseChunk> parts = run_chunks<RiseChunk>(chunks, threads, [&](int chunk) {
      long long count = symbols / chunks + (chunk < symbols % chunks ? 1 : 0);
      return rise_chunk(point, chunk_seed(seed, true, point_index, chunk), count);
    });
    RiseChunk total;
    for (const RiseChunk &part : parts) {
      total.windows += part.windows;
      total.largest = std::max(total.largest, part.largest);
      total.wrapped += part.wrapped;
      total.moved += part.moved;
      total.inconsistent += part.inconsistent;
      for (int n = 0; n < 34; ++n) total.histogram[n] += part.histogram[n];
      total.largest_move = std::max(total.largest_move, part.largest_move);
      total.error_square += part.error_square;
      total.largest_error = std::max(total.largest_error, part.largest_error);
      total.largest_wrapped_error = std::max(total.largest_wrapped_error, part.largest_wrapped_error);
    }
    if (total.windows == 0) fail("no window measured");
    if (total.inconsistent > 0) fail("estimate differs from the whole-rise interpolation without a wrap");

    // Report the larger rise of each window, from 8 up
    std::printf("  larger rise of the window:");
    for (int n = 0; n < 34; ++n)
      if (total.histogram[n] > 0 && n >= 8) std::printf(" %d%s: %lld", n, n == 33 ? "+" : "", total.histogram[n]);
    std::printf("\n  estimate against the channel phase: rms %.1f units, largest %d, largest in a wrapped window %d\n",
                std::sqrt(total.error_square / double(total.windows)), total.largest_error,
                total.largest_wrapped_error);
    std::printf("RESULT rises variant=qam16 point=%d windows=%lld largest=%lld wrapped=%lld (%.3e) moved=%lld "
                "largest_move=%d\n",
                point_index, total.windows, total.largest, total.wrapped,
                double(total.wrapped) / double(total.windows), total.moved, total.largest_move);
    std::printf("  time %.0f s\n", seconds_since(start));
  }
  return 0;
}

// points

int command_points() {
  std::printf("%-6s %-5s %-14s %8s %12s %12s %9s\n", "variant", "point", "name", "Es/N0", "linewidth*T",
              "offset", "LLR_SCALE");
  for (int variant = 0; variant < 2; ++variant)
    for (int n = 0; n < operating_point_count(variant == 1); ++n) {
      const OperatingPoint &point = operating_point(variant == 1, n);
      std::printf("%-7s %-5d %-14s %8.1f %12.2e %12.2e %9d\n", variant ? "qam16" : "qpsk", n, point.name,
                  point.es_n0_db, point.linewidth_symbol, point.frequency_offset, point.llr_scale);
    }
  return 0;
}

// level, settling of the gain loop after level steps and fades

struct LevelEvent {
  int64_t entry;
  bool fade;
};

struct LevelSettling {
  int64_t entries = 0;  // from the event to the first block end near the final code, -1 for none
  bool fade = false;
  double final_code = 0.0;
  double level_db = 0.0;
  double spread = 0.0;  // mean square of the code about its final value
};

int command_level(const Options &options) {
  bool qam16 = variant_of(options);
  int point_index = point_of(options, qam16);
  OperatingPoint point = point_from(options, qam16, point_index);
  Config config = config_from(options, qam16);
  if (!config.level_control) fail("level needs --revision 1.3");
  long long symbols = options.number("symbols", 10000000);
  uint64_t seed = uint64_t(options.number("seed", 1));
  long long fade_every = options.number("fade-every", 0);
  long long fade_length = options.number("fade-length", 80000);
  double fade_step = options.real("fade-step", 0.0);
  int tolerance = int(options.number("tolerance", 26));

  std::printf("level: %s point %d (%s), %lld symbols\n", qam16 ? "16QAM" : "QPSK", point_index, point.name, symbols);
  print_point(point);
  print_config(config);
  if (fade_every > 0)
    std::printf("  fades of %lld entries every %lld symbols, the level stepped by %+.2f dB across each\n",
                fade_length, fade_every, fade_step);

  // Run the channel into the pipeline, with fades as erasures with up = 0
  CarrierPipeline pipeline(config, point.llr_scale);
  Channel channel(qam16, point, chunk_seed(seed, qam16, point_index, 0));
  std::vector<std::pair<int64_t, int>> codes;
  std::vector<double> levels;
  std::vector<LevelEvent> events;
  bool faded = false;
  int64_t entry = 0;
  for (long long n = 0; n < symbols; ++n) {
    if (fade_every > 0 && n > 0 && n % fade_every == 0) {
      for (long long m = 0; m < fade_length; ++m, ++entry) pipeline.push(true, false, 0, 0);
      faded = !faded;
      channel.set_gain_db(point.gain_db + (faded ? fade_step : 0.0));
      events.push_back({entry, true});
    } else if (point.level_step_period > 0 && n > 0 && n % point.level_step_period == 0) {
      events.push_back({entry, false});
    }
    const ChannelSymbol &symbol = channel.next();
    pipeline.push(false, true, symbol.i, symbol.q);
    ++entry;
    if (pipeline.level().position() == 0 && pipeline.level().blocks() > int64_t(codes.size())) {
      codes.push_back({entry, pipeline.level().gain()});
      levels.push_back(channel.level_db());
    }
    if (n % 50000000 == 49999999) std::printf("  %lld symbols\n", n + 1), std::fflush(stdout);
  }

  // Settle each interval against the mean code of its last quarter
  std::vector<LevelSettling> settled;
  events.insert(events.begin(), {0, true});
  events.push_back({entry, false});
  for (size_t e = 0; e + 1 < events.size(); ++e) {
    std::vector<size_t> blocks;
    for (size_t b = 0; b < codes.size(); ++b)
      if (codes[b].first > events[e].entry && codes[b].first <= events[e + 1].entry) blocks.push_back(b);
    if (blocks.size() < 8) continue;
    double sum = 0.0;
    size_t tail = blocks.size() - blocks.size() / 4;
    for (size_t b = tail; b < blocks.size(); ++b) sum += codes[blocks[b]].second;
    LevelSettling result;
    result.fade = events[e].fade;
    result.final_code = sum / double(blocks.size() - tail);
    result.level_db = levels[blocks.back()];
    result.entries = -1;
    for (size_t b : blocks)
      if (std::fabs(codes[b].second - result.final_code) <= tolerance) {
        result.entries = codes[b].first - events[e].entry;
        break;
      }
    for (size_t b = tail; b < blocks.size(); ++b)
      result.spread += std::pow(codes[blocks[b]].second - result.final_code, 2.0) / double(blocks.size() - tail);
    settled.push_back(result);
  }

  // Report the start, the steps and the returns apart
  const char *kinds[3] = {"after the reset", "after a step", "after a return"};
  for (int kind = 0; kind < 3; ++kind) {
    int64_t worst = 0;
    double mean = 0.0;
    int count = 0;
    double worst_error = 0.0;
    double spread = 0.0;
    for (size_t e = 0; e < settled.size(); ++e) {
      int this_kind = e == 0 ? 0 : (settled[e].fade ? 2 : 1);
      if (this_kind != kind) continue;
      if (settled[e].entries < 0) fail("an interval never came within the tolerance of its final code");
      worst = std::max(worst, settled[e].entries);
      spread = std::max(spread, std::sqrt(settled[e].spread) / 256.0);
      mean += double(settled[e].entries);
      worst_error = std::max(worst_error, std::fabs(settled[e].final_code / 256.0 + settled[e].level_db));
      ++count;
    }
    if (count == 0) continue;
    std::printf("RESULT level variant=%s point=%d %s: %d events, settled within %.2f dB in %.0f entries mean, "
                "%lld worst (%.1f us), final gain plus level within %.3f dB, gain rms about it %.3f dB\n",
                qam16 ? "qam16" : "qpsk", point_index, kinds[kind], count, tolerance / 256.0, mean / count,
                (long long)worst, double(worst) / 80.0, worst_error, spread);

    // Give the spread of the settling times as well as the worst
    std::vector<int64_t> times;
    for (size_t e = 0; e < settled.size(); ++e)
      if ((e == 0 ? 0 : (settled[e].fade ? 2 : 1)) == kind) times.push_back(settled[e].entries);
    std::sort(times.begin(), times.end());
    auto percentile = [&](double p) { return double(times[size_t(p * double(times.size() - 1) + 0.5)]) / 80.0; };
    std::printf("  %s: settling time median %.1f us, 90%% %.1f us, 99%% %.1f us\n", kinds[kind], percentile(0.5),
                percentile(0.9), percentile(0.99));
  }
  return 0;
}

// Link quality readout

// Convert the OFFSET word (2^-36 cycle per symbol) to Hz at 80 MBd
double offset_hz(int32_t word) { return double(word) * 80e6 / 68719476736.0; }

// Es/N0 estimate in dB from the ERROR_SUM word, before calibration
double estimate_db(uint32_t error_sum, bool qam16) {
  double mean = double(error_sum) / LinkQuality::kBlockSymbols;
  return 10.0 * std::log10(Channel::symbol_energy(qam16) / std::max(mean, 1e-9));
}

int command_readout(const Options &options) {
  bool qam16 = variant_of(options);
  int point_index = point_of(options, qam16);
  OperatingPoint point = point_from(options, qam16, point_index);
  Config config = config_from(options, qam16);
  long long blocks = options.number("blocks", 40);
  uint64_t seed = uint64_t(options.number("seed", 1));
  long long fade_at = options.number("fade-at", -1);
  long long fade_length = options.number("fade-length", 0);
  bool quiet = options.has("quiet");
  if (blocks < 1) fail("--blocks must be at least 1");
  if (fade_at >= 0 && fade_length < 1) fail("--fade-at needs --fade-length");

  std::printf("readout %s point %d (%s), %lld blocks, seed %llu\n", qam16 ? "16QAM" : "QPSK", point_index, point.name,
              blocks, (unsigned long long)seed);
  print_point(point);
  print_config(config);
  if (fade_at >= 0) std::printf("  fade of %lld entries after block %lld\n", fade_length, fade_at);

  CarrierPipeline pipeline(config, point.llr_scale);
  Channel channel(qam16, point, chunk_seed(seed, qam16, point_index, 0));
  Random phase_step(seed ^ 0x7E7E7E7E7E7E7E7Eull);
  const double true_hz = point.frequency_offset * 80e6;

  // Run the channel until the last snapshot
  double error_total = 0.0;
  double square_total = 0.0;
  long long clean = 0;
  long long flagged = 0;
  long long faded = -1;
  while (pipeline.link_quality().snapshot().block < uint32_t(blocks)) {
    const ChannelSymbol &symbol = channel.next();
    pipeline.push(false, true, symbol.i, symbol.q, channel_units(symbol));

    // Drop the carrier once after a block, and return with a random phase
    if (faded < 0 && fade_at >= 0 && pipeline.link_quality().snapshot().block == uint32_t(fade_at) &&
        !pipeline.link_quality().block_ended()) {
      for (long long n = 0; n < fade_length; ++n) {
        channel.next();
        pipeline.push(true, false, 0, 0);
      }
      channel.turn(phase_step.uniform());
      faded = fade_at;
    }
    if (!pipeline.link_quality().block_ended()) continue;

    const LinkQuality::Snapshot &snapshot = pipeline.link_quality().snapshot();
    double hz = offset_hz(snapshot.offset);
    bool flag = snapshot.flagged != 0;
    if (flag) {
      ++flagged;
    } else {
      ++clean;
      square_total += (hz - true_hz) * (hz - true_hz);
    }
    error_total += snapshot.error_sum;
    if (!quiet)
      std::printf("  block %u: LEVEL %d CLIPPED %u ERROR_SUM %u OFFSET %d FLAGS 0x%03x, estimate %.2f dB, offset %+.1f Hz%s\n",
                  snapshot.block, snapshot.level, snapshot.clipped, snapshot.error_sum, snapshot.offset,
                  snapshot.word(LinkQuality::kFlags), estimate_db(snapshot.error_sum, qam16), hz,
                  flag ? " (flagged)" : "");
    std::fflush(stdout);
  }

  // Summarize the estimate over all blocks and the offset over clean blocks
  double mean = error_total / (double(blocks) * LinkQuality::kBlockSymbols);
  std::printf("summary: channel %.2f dB, estimate %.3f dB over %lld blocks, offset %+.1f Hz, readout rms error %.1f Hz over %lld clean blocks, %lld flagged\n",
              point.es_n0_db, 10.0 * std::log10(Channel::symbol_energy(qam16) / mean), blocks, true_hz,
              clean ? std::sqrt(square_total / clean) : 0.0, clean, flagged);
  return 0;
}

void usage() {
  std::printf(
      "usage: demod_model COMMAND [options]\n"
      "  points                                       list the operating points\n"
      "  gen   --variant V --point P --seed S --symbols N --out FILE\n"
      "  run   --variant V --in FILE --out FILE [--llr-scale S] [--inject ks:sign:log2]... [--trace FILE]\n"
      "  ber   --variant V --point P [--symbols N] [--llr-scale S] [--threads T]\n"
      "  scale --variant V --point P [--symbols N] [--from A --to B --step C] [--threads T]\n"
      "  stats --variant V --point P|all --mode inject|false [--slips N] [--symbols N] [--chunks C]\n"
      "        [--threads T] [--seed S] [--erasures [--burst-spacing N] [--burst-longest N | --burst-length N]\n"
      "        [--drop-spacing N] [--drop-length N] [--declare-after N] [--slips-per-drop N]]\n"
      "  natural --variant V --point P [--symbols N] [--first-seed S] [--seeds N] [--threads T]\n"
      "  rises --variant qam16 --point P|all [--symbols N] [--chunks C] [--threads T] [--seed S]\n"
      "  level --variant V --point P [--symbols N] [--seed S] [--fade-every N --fade-length N --fade-step DB]\n"
      "        [--tolerance CODES]   settling of the gain loop after the reset, level steps and fades\n"
      "  readout --variant V --point P [--blocks B] [--seed S] [--fade-at B --fade-length N] [--quiet]\n"
      "V is qpsk or qam16. ber, scale, stats, natural, rises and readout also take --es-n0 DB, --linewidth X and\n"
      "--offset F, which replace the table's figures for margin runs, and --gain-db G, a level error\n"
      "on the received symbol ahead of the input rounding (default 0). --offset-step F2 with\n"
      "--offset-step-period P adds F2 to the offset in every other period of P symbols, a step of the\n"
      "residual offset every P symbols. --level-step X with --level-step-period P adds X dB to the level\n"
      "in every other period of P symbols, and --level-ramp R (dB/s) with --level-low A --level-high B\n"
      "ramps the level down and up between A and B dB. --erasures adds erasure bursts\n"
      "and carrier drops, each drop followed by a random carrier phase step. An injected run drops the\n"
      "carrier after every --slips-per-drop slips (default 4, 0 for none). Every command that runs\n"
      "the pipeline takes --revision 1.0|1.1|1.2|1.3 (default 1.3). stats and natural also take --threshold T\n"
      "(THRESHOLD_PHASE), --hold-below M (symbols in the estimator window below which the estimate\n"
      "holds) and --detector-input estimate|channel, which feeds the detector the channel phase\n"
      "instead of the estimate. From revision 1.3 they take --refuse-limit S (the drift history's outlier\n"
      "limit in sixteenths of Q*N) and --drift-armed wait|drop (what a drift term does that meets an\n"
      "armed candidate). A false-slip run with --drops-at-steps centres a drop on every offset step.\n"
      "From revision 1.3 every command that runs the pipeline takes --gain-start DB, the GAIN_START register\n"
      "of each carrier (default 0): the code, DB * 256 rounded, that the level loop starts from at each reset.\n"
      "Three level rules, off by default, can be tried from revision 1.3: --history-after-fast takes into\n"
      "the drift history only block sums whose window the level loop scaled out of fast mode,\n"
      "--fast-on-error E puts the loop back in fast mode after a slow block whose error reaches E log\n"
      "units (64 to a factor of 2 in power), and --arm-after-fast arms no candidate on an entry scaled in\n"
      "fast mode.\n");
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 2) {
    usage();
    return 2;
  }
  std::string command = argv[1];
  Options options = parse(argc, argv, 2);
  if (command == "points") return command_points();
  if (command == "gen") return command_gen(options);
  if (command == "run") return command_run(options);
  if (command == "ber") return command_ber(options);
  if (command == "scale") return command_scale(options);
  if (command == "stats") return command_stats(options);
  if (command == "natural") return command_natural(options);
  if (command == "rises") return command_rises(options);
  if (command == "level") return command_level(options);
  if (command == "readout") return command_readout(options);
  usage();
  return 2;
}
