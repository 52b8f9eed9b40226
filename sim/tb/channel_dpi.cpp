// Channel with a residual carrier offset
#include "channel.h"

extern "C" void *dm_channel_create_offset(int qam16, int operating_point, unsigned seed, double linewidth,
                                          double offset) {
  demod::OperatingPoint point = demod::operating_point(qam16 != 0, operating_point);
  if (linewidth > 0.0) point.linewidth_symbol = linewidth;
  point.frequency_offset = offset;
  return new demod::Channel(qam16 != 0, point, seed);
}

extern "C" void dm_channel_turn(void *channel, double turns) { static_cast<demod::Channel *>(channel)->turn(turns); }
