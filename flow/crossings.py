#!/usr/bin/env python3
# Clock-domain crossing check

import argparse
import json
import re
import sys
from collections import defaultdict

# Structures of the crossing list and what the check measures for each
STRUCTURES = {
    "two-flop": "independent single bits, each from its own source register straight into a first stage "
                "that only a second stage of the same clock reads; routed arrival against the bound",
    "handshake": "request and acknowledge bits, each synchronized as a two-flop bit; skew across the "
                 "bits of one destination register against the bound",
    "Gray": "a Gray-coded bus, every bit synchronized as a two-flop bit; skew across the bus against the lesser "
            "of the step interval at the source and the destination period",
    "quasi-static": "a multi-bit value synchronized bit by bit that the protocol holds stable around its use; "
                    "routed arrival against the hold window",
    "held": "a register loaded on a synchronized strobe while the protocol holds its source stable, "
            "logic allowed; routed arrival against the hold window",
    "reset synchronizer": "entered on the asynchronous reset of a chain of at least two flops of one clock; "
                          "no bound, assertion is asynchronous",
    "dual-clock RAM": "a block RAM whose two ports run on the two clocks; the data crosses inside the RAM",
    "related clocks": "both clocks come from one PLL or one clock through dividers; routed arrival against "
                      "the bound of the pair",
    "I/O gearing": "an I/O cell whose edge clock and word clock differ and are related; no fabric path",
}
SYNCHRONIZERS = {"two-flop", "handshake", "Gray", "quasi-static"}
SKEW_STRUCTURES = {"handshake", "Gray"}
CELL_STRUCTURES = {"dual-clock RAM", "I/O gearing"}

LIST_COLUMNS = ["Id", "From", "To", "Source", "Destination", "Structure", "Bits", "Bound"]
CLOCK_COLUMNS = ["Clock", "Frequency", "Period"]

# Clock buffers walked back to find a clock's name and its source
NAMING_BUFFERS = {"DCCA": ["CLKI"], "TRELLIS_ECLKBUF": ["ECLKI"]}
SAME_CLOCK_BUFFERS = dict(NAMING_BUFFERS, ECLKSYNCB=["ECLKI"], ECLKBRIDGECS=["CLK0", "CLK1"])
DIVIDERS = {"CLKDIVF": ["CLKI"]}

# Cells that only serve the clock network; their control pins are not data sinks
CLOCK_CELLS = set(SAME_CLOCK_BUFFERS) | set(DIVIDERS) | {"DDRDLLA", "DLLDELD"}

DP16KD_PORT = re.compile(r"^(DI|AD|CE|OCE|WE|CS|RST|DO)([AB])\d*$")
PDP_WRITE = re.compile(r"^(DI\d+|ADW\d+|BE\d+|CEW|CSW\d+)$")
PDP_READ = re.compile(r"^(ADR\d+|CER|OCER|CSR\d+|RST|DO\d+)$")
IOLOGIC_FABRIC_IN = re.compile(r"^(TXDATA\d+|TSDATA\d+|LSR|CE|LOADN|MOVE|DIRECTION)$")
IOLOGIC_FABRIC_OUT = re.compile(r"^(RXDATA\d+|INFF|CFLAG)$")
BIT_INDEX = re.compile(r"\[\d+\]$")


class CrossingError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise CrossingError(f"cannot read {what} {path}: {error.strerror}")
    except ValueError as error:
        raise CrossingError(f"{what} {path} is not valid JSON: {error}")


def parameter_int(value):
    """Read a yosys parameter, written as a binary string or a decimal number."""
    text = str(value).strip()
    return int(text, 2) if len(text) > 8 and set(text) <= {"0", "1"} else int(text)


def clean_net_name(name):
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def base_name(name):
    return BIT_INDEX.sub("", name)


# Crossing list in reStructuredText

def indent_of(line):
    return len(line) - len(line.lstrip(" "))


