// C interface
#include "demod_model.h"

#include "carrier_pipeline.h"
#include "channel.h"
#include "link_quality.h"

using demod::CarrierPipeline;
using demod::Channel;
using demod::Config;
using demod::LinkQuality;

extern "C" {

void *dm_create(int qam16, int llr_scale) {
  return new CarrierPipeline(Config::for_variant(qam16 != 0), llr_scale);
}

void *dm_create_revision(int qam16, int llr_scale, int revision) {
  return new CarrierPipeline(Config::for_variant(qam16 != 0, revision), llr_scale);
}

void dm_destroy(void *h) { delete static_cast<CarrierPipeline *>(h); }

void dm_set_llr_scale(void *h, int llr_scale) { static_cast<CarrierPipeline *>(h)->set_llr_scale(llr_scale); }

int dm_set_llr_scale_from(void *h, unsigned index, int llr_scale) {
  CarrierPipeline *pipeline = static_cast<CarrierPipeline *>(h);
  return pipeline->set_llr_scale_from(pipeline->index_near(index), llr_scale) ? 1 : 0;
}

int dm_set_level_registers_from(void *h, unsigned index, int level_control, int gain_manual) {
  CarrierPipeline *pipeline = static_cast<CarrierPipeline *>(h);
  int64_t reference = pipeline->entries();
  int64_t entry = reference + int32_t(index - uint32_t(reference));
  demod::LevelRegisters registers;
  registers.freeze = (level_control & 1) != 0;
  registers.manual = (level_control & 2) != 0;
  registers.gain_manual = gain_manual;
  pipeline->set_level_registers_from(entry, registers);
  return entry >= reference - 1 ? 1 : 0;
}

void dm_set_gain_start(void *h, int gain_start) { static_cast<CarrierPipeline *>(h)->set_gain_start(gain_start); }

int dm_gain(void *h) {
  const demod::LevelControl &level = static_cast<CarrierPipeline *>(h)->level();
  return (level.gain() & 0xFFFF) | (level.fast() ? 1 << 16 : 0) | (level.held() ? 1 << 17 : 0);
}

void dm_set_index_start(void *h, unsigned start) { static_cast<CarrierPipeline *>(h)->set_index_start(start); }

void dm_set_inject(void *h, unsigned index, int sign, int log2_ramp) {
  static_cast<CarrierPipeline *>(h)->set_inject(index, sign, log2_ramp);
}

void dm_reset(void *h) { static_cast<CarrierPipeline *>(h)->reset(); }

void dm_push(void *h, int erased, int up, int i, int q) {
  static_cast<CarrierPipeline *>(h)->push(erased != 0, up != 0, i, q);
}

int dm_trace(void *h, int field) { return static_cast<CarrierPipeline *>(h)->trace(field); }

int dm_phase(void *h) { return int(static_cast<CarrierPipeline *>(h)->phase()); }

int dm_correction(void *h) { return static_cast<CarrierPipeline *>(h)->correction(); }

int dm_revision(void *h) { return static_cast<CarrierPipeline *>(h)->config().revision; }

int dm_error_square(void *h) { return static_cast<CarrierPipeline *>(h)->error_square(); }

unsigned dm_snapshot_block(void *h) { return static_cast<CarrierPipeline *>(h)->link_quality().snapshot().block; }

int dm_snapshot_kept(void *h, unsigned block) {
  LinkQuality::Snapshot snapshot;
  return static_cast<CarrierPipeline *>(h)->link_quality().find(block, snapshot) ? 1 : 0;
}

unsigned dm_snapshot_word(void *h, unsigned block, int word) {
  LinkQuality::Snapshot snapshot;
  if (!static_cast<CarrierPipeline *>(h)->link_quality().find(block, snapshot)) return 0;
  return snapshot.word(word);
}

void *dm_link_quality_create(int qam16) { return new LinkQuality(qam16 != 0); }

void dm_link_quality_destroy(void *l) { delete static_cast<LinkQuality *>(l); }

void dm_link_quality_reset(void *l) { static_cast<LinkQuality *>(l)->reset(); }

void dm_link_quality_input(void *l, int erased, int i, int q, int gain, int fast, int held) {
  static_cast<LinkQuality *>(l)->input(erased != 0, i, q, gain, fast != 0, held != 0);
}

void dm_link_quality_output(void *l, int erased, int up, int error_square, int drift, int drift_valid,
                            int drift_applied) {
  static_cast<LinkQuality *>(l)->output(erased != 0, up != 0, error_square, drift, drift_valid != 0,
                                        drift_applied != 0);
}

unsigned dm_link_quality_word(void *l, int word) { return static_cast<LinkQuality *>(l)->snapshot().word(word); }

void *dm_channel_create(int qam16, int operating_point, unsigned seed) {
  return new Channel(qam16 != 0, operating_point, seed);
}

void *dm_channel_create_linewidth(int qam16, int operating_point, unsigned seed, double linewidth) {
  demod::OperatingPoint point = demod::operating_point(qam16 != 0, operating_point);
  point.linewidth_symbol = linewidth;
  return new Channel(qam16 != 0, point, seed);
}

void dm_channel_destroy(void *c) { delete static_cast<Channel *>(c); }

void dm_channel_set_gain_db(void *c, double gain_db) { static_cast<Channel *>(c)->set_gain_db(gain_db); }

void dm_channel_next(void *c, int *i, int *q) {
  const demod::ChannelSymbol &symbol = static_cast<Channel *>(c)->next();
  *i = symbol.i;
  *q = symbol.q;
}

void dm_channel_next_phase(void *c, int *i, int *q, double *phase) {
  const demod::ChannelSymbol &symbol = static_cast<Channel *>(c)->next();
  *i = symbol.i;
  *q = symbol.q;
  *phase = symbol.phase;
}

int dm_operating_points(int qam16) { return demod::operating_point_count(qam16 != 0); }

int dm_operating_point_llr_scale(int qam16, int operating_point) {
  return demod::operating_point(qam16 != 0, operating_point).llr_scale;
}

}
