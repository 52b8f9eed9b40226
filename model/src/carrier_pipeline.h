// Carrier pipeline
#pragma once

#include <cstdint>
#include <vector>

#include "config.h"
#include "derotate_demap.h"
#include "entry.h"
#include "level_control.h"
#include "link_quality.h"
#include "phase_estimator.h"
#include "slip_detector.h"
#include "slip_injection.h"
#include "span_buffer.h"
#include "unwrap.h"

namespace demod {

enum TraceField {
  kEstValid,
  kIndex,
  kErased,
  kUp,
  kI,
  kQ,
  kEstOk,
  kEst,
  kEstInjected,
  kTheta,
  kDecision,
  kK0,
  kKd,
  kSign,
  kOverflow,
  kAbsLlr,
  kOutValid,
  kOutLlr,
  kOutUp,
  kOutSlip,
  kOutGap,
  kInjectStarted,
  kOutIndex,
  kDrift,
  kDriftValid,
  kDeclared,
  kHistoryCount,
  kTraceFields
};

int pack_llrs(int a, int b, int c, int d);

class CarrierPipeline {
 public:
  CarrierPipeline(const Config &config, int llr_scale);
  void reset();
  void set_llr_scale(int llr_scale) {
    llr_scale_ = llr_scale & 255;
    scale_pending_ = false;
  }

  // Take a new scale from entry index on. Entries already demapped from
  // there are demapped again while they wait in the span buffer, so index
  // may lie up to D - 1 entries back. Returns false when it lies further.
  bool set_llr_scale_from(int64_t index, int llr_scale);

  // Number the first entry after each reset start instead of 0, and reset
  void set_index_start(uint32_t start);

  // Nearest 64-bit index with the given low 32 bits
  int64_t index_near(uint32_t index) const;

  // Level registers used by the block ends of entry index and later, and
  // the start code of the next reset
  void set_level_registers_from(int64_t index, const LevelRegisters &registers) {
    level_.set_registers_from(index, registers);
  }
  void set_gain_start(int code) { level_.set_gain_start(code); }
  const LevelControl &level() const { return level_; }
  int64_t entries() const { return entry_index_; }

  void set_inject(uint32_t index, int sign, int log2_ramp) { injection_.arm(index, sign, log2_ramp); }
  void push(bool erased, bool up, int i, int q, int channel_phase = 0);
  int trace(int field) const;

  // Stage state of the last push
  bool est_valid() const { return est_valid_; }
  const EstimatorOutput &estimate() const { return estimate_; }
  int est_injected() const { return est_injected_; }
  uint32_t phase() const { return phase_; }
  uint32_t detector_phase() const { return detector_phase_; }
  uint32_t theta() const { return phase_ & ((1u << Unwrap::kThetaBits) - 1); }
  int correction() const { return correction_; }
  bool decision() const { return result_.decision; }
  bool at_declaration() const { return result_.at_declaration; }
  bool overflow() const { return result_.overflow; }
  const Decision &last_decision() const { return result_.accepted; }
  bool inject_started() const { return inject_started_; }
  const AbsoluteLlrs &absolute_llrs() const { return absolute_; }
  bool out_valid() const { return out_valid_; }
  const OutputEntry &output() const { return output_; }
  const SlipDetector &detector() const { return detector_; }
  const Config &config() const { return config_; }
  int llr_scale() const { return llr_scale_; }
  int64_t index_start() const { return start_; }
  const LinkQuality &link_quality() const { return link_quality_; }
  int error_square() const { return error_square_; }

 private:
  struct DemapInput {
    uint32_t theta = 0;
    int i = 0;
    int q = 0;
    bool erased = true;
  };

  Config config_;
  int llr_scale_;
  int64_t start_ = 0;
  bool scale_pending_ = false;
  int64_t scale_from_ = 0;
  int scale_next_ = 0;
  int64_t last_index_ = -1;
  int64_t entry_index_ = 0;
  LevelControl level_;
  std::vector<DemapInput> demap_inputs_;
  PhaseEstimator estimator_;
  SlipInjection injection_;
  Unwrap unwrap_;
  Unwrap channel_unwrap_;
  SlipDetector detector_;
  DerotateDemap demapper_;
  SpanBuffer span_buffer_;
  LinkQuality link_quality_;
  int error_square_ = 0;

  bool est_valid_ = false;
  EstimatorOutput estimate_;
  int est_injected_ = 0;
  uint32_t phase_ = 0;
  uint32_t detector_phase_ = 0;
  int correction_ = 0;
  SlipDetector::Result result_;
  bool inject_started_ = false;
  AbsoluteLlrs absolute_;
  bool out_valid_ = false;
  OutputEntry output_;
};

}  // namespace demod
