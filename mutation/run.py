#!/usr/bin/env python3
# Planted-bug check

import argparse
import concurrent.futures
import os
import shutil
import signal
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import draw  # noqa: E402
import operators  # noqa: E402

ROOT = draw.ROOT
WORK = os.path.join(ROOT, "build", "mutation")

# Checks in the order they are tried, with their time limits in seconds
CHECKS = {
    "lint": (["make", "--no-print-directory", "lint"], 900),
    "sim": (["make", "--no-print-directory", "sim", "SIM_JOBS=3"], 3600),
    "pins": (["make", "--no-print-directory", "check-pins"], 300),
    "pack-qpsk": (["make", "--no-print-directory", "pack", "VARIANT=qpsk"], 3600),
    "pack-16qam": (["make", "--no-print-directory", "pack", "VARIANT=16qam"], 3600),
}
CHAIN = {
    "rtl": ["lint", "units", "sim"],
    "constraints": ["pins", "pack-qpsk", "pack-16qam"],
    "flow": ["pack-qpsk", "pack-16qam"],
}

# Results of make test that stand for a check on the unmutated tree
SHARED_NAMES = {"lint": ["lint-qpsk", "lint-16qam"], "sim": ["sim"],
                "pins": ["check-pins"], "pack-qpsk": ["pack-qpsk"], "pack-16qam": ["pack-16qam"]}

# Build the model library in every copy first, as make test does before its benches
PREPARE = (["make", "--no-print-directory", "model"], 900)

# Elaboration without warnings tells a fault that does not build from one that lint catches
BUILD_CHECK = (["make", "--no-print-directory", "lint", "LINT_WARNINGS=-Wno-fatal"], 900)


def unit_checks(tree, path):
    """Unit benches whose runner names the mutated file, for each variant they take."""
    checks = []
    unit_root = os.path.join(tree, "sim", "unit")
    for bench in sorted(os.listdir(unit_root)) if os.path.isdir(unit_root) else []:
        runner = os.path.join(unit_root, bench, "run.sh")
        if not os.path.isfile(runner):
            continue
        with open(runner) as handle:
            text = handle.read()
        if os.path.basename(path) not in text:
            continue
        variants = ["qpsk", "16qam"] if "16qam" in text.lower() else [""]
        for variant in variants:
            name = f"unit-{bench}" + (f"-{variant}" if variant else "")
            command = ["bash", os.path.join("sim", "unit", bench, "run.sh")] + ([variant] if variant else [])
            checks.append((name, command, 2400))
    return checks


def expand(tree, kind, path):
    """The checks tried on one row, in order."""
    checks = []
    for name in CHAIN[kind]:
        if name == "units":
            checks += unit_checks(tree, path)
        else:
            checks.append((name,) + tuple(CHECKS[name]))
    return checks


def log(message):
    print(f"[mutation] {message}", flush=True)


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-co", "--exclude-standard", "-z"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"mutation: git ls-files failed: {result.stderr.strip()}")
    return [path for path in result.stdout.split("\0") if path and not path.startswith("build")]


def make_copy(name):
    """Copy the source tree, with the synthesized netlists so an unchanged stage is reused."""
    target = os.path.join(WORK, name)
    if os.path.exists(target):
        shutil.rmtree(target)
    for path in tracked_files():
        source = os.path.join(ROOT, path)
        if not os.path.isfile(source):
            continue
        destination = os.path.join(target, path)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(source, destination)
    for variant in ("qpsk", "16qam"):
        units = os.path.join(ROOT, "build", variant, "units")
        unit_files = [os.path.join("units", name) for name in sorted(os.listdir(units))] if os.path.isdir(units) else []
        for stage_file in ["demod.json", "demod_flat.json", "synth.stamp", "statistics.txt", "synth.log"] + unit_files:
            source = os.path.join(ROOT, "build", variant, stage_file)
            if os.path.isfile(source):
                os.makedirs(os.path.dirname(os.path.join(target, "build", variant, stage_file)), exist_ok=True)
                shutil.copy2(source, os.path.join(target, "build", variant, stage_file))
    return target


