// Operating points
#include "channel.h"

namespace demod {

namespace {

const OperatingPoint kQpskPoints[] = {
    {"qpsk-long", 7.0, 1.0e-6, 5.0e-6, 40},
    {"qpsk-medium", 10.0, 5.0e-7, 5.0e-6, 80},
    {"qpsk-short", 13.0, 2.0e-7, 5.0e-6, 160},
};

const OperatingPoint kQam16Points[] = {
    {"qam16-low", 14.0, 1.0e-6, 5.0e-6, 80},
    {"qam16-medium", 17.0, 5.0e-7, 5.0e-6, 160},
    {"qam16-high", 19.0, 2.0e-7, 5.0e-6, 254},
    {"qam16-noisy", 14.0, 8.0e-6, 5.0e-6, 80},
};

}  // namespace

int operating_point_count(bool qam16) {
  return qam16 ? int(sizeof(kQam16Points) / sizeof(kQam16Points[0]))
               : int(sizeof(kQpskPoints) / sizeof(kQpskPoints[0]));
}

const OperatingPoint &operating_point(bool qam16, int index) {
  int count = operating_point_count(qam16);
  if (index < 0) index = 0;
  if (index >= count) index = count - 1;
  return qam16 ? kQam16Points[index] : kQpskPoints[index];
}

}  // namespace demod