def read_list_tables(path):
    """Every list-table directive of an rst file: title, options, rows of cells."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CrossingError(f"cannot read crossing list {path}: {error.strerror}")
    tables = []
    index = 0
    while index < len(lines):
        match = re.match(r"^( *)\.\. list-table::(.*)$", lines[index])
        if not match:
            index += 1
            continue
        indent = len(match.group(1))
        table = {"title": match.group(2).strip(), "line": index + 1, "options": {}, "rows": []}
        index += 1
        while index < len(lines) and indent_of(lines[index]) > indent and \
                re.match(r"^ *:[\w-]+:", lines[index]):
            option = re.match(r"^ *:([\w-]+):\s*(.*)$", lines[index])
            table["options"][option.group(1)] = option.group(2).strip()
            index += 1
        body = []
        while index < len(lines) and (not lines[index].strip() or indent_of(lines[index]) > indent):
            body.append((index + 1, lines[index]))
            index += 1
        table["body"] = body
        tables.append(table)
    return tables


def parse_rows(table, path):
    """Split a list-table body into rows of cells, each cell one string."""
    rows = []
    marker = None
    for number, line in table["body"]:
        if not line.strip():
            continue
        column = indent_of(line)
        text = line.strip()
        if text.startswith("* - ") or text == "* -":
            if marker is None:
                marker = column
            if column != marker:
                raise CrossingError(f"{path}:{number}: row marker out of line")
            rows.append([[text[3:].strip()]])
        elif text.startswith("- ") or text == "-":
            if not rows or column != marker + 2:
                raise CrossingError(f"{path}:{number}: cell marker out of line")
            rows[-1].append([text[1:].strip()])
        elif rows and column > marker + 2:
            rows[-1][-1].append(text)
        else:
            raise CrossingError(f"{path}:{number}: cannot parse line of the list-table at line {table['line']}")
    return [[" ".join(part for part in cell if part) for cell in row] for row in rows]


def literals(text, where):
    """A cell made only of ``name`` literals separated by commas."""
    if not re.fullmatch(r"``[^`]+``(\s*,\s*``[^`]+``)*", text):
        raise CrossingError(f"{where}: expected ``name`` literals separated by commas, found '{text}'")
    return re.findall(r"``([^`]+)``", text)


def name_pattern(text):
    """Turn a list name into a regular expression: [c] and [n] stand for any index, * for part of a level."""
    pattern = re.escape(text)
    pattern = pattern.replace(r"\[c\]", r"\[\d+\]").replace(r"\[n\]", r"\[\d+\]")
    pattern = pattern.replace(r"\*", r"[^.]*")
    return re.compile(pattern)


def parse_bound(text, where):
    text = text.strip()
    if text in ("period", "pair", "none"):
        return {"kind": text}
    match = re.fullmatch(r"(\d+(?:\.\d+)?) ns", text)
    if match:
        return {"kind": "fixed", "value": float(match.group(1))}
    match = re.fullmatch(r"(\d+(?:\.\d+)?) ns less ([A-Z]+\d+)", text)
    if match:
        return {"kind": "less", "value": float(match.group(1)), "entry": match.group(2)}
    match = re.fullmatch(r"step ([1-9]\d*) cycles?", text)
    if match:
        return {"kind": "step", "cycles": int(match.group(1))}
    raise CrossingError(f"{where}: cannot parse bound '{text}' (period, pair, none, N ns, N ns less Id "
                        "or step N cycles)")


def parse_bits(text, variant, where):
    """A count of destination bits, or one count for each image such as 'qpsk 4, 16qam 8'."""
    if re.fullmatch(r"\d+", text):
        return int(text)
    counts = re.fullmatch(r"[\w-]+ \d+(, [\w-]+ \d+)*", text) and dict(
        (name, int(count)) for name, count in re.findall(r"([\w-]+) (\d+)", text))
    if not counts:
        raise CrossingError(f"{where}: cannot parse Bits '{text}'")
    if variant is None:
        raise CrossingError(f"{where}: Bits are given for each image, name the image with --variant")
    if variant not in counts:
        raise CrossingError(f"{where}: Bits give no count for the image {variant}")
    return counts[variant]


def read_crossing_lists(paths, variant):
    entries, clocks = [], {}
    for path in paths:
        more_entries, more_clocks = read_crossing_list(path, variant)
        entries += more_entries
        for clock in more_clocks:
            other = clocks.setdefault(clock["name"], clock)
            if other["period"] != clock["period"]:
                raise CrossingError(f"clock {clock['name']} has periods {other['period']} and "
                                    f"{clock['period']} ns in the crossing lists")
    seen = set()
    for entry in entries:
        if entry["id"] in seen:
            raise CrossingError(f"entry {entry['id']} is listed twice")
        seen.add(entry["id"])
    for entry in entries:
        bound = entry["bound"]
        if bound["kind"] == "less" and bound["entry"] not in seen:
            raise CrossingError(f"entry {entry['id']} subtracts unknown entry {bound['entry']}")
    return entries, list(clocks.values())


def read_crossing_list(path, variant):
    tables = read_list_tables(path)
    entries, clocks = [], []
    for table in tables:
        kind = table["options"].get("class", "")
        if kind not in ("crossing-list", "crossing-clocks"):
            continue
        rows = parse_rows(table, path)
        columns = LIST_COLUMNS if kind == "crossing-list" else CLOCK_COLUMNS
        if not rows or rows[0] != columns:
            found = rows[0] if rows else "no rows"
            raise CrossingError(f"{path}:{table['line']}: {kind} table must have the columns "
                                f"{', '.join(columns)}, found {found}")
        for number, row in enumerate(rows[1:], start=1):
            where = f"{path}:{table['line']} row {number}"
            if len(row) != len(columns):
                raise CrossingError(f"{where}: {len(row)} cells, expected {len(columns)}")
            if kind == "crossing-clocks":
                clock = literals(row[0], where)
                period = re.fullmatch(r"(\d+(?:\.\d+)?) ns", row[2])
                if len(clock) != 1 or not period:
                    raise CrossingError(f"{where}: expected one clock literal and a period in ns")
                clocks.append({"name": clock[0], "pattern": name_pattern(clock[0]),
                               "period": float(period.group(1))})
                continue
            entry = dict(zip(LIST_COLUMNS, row))
            if not re.fullmatch(r"[A-Z]+\d+", entry["Id"]):
                raise CrossingError(f"{where}: cannot parse Id '{entry['Id']}'")
            where = f"{path}: entry {entry['Id']}"
            if entry["Structure"] not in STRUCTURES:
                raise CrossingError(f"{where}: unknown structure '{entry['Structure']}' "
                                    f"(one of {', '.join(STRUCTURES)})")
            bits = parse_bits(entry["Bits"], variant, where)
            bound = parse_bound(entry["Bound"], where)

            # Require the step interval as the bound of every Gray entry
            # The netlist does not show how often a value steps, so the list
            # states it, and an entry without it stops the check.
            if entry["Structure"] == "Gray" and bound["kind"] != "step":
                raise CrossingError(f"{where}: a Gray entry needs the step interval of its source as its "
                                    f"bound, 'step N cycles', found '{entry['Bound']}'")
            if entry["Structure"] != "Gray" and bound["kind"] == "step":
                raise CrossingError(f"{where}: only a Gray entry takes a step interval as its bound")
            sides = {}
            for column in ("From", "To"):
                names = literals(entry[column], f"{where} {column}")
                if len(names) != 1:
                    raise CrossingError(f"{where}: {column} must name one clock")
                sides[column] = names[0]
            entries.append({
                "id": entry["Id"], "from": sides["From"], "to": sides["To"],
                "from_pattern": name_pattern(sides["From"]), "to_pattern": name_pattern(sides["To"]),
                "sources": literals(entry["Source"], f"{where} Source"),
                "destinations": literals(entry["Destination"], f"{where} Destination"),
                "structure": entry["Structure"], "bits": bits, "bound": bound})
    if not entries:
        raise CrossingError(f"{path} holds no list-table of class crossing-list")
    if not clocks:
        raise CrossingError(f"{path} holds no list-table of class crossing-clocks")
    for entry in entries:
        entry["source_patterns"] = [name_pattern(name) for name in entry["sources"]]
        entry["destination_patterns"] = [name_pattern(name) for name in entry["destinations"]]
    return entries, clocks


def matches(patterns, names):
    return any(pattern.fullmatch(name) or pattern.fullmatch(base_name(name))
               for pattern in patterns for name in names)


# Routed netlist

class Netlist:
    def __init__(self, data):
        modules = data.get("modules")
        if not modules or len(modules) != 1:
            raise CrossingError("netlist must hold exactly one flat module")
        module = next(iter(modules.values()))
        for key in ("cells", "netnames"):
            if key not in module:
                raise CrossingError(f"netlist module has no '{key}' section")
        self.cells = module["cells"]

        # Name every bit after its net
        self.bit_name = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_name:
                    self.bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        # Index drivers and loads of every bit
        self.driver = {}
        self.loads = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.loads[bit].append((cell_name, port))

        self.aliases = {}

    def pin(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def name(self, bit):
        return self.bit_name.get(bit, f"net{bit}")

    def add_aliases(self, data):
        """Every name that synthesis gave the output of each flop."""
        modules = data.get("modules", {})
        tops = [module for module in modules.values()
                if module.get("attributes", {}).get("top") or len(modules) == 1]
        if len(tops) != 1 or "cells" not in tops[0] or "netnames" not in tops[0]:
            raise CrossingError("synthesized netlist must hold one top module with cells and nets")
        module = tops[0]
        names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name") or name.startswith("$"):
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                position = offset + (len(bits) - 1 - index if net.get("upto") else index)
                names[bit].append(name if len(bits) == 1 else f"{name}[{position}]")
        missing = 0
        for cell_name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_FF":
                continue
            synthesized = module["cells"].get(cell_name)
            if synthesized is None or synthesized["type"] != "TRELLIS_FF":
                missing += 1
                continue
            output = synthesized["connections"].get("Q", [None])[0]
            self.aliases[cell_name] = names.get(output, [])
        if missing:
            raise CrossingError(f"{missing} flop(s) of the routed netlist are not in the synthesized netlist, "
                                "which must come from the same build")


class Clocks:
    """Name, identity and source of every clock net."""

    def __init__(self, netlist):
        self.netlist = netlist

    def walk(self, bit, buffers):
        netlist = self.netlist
        seen = set()
        while bit in netlist.driver and bit not in seen:
            seen.add(bit)
            cell_name, _ = netlist.driver[bit]
            inputs = buffers.get(netlist.cells[cell_name]["type"])
            if not inputs:
                break
            next_bit = next((netlist.pin(cell_name, port) for port in inputs
                             if netlist.pin(cell_name, port) is not None), None)
            if next_bit is None:
                break
            bit = next_bit
        return bit

    def name(self, bit):
        return clean_net_name(self.netlist.name(self.walk(bit, NAMING_BUFFERS)))

    def identity(self, bit):
        return self.walk(bit, SAME_CLOCK_BUFFERS)

    def root(self, bit):
        """The PLL or pad that a clock comes from, through buffers and dividers."""
        netlist = self.netlist
        bit = self.walk(bit, dict(SAME_CLOCK_BUFFERS, **DIVIDERS))
        driver = netlist.driver.get(bit)
        if driver is None:
            return f"net {netlist.name(bit)}"
        cell_name, _ = driver
        kind = netlist.cells[cell_name]["type"]
        return f"PLL {cell_name}" if kind == "EHXPLLL" else f"{kind} {cell_name}"


class TimingModel:
    """Sampling clocks, launch clocks and combinational arcs of each cell."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.sinks = {}
        self.launch = {}
        self.arcs = {}
        for cell_name, cell in netlist.cells.items():
            self.classify(cell_name, cell)

    def classify(self, cell_name, cell):
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        connected = {port: bits[0] for port, bits in cell["connections"].items()
                     if bits and isinstance(bits[0], int)}
        directions = cell.get("port_directions", {})
        inputs = [port for port in connected if directions.get(port) != "output"]
        outputs = [port for port in connected if directions.get(port) == "output"]
        sinks, launch, arcs = {}, {}, {}

        if kind == "TRELLIS_FF":
            clock = connected.get("CLK")
            if clock is not None:
                for port in inputs:
                    if port != "CLK":
                        sinks[port] = clock
                if "Q" in connected:
                    launch["Q"] = clock
        elif kind == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM":
            clock = connected.get("WCK")
            for port in inputs:
                if re.match(r"^(WD\d?|WAD\d|WRE)$", port) and clock is not None:
                    sinks[port] = clock
            read_inputs = [port for port in inputs if port in ("A", "B", "C", "D")]
            for port in outputs:
                if clock is not None:
                    launch[port] = clock
                arcs[port] = read_inputs
        elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            for port in outputs:
                arcs[port] = [port for port in inputs if port != "WCK"]
        elif kind == "DP16KD":
            # In the 36-bit mode every data input belongs to the write port A
            # and every data output to the read port B
            wide = any(parameter_int(parameters.get(f"DATA_WIDTH_{side}", "18")) == 36 for side in "AB")
            for port in inputs + outputs:
                match = DP16KD_PORT.match(port)
                if not match:
                    continue
                side = match.group(2)
                if wide and match.group(1) in ("DI", "DO"):
                    side = "A" if match.group(1) == "DI" else "B"
                clock = connected.get("CLK" + side)
                if clock is not None:
                    (launch if port in outputs else sinks)[port] = clock
        elif kind == "PDPW16KD":
            for port in inputs + outputs:
                clock = connected.get("CLKW") if PDP_WRITE.match(port) else \
                    connected.get("CLKR") if PDP_READ.match(port) else None
                if clock is not None:
                    (launch if port in outputs else sinks)[port] = clock
        elif kind == "MULT18X18D":
            self.classify_multiplier(parameters, connected, inputs, outputs, sinks, launch, arcs)
        elif kind == "ALU54B":
            registered = [key for key, value in parameters.items()
                          if key.startswith("REG_") and key.endswith("_CLK") and value.strip() != "NONE"]
            if registered:
                raise CrossingError(f"registered ALU54B {cell_name} is not modelled")
            for port in outputs:
                arcs[port] = inputs
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            clock = connected.get("CLK")
            if clock is not None:
                for port in inputs:
                    if IOLOGIC_FABRIC_IN.match(port):
                        sinks[port] = clock
                for port in outputs:
                    if IOLOGIC_FABRIC_OUT.match(port):
                        launch[port] = clock
        elif kind == "EHXPLLL":
            if "LOCK" in connected:
                launch["LOCK"] = "async"
        elif kind == "TRELLIS_IO":
            # Pins are external interfaces, budgeted in the interface documents
            if "O" in connected:
                launch["O"] = "pad"
        elif kind in CLOCK_CELLS:
            pass
        else:
            raise CrossingError(f"cell {cell_name} has type {kind}, which this check does not model")

        self.sinks[cell_name] = sinks
        self.launch[cell_name] = launch
        self.arcs[cell_name] = arcs

    @staticmethod
    def classify_multiplier(parameters, connected, inputs, outputs, sinks, launch, arcs):
        def register_clock(name):
            value = parameters.get(name, "NONE").strip()
            return None if value == "NONE" else connected.get(value)

        input_a = register_clock("REG_INPUTA_CLK")
        input_b = register_clock("REG_INPUTB_CLK")
        pipeline = register_clock("REG_PIPELINE_CLK")
        output = register_clock("REG_OUTPUT_CLK")
        later = pipeline or output
        for port in inputs:
            if re.match(r"^(A\d+|SIGNEDA|SOURCEA)$", port):
                clock = input_a or later
            elif re.match(r"^(B\d+|SIGNEDB|SOURCEB)$", port):
                clock = input_b or later
            elif re.match(r"^(CE|RST)\d$", port):
                clock = input_a or input_b or later
            else:
                clock = None
            if clock is not None:
                sinks[port] = clock
        data_inputs = [port for port in inputs if port not in sinks and not re.match(r"^CLK\d$", port)]
        for port in outputs:
            if later is not None:
                launch[port] = later
            elif input_a is not None or input_b is not None:
                launch[port] = input_a or input_b
            else:
                arcs[port] = [port for port in inputs if not re.match(r"^CLK\d$", port)]
            if port in launch and data_inputs:
                arcs[port] = data_inputs


