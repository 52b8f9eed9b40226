#!/usr/bin/env python3
# Test netlists of the unchanged-shell check

import copy
import json
import os
import random

HERE = os.path.dirname(os.path.abspath(__file__))
ONE = "00000000000000000000000000000001"


def lut(init, a, b, c, d, z, source):
    return {"hide_name": 0, "type": "LUT4", "parameters": {"INIT": init},
            "attributes": {"module_not_derived": ONE, "src": source},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": [a], "B": [b], "C": [c], "D": [d], "Z": [z]}}


def flop(clock, data, q, source):
    return {"hide_name": 0, "type": "TRELLIS_FF",
            "parameters": {"CEMUX": "1", "CLKMUX": "CLK", "GSR": "DISABLED", "LSRMUX": "LSR", "REGSET": "RESET"},
            "attributes": {"src": source},
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [data], "LSR": ["0"], "Q": [q]}}


def net(bits, attributes=None):
    return {"hide_name": 0, "bits": bits, "attributes": attributes or {}}


# Kept unit: a 2-bit counter with enable and a terminal flag
UNIT = {
    "attributes": {"keep_hierarchy": ONE, "src": "tiny.sv:1.8"},
    "ports": {"clk": {"direction": "input", "bits": [2]}, "enable": {"direction": "input", "bits": [3]},
              "count": {"direction": "output", "bits": [4, 5]}, "last": {"direction": "output", "bits": [6]}},
    "cells": {
        "count_next_0": lut("0110011001100110", 4, 3, "0", "0", 7, "tiny.sv:8.5"),
        "count_next_1": lut("0111100001111000", 5, 4, 3, "0", 8, "tiny.sv:8.5"),
        "count_reg_0": flop(2, 7, 4, "tiny.sv:7.3"),
        "count_reg_1": flop(2, 8, 5, "tiny.sv:7.3"),
        "last_lut": lut("1000100010001000", 4, 5, "0", "0", 6, "tiny.sv:10.3"),
        "scope": {"hide_name": 0, "type": "$scopeinfo", "parameters": {"TYPE": "module"},
                  "attributes": {"hdlname": "unit", "cell_src": "tiny.sv:20.3"},
                  "port_directions": {}, "connections": {}}},
    "netnames": {"clk": net([2], {"src": "tiny.sv:2.9"}), "enable": net([3], {"src": "tiny.sv:3.9"}),
                 "count": net([4, 5], {"src": "tiny.sv:4.15"}), "last": net([6], {"src": "tiny.sv:5.9"}),
                 "count_next": net([7, 8], {"hdlname": "count_next", "src": "tiny.sv:6.9"})}}

# Top: the unit and a flag register around it
TOP = {
    "attributes": {"top": ONE, "src": "tiny.sv:15.8"},
    "ports": {"clk": {"direction": "input", "bits": [2]}, "go": {"direction": "input", "bits": [3]},
              "flag": {"direction": "output", "bits": [4]}},
    "cells": {
        "unit": {"hide_name": 0, "type": "counter$tiny_top.unit", "parameters": {},
                 "attributes": {"src": "tiny.sv:20.3"},
                 "port_directions": {"clk": "input", "enable": "input", "count": "output", "last": "output"},
                 "connections": {"clk": [2], "enable": [3], "count": [5, 6], "last": [7]}},
        "flag_lut": lut("1110111011101110", 7, 5, "0", "0", 8, "tiny.sv:22.3"),
        "flag_reg": flop(2, 8, 4, "tiny.sv:23.3")},
    "netnames": {"clk": net([2]), "go": net([3]), "flag": net([4]), "count": net([5, 6]), "last": net([7]),
                 "flag_next": net([8])}}

LIBRARY = {name: {"attributes": {"blackbox": ONE}, "ports": {}, "cells": {}, "netnames": {}}
           for name in ("LUT4", "TRELLIS_FF")}

