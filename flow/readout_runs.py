#!/usr/bin/env python3
# Link quality readout runs

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

SUMMARY = re.compile(
    r"summary: channel (\S+) dB, estimate (\S+) dB over (\d+) blocks, offset (\S+) Hz, "
    r"readout rms error (\S+) Hz over (\d+) clean blocks, (\d+) flagged")
BLOCK = re.compile(
    r"  block (\d+): LEVEL (-?\d+) CLIPPED (\d+) ERROR_SUM (\d+) OFFSET (-?\d+) FLAGS 0x([0-9a-f]+), "
    r"estimate (\S+) dB, offset (\S+) Hz")

VARIANTS = {
    "qpsk": {"point": 0, "name": "qpsk-long", "lowest": 7.0, "table_point": 2, "table_name": "qpsk-short"},
    "qam16": {"point": 3, "name": "qam16-noisy", "lowest": 14.0, "table_point": 0, "table_name": "qam16-low"},
}
OFFSETS = [-1.25e-4, 0.0, 1.25e-4]
TOP_DB = 25.0

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="model build folder, cleaned and built again")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--calibration-blocks", type=int, default=64)
parser.add_argument("--offset-blocks", type=int, default=1000)
parser.add_argument("--seeds", type=int, default=2, help="seeds of the offset runs")
parser.add_argument("--out", default="", help="file for the tables")
arguments = parser.parse_args()

failures = []
lines = []

# Build the model from clean
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build = os.path.abspath(arguments.build)
print(f"building the model in {build}", flush=True)
for target in (["clean"], ["-j", str(arguments.jobs)]):
    if subprocess.run(["make", "-s", "-C", os.path.join(root, "model"), f"BUILD={build}"] + target).returncode != 0:
        print("FAIL model build")
        sys.exit(1)
arguments.model = os.path.join(build, "demod_model")
if not os.access(arguments.model, os.X_OK):
    print(f"FAIL no model binary at {arguments.model}")
    sys.exit(1)


def note(text=""):
    lines.append(text)


def run(name, extra):
    command = [arguments.model, "readout"] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    blocks = [match.groups() for match in BLOCK.finditer(result.stdout)]
    summary = SUMMARY.search(result.stdout)
    if result.returncode != 0 or summary is None:
        failures.append(f"{name}: no result (exit {result.returncode}) from {' '.join(command)}")
        print(f"  {name}: NO RESULT", flush=True)
        return None, blocks
    print(f"  {name}: done", flush=True)
    return summary.groups(), blocks


def run_all(cases):
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {name: pool.submit(run, name, extra) for name, extra in cases}
        return {name: future.result() for name, future in futures.items()}


def steps(low, high, step):
    values = []
    value = low
    while value <= high + 1e-9:
        values.append(round(value, 2))
        value += step
    return values


# Calibrate each variant at the linewidth of a lower-linewidth point, from the
# noisiest point's Es/N0 to 25 dB
print("calibration runs", flush=True)
tables = {}
for variant, info in VARIANTS.items():
    cases = []
    for es_n0 in steps(info["lowest"], TOP_DB, 1.0):
        cases.append((f"{variant} {es_n0:.1f} dB seed 1",
                      ["--variant", variant, "--point", str(info["table_point"]), "--es-n0", str(es_n0),
                       "--blocks", str(arguments.calibration_blocks), "--seed", "1", "--quiet"]))
    results = run_all(cases)
    table = []
    for name, (summary, _) in results.items():
        if summary is not None:
            table.append((float(summary[0]), float(summary[1])))
    table.sort()
    tables[variant] = table
    raw = [estimate for _, estimate in table]
    if any(b <= a for a, b in zip(raw, raw[1:])):
        failures.append(f"{variant}: calibration table not increasing, so it cannot be inverted")


def calibrate(table, estimate):
    if estimate <= table[0][1]:
        low, high = table[0], table[1]
    elif estimate >= table[-1][1]:
        low, high = table[-2], table[-1]
    else:
        index = next(n for n in range(1, len(table)) if table[n][1] >= estimate)
        low, high = table[index - 1], table[index]
    fraction = (estimate - low[1]) / (high[1] - low[1])
    return low[0] + fraction * (high[0] - low[0])


# Take the worst error of single blocks and of means of 4 blocks, averaged as
# error sums
def worst_errors(table, blocks, qam16, channel):
    energy = 10240.0 if qam16 else 8192.0
    sums = [int(block[3]) for block in blocks]
    singles = [calibrate(table, float(block[6])) - channel for block in blocks]
    means = []
    for first in range(0, len(sums) - 3, 4):
        mean = sum(sums[first:first + 4]) / (4 * 65536.0)
        means.append(calibrate(table, 10.0 * math.log10(energy / mean)) - channel)
    return max(singles, key=abs), max(means, key=abs)


