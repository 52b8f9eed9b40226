// Level control model for the unit bench
#include <cstdint>

#include "level_control.h"

using demod::LevelControl;
using demod::LevelRegisters;
using demod::PacerEntry;

namespace {

struct Bench {
  explicit Bench(bool qam16) : level(qam16) {}
  LevelControl level;
  int scaled_by = 0;
  bool fast_before = false;
  bool held_before = false;
};

}  // namespace

extern "C" {

void *lm_create(int qam16) { return new Bench(qam16 != 0); }

void lm_destroy(void *h) { delete static_cast<Bench *>(h); }

void lm_set_gain_start(void *h, int code) { static_cast<Bench *>(h)->level.set_gain_start(code); }

void lm_reset(void *h) { static_cast<Bench *>(h)->level.reset(); }

void lm_set_registers_from(void *h, long long index, int control, int gain_manual) {
  LevelRegisters registers;
  registers.freeze = (control & 1) != 0;
  registers.manual = (control & 2) != 0;
  registers.gain_manual = gain_manual;
  static_cast<Bench *>(h)->level.set_registers_from(index, registers);
}

// Scale one entry and report whether it ended a block
int lm_apply(void *h, long long index, int erased, int up, int i, int q, int *out_i, int *out_q) {
  Bench *bench = static_cast<Bench *>(h);
  PacerEntry entry;
  entry.erased = erased != 0;
  entry.up = up != 0;
  entry.i = entry.erased ? 0 : i;
  entry.q = entry.erased ? 0 : q;
  bench->scaled_by = bench->level.gain();
  bench->fast_before = bench->level.fast();
  bench->held_before = bench->level.held();
  bool ended = bench->level.apply(index, entry);
  *out_i = entry.i;
  *out_q = entry.q;
  return ended ? 1 : 0;
}

int lm_scaled_by(void *h) { return static_cast<Bench *>(h)->scaled_by; }
int lm_fast_before(void *h) { return static_cast<Bench *>(h)->fast_before ? 1 : 0; }
int lm_held_before(void *h) { return static_cast<Bench *>(h)->held_before ? 1 : 0; }
int lm_gain(void *h) { return static_cast<Bench *>(h)->level.gain(); }
int lm_fast(void *h) { return static_cast<Bench *>(h)->level.fast() ? 1 : 0; }
int lm_held(void *h) { return static_cast<Bench *>(h)->level.held() ? 1 : 0; }
int lm_position(void *h) { return static_cast<Bench *>(h)->level.position(); }
int lm_last_error(void *h) { return static_cast<Bench *>(h)->level.last_error(); }

}