def run_check(tree, name, command, limit):
    log_path = os.path.join(tree, "build", "mutation-logs", f"{name}.log")
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    start = time.monotonic()
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = "pass" if process.wait(timeout=limit) == 0 else "fail"
        except subprocess.TimeoutExpired:
            # Stop the whole process group, since simulators run below make
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
    return status, time.monotonic() - start, log_path


class Baseline:
    """Checks on an unmutated copy, each run once when a row first needs it.

    A planted bug counts as caught by a check only when that check passes
    without it, so a check that cannot run never catches anything.
    """

    def __init__(self, shared=None):
        self.tree = None
        self.results = {}
        self.lock = threading.Lock()
        self.check_locks = {}
        self.shared = shared

    def shared_result(self, name, limit):
        """Wait for make test's own run of the same check, when it has one."""
        names = SHARED_NAMES.get(name, [name] if name.startswith("unit-") else [])
        if not self.shared or not names:
            return None
        expected = os.path.join(os.path.dirname(self.shared), "expected")
        deadline = time.monotonic() + limit
        while time.monotonic() < deadline:
            announced = open(expected).read().split() if os.path.exists(expected) else []
            if any(other not in announced for other in names):
                return None
            paths = [os.path.join(self.shared, other) for other in names]
            if all(os.path.exists(path) for path in paths):
                statuses = [open(path).read().split()[0] for path in paths]
                return "pass" if all(status == "pass" for status in statuses) else "fail"
            time.sleep(10)
        return "timeout"

    def passes(self, name, command, limit):
        with self.lock:
            if self.tree is None:
                self.tree = make_copy("baseline")
                status, _, log_path = run_check(self.tree, "prepare", *PREPARE)
                if status != "pass":
                    log(f"baseline model build failed, see {log_path}")
            check_lock = self.check_locks.setdefault(name, threading.Lock())
        with check_lock:
            if name not in self.results:
                status = self.shared_result(name, limit)
                if status is not None:
                    self.results[name] = (status, self.shared)
                    log(f"baseline {name}: {status}, taken from make test")
                else:
                    status, elapsed, log_path = run_check(self.tree, name, command, limit)
                    self.results[name] = (status, log_path)
                    log(f"baseline {name}: {status} in {elapsed:.0f} s")
            return self.results[name][0] == "pass"

    def known_duration(self, name):
        """Seconds that make test's run of the check took, if it has finished."""
        names = SHARED_NAMES.get(name, [name] if name.startswith("unit-") else [])
        if not self.shared or not names:
            return None
        total = 0
        for other in names:
            path = os.path.join(self.shared, other)
            if not os.path.exists(path):
                return None
            fields = open(path).read().split()
            if len(fields) < 2 or not fields[1].isdigit():
                return None
            total = max(total, int(fields[1]))
        return total

    def known_to_fail(self, name):
        with self.lock:
            return name in self.results and self.results[name][0] != "pass"


def plant(row):
    tree = make_copy(row["id"])
    found = operators.locate(tree, row)
    if found is None:
        return tree, None, "line not found: drop the row if its logic was deleted, or redraw its place"
    path, number, text, how = found
    mutated = operators.apply(row["operator"], text)
    if mutated is None or mutated == text:
        return tree, None, f"operator {row['operator']} no longer applies at {path}:{number}"
    with open(os.path.join(tree, path)) as handle:
        lines = handle.read().split("\n")
    lines[number - 1] = mutated
    with open(os.path.join(tree, path), "w") as handle:
        handle.write("\n".join(lines))
    where = f"{path}:{number}" + ("" if how == "in place" else f" ({how}; run draw.py --follow)")
    return tree, where, None