class Tracer:
    """Source registers and clock domains behind every net, through combinational cells."""

    def __init__(self, netlist, model, clocks):
        self.netlist = netlist
        self.model = model
        self.clocks = clocks
        self.labels = {}

    def domain(self, clock):
        if clock in ("async", "pad"):
            return clock
        return self.clocks.identity(clock)

    def net_labels(self, start):
        """Clock domains that reach a net through combinational cells."""
        netlist, model = self.netlist, self.model
        stack = [start]
        active = set()
        while stack:
            bit = stack[-1]
            if bit in self.labels:
                stack.pop()
                continue
            driver = netlist.driver.get(bit)
            if driver is None:
                self.labels[bit] = frozenset()
                stack.pop()
                continue
            cell_name, port = driver
            launch = model.launch[cell_name].get(port)
            arc_bits = [netlist.pin(cell_name, source) for source in model.arcs[cell_name].get(port, [])]
            arc_bits = [other for other in arc_bits if other is not None]
            pending = [other for other in arc_bits if other not in self.labels]
            if pending and bit not in active:
                active.add(bit)
                stack.extend(pending)
                continue
            if pending:
                raise CrossingError(f"combinational loop through net {netlist.name(bit)}")
            labels = set()
            if launch is not None:
                labels.add(self.domain(launch))
            for other in arc_bits:
                labels |= self.labels[other]
            self.labels[bit] = frozenset(labels)
            active.discard(bit)
            stack.pop()
        return self.labels[start]

    def sources(self, start, domain):
        """Cell outputs launching one domain into a net."""
        netlist, model = self.netlist, self.model
        found, stack, seen = set(), [start], set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in netlist.driver:
                continue
            seen.add(bit)
            cell_name, port = netlist.driver[bit]
            launch = model.launch[cell_name].get(port)
            if launch is not None and self.domain(launch) == domain:
                found.add((cell_name, port))
            for source in model.arcs[cell_name].get(port, []):
                other = netlist.pin(cell_name, source)
                if other is not None and domain in self.net_labels(other):
                    stack.append(other)
        return found


