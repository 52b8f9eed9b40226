#!/usr/bin/env python3
# Shell unit netlist fingerprints

import argparse
import hashlib
import json
import sys
import time

VERSION = "shell fingerprint 1"
MASK = (1 << 128) - 1

# Attributes that only name things or point at the source
NAMING_ATTRIBUTES = {"src", "hdlname", "cell_src", "module", "module_src", "module_not_derived",
                     "scopename", "unused_bits", "keep_hierarchy", "top", "hide_name"}

# Net attributes kept, because they live on net names and only these affect the build
NET_ATTRIBUTES = {"keep", "async_reg", "syn_useioff", "init"}

# Cells that only record the source hierarchy
NAMING_CELLS = {"$scopeinfo"}


def digest(text):
    return int.from_bytes(hashlib.sha256(text.encode()).digest()[:16], "big")


def mix(value):
    value = (value * 0x9E3779B97F4A7C15F39CC0605CEDC835) & MASK
    value ^= value >> 64
    value = (value * 0xD6E8FEB86659FD93C2B2AE3D27D4EB4F) & MASK
    return value ^ (value >> 61)


def meaningful(attributes):
    return sorted((key, str(value)) for key, value in attributes.items()
                  if key not in NAMING_ATTRIBUTES and not key.endswith("_src"))


def field(text):
    return "".join(text.lstrip("\\").split())


def unit_name(module_name):
    name = field(module_name).lstrip("$")
    return name.split("$", 1)[0] or name