# Check single snapshots of seed 2 through the table, at the table points and
# between them, at the clear-sky linewidth and at the noisiest point's
print("calibration check runs", flush=True)
SWEEPS = [("table_point", "table_name"), ("point", "name")]
checks = {}
for variant, info in VARIANTS.items():
    for point_key, name_key in SWEEPS:
        cases = []
        for es_n0 in steps(info["lowest"], TOP_DB, 0.5):
            cases.append((f"{variant} {info[name_key]} {es_n0:.1f} dB seed 2",
                          ["--variant", variant, "--point", str(info[point_key]), "--es-n0", str(es_n0),
                           "--blocks", "16", "--seed", "2"]))
        checks[(variant, point_key)] = run_all(cases)

note("## Calibration")
note()
for variant, info in VARIANTS.items():
    table = tables[variant]
    raw_by_channel = dict(table)
    note(f"Table from {info['table_name']} (linewidth and offset of that point), raw estimate of seed 1 "
         f"({arguments.calibration_blocks} blocks per row). Errors of the calibrated estimate of seed 2 (16 blocks per row, single blocks and means of 4) "
         f"at the linewidth of {info['table_name']} and of {info['name']}:")
    note()
    note(f"| Channel Es/N0 (dB) | Raw estimate (dB) | {info['table_name']}: block | 4 blocks | "
         f"{info['name']}: block | 4 blocks |")
    note("|---:|---:|---:|---:|---:|---:|")
    worst_table = 0.0
    worst_noisy_point = 0.0
    first_noisy_miss = None
    worst_single = 0.0
    rows = {}
    for point_key, _ in SWEEPS:
        for name, (summary, blocks) in checks[(variant, point_key)].items():
            if summary is None or len(blocks) < 4:
                failures.append(f"{name}: too few blocks")
                continue
            channel = float(summary[0])
            single, mean = worst_errors(table, blocks, variant == "qam16", channel)
            rows.setdefault(channel, {})[point_key] = (single, mean)
            worst_single = max(worst_single, abs(single))
            if point_key == "table_point":
                worst_table = max(worst_table, abs(mean))
            elif abs(channel - info["lowest"]) < 1e-6:
                worst_noisy_point = abs(mean)
            elif abs(mean) > 0.5 and first_noisy_miss is None:
                first_noisy_miss = channel
    for channel in sorted(rows):
        raw = raw_by_channel.get(channel)
        cells = [f"{channel:.1f}", f"{raw:.2f}" if raw is not None else ""]
        for point_key, _ in SWEEPS:
            errors = rows[channel].get(point_key)
            cells += [f"{errors[0]:+.2f}", f"{errors[1]:+.2f}"] if errors is not None else ["missing", ""]
        note("| " + " | ".join(cells) + " |")
    note()
    met = worst_table <= 0.5 and worst_noisy_point <= 0.5 and bool(table)
    note(f"{variant}: worst error of a 4-block mean {worst_table:.2f} dB at the linewidth of {info['table_name']} and "
         f"{worst_noisy_point:.2f} dB at {info['name']} itself, against 0.5 dB, {'met' if met else 'MISSED'}. "
         f"Worst single block {worst_single:.2f} dB. At the linewidth of {info['name']} the 4-block error first "
         f"exceeds 0.5 dB at {first_noisy_miss if first_noisy_miss is not None else 'no point up to 25'} dB.")
    note()
    if not met:
        failures.append(f"{variant}: calibrated estimate off by {max(worst_table, worst_noisy_point):.2f} dB")


# Apply each table at the other operating points, outside the conditions it was made in
print("other operating points", flush=True)
OTHER_POINTS = {"qpsk": [(1, "qpsk-medium", 10.0), (2, "qpsk-short", 13.0)],
                "qam16": [(0, "qam16-low", 14.0), (1, "qam16-medium", 17.0), (2, "qam16-high", 19.0)]}
cases = []
for variant, points in OTHER_POINTS.items():
    for point, name, es_n0 in points:
        for value in sorted({es_n0, TOP_DB}):
            cases.append((f"{variant} {name} {value:.1f} dB",
                          ["--variant", variant, "--point", str(point), "--es-n0", str(value), "--blocks", "16",
                           "--seed", "2"]))
results = run_all(cases)
note("## Tables applied at the other operating points")
note()
note("Errors of the calibrated estimate, seed 2 (16 blocks), at each point's own Es/N0 and at 25 dB:")
note()
note("| Point | Linewidth x T | Channel Es/N0 (dB) | Worst block (dB) | Worst 4-block mean (dB) |")
note("|---|---:|---:|---:|---:|")
LINEWIDTHS = {"qpsk-medium": 5e-7, "qpsk-short": 2e-7, "qam16-low": 1e-6, "qam16-medium": 5e-7, "qam16-high": 2e-7}
for name, (summary, blocks) in results.items():
    if summary is None or not blocks:
        continue
    variant, point = name.split()[0], name.split()[1]
    channel = float(summary[0])
    single, mean = worst_errors(tables[variant], blocks, variant == "qam16", channel)
    note(f"| {point} | {LINEWIDTHS[point]:.0e} | {channel:.1f} | {single:+.2f} | {mean:+.2f} |")
    if abs(mean) > 0.5:
        failures.append(f"{name}: calibrated estimate off by {mean:+.2f} dB")