# A name that synthesis made up from a neighbouring cell (such as
# wr_accept_LUT4_Z_D) says nothing about the register
DERIVED_NAME = re.compile(r"_(LUT4|TRELLIS_FF|TRELLIS_COMB|CCU2C|PFUMX|L6MUX21|DP16KD|MULT18X18D|"
                          r"TRELLIS_DPR16X4|IDDRX1F|ODDRX1F|ODDRX2F)_")


def register_names(netlist, cell_name, port=None):
    """Names a register or memory goes by, the most telling first: its output net and its cell."""
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        names = []
        output = netlist.pin(cell_name, "Q")
        if output is not None:
            names.append(netlist.name(output))
        names += [name for name in netlist.aliases.get(cell_name, []) if name not in names]
        stripped = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
        if stripped != cell_name:
            names.append(stripped)
        names.sort(key=lambda name: bool(DERIVED_NAME.search(name)))
        return names or [cell_name]
    if kind == "EHXPLLL":
        output = netlist.pin(cell_name, "LOCK")
        return [f"{cell_name}.LOCK"] + ([netlist.name(output)] if output is not None else [])
    if kind == "TRELLIS_COMB":
        return [re.sub(r"\$DPRAM_COMB\d+$", "", cell_name)]
    return [re.sub(r"(\.\d+)+$", "", cell_name)]


# Routed delays

