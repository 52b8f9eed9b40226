#!/usr/bin/env python3
# Place and route summary

import argparse
import json
import re
import sys
from collections import Counter

# Resources the summary must find in the utilization section
RESOURCES = [
    ("LUT4 (TRELLIS_COMB, carry and RAM halves included)", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("EBR (DP16KD)", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("PLL (EHXPLLL)", "EHXPLLL"),
]

# Rows that hold DSP and EBR sites on the LFE5U-85F, 52 sites each
DSP_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)
ROW_SITES = 52


class ReportError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise ReportError(f"cannot read {what} {path}: {error.strerror}")
    except ValueError as error:
        raise ReportError(f"{what} {path} is not valid JSON: {error}")


def section(data, key, where):
    if key not in data:
        raise ReportError(f"{where} has no '{key}' section")
    return data[key]


def top_module(netlist):
    modules = section(netlist, "modules", "netlist")
    if len(modules) != 1:
        raise ReportError(f"netlist holds {len(modules)} modules, expected one flat top")
    return next(iter(modules.values()))


def bel_row(name, cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if bel is None:
        raise ReportError(f"cell {name} ({cell['type']}) has no placement")
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        raise ReportError(f"cannot parse BEL '{bel}' of cell {name}")
    return int(match.group(2))


# Drop the edge and the global buffer decoration that nextpnr adds to a net name
def clock_name(event):
    name = re.sub(r"^(posedge|negedge) ", "", event)
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


# Clock pins of the cells that take a clock
CLOCK_PINS = {"TRELLIS_FF": ("CLK",), "TRELLIS_COMB": ("WCK",), "DP16KD": ("CLKA", "CLKB"),
              "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"), "IOLOGIC": ("CLK", "ECLK"),
              "SIOLOGIC": ("CLK",)}


def clock_nets(module):
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            names.setdefault(bit, name)
    clocks = set()
    for cell in module["cells"].values():
        for pin in CLOCK_PINS.get(cell["type"], ()):
            bits = cell["connections"].get(pin, [])
            if bits and isinstance(bits[0], int) and bits[0] in names:
                clocks.add(clock_name(names[bits[0]]))
    return clocks


# Fabric cells that the region script constrains
PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}


def load_regions(path):
    """Read the region table of the pre-place script without running nextpnr."""
    namespace = {}
    try:
        with open(path) as handle:
            exec(compile(handle.read(), path, "exec"), namespace)
    except OSError as error:
        raise ReportError(f"cannot read region script {path}: {error.strerror}")
    if "REGIONS" not in namespace:
        raise ReportError(f"{path} defines no REGIONS table")
    return namespace["REGIONS"]


# Shell instances that hold no region
UNPLACED_SHELL = ("clocks.", "transmit.")

def core_clock_arrivals(report):
    """Latest routed arrival at every register pin on a core_clk to core_clk path.

    nextpnr lists, for each net that ends at a register, the arrival of
    the whole path at that register, so the latest arrival at a pin is its
    worst path.
    """
    arrivals = {}
    for net in section(report, "detailed_net_timings", "report"):
        if clock_name(net["event"]) != "core_clk":
            continue
        for endpoint in net["endpoints"]:
            if clock_name(endpoint["event"]) != "core_clk":
                continue
            delay = endpoint["delay"]
            latest = max(delay) if isinstance(delay, list) else delay
            key = (endpoint["cell"], endpoint["port"])
            if latest > arrivals.get(key, -1.0):
                arrivals[key] = latest
    if not arrivals:
        raise ReportError("detailed_net_timings holds no core_clk path")
    return arrivals


