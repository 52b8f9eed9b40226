#!/usr/bin/env python3
"""Out-of-context table of the core units from the run folders of run_all_units.sh."""

import argparse
import json
import re
import sys
from pathlib import Path

CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D")


def read_cells(path):
    counts = {}
    for count, name in re.findall(r"^\s+(\d+)\s+(\w+)\s*$", path.read_text(), re.M):
        counts[name] = counts.get(name, 0) + int(count)
    return counts


def short_name(cell):
    # Drop the mapping suffixes that yosys appends to the register or net name
    name = re.split(r"_(TRELLIS_FF|TRELLIS_DPR16X4|LUT4|CCU2C|DP16KD|MULT18X18D|PFUMX|L6MUX21)", cell)[0]
    return name or cell


def worst_path(report):
    paths = report.get("critical_paths") or []
    if not paths:
        return None
    steps = paths[0]["path"]
    total = sum(step["delay"] for step in steps)
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    start = short_name(steps[0]["from"]["cell"])
    end = short_name(steps[-1]["to"]["cell"])
    return f"`{start}` to `{end}`, {total:.2f} ns, {routing:.2f} ns routing"


def first_error(log):
    if not log.exists():
        return "no log"
    for line in log.read_text(errors="replace").splitlines():
        if "error" in line.lower():
            return line.strip()[:120]
    return "no error line in the log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--freq", required=True, type=float)
    parser.add_argument("--seeds", required=True, nargs="+")
    parser.add_argument("--variants", required=True, nargs="+")
    parser.add_argument("--units", required=True, nargs="+")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    seed_heads = " | ".join(f"Seed {seed}" for seed in args.seeds)
    lines = [
        f"| Unit | Variant | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18X18D | {seed_heads} | Worst | At {args.freq:g} MHz |",
        "|---|---|" + "---:|" * (6 + len(args.seeds) + 1) + "---|",
    ]
    paths = []
    passed = failed = 0

    for unit in args.units:
        for variant in args.variants:
            folder = args.build / f"{unit}-{variant}"
            status = folder / "yosys.status"
            statistics = folder / "statistics.txt"

            # Synthesis result and cell counts
            synthesized = status.exists() and status.read_text().strip() == "exit status 0"
            cells = read_cells(statistics) if synthesized and statistics.exists() else {}
            if not synthesized or "TRELLIS_FF" not in cells:
                reason = first_error(folder / "yosys.log")
                blanks = " | ".join(["failed"] * (6 + len(args.seeds) + 1))
                lines.append(f"| {unit} | {variant} | {blanks} | FAILED, synthesis: {reason} |")
                failed += 1
                continue
            counts = [cells.get(name, 0) for name in CELLS]

            # Place and route result of each seed
            figures = []
            problems = []
            worst = None
            for seed in args.seeds:
                run = folder / f"seed{seed}"
                run_status = run / "nextpnr.status"
                report_path = run / "report.json"
                text = run_status.read_text().strip() if run_status.exists() else "not run"
                try:
                    report = json.loads(report_path.read_text())
                    fmax = min(entry["achieved"] for entry in report["fmax"].values())
                except (OSError, ValueError, KeyError, TypeError):
                    report = fmax = None

                # nextpnr exits with an error when it misses the target, so a
                # failed run with a clock figure below the target is a miss
                if text != "exit status 0" and not (fmax is not None and fmax < args.freq):
                    figures.append("failed")
                    problems.append(f"seed {seed} place and route {text}")
                    continue
                if fmax is None:
                    figures.append("failed")
                    problems.append(f"seed {seed} report has no clock figure")
                    continue
                figures.append(f"{fmax:.1f}")
                if worst is None or fmax < worst[0]:
                    worst = (fmax, seed, worst_path(report))

            if problems:
                verdict = "FAILED, " + "; ".join(problems)
                failed += 1
            elif worst[0] < args.freq:
                verdict = f"MISSED, {worst[0]:.1f} MHz on seed {worst[1]}"
                failed += 1
            else:
                verdict = "met"
                passed += 1
            worst_text = f"{worst[0]:.1f}" if worst else "failed"
            lines.append(f"| {unit} | {variant} | " + " | ".join(f"{count:,}" for count in counts)
                         + " | " + " | ".join(figures) + f" | {worst_text} | {verdict} |")
            if worst:
                paths.append(f"| {unit} | {variant} | {worst[1]} | {worst[2] or 'not reported'} |")

    text = "\n".join(lines) + "\n\nWorst path of each unit, on its slowest seed:\n\n"
    text += "| Unit | Variant | Seed | Path |\n|---|---|---:|---|\n" + "\n".join(paths) + "\n"
    args.out.write_text(text)
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