def read_arrivals(report):
    for key in ("fmax", "detailed_net_timings"):
        if key not in report:
            raise CrossingError(f"report has no '{key}' section (run nextpnr with --report and "
                                "--detailed-timing-report)")
    if not report["detailed_net_timings"]:
        raise CrossingError("report has an empty 'detailed_net_timings' section")

    # Arrivals at each endpoint pin, one for each launching and capturing clock
    arrivals = defaultdict(list)
    for net in report["detailed_net_timings"]:
        launch = net["event"]
        launch_clock = "async" if launch == "<async>" else clean_net_name(re.sub(r"^(posedge|negedge) ", "", launch))
        for endpoint in net["endpoints"]:
            delay = endpoint["delay"]
            low, high = (min(delay), max(delay)) if isinstance(delay, list) else (delay, delay)
            arrivals[(endpoint["cell"], endpoint["port"])].append((launch_clock, low, high))
    return arrivals


# Finding crossings

def find_crossings(netlist, model, clocks, tracer):
    """Every sink pin reached from a register of another clock domain, and every two-clock cell."""
    crossings = []
    for cell_name, sinks in model.sinks.items():
        for port, clock in sinks.items():
            bit = netlist.pin(cell_name, port)
            if bit is None:
                continue
            domain = tracer.domain(clock)
            for label in tracer.net_labels(bit):
                if label in (domain, "pad"):
                    continue
                found = tracer.sources(bit, label)
                driver = netlist.driver.get(bit)
                source_clock = "async" if label == "async" else clocks.name(label)
                crossings.append({
                    "kind": "path", "cell": cell_name, "port": port, "bit": bit, "clock": clock,
                    "from": source_clock, "to": clocks.name(clock), "from_domain": label, "to_domain": domain,
                    "sources": sorted(found), "direct": driver in found,
                    "names": register_names(netlist, cell_name, port)})

    # Block RAMs on two clocks and I/O cells geared between two clocks
    for cell_name, cell in netlist.cells.items():
        pins = {"DP16KD": ("CLKA", "CLKB"), "PDPW16KD": ("CLKW", "CLKR"),
                "IOLOGIC": ("CLK", "ECLK")}.get(cell["type"])
        if not pins:
            continue
        first, second = (netlist.pin(cell_name, pin) for pin in pins)
        if first is None or second is None or tracer.domain(first) == tracer.domain(second):
            continue
        if cell["type"] == "DP16KD":
            first, second = ram_direction(netlist, cell_name, first, second)
        crossings.append({
            "kind": "cell", "cell": cell_name, "port": None, "bit": None, "clock": second,
            "from": clocks.name(first), "to": clocks.name(second), "from_clock": first,
            "from_domain": tracer.domain(first), "to_domain": tracer.domain(second),
            "sources": [(cell_name, None)], "direct": True, "names": register_names(netlist, cell_name)})
    return crossings


def is_constant(netlist, bit):
    driver = netlist.driver.get(bit)
    return driver is None or driver[0] in ("$PACKER_VCC", "$PACKER_GND")


def ram_direction(netlist, cell_name, clock_a, clock_b):
    """Order the two clocks of a block RAM as writer and reader."""
    cell = netlist.cells[cell_name]
    if any(parameter_int(cell["parameters"].get(f"DATA_WIDTH_{side}", "18")) == 36 for side in "AB"):
        return clock_a, clock_b

    def used(side, prefix, loaded):
        for port, bits in cell["connections"].items():
            if not re.fullmatch(f"{prefix}{side}\\d+", port) or not bits or not isinstance(bits[0], int):
                continue
            if (netlist.loads.get(bits[0]) if loaded else not is_constant(netlist, bits[0])):
                return True
        return False

    writers = [side for side in "AB" if used(side, "DI", False)]
    readers = [side for side in "AB" if used(side, "DO", True)]
    if writers == ["A"] and readers == ["B"]:
        return clock_a, clock_b
    if writers == ["B"] and readers == ["A"]:
        return clock_b, clock_a
    raise CrossingError(f"block RAM {cell_name} on two clocks is written on port(s) {writers or 'none'} and "
                        f"read on {readers or 'none'}, which this check does not model")


# Checking crossings against the list

def first_stage_problems(netlist, model, tracer, crossing):
    """A synchronizer's first stage: fed straight from one source, read only by a second stage."""
    problems = []
    cell = netlist.cells[crossing["cell"]]
    if cell["type"] != "TRELLIS_FF" or crossing["port"] not in ("DI", "M"):
        problems.append(f"enters {crossing['cell']} on {crossing['port']}, not on the data input of a flop")
        return problems
    if cell["parameters"].get("SRMODE", "LSR_OVER_CE") == "ASYNC":
        problems.append(f"first stage {crossing['names'][0]} has an asynchronous reset")
    if len(crossing["sources"]) != 1:
        problems.append(f"{len(crossing['sources'])} source registers converge on {crossing['names'][0]}")
    elif not crossing["direct"]:
        problems.append(f"logic between the source and the first stage {crossing['names'][0]}")
    output = netlist.pin(crossing["cell"], "Q")
    loads = netlist.loads.get(output, []) if output is not None else []
    stages = [(load, port) for load, port in loads if netlist.cells[load]["type"] == "TRELLIS_FF"
              and port in ("DI", "M") and tracer.domain(model.sinks[load].get(port, -1)) == crossing["to_domain"]]
    if not stages:
        problems.append(f"first stage {crossing['names'][0]} is not followed by a second stage of its clock")
    if len(stages) != len(loads):
        others = sorted({load for load, _ in loads} - {load for load, _ in stages})
        problems.append(f"first stage {crossing['names'][0]} also drives {len(others)} other load(s), "
                        f"such as {others[0] if others else 'a flop pin other than data'}")
    return problems