def worst_paths(report, regions):
    """The worst core_clk path that ends in the shell and the worst that ends in the core.

    A path belongs to the unit of its endpoint. The report gives the start
    of the critical path only, so the other path is named by its endpoint.
    """
    shell = tuple(prefix for region in regions for prefix in region[5]) + UNPLACED_SHELL
    worst = {}
    for (cell_name, port), arrival in core_clock_arrivals(report).items():
        side = "shell" if cell_name.startswith(shell) else "core"
        if arrival > worst.get(side, (-1.0,))[0]:
            worst[side] = (arrival, cell_name, port)

    # Take the start of the critical path from the report
    critical = [path for path in section(report, "critical_paths", "report")
                if clock_name(path["from"]) == "core_clk" and clock_name(path["to"]) == "core_clk"]
    start, end = None, None
    if critical and critical[0]["path"]:
        steps = critical[0]["path"]
        start = steps[0].get("from", {}).get("cell")
        end = steps[-1].get("to", {}).get("cell")

    lines = ["", "| core_clk path | Arrival ns | Fmax MHz | From | To |", "|---|---:|---:|---|---|"]
    for side in ("shell", "core"):
        if side not in worst:
            raise ReportError(f"no core_clk path ends in the {side}")
        arrival, cell_name, port = worst[side]
        origin = f"`{start}`" if start and cell_name == end else "(not reported)"
        lines.append(f"| worst ending in the {side} | {arrival:.2f} | {1000.0 / arrival:.2f} | {origin} | "
                     f"`{cell_name}.{port}` |")
    return lines


def summarize(report, netlist, log_text, title, seed, regions=None):
    lines = [f"# {title}", ""]

    # Device and tool settings
    module = top_module(netlist)
    settings = section(module, "settings", "netlist module")
    missing = [key for key in ("arch.type", "arch.package", "arch.speed") if key not in settings]
    if missing:
        raise ReportError(f"netlist settings lack {', '.join(missing)}")
    lines += [
        f"Device {settings['arch.type'].upper()}, package {settings['arch.package']}, "
        f"speed grade {settings['arch.speed'].strip()}, placer {settings.get('placer', 'unknown')}"
        + (f", seed {seed}." if seed is not None else "."),
        "",
    ]

    # Resource use
    utilization = section(report, "utilization", "report")
    lines += ["## Resources", "", "| Resource | Used | Available | Use |", "|---|---:|---:|---:|"]
    for label, key in RESOURCES:
        if key not in utilization:
            raise ReportError(f"utilization section has no {key} entry")
        used = utilization[key]["used"]
        available = utilization[key]["available"]
        lines.append(f"| {label} | {used:,} | {available:,} | {100.0 * used / available:.1f}% |")

    # Split the LUT sites by mode
    cells = section(module, "cells", "netlist module")
    modes = Counter(cell["parameters"].get("MODE", "LOGIC") for cell in cells.values()
                    if cell["type"] == "TRELLIS_COMB")
    mode_text = ", ".join(f"{mode} {count:,}" for mode, count in sorted(modes.items()))
    lines += ["", f"LUT4 sites by mode: {mode_text or 'none'}.", ""]

    # Count DSP and EBR cells per row
    for label, cell_type, rows in (("DSP", "MULT18X18D", DSP_ROWS), ("EBR", "DP16KD", EBR_ROWS)):
        counts = Counter(bel_row(name, cell) for name, cell in cells.items() if cell["type"] == cell_type)
        stray = sorted(set(counts) - set(rows))
        if stray:
            raise ReportError(f"{cell_type} cells placed in rows {stray}, outside the {label} rows")
        lines += [f"## {label} rows", "", f"| Row | {cell_type} | Use |", "|---|---:|---:|"]
        for row in rows:
            lines.append(f"| R{row} | {counts[row]} of {ROW_SITES} | {100.0 * counts[row] / ROW_SITES:.0f}% |")
        lines.append("")

    # Clock targets and achieved Fmax
    fmax = section(report, "fmax", "report")
    if not fmax:
        raise ReportError("fmax section is empty: no clock was analysed")
    lines += ["## Clocks", "", "| Clock | Target MHz | Fmax MHz | Result |", "|---|---:|---:|---|"]
    failing = []
    for clock in sorted(fmax, key=clock_name):
        achieved = fmax[clock]["achieved"]
        target = fmax[clock]["constraint"]
        result = "met" if achieved >= target else "FAILED"
        if result != "met":
            failing.append(clock_name(clock))
        lines.append(f"| {clock_name(clock)} | {target:.2f} | {achieved:.2f} | {result} |")

    # List clocks that reach only I/O cells, which nextpnr does not time
    timed = {clock_name(clock) for clock in fmax}
    for clock in sorted(clock_nets(module) - timed):
        lines.append(f"| {clock} | | | no register-to-register path in the fabric |")

    # Worst cross-domain paths as nextpnr reports them
    paths = section(report, "critical_paths", "report")
    crossings = [path for path in paths if clock_name(path["from"]) != clock_name(path["to"])
                 and "<async>" not in (path["from"], path["to"])]
    if crossings:
        lines += ["", "| Cross-domain path | Delay ns |", "|---|---:|"]
        for path in sorted(crossings, key=lambda path: (clock_name(path["from"]), clock_name(path["to"]))):
            delay = sum(step["delay"] for step in path["path"])
            lines.append(f"| {clock_name(path['from'])} to {clock_name(path['to'])} | {delay:.2f} |")

    # Worst shell and core paths on the core clock
    if regions is not None:
        lines += worst_paths(report, regions)

    # Hold check from the log, which nextpnr prints only on violations
    if log_text is not None:
        if "Max frequency for clock" not in log_text:
            raise ReportError("log holds no timing analysis")
        violations = re.findall(r"(\d+) Hold/min time violations", log_text)
        count = int(violations[-1]) if violations else 0
        lines += ["", f"Hold: {count} violation(s) in the final timing analysis."]
        if count:
            failing.append("hold")

    # Shell regions as placed
    if regions is not None:
        lines += ["", "## Shell regions", "",
                  "| Region | Box | Cells | Outside | Farthest, tiles |", "|---|---|---:|---:|---:|"]
        for region, x0, y0, x1, y1, prefixes in regions:
            members, outside, farthest = 0, 0, 0
            for name, cell in cells.items():
                if not name.startswith(tuple(prefixes)) or cell["type"] not in PLACEABLE:
                    continue
                bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
                match = re.match(r"X(\d+)/Y(\d+)/", bel)
                if not match:
                    raise ReportError(f"cell {name} has no placement")
                x, y = int(match.group(1)), int(match.group(2))
                members += 1
                distance = max(x0 - x, x - x1, 0) + max(y0 - y, y - y1, 0)
                if distance:
                    outside += 1
                    farthest = max(farthest, distance)
            lines.append(f"| {region} | X{x0}-{x1} Y{y0}-{y1} | {members:,} | {outside} | {farthest} |")

    lines += ["", "Timing: " + ("every clock met." if not failing else "FAILED for " + ", ".join(failing) + ".")]
    return "\n".join(lines) + "\n", failing