class Fingerprinter:
    """Weisfeiler-Lehman refinement over the cell and net-bit graph of each module."""

    def __init__(self, netlist):
        self.modules = netlist["modules"]
        self.prints = {}
        self.counts = {}

    def is_design_module(self, name):
        module = self.modules.get(name)
        return module is not None and not module.get("attributes", {}).get("blackbox")

    def top(self):
        tops = [name for name, module in self.modules.items()
                if self.is_design_module(name) and module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise ValueError(f"expected one top module, found {len(tops)}")
        return tops[0]

    def cell_type(self, cell_type):
        if self.is_design_module(cell_type):
            return "module " + self.fingerprint(cell_type)
        return "type " + cell_type

    def fingerprint(self, name):
        if name not in self.prints:
            self.prints[name], self.counts[name] = self.refine(self.modules[name])
        return self.prints[name]

    def refine(self, module):
        # Number the net bits, module ports first
        bit_index = {}
        port_marks = {}
        constant_ports = []
        for port_name, port in module.get("ports", {}).items():
            for position, bit in enumerate(port["bits"]):
                mark = f"{port['direction']} {port_name} {position}"
                if isinstance(bit, str):
                    constant_ports.append(f"{mark} = {bit}")
                    continue
                bit_index.setdefault(bit, len(bit_index))
                port_marks.setdefault(bit, []).append(mark)
        net_marks = {}
        for net in module.get("netnames", {}).values():
            kept = [f"{key}={value}" for key, value in meaningful(net.get("attributes", {}))
                    if key in NET_ATTRIBUTES]
            for bit in net["bits"]:
                if kept and not isinstance(bit, str):
                    net_marks.setdefault(bit, set()).update(kept)

        # Label the cells, with their constant inputs
        cells = [cell for cell in module.get("cells", {}).values() if cell["type"] not in NAMING_CELLS]
        labels = []
        pins = []
        for cell in cells:
            directions = cell.get("port_directions", {})
            if not directions and self.is_design_module(cell["type"]):
                directions = {port: value["direction"]
                              for port, value in self.modules[cell["type"]]["ports"].items()}
            constants = []
            for port, bits in cell["connections"].items():
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        constants.append(f"{port} {position} = {bit}")
                    else:
                        bit_index.setdefault(bit, len(bit_index))
                        pins.append((len(labels), bit, f"{directions.get(port, 'inout')} {port} {position}"))
            text = "\n".join(["cell", self.cell_type(cell["type"]),
                              json.dumps(sorted(cell.get("parameters", {}).items())),
                              json.dumps(meaningful(cell.get("attributes", {}))),
                              json.dumps(sorted(constants))])
            labels.append(digest(text))

        # Label the net bits by the module ports they reach
        cell_count = len(labels)
        labels += [0] * len(bit_index)
        for bit, index in bit_index.items():
            text = "\n".join(["net", json.dumps(sorted(port_marks.get(bit, []))),
                              json.dumps(sorted(net_marks.get(bit, [])))])
            labels[cell_count + index] = digest(text)

        # Join cells and bits, each side weighing an edge by its pin
        weights = {}
        neighbours = [[] for _ in labels]
        edge_weights = [[] for _ in labels]
        for cell, bit, pin in pins:
            net = cell_count + bit_index[bit]
            if pin not in weights:
                weights[pin] = (digest("cell side " + pin) | 1, digest("net side " + pin) | 1)
            cell_weight, net_weight = weights[pin]
            neighbours[cell].append(net)
            edge_weights[cell].append(cell_weight)
            neighbours[net].append(cell)
            edge_weights[net].append(net_weight)

        # Refine until the partition stops splitting
        # Each node sums its neighbours' mixed labels times the pin weight,
        # which hashes the multiset of (pin, label) pairs without sorting.
        classes = len(set(labels))
        rounds = 0
        while True:
            rounds += 1
            hashed = [mix(label) for label in labels]
            fetch = hashed.__getitem__
            labels = [mix(label * 0x100000001B3 + sum(map(int.__mul__, map(fetch, near), weight)) & MASK)
                      for label, near, weight in zip(labels, neighbours, edge_weights)]
            split = len(set(labels))
            if split == classes:
                break
            classes = split

        # Hash the sorted multiset of final labels with the counts
        total = hashlib.sha256()
        counts = {"cells": cell_count, "bits": len(bit_index), "pins": len(pins), "rounds": rounds,
                  "classes": classes}
        total.update(f"{VERSION}\n{json.dumps(counts, sort_keys=True)}\n".encode())
        total.update(json.dumps(sorted(constant_ports)).encode())
        for label in sorted(labels[:cell_count]):
            total.update(label.to_bytes(16, "big"))
        total.update(b"bits")
        for label in sorted(labels[cell_count:]):
            total.update(label.to_bytes(16, "big"))
        return total.hexdigest(), counts

    def instances(self, name, path):
        """Yield (instance path, module name) of every design module below name."""
        for cell_name, cell in sorted(self.modules[name].get("cells", {}).items()):
            if self.is_design_module(cell["type"]):
                child = f"{path}.{field(cell_name)}"
                yield child, cell["type"]
                yield from self.instances(cell["type"], child)


def fingerprints(path):
    """Return (rows of instance path, unit and fingerprint, design fingerprint) of one netlist."""
    with open(path) as handle:
        netlist = json.load(handle)
    printer = Fingerprinter(netlist)
    top = printer.top()
    rows = []
    for instance, module in printer.instances(top, top):
        rows.append((instance, unit_name(module), printer.fingerprint(module), printer.counts[module]))
    design = printer.fingerprint(top)
    return rows, (top, unit_name(top), design, printer.counts[top])


HEADER = "# Generated by flow/shell_fingerprint.py (make shell-fingerprints), do not edit"


def table(images):
    """Return the lines of every image's units and of the design of the first image."""
    lines = []
    for position, (image, path) in enumerate(images):
        start = time.time()
        rows, design = fingerprints(path)
        print(f"shell fingerprint: {image}: {len(rows)} units of {path} in {time.time() - start:.1f} s",
              file=sys.stderr)
        for instance, unit, fingerprint, counts in rows:
            lines.append(f"{image} unit {instance} {unit} {fingerprint} {counts['cells']} {counts['bits']}")

        # Only the first image must keep its whole netlist
        if position == 0:
            instance, unit, fingerprint, counts = design
            lines.append(f"{image} design {instance} {unit} {fingerprint} {counts['cells']} {counts['bits']}")
    return lines


def image_path(text):
    image, separator, path = text.partition("=")
    if not separator or not image or not path:
        raise argparse.ArgumentTypeError(f"expected IMAGE=NETLIST, not '{text}'")
    return image, path


def main():
    parser = argparse.ArgumentParser(description="Fingerprint the kept units of yosys JSON netlists")
    parser.add_argument("images", nargs="+", type=image_path, metavar="IMAGE=NETLIST",
                        help="images in order, the first one also gets its whole design fingerprint")
    parser.add_argument("--out", help="write the fingerprint file here")
    arguments = parser.parse_args()

    try:
        lines = table(arguments.images)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"shell fingerprint: FAILED: {error}")
    text = "\n".join([HEADER, "# image, kind, instance, unit, fingerprint, cells, net bits"] + lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"shell fingerprint: {len(lines)} lines written to {arguments.out}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
