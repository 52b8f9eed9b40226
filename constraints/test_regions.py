#!/usr/bin/env python3
# Tests of the region script

import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases", "regions")

# Multiplier columns of every DSP row of the LFE5U-85F
MULT_COLUMNS = [4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45, 49, 50, 53, 54,
                58, 59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100, 101, 105, 106,
                109, 110, 114, 115, 118, 119]

# Multipliers of the 16QAM image per unit
DEMAND = {"estimator": 16, "demapper": 8}


def load():
    namespace = {}
    path = os.path.join(HERE, "regions.py")
    with open(path) as handle:
        exec(compile(handle.read(), path, "exec"), namespace)
    return namespace


def read_cases(name, fields):
    with open(os.path.join(CASES, name)) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    return [line[:fields] + [" ".join(line[fields:])] for line in lines]


def judge(case, faults, expected, reason):
    result = "fail" if faults else "pass"
    good = result == expected and (not reason or (faults and reason in faults[0]))
    detail = f" ({faults[0][:110]})" if faults else ""
    print(f"{'ok' if good else 'FAIL'} {case}: the check gives {result}, {expected} expected{detail}")
    return 0 if good else 1


def row_case(namespace, regions):
    namespace["CORE_REGIONS"] = regions
    demand, found = {}, {}
    for region, x0, y0, x1, y1, _ in regions:
        rows = [row for row in namespace["DSP_ROWS"] if y0 <= row <= y1]
        demand[region] = {"MULT18X18D": DEMAND.get(region.split("_")[0], 0)}
        found[region] = {"MULT18X18D": {(x, row, 0) for row in rows for x in MULT_COLUMNS if x0 <= x <= x1}}
    return namespace["check_rows"](demand, found)


def test_rows(namespace):
    """Run the DSP row check on the committed and the changed core boxes."""
    committed = list(namespace["CORE_REGIONS"])
    failures, cases = 0, read_cases("rows.txt", 7)
    for case, name, x0, y0, x1, y1, expected, reason in cases:
        if name != "-" and not any(entry[0] == name for entry in committed):
            print(f"FAIL {case}: no region {name}")
            failures += 1
            continue
        regions = [entry if entry[0] != name else (name, int(x0), int(y0), int(x1), int(y1), entry[5])
                   for entry in committed]
        failures += judge(case, row_case(namespace, regions), expected, reason)

    # Run it on a whole region file with two regions on one box
    stacked = {}
    path = os.path.join(CASES, "stacked_regions.py")
    with open(path) as handle:
        exec(compile(handle.read(), path, "exec"), stacked)
    failures += judge("stacked_regions.py", row_case(namespace, stacked["CORE_REGIONS"]), "fail",
                      "sites in their union")
    namespace["CORE_REGIONS"] = committed
    return len(cases) + 1, failures


def standin(namespace):
    """Build a kept hierarchy and a cell list like the packed netlist's."""
    kept, names = {}, []
    for _, _, _, _, _, prefixes in namespace["REGIONS"]:
        for prefix in prefixes:
            kept[prefix.rstrip(".")] = {f"{prefix}cell_{index}" for index in range(4)}
    kept["clocks"] = {"clocks.reset_TRELLIS_FF_Q"}
    kept["host.registers"].add("host.registers.counter_ram.0.3$DPRAM_COMB0")
    for members in kept.values():
        names += sorted(members)
    names += ["core.carriers[0].pipeline.estimator.sum_LUT4_Z", "host.decode_LUT4_Z", "$nextpnr_CCU2C_7$CCU2_COMB0"]
    return kept, names


def test_membership(namespace):
    """Run the shell membership rule on changed stand-in hierarchies."""
    failures, cases = 0, read_cases("membership.txt", 4)
    for case, change, target, expected, reason in cases:
        kept, names = standin(namespace)
        if change == "flatten":
            kept.pop(target)
        elif change == "stray":
            names.append(target)
        elif change in ("ram", "orphan"):
            names += [f"{target}${port}" for port in sorted(namespace["RAM_WRITE_PORTS"])]
        elif change != "-":
            print(f"FAIL {case}: unknown change {change}")
            failures += 1
            continue
        try:
            namespace["shell_members"](kept, {name: "TRELLIS_COMB" for name in names})
            faults = []
        except RuntimeError as error:
            faults = [str(error)]
        failures += judge(case, faults, expected, reason)
    return len(cases), failures


def test_dump(namespace):
    """Write the shell constraints twice from shuffled input and compare."""
    kept, names = standin(namespace)
    texts = []
    for seed in (1, 2):
        order = sorted(kept)
        random.Random(seed).shuffle(order)
        shuffled = {path: kept[path] for path in order}
        demand = {region[0]: {cell_type: 0 for cell_type in namespace["PLACEABLE"]}
                  for region in namespace["REGIONS"]}
        for region in sorted(demand, key=lambda _: random.Random(seed).random()):
            demand[region]["TRELLIS_COMB"] = len(region)
        with tempfile.NamedTemporaryFile("r", suffix=".txt") as handle:
            namespace["dump"](handle.name, demand, shuffled)
            texts.append(handle.read())
    lines = texts[0].splitlines()
    regions = [line for line in lines if line.startswith("region ")]
    good = (texts[0] == texts[1] and "information" in lines and regions == sorted(regions)
            and len(regions) == len(namespace["REGIONS"]) and "free clocks" in lines
            and lines.index("information") < lines.index(next(line for line in lines if line.startswith("cells "))))
    print(f"{'ok' if good else 'FAIL'} dump: {len(lines)} lines, {len(regions)} regions, "
          f"{'the same' if texts[0] == texts[1] else 'different'} from shuffled input")
    return 1, 0 if good else 1


def main():
    total, failures = 0, 0
    for test in (test_rows, test_membership, test_dump):
        print(f"regions: {test.__doc__.splitlines()[0]}")
        count, failed = test(load())
        total, failures = total + count, failures + failed
    if not total:
        print("FAIL no cases read")
        failures += 1
    print(f"{total - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