def main():
    parser = argparse.ArgumentParser(description="Summarize a nextpnr-ecp5 run in markdown")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--netlist", required=True, help="placed or routed JSON written by nextpnr")
    parser.add_argument("--log", help="nextpnr log, for the hold result")
    parser.add_argument("--title", default="Place and route summary")
    parser.add_argument("--seed", help="placer seed of the run, for the heading")
    parser.add_argument("--regions", help="pre-place region script, to report where the shell units landed")
    parser.add_argument("--out", help="markdown file to write (default: standard output)")
    parser.add_argument("--require-timing", action="store_true", help="fail when a clock or hold fails")
    arguments = parser.parse_args()

    try:
        report = load_json(arguments.report, "report")
        netlist = load_json(arguments.netlist, "netlist")
        log_text = None
        if arguments.log:
            try:
                with open(arguments.log, errors="replace") as handle:
                    log_text = handle.read()
            except OSError as error:
                raise ReportError(f"cannot read log {arguments.log}: {error.strerror}")
        regions = load_regions(arguments.regions) if arguments.regions else None
        text, failing = summarize(report, netlist, log_text, arguments.title, arguments.seed, regions)
    except ReportError as error:
        print(f"report.py: FAILED: {error}", file=sys.stderr)
        return 1
    except (KeyError, TypeError) as error:
        print(f"report.py: FAILED: unexpected report layout ({error!r})", file=sys.stderr)
        return 1

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"report.py: wrote {arguments.out}")
    else:
        sys.stdout.write(text)
    if failing and arguments.require_timing:
        print(f"report.py: timing failed for {', '.join(failing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