def reset_chain_problems(netlist, model, tracer, crossing):
    """A reset synchronizer: flops of one clock sharing an asynchronous reset, shifting a constant."""
    cell = netlist.cells[crossing["cell"]]
    name = crossing["names"][0]
    if cell["type"] != "TRELLIS_FF" or crossing["port"] != "LSR" or \
            cell["parameters"].get("SRMODE", "LSR_OVER_CE") != "ASYNC":
        return [f"enters {name} on {crossing['port']}, not on the asynchronous reset of a flop"]
    reset = crossing["bit"]
    members = {load for load, port in netlist.loads.get(reset, []) if port == "LSR"
               and netlist.cells[load]["type"] == "TRELLIS_FF"
               and netlist.cells[load]["parameters"].get("SRMODE") == "ASYNC"
               and tracer.domain(model.sinks[load]["LSR"]) == crossing["to_domain"]}

    def data_driver(member):
        for port in ("M", "DI"):
            data = netlist.pin(member, port)
            if data is not None:
                return None if is_constant(netlist, data) else netlist.driver[data][0]
        return None

    chained = {member for member in members if data_driver(member) in members}
    heads = {member for member in members if data_driver(member) is None}
    if len(members) < 2 or not chained or not heads:
        return [f"{name} is not part of a chain of at least two flops that shift a constant under "
                "one asynchronous reset"]
    if crossing["cell"] not in chained | heads:
        return [f"{name} shares the reset but does not belong to the chain"]
    return []


def evaluate(entries, crossings, netlist, model, tracer, clocks, arrivals, periods, pair_bounds):
    problems = []
    results = {entry["id"]: {"entry": entry, "crossings": [], "problems": [], "groups": {}}
               for entry in entries}

    # Assign every crossing to exactly one entry
    unlisted = []
    for crossing in crossings:
        candidates = []
        for entry in entries:
            if not entry["from_pattern"].fullmatch(crossing["from"]):
                continue
            if not entry["to_pattern"].fullmatch(crossing["to"]):
                continue
            if not matches(entry["destination_patterns"], crossing["names"]):
                continue
            if not all(matches(entry["source_patterns"], register_names(netlist, source, port))
                       for source, port in crossing["sources"]):
                continue
            candidates.append(entry)
        crossing["source_names"] = sorted({register_names(netlist, source, port)[0]
                                           for source, port in crossing["sources"]})
        if len(candidates) == 1:
            results[candidates[0]["id"]]["crossings"].append(crossing)
        elif candidates:
            problems.append(f"crossing into {crossing['names'][0]} matches entries "
                            f"{', '.join(entry['id'] for entry in candidates)}")
        else:
            unlisted.append(crossing)

    # Check each entry and work out its routed figure
    order = {entry["id"]: index for index, entry in enumerate(entries)}
    pending = sorted(entries, key=lambda entry: (entry["bound"]["kind"] == "less", order[entry["id"]]))
    for entry in pending:
        result = results[entry["id"]]
        check_entry(result, netlist, model, tracer, clocks, arrivals, periods, pair_bounds, results)
    return results, unlisted, problems


def arrival(arrivals, crossing, tracer):
    """Routed arrival (min, max) at a crossing's sink, and whether it is from the source clock alone.

    nextpnr labels each net of its report with the launching clock of the
    first endpoint it lists, so an arrival belongs to a known clock only
    where one clock reaches the net. Elsewhere the arrival taken is the
    worst over every clock that reaches the pin, which is never smaller.
    """
    timings = arrivals.get((crossing["cell"], crossing["port"]))
    if not timings:
        return None, False
    exact = len(tracer.net_labels(crossing["bit"])) == 1
    if exact and any(label != crossing["from"] for label, _, _ in timings):
        raise CrossingError(f"the report gives the arrival at {crossing['cell']}.{crossing['port']} from "
                            f"{', '.join(sorted({label for label, _, _ in timings}))}, the netlist from "
                            f"{crossing['from']} alone")
    return (min(low for _, low, _ in timings), max(high for _, _, high in timings)), exact


