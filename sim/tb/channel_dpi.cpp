// Channel with a residual carrier offset
#include "channel.h"

extern "C" void *dm_channel_create_offset(int qam16, int operating_point, unsigned seed, double linewidth,
                                          double offset) {
  demod::OperatingPoint point = demod::operating_point(qam16 != 0, operating_point);
  if (linewidth > 0.0) point.linewidth_symbol = linewidth;
  point.frequency_offset = offset;
  return new demod::Channel(qam16 != 0, point, seed);
}

// Channel at an Es/N0 of the test's own, other settings as above
extern "C" void *dm_channel_create_es_n0(int qam16, int operating_point, unsigned seed, double linewidth,
                                         int offset_set, double offset, double es_n0_db) {
  demod::OperatingPoint point = demod::operating_point(qam16 != 0, operating_point);
  if (linewidth > 0.0) point.linewidth_symbol = linewidth;
  if (offset_set) point.frequency_offset = offset;
  point.es_n0_db = es_n0_db;
  return new demod::Channel(qam16 != 0, point, seed);
}

extern "C" void dm_channel_turn(void *channel, double turns) { static_cast<demod::Channel *>(channel)->turn(turns); }
