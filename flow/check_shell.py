#!/usr/bin/env python3
# Unchanged-shell check

import argparse
import difflib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import shell_fingerprint  # noqa: E402

DUMP_HEADER = "shell constraints 1"
DUMP_SEPARATOR = "information"


class CheckError(Exception):
    pass


def read_fingerprints(path):
    """Return {(image, kind, instance): (unit, fingerprint, cells, bits)} of a fingerprint file."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing, run make shell-fingerprints")
    entries = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(shell_fingerprint.HEADER):
        raise CheckError(f"{path}: first line is not the generator's header")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[1] not in ("unit", "design") or len(fields[4]) != 64:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        image, kind, instance, unit, fingerprint, cells, bits = fields
        if (image, kind, instance) in entries:
            raise CheckError(f"{path}:{number}: {image} {instance} listed twice")
        entries[(image, kind, instance)] = (unit, fingerprint, cells, bits)
    if not any(key[1] == "unit" for key in entries):
        raise CheckError(f"{path} lists no unit")
    if not any(key[1] == "design" for key in entries):
        raise CheckError(f"{path} lists no whole netlist")
    return entries


def check_netlists(committed, images):
    """Compare the fingerprints of each image's netlist with the committed ones."""
    faults = []
    committed_images = sorted({key[0] for key in committed})
    given = sorted(image for image, _ in images)
    if committed_images != given:
        raise CheckError(f"the fingerprint file holds images {', '.join(committed_images)}, "
                         f"netlists were given for {', '.join(given)}")
    for image, path in images:
        if not os.path.isfile(path):
            raise CheckError(f"{image} netlist {path} is missing")
        print(f"check-shell: fingerprinting {image} netlist {path}")
        rows, design = shell_fingerprint.fingerprints(path)
        found = {(image, "unit", instance): (unit, fingerprint, str(counts["cells"]), str(counts["bits"]))
                 for instance, unit, fingerprint, counts in rows}
        if (image, "design", design[0]) in committed:
            instance, unit, fingerprint, counts = design
            found[(image, "design", instance)] = (unit, fingerprint, str(counts["cells"]), str(counts["bits"]))

        # Report units whose instances of one module map differently
        by_unit = {}
        for instance, unit, fingerprint, _ in rows:
            by_unit.setdefault(unit, set()).add(fingerprint)
        for unit, prints in sorted(by_unit.items()):
            if len(prints) > 1:
                print(f"check-shell: note: {image} instances of {unit} give {len(prints)} different netlists")

        # Compare every unit of the image
        for key in sorted(set(found) | {key for key in committed if key[0] == image}):
            _, kind, instance = key
            label = "whole netlist" if kind == "design" else "shell unit"
            if key not in found:
                faults.append(f"{image} {label} {instance} ({committed[key][0]}) is missing from the netlist")
            elif key not in committed:
                faults.append(f"{image} {label} {instance} ({found[key][0]}) is new, not in the fingerprint file")
            elif found[key][1] != committed[key][1]:
                old, new = committed[key], found[key]
                faults.append(f"{image} {label} {instance} ({new[0]}) moved: fingerprint "
                              f"{old[1][:16]} to {new[1][:16]}, cells {old[2]} to {new[2]}, "
                              f"net bits {old[3]} to {new[3]}")
            else:
                print(f"check-shell: {image} {instance} ({found[key][0]}) unchanged")
    return faults


def constraints_part(path):
    """Return the constraint lines of a shell constraints dump, without its information part."""
    if not os.path.isfile(path):
        raise CheckError(f"shell constraints dump {path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != DUMP_HEADER:
        raise CheckError(f"{path}: first line is not '{DUMP_HEADER}'")
    if DUMP_SEPARATOR not in lines:
        raise CheckError(f"{path}: no '{DUMP_SEPARATOR}' line, the dump is cut short")
    part = lines[1:lines.index(DUMP_SEPARATOR)]
    if not any(line.startswith("region ") for line in part):
        raise CheckError(f"{path}: no region line")
    return part


def check_constraints(dumps):
    """Compare the constraint parts of the images' dumps with the first one."""
    if len(dumps) < 2:
        raise CheckError("the shell constraints need the dumps of two images")
    faults = []
    (first_image, first_path), *others = dumps
    reference = constraints_part(first_path)
    for image, path in others:
        part = constraints_part(path)
        if part == reference:
            print(f"check-shell: shell constraints of {image} equal those of {first_image}, "
                  f"{len(part)} lines")
            continue
        difference = difflib.unified_diff(reference, part, first_path, path, lineterm="", n=0)
        faults.append(f"shell constraints of {image} differ from {first_image}:\n    "
                      + "\n    ".join(difference))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check that the shell is unchanged")
    parser.add_argument("--fingerprints", help="committed fingerprint file")
    parser.add_argument("--netlist", action="append", default=[], type=shell_fingerprint.image_path,
                        metavar="IMAGE=NETLIST", help="synthesized netlist of one image")
    parser.add_argument("--constraints", action="append", default=[], type=shell_fingerprint.image_path,
                        metavar="IMAGE=DUMP", help="shell constraints dump of one image")
    arguments = parser.parse_args()
    if not arguments.netlist and not arguments.constraints:
        parser.error("give --netlist or --constraints")
    if arguments.netlist and not arguments.fingerprints:
        parser.error("--netlist needs --fingerprints")

    netlist_faults, constraint_faults = [], []
    try:
        if arguments.netlist:
            netlist_faults = check_netlists(read_fingerprints(arguments.fingerprints), arguments.netlist)
        if arguments.constraints:
            constraint_faults = check_constraints(arguments.constraints)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check-shell: FAILED: {error}")
        sys.exit(1)

    for fault in netlist_faults + constraint_faults:
        print(f"check-shell: FAILED: {fault}")
    if netlist_faults:
        print(f"check-shell: {len(netlist_faults)} netlists differ from {arguments.fingerprints}. "
              "If the change is intended, regenerate it with make shell-fingerprints.")
    if netlist_faults or constraint_faults:
        sys.exit(1)
    print("check-shell: the shell is unchanged")


if __name__ == "__main__":
    main()