note()

# Clipped count against the level error at the pins
print("level runs", flush=True)
GAINS = [-3.0, -2.0, -1.0, 0.0, 1.0, 2.0, 3.0]
cases = []
for variant, info in VARIANTS.items():
    for es_n0 in (info["lowest"], TOP_DB):
        for gain in GAINS:
            cases.append((f"{variant} {es_n0:.1f} dB gain {gain:+.1f}",
                          ["--variant", variant, "--point", str(info["point"]), "--es-n0", str(es_n0),
                           "--gain-db", str(gain), "--blocks", "8", "--seed", "3"]))
results = run_all(cases)
note("## Clipped count against the level error")
note()
note("Mean CLIPPED per block (8 blocks, seed 3), the level error applied ahead of the input rounding:")
note()
note("| Point | Channel Es/N0 (dB) | " + " | ".join(f"{gain:+.0f} dB" for gain in GAINS) + " |")
note("|---|---:|" + "---:|" * len(GAINS))
for variant, info in VARIANTS.items():
    for es_n0 in (info["lowest"], TOP_DB):
        row = []
        for gain in GAINS:
            summary, blocks = results[f"{variant} {es_n0:.1f} dB gain {gain:+.1f}"]
            if summary is None or not blocks:
                row.append("missing")
                continue
            row.append(f"{sum(int(block[2]) for block in blocks) / len(blocks):,.0f}")
        note(f"| {info['name']} | {es_n0:.0f} | " + " | ".join(row) + " |")
note()

# Offset readout at both noisiest points
print("offset runs", flush=True)
cases = []
for variant, info in VARIANTS.items():
    for offset in OFFSETS:
        for seed in range(1, arguments.seeds + 1):
            cases.append((f"{variant} offset {offset:+.3e} seed {seed}",
                          ["--variant", variant, "--point", str(info["point"]), "--offset", str(offset),
                           "--blocks", str(arguments.offset_blocks), "--seed", str(seed), "--quiet"]))
results = run_all(cases)
note("## Offset readout")
note()
note("| Point | Offset (Hz) | Seed | Clean blocks | Flagged | Rms error (Hz) | Verdict |")
note("|---|---:|---:|---:|---:|---:|---|")
for name, (summary, _) in results.items():
    if summary is None:
        continue
    variant = name.split()[0]
    rms = float(summary[4])
    clean = int(summary[5])
    verdict = "met" if rms <= 200.0 and clean > 0 else "MISSED"
    if verdict != "met":
        failures.append(f"{name}: rms {rms:.1f} Hz over {clean} clean blocks")
    note(f"| {VARIANTS[variant]['name']} | {float(summary[3]):+.0f} | {name.split()[-1]} | {clean} | {summary[6]} | "
         f"{rms:.1f} | {verdict} |")
note()

# Flag across a fade of 50 ms at +10 kHz
print("fade runs", flush=True)
cases = []
for variant, info in VARIANTS.items():
    cases.append((f"{variant} fade",
                  ["--variant", variant, "--point", str(info["point"]), "--offset", "1.25e-4", "--blocks", "60",
                   "--fade-at", "30", "--fade-length", "4000000", "--seed", "1"]))
results = run_all(cases)
note("## Flag across a fade")
note()
for name, (summary, blocks) in results.items():
    variant = name.split()[0]
    if summary is None:
        continue
    flags = {int(block[0]): int(block[5], 16) for block in blocks}
    held = [b for b, f in flags.items() if f & 4]
    flagged = [b for b, f in flags.items() if f & 1 and b > 16]
    note(f"{VARIANTS[variant]['name']} at +10 kHz, a 50 ms fade after block 30: drift term held in "
         f"blocks {held[0] if held else '-'} to {held[-1] if held else '-'}, offset flagged in blocks "
         f"{flagged[0] if flagged else '-'} to {flagged[-1] if flagged else '-'}")
    note()
    note("| Block | READOUT_FLAGS | Offset (Hz) |")
    note("|---:|---|---:|")
    for block in blocks:
        if 28 <= int(block[0]) <= 50:
            note(f"| {block[0]} | 0x{block[5]} | {float(block[7]):+.1f} |")
    note()
    if 30 not in flags or flags[30] & 1:
        failures.append(f"{name}: block 30 missing or flagged before the fade")
    if not held or 31 not in flags or not (flags[31] & 1):
        failures.append(f"{name}: the block after the fade is not flagged held")
    if flags.get(60, 1) & 1:
        failures.append(f"{name}: offset still flagged 30 blocks after the return")

text = "\n".join(lines)
print(text)
if arguments.out:
    with open(arguments.out, "w") as handle:
        handle.write(text + "\n")
for failure in failures:
    print(f"FAIL {failure}")
print(f"readout runs: {len(failures)} failures")
sys.exit(1 if failures else 0)