BASE = {"creator": "tests/cases/shell/make_netlists.py",
        "modules": {"counter$tiny_top.unit": UNIT, "tiny_top": TOP, **LIBRARY}}


def write(name, netlist):
    with open(os.path.join(HERE, name), "w") as handle:
        json.dump(netlist, handle, indent=1)
        handle.write("\n")
    print(f"make_netlists: wrote {name}")


def scramble(module, generator, source):
    """Rename every cell and net, shuffle every list and renumber the bits."""
    bits = {bit for port in module["ports"].values() for bit in port["bits"]}
    bits |= {bit for cell in module["cells"].values() for value in cell["connections"].values() for bit in value}
    bits |= {bit for name in module["netnames"].values() for bit in name["bits"]}
    bits = sorted(bit for bit in bits if not isinstance(bit, str))
    numbers = list(range(100, 100 + len(bits)))
    generator.shuffle(numbers)
    renumber = dict(zip(bits, numbers))

    def moved(value):
        return [renumber.get(bit, bit) for bit in value]

    result = {"attributes": dict(module["attributes"], src=source)}
    ports = list(module["ports"].items())
    generator.shuffle(ports)
    result["ports"] = {name: {"direction": port["direction"], "bits": moved(port["bits"])} for name, port in ports}

    # Keep instance names of kept modules, since they are the instance paths
    cells = list(module["cells"].items())
    generator.shuffle(cells)
    result["cells"] = {}
    for index, (name, cell) in enumerate(cells):
        cell = copy.deepcopy(cell)
        connections = list(cell["connections"].items())
        generator.shuffle(connections)
        cell["connections"] = {port: moved(value) for port, value in connections}
        for key in ("src", "hdlname", "cell_src"):
            if key in cell["attributes"]:
                cell["attributes"][key] = f"renamed.sv:{index}.1"
        kept = cell["type"].startswith("counter$")
        result["cells"][name if kept else f"$abc${900 + index}$auto_{index}"] = cell

    names = list(module["netnames"].items())
    generator.shuffle(names)
    result["netnames"] = {f"net_{index}_{name[::-1]}": dict(net(moved(value["bits"]), {"src": source}), hide_name=1)
                          for index, (name, value) in enumerate(names)}
    return result


def variant(name, change):
    netlist = copy.deepcopy(BASE)
    change(netlist["modules"]["counter$tiny_top.unit"], netlist["modules"]["tiny_top"])
    write(name, netlist)


def changed_init(unit, top):
    unit["cells"]["count_next_1"]["parameters"]["INIT"] = "0111100001111001"


def swapped_inputs(unit, top):
    connections = unit["cells"]["count_next_1"]["connections"]
    connections["A"], connections["B"] = connections["B"], connections["A"]


def added_lut(unit, top):
    unit["cells"]["spare"] = lut("0101010101010101", 6, "0", "0", "0", 9, "tiny.sv:12.3")
    unit["netnames"]["spare"] = net([9])


def removed_lut(unit, top):
    del unit["cells"]["last_lut"]


def changed_top(unit, top):
    top["cells"]["flag_lut"]["parameters"]["INIT"] = "1110111011101111"


# Write the reference, the renamed copy and the one-gate changes
write("tiny.json", BASE)
generator = random.Random(7)
write("tiny_renamed.json", {"creator": BASE["creator"], "modules": {
    "tiny_top": scramble(TOP, generator, "renamed.sv:2.1"), "LUT4": LIBRARY["LUT4"],
    "counter$tiny_top.unit": scramble(UNIT, generator, "renamed.sv:1.1"), "TRELLIS_FF": LIBRARY["TRELLIS_FF"]}})
variant("tiny_init.json", changed_init)
variant("tiny_swap.json", swapped_inputs)
variant("tiny_added.json", added_lut)
variant("tiny_removed.json", removed_lut)
variant("tiny_core.json", changed_top)