def check_entry(result, netlist, model, tracer, clocks, arrivals, periods, pair_bounds, results):
    entry = result["entry"]
    structure = entry["structure"]
    found = result["crossings"]
    problems = result["problems"]
    result["figure"] = None
    result["bound_value"] = None
    result["figure_kind"] = {"handshake": "skew", "Gray": "skew"}.get(structure, "arrival")

    if not found:
        problems.append("not found in the routed netlist")
        return

    # Count destination bits
    destinations = {crossing["cell"] for crossing in found}
    result["bits"] = len(destinations)
    if len(destinations) != entry["bits"]:
        problems.append(f"{len(destinations)} destination bits found, the list expects {entry['bits']}")

    # Structure of every crossing
    for crossing in found:
        if (structure in CELL_STRUCTURES) != (crossing["kind"] == "cell"):
            problems.append(f"{crossing['names'][0]} is not a {structure} crossing")
            continue
        if structure in SYNCHRONIZERS:
            problems.extend(first_stage_problems(netlist, model, tracer, crossing))
        elif structure == "reset synchronizer":
            problems.extend(reset_chain_problems(netlist, model, tracer, crossing))
        elif structure in ("related clocks", "I/O gearing"):
            source_clock = crossing.get("from_clock")
            if source_clock is None:
                source_clock = next((model.launch[source][port] for source, port in crossing["sources"]
                                     if isinstance(model.launch[source].get(port), int)), None)
            if source_clock is None or clocks.root(source_clock) != clocks.root(crossing["clock"]):
                problems.append(f"{crossing['from']} and {crossing['to']} do not come from one PLL or clock")
        elif structure == "dual-clock RAM":
            if netlist.cells[crossing["cell"]]["type"] not in ("DP16KD", "PDPW16KD"):
                problems.append(f"{crossing['names'][0]} is not a block RAM")

    # Independent bits: no two bits of one source register through two-flop or handshake
    groups = defaultdict(list)
    for crossing in found:
        group = base_name(crossing["names"][0]) if crossing["kind"] == "path" else crossing["names"][0]
        groups[group].append(crossing)
    result["groups"] = groups
    if structure in ("two-flop", "handshake"):
        for group, members in groups.items():
            registers = defaultdict(list)
            for crossing in members:
                for name in crossing["source_names"]:
                    registers[base_name(name)].append(name)
            shared = {register: names for register, names in registers.items() if len(names) > 1}
            for register, names in sorted(shared.items()):
                problems.append(f"{len(names)} bits of {register} cross bit by bit into {group} without Gray "
                                "code or a handshake")

    # Routed figure of every group
    figures = {}
    for group, members in groups.items():
        if structure in CELL_STRUCTURES:
            figures[group] = None
            continue
        values = []
        for crossing in members:
            value, exact = arrival(arrivals, crossing, tracer)
            if value is not None and not exact:
                result["mixed"] = True
            if value is None:
                if entry["bound"]["kind"] != "none":
                    problems.append(f"no routed delay into {crossing['names'][0]} ({crossing['port']}) "
                                    "in the report")
                continue
            values.append(value)
        if not values:
            figures[group] = None
        elif structure in SKEW_STRUCTURES:
            figures[group] = max(high for _, high in values) - min(low for low, _ in values)
        else:
            figures[group] = max(high for _, high in values)
    result["figures"] = figures
    measured = [value for value in figures.values() if value is not None]
    result["figure"] = max(measured) if measured else None

    # Bound
    bound = entry["bound"]
    destination_period = periods.get(found[0]["to"])
    if bound["kind"] == "period":
        if destination_period is None:
            problems.append(f"no period for clock {found[0]['to']} in the clock table")
        limit = destination_period
    elif bound["kind"] == "pair":
        limit = pair_bounds.get((entry["from"], entry["to"]))
        if limit is None:
            problems.append(f"no --bound given for the clock pair {entry['from']}:{entry['to']}")
    elif bound["kind"] == "fixed":
        limit = bound["value"]
    elif bound["kind"] == "less":
        other = results[bound["entry"]]
        if other.get("figure") is None:
            problems.append(f"bound needs the routed figure of {bound['entry']}, which has none")
            limit = None
        else:
            limit = bound["value"] - other["figure"]
    elif bound["kind"] == "step":
        limit = step_limit(result, found, periods)
    else:
        limit = None
    result["bound_value"] = limit
    if bound["kind"] != "none" and limit is not None:
        for group, value in sorted(figures.items()):
            if value is not None and value > limit:
                problems.append(f"{group}: routed {result['figure_kind']} {value:.2f} ns exceeds the "
                                f"{limit:.2f} ns bound{step_text(result, ' set by the ')}")
    if structure in ("related clocks",) and bound["kind"] == "none":
        problems.append("a related-clock crossing needs a bound")


def step_limit(result, found, periods):
    """Lesser of the step interval at the source and one destination period."""
    cycles = result["entry"]["bound"]["cycles"]
    source_periods = [periods.get(crossing["from"]) for crossing in found]
    destination_periods = [periods.get(crossing["to"]) for crossing in found]
    if None in source_periods or None in destination_periods:
        missing = sorted({crossing["from"] for crossing in found if periods.get(crossing["from"]) is None} |
                         {crossing["to"] for crossing in found if periods.get(crossing["to"]) is None})
        result["problems"].append(f"no period for clock {', '.join(missing)} in the clock table")
        return None
    step = cycles * min(source_periods)
    period = min(destination_periods)
    result["step"] = step
    result["period"] = period
    result["bounded_by"] = "step" if step < period else "period" if period < step else "step and period"
    return min(step, period)


# Report

def step_text(result, lead):
    """Which of the step interval and the destination period bounds a Gray entry, with both."""
    if "bounded_by" not in result:
        return ""
    return f"{lead}{result['bounded_by']} (step {result['step']:.2f}, period {result['period']:.2f})"


def bound_text(result):
    bound = result["entry"]["bound"]
    if bound["kind"] == "none":
        return "none"
    if result.get("bound_value") is None:
        return "unknown"
    text = f"{result['bound_value']:.2f} ns"
    if bound["kind"] == "less":
        text += f" ({bound['value']:g} less {bound['entry']})"
    elif bound["kind"] == "period":
        text += " (period)"
    elif bound["kind"] == "pair":
        text += " (pair)"
    elif bound["kind"] == "step":
        text += step_text(result, " by ")
    return text


def figure_text(result):
    structure = result["entry"]["structure"]
    if structure == "dual-clock RAM":
        return "inside RAM"
    if structure == "I/O gearing":
        return "inside cell"
    if result.get("figure") is None:
        return "not timed"
    mark = " (all clocks)" if result.get("mixed") else ""
    return f"{result['figure_kind']} {result['figure']:.2f} ns{mark}"