def run_row(row, base):
    kind = operators.kind_of(row["file"])
    tree, where, problem = plant(row)
    if problem:
        return {"id": row["id"], "result": "error", "detail": problem, "time": 0.0}
    log(f"{row['id']} planted at {where}: {row['operator']}")
    status, total, log_path = run_check(tree, "prepare", *PREPARE)
    if status != "pass":
        return {"id": row["id"], "result": "error", "time": total,
                "detail": f"the model library did not build in the copy (see {log_path})"}

    # Reject a fault that does not elaborate, since such rows leave the table
    if kind == "rtl":
        status, elapsed, log_path = run_check(tree, "build", *BUILD_CHECK)
        total += elapsed
        if status != "pass" and not base.passes("build", *BUILD_CHECK):
            return {"id": row["id"], "result": "error", "time": total,
                    "detail": "the unmutated tree does not elaborate"}
        if status != "pass":
            return {"id": row["id"], "result": "error", "time": total,
                    "detail": f"does not build (see {os.path.relpath(log_path, ROOT)}): drop it with draw.py --drop"}

    # Try the checks in order until one fails on the planted bug and passes without it
    unusable = []
    for name, command, limit in expand(tree, kind, where.split(":")[0]):
        if base.known_to_fail(name):
            log(f"{row['id']} {name}: skipped, it fails on the unmutated tree")
            unusable.append(name)
            continue
        # A planted bug that hangs a check is caught once the check runs far
        # longer than it does without the bug
        usual = base.known_duration(name)
        if usual is not None:
            limit = min(limit, max(300, 4 * usual))
        status, elapsed, log_path = run_check(tree, name, command, limit)
        total += elapsed
        log(f"{row['id']} {name}: {'failed' if status != 'pass' else 'passed'} in {elapsed:.0f} s"
            + (" (time-out)" if status == "timeout" else ""))
        if status == "pass":
            continue
        if not base.passes(name, command, limit):
            unusable.append(name)
            continue
        return {"id": row["id"], "result": "caught", "time": total,
                "detail": f"caught by {name}" + (" (time-out)" if status == "timeout" else "")}
    detail = "no check failed: strengthen a check, or mark the fault equivalent with draw.py --equivalent"
    if unusable:
        detail = f"not caught by a usable check ({', '.join(unusable)} also fail on the unmutated tree)"
    return {"id": row["id"], "result": "missed", "time": total, "detail": detail}


def write_result(directory, name, passed, elapsed):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, name), "w") as handle:
        handle.write(f"{'pass' if passed else 'fail'} {elapsed:.0f}\n")


def main():
    parser = argparse.ArgumentParser(description="Plant each active row of mutation/table.csv and check it is caught")
    parser.add_argument("--rows", help="comma-separated row ids (default: every active row)")
    parser.add_argument("--jobs", type=int, default=2, help="rows run side by side")
    parser.add_argument("--results", help="make test's result folder: one file per row is written there, "
                        "and its results of the same checks stand for the unmutated tree")
    parser.add_argument("--list", action="store_true", help="print the active row ids and stop")
    arguments = parser.parse_args()

    seed, rows = draw.read_table()
    if seed is None:
        sys.exit("mutation: mutation/table.csv does not exist yet")
    active = [row for row in rows if row["status"] == "active"]
    if arguments.list:
        print(" ".join(row["id"] for row in active))
        return 0
    if arguments.rows:
        wanted = arguments.rows.split(",")
        active = [row for row in active if row["id"] in wanted]
    settings_rows = sum(operators.kind_of(row["file"]) != "rtl" for row in active)
    equivalent = sum(row["status"] == "equivalent" for row in rows)
    log(f"{len(active)} active rows to plant, {settings_rows} in constraints or flow settings, "
        f"{equivalent} listed as equivalent")

    failures = []
    if not arguments.rows and (len(active) < 3 or settings_rows < 1):
        failures.append("the table needs at least three active rows, one in constraints or flow settings")

    # Plant the rows side by side
    start = time.monotonic()
    base = Baseline(arguments.results)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda row: run_row(row, base), active))

    # Report every row
    log("results:")
    for row, result in zip(active, results):
        log(f"  {row['id']} {row['file']}:{row['line']} {row['operator']}: {result['result']}, {result['detail']}")
        if result["result"] != "caught":
            failures.append(f"{row['id']} {result['result']}")
        if arguments.results:
            write_result(arguments.results, f"mutation-{row['id']}", result["result"] == "caught", result["time"])
    for row in rows:
        if row["status"] != "active":
            log(f"  {row['id']} {row['file']}:{row['line']} {row['operator']}: {row['status']}, {row['note']}")
    log(f"finished in {time.monotonic() - start:.0f} s")
    if failures:
        for failure in failures:
            log(f"FAILED: {failure}")
        return 1
    log("every planted bug was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
