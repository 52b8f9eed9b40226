// Carrier pipeline
#include "carrier_pipeline.h"

#include <algorithm>

namespace demod {

int pack_llrs(int a, int b, int c, int d) {
  return (a & 31) | ((b & 31) << 5) | ((c & 31) << 10) | ((d & 31) << 15);
}

CarrierPipeline::CarrierPipeline(const Config &config, int llr_scale)
    : config_(config),
      llr_scale_(llr_scale & 255),
      level_(config.qam16),
      demap_inputs_(config.span_depth),
      estimator_(config),
      detector_(config),
      span_buffer_(config),
      link_quality_(config.qam16) {
  level_.set_fast_on_error(config.fast_on_error);
  level_.set_gain_start(config.gain_start);
  reset();
}

void CarrierPipeline::set_index_start(uint32_t start) {
  start_ = start;
  estimator_.set_start(start_);
  detector_.set_start(start_);
  span_buffer_.set_start(start_);
  reset();
}

int64_t CarrierPipeline::index_near(uint32_t index) const {
  int64_t reference = last_index_ < start_ ? start_ : last_index_;
  return reference + int32_t(index - uint32_t(reference));
}

bool CarrierPipeline::set_llr_scale_from(int64_t index, int llr_scale) {
  llr_scale &= 255;
  if (index > last_index_) {
    scale_pending_ = true;
    scale_from_ = index;
    scale_next_ = llr_scale;
    return true;
  }
  if (index <= last_index_ - config_.span_depth) return false;

  // Demap the waiting entries again
  for (int64_t k = std::max(index, start_); k <= last_index_; ++k) {
    const DemapInput &input = demap_inputs_[k % config_.span_depth];
    span_buffer_.stored(k).llrs =
        input.erased ? AbsoluteLlrs() : demapper_.demap(input.theta, input.i, input.q, llr_scale, config_.qam16);
  }
  llr_scale_ = llr_scale;
  scale_pending_ = false;
  return true;
}

void CarrierPipeline::reset() {
  scale_pending_ = false;
  last_index_ = start_ - 1;
  entry_index_ = start_;
  level_.reset();
  estimator_.reset();
  injection_.reset();
  unwrap_.reset();
  channel_unwrap_.reset();
  detector_.reset();
  span_buffer_.reset();
  link_quality_.reset();
  error_square_ = 0;
  est_valid_ = false;
  estimate_ = EstimatorOutput();
  est_injected_ = 0;
  phase_ = 0;
  detector_phase_ = 0;
  correction_ = 0;
  result_ = SlipDetector::Result();
  inject_started_ = false;
  absolute_ = AbsoluteLlrs();
  out_valid_ = false;
  output_ = OutputEntry();
}

void CarrierPipeline::push(bool erased, bool up, int i, int q, int channel_phase) {
  PacerEntry entry;
  entry.erased = erased;
  entry.up = up;
  entry.i = erased ? 0 : i;
  entry.q = erased ? 0 : q;
  entry.channel_phase = channel_phase;

  // Gain stage, with the raw entry and the code that scaled it kept for the readout
  const PacerEntry raw = entry;
  const int gain_used = config_.level_control ? level_.gain() : 0;
  const bool fast_used = config_.level_control && level_.fast();
  const bool held_used = config_.level_control && level_.held();
  if (config_.level_control) level_.apply(entry_index_, entry);
  entry.fast = fast_used;
  ++entry_index_;

  // Input level and clipped count, with the loop state that the entry met
  link_quality_.input(raw.erased, raw.i, raw.q, gain_used, fast_used, held_used);

  // Phase estimator
  result_ = SlipDetector::Result();
  inject_started_ = false;
  out_valid_ = false;
  correction_ = 0;
  est_valid_ = estimator_.push(entry, estimate_);
  if (!est_valid_) return;
  const int64_t k = estimate_.index;
  const PacerEntry &current = estimate_.entry;

  // Slip injection
  est_injected_ = injection_.apply(k, current.erased, estimate_.est, inject_started_);

  // Unwrap, with the correction of a decision whose kd is k
  unwrap_.update(estimate_.est_ok, est_injected_);
  correction_ = detector_.correction_at(k);
  if (correction_ != 0) unwrap_.correct(correction_);
  phase_ = unwrap_.phase();
  detector_phase_ = phase_;

  // Unwrap the channel phase with the same injection, for the detector only
  if (config_.detect_channel_phase) {
    channel_unwrap_.update(estimate_.est_ok, wrapq(int64_t(current.channel_phase) + est_injected_ - estimate_.est));
    if (correction_ != 0) channel_unwrap_.correct(correction_);
    detector_phase_ = channel_unwrap_.phase();
  }

  // Slip detector
  result_ = detector_.process(k, current.erased, current.up, detector_phase_, current.fast);
  if (result_.decision) span_buffer_.queue_span(result_.accepted);

  // Derotation and demapper
  if (scale_pending_ && k >= scale_from_) {
    llr_scale_ = scale_next_;
    scale_pending_ = false;
  }
  absolute_ = AbsoluteLlrs();
  if (!current.erased) absolute_ = demapper_.demap(theta(), current.i, current.q, llr_scale_, config_.qam16);
  demap_inputs_[k % config_.span_depth] = {theta(), current.i, current.q, current.erased};

  // Error square and drift term for the readout
  error_square_ = current.erased ? 0 : demapper_.error_square(theta(), current.i, current.q, config_.qam16);
  link_quality_.output(current.erased, current.up, error_square_, detector_.drift(), detector_.drift_valid(),
                       detector_.drift_applied());
  last_index_ = k;

  // Span buffer and re-encode
  SpanBuffer::Stored stored;
  stored.llrs = absolute_;
  stored.erased = current.erased;
  stored.up = current.up;
  output_ = span_buffer_.write(k, stored);
  out_valid_ = true;
}

int CarrierPipeline::trace(int field) const {
  const bool entry_fields = est_valid_;
  switch (field) {
    case kEstValid: return est_valid_;
    case kIndex: return entry_fields ? int(uint32_t(estimate_.index)) : 0;
    case kErased: return entry_fields ? estimate_.entry.erased : 0;
    case kUp: return entry_fields ? estimate_.entry.up : 0;
    case kI: return entry_fields ? estimate_.entry.i : 0;
    case kQ: return entry_fields ? estimate_.entry.q : 0;
    case kEstOk: return entry_fields ? estimate_.est_ok : 0;
    case kEst: return entry_fields ? estimate_.est : 0;
    case kEstInjected: return entry_fields ? est_injected_ : 0;
    case kTheta: return entry_fields ? int(theta()) : 0;
    case kDecision: return result_.decision;
    case kK0: return result_.decision ? int(uint32_t(result_.accepted.k0)) : 0;
    case kKd: return result_.decision ? int(uint32_t(result_.accepted.kd)) : 0;
    case kSign: return result_.decision ? result_.accepted.sign : 0;
    case kOverflow: return result_.overflow;
    case kAbsLlr: return entry_fields ? pack_llrs(absolute_.li, absolute_.lq, absolute_.mi, absolute_.mq) : 0;
    case kOutValid: return out_valid_;
    case kOutLlr: return out_valid_ ? pack_llrs(output_.u0, output_.u1, output_.b0, output_.b1) : 0;
    case kOutUp: return out_valid_ ? output_.up : 0;
    case kOutSlip: return out_valid_ ? output_.slip : 0;
    case kOutGap: return out_valid_ ? output_.gap : 0;
    case kInjectStarted: return inject_started_;
    case kOutIndex: return out_valid_ ? int(output_.index < 0 ? -1 : int(uint32_t(output_.index))) : -1;
    case kDrift: return entry_fields ? detector_.drift() : 0;
    case kDriftValid: return entry_fields ? detector_.drift_valid() : 0;
    case kDeclared: return entry_fields ? detector_.declared() : 0;
    case kHistoryCount: return entry_fields ? detector_.history_count() : 0;
    default: return 0;
  }
}

}  // namespace demod