def render(title, entries, results, unlisted, problems, clock_problems):
    lines = [f"# {title}", "", "## Crossings", "",
             "| Id | From | To | Structure | Groups | Bits | Routed | Bound | Result |",
             "|---|---|---|---|---:|---:|---:|---:|---|"]
    failures = 0
    for entry in entries:
        result = results[entry["id"]]
        status = "ok" if not result["problems"] else "FAILED: " + "; ".join(dict.fromkeys(result["problems"]))
        failures += bool(result["problems"])
        lines.append(f"| {entry['id']} | {entry['from']} | {entry['to']} | {entry['structure']} "
                     f"| {len(result['groups'])} | {result.get('bits', 0)} of {entry['bits']} "
                     f"| {figure_text(result)} | {bound_text(result)} | {status} |")

    lines += ["", "## Unlisted crossings", ""]
    if unlisted:
        lines += ["| From | To | Destination | Pin | Sources | Through logic |", "|---|---|---|---|---|---|"]
        for crossing in sorted(unlisted, key=lambda item: (item["from"], item["to"], item["names"][0])):
            lines.append(f"| {crossing['from']} | {crossing['to']} | {crossing['names'][0]} "
                         f"| {crossing['port'] or 'cell'} | {', '.join(crossing['source_names'])} "
                         f"| {'no' if crossing['direct'] else 'yes'} |")
        failures += len(unlisted)
    else:
        lines.append("None.")

    other = problems + clock_problems
    if other:
        lines += ["", "## Other problems", ""] + [f"- {problem}" for problem in other]
        failures += len(other)

    lines += ["", "## Destination groups", "", "| Id | Destination | Bits | Sources | Routed ns |",
              "|---|---|---:|---|---:|"]
    for entry in entries:
        result = results[entry["id"]]
        for group, members in sorted(result["groups"].items()):
            value = result.get("figures", {}).get(group)
            sources = sorted({name for crossing in members for name in crossing["source_names"]})
            shown = ", ".join(sources[:3]) + (f" and {len(sources) - 3} more" if len(sources) > 3 else "")
            lines.append(f"| {entry['id']} | {group} | {len({crossing['cell'] for crossing in members})} "
                         f"| {shown} | {'' if value is None else f'{value:.2f}'} |")

    used = sorted({entry["structure"] for entry in entries}, key=list(STRUCTURES).index)
    lines += ["", "## Structures", "", "| Structure | Check |", "|---|---|"]
    lines += [f"| {structure} | {STRUCTURES[structure]} |" for structure in used]

    lines += ["", f"{len(entries)} listed crossing(s), {len(unlisted)} unlisted, {failures} failure(s)."]
    return "\n".join(lines) + "\n", failures


def check_clock_table(clock_table, report, crossings):
    """Periods for every clock of a crossing, consistent with the report's constraints."""
    problems = []
    periods = {}
    names = {crossing["to"] for crossing in crossings} | \
            {crossing["from"] for crossing in crossings if crossing["from"] != "async"}
    for name in sorted(names):
        rows = [row for row in clock_table if row["pattern"].fullmatch(name)]
        if len(rows) != 1:
            problems.append(f"clock {name} has {len(rows)} rows in the clock table, expected one")
            continue
        periods[name] = rows[0]["period"]
    for net, entry in report["fmax"].items():
        name = clean_net_name(net)
        if name in periods and "constraint" in entry:
            constraint = 1000.0 / entry["constraint"]
            if abs(constraint - periods[name]) > 0.01:
                problems.append(f"clock table gives {periods[name]:.2f} ns for {name}, the report "
                                f"constrains it to {constraint:.3f} ns")
    return periods, problems


def main():
    parser = argparse.ArgumentParser(description="Find every clock-domain crossing of a routed design and "
                                                 "check it against the committed crossing list")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--netlist", required=True, help="routed JSON written by nextpnr")
    parser.add_argument("--synthesized", help="JSON written by yosys for the same build, for the other names "
                                              "of each flop's output")
    parser.add_argument("--list", required=True, action="append",
                        help="rst file holding crossing list tables, repeatable")
    parser.add_argument("--variant", help="image, for entries whose number of bits differs between images")
    parser.add_argument("--title", default="Clock crossings")
    parser.add_argument("--out", help="markdown file to write")
    parser.add_argument("--bound", action="append", default=[], metavar="FROM:TO=NS",
                        help="bound of a related clock pair, used by entries whose bound is 'pair'")
    arguments = parser.parse_args()

    try:
        pair_bounds = {}
        for text in arguments.bound:
            match = re.fullmatch(r"([^:=]+):([^:=]+)=(\d+(?:\.\d+)?)", text)
            if not match:
                raise CrossingError(f"cannot parse --bound {text}, expected FROM:TO=NS")
            pair_bounds[(match.group(1), match.group(2))] = float(match.group(3))
        entries, clock_table = read_crossing_lists(arguments.list, arguments.variant)
        print(f"crossings.py: {len(entries)} listed crossing(s) in {', '.join(arguments.list)}")
        netlist = Netlist(load_json(arguments.netlist, "netlist"))
        if arguments.synthesized:
            netlist.add_aliases(load_json(arguments.synthesized, "synthesized netlist"))
        report = load_json(arguments.report, "report")
        arrivals = read_arrivals(report)
        model = TimingModel(netlist)
        clocks = Clocks(netlist)
        tracer = Tracer(netlist, model, clocks)
        crossings = find_crossings(netlist, model, clocks, tracer)
        print(f"crossings.py: {len(crossings)} crossing sink(s) traced in {arguments.netlist}")
        periods, clock_problems = check_clock_table(clock_table, report, crossings)
        results, unlisted, problems = evaluate(entries, crossings, netlist, model, tracer, clocks, arrivals,
                                               periods, pair_bounds)
        text, failures = render(arguments.title, entries, results, unlisted, problems, clock_problems)
    except CrossingError as error:
        print(f"crossings.py: FAILED: {error}", file=sys.stderr)
        return 1
    except (KeyError, TypeError, IndexError) as error:
        print(f"crossings.py: FAILED: unexpected netlist or report layout ({error!r})", file=sys.stderr)
        return 1

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"crossings.py: wrote {arguments.out}")

    # Short summary
    for entry in entries:
        result = results[entry["id"]]
        status = "ok" if not result["problems"] else "FAILED"
        print(f"  {entry['id']:>4} {entry['structure']:<18} {entry['from']:>10} -> {entry['to']:<10} "
              f"{figure_text(result):>30}, bound {bound_text(result):<26} {status}")
        for problem in dict.fromkeys(result["problems"]):
            print(f"       {entry['id']}: {problem}")
    for crossing in unlisted[:20]:
        print(f"  unlisted: {crossing['from']} -> {crossing['to']} into {crossing['names'][0]} "
              f"({crossing['port'] or 'cell'}) from {', '.join(crossing['source_names'])}")
    if len(unlisted) > 20:
        print(f"  ... and {len(unlisted) - 20} more unlisted crossing sink(s)")
    for problem in problems + clock_problems:
        print(f"  {problem}")
    if failures:
        print(f"crossings.py: FAILED: {failures} failure(s)", file=sys.stderr)
        return 1
    print(f"crossings.py: {len(entries)} crossing(s) listed, found and within their bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
