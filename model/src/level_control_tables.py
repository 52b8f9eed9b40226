#!/usr/bin/env python3
# Gain word tables of the level control
#
# Prints the coarse and fine tables for level_control.h and level_control.sv.
# Run it with --check to compare both files with the printed tables.

import math
import re
import sys
from pathlib import Path

COARSE = [round(4096 * 10 ** ((a - 12) / 20)) for a in range(25)]
FINE = [round(65536 * 10 ** (f / 320)) for f in range(16)]


def cpp_lines():
    return [f"  static constexpr int kCoarse[25] = {{{', '.join(map(str, COARSE))}}};",
            f"  static constexpr int kFine[16] = {{{', '.join(map(str, FINE))}}};"]


# One flat vector per table, because Icarus takes no array parameter. The
# concatenation lists the last entry first, and entry n is [w n +: w].
def sv_lines():
    coarse = ", ".join(f"14'd{v}" for v in reversed(COARSE))
    fine = ", ".join(f"17'd{v}" for v in reversed(FINE))
    return [f"  localparam logic [25*14-1:0] COARSE = {{{coarse}}};",
            f"  localparam logic [16*17-1:0] FINE = {{{fine}}};"]


def check():
    root = Path(__file__).resolve().parents[2]
    failed = 0
    for path, lines in ((root / "model/src/level_control.h", cpp_lines()),
                        (root / "rtl/core/level_control.sv", sv_lines())):
        text = path.read_text()
        for line in lines:
            found = line in text
            print(f"{path.name}: {'found' if found else 'MISSING'} {line.split('=')[0].strip()}")
            failed += not found
    return failed


if __name__ == "__main__":
    if "--check" in sys.argv:
        sys.exit(1 if check() else 0)
    print("\n".join(cpp_lines()))
    print("\n".join(sv_lines()))
