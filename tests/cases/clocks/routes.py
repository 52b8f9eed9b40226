#!/usr/bin/env python3
# Clock route cases for check_clock_routes.py

import argparse
import copy
import json
import os
import sys

# Clock nets as nextpnr-ecp5 routed them in the QPSK image (seed 1), wires only
NETS = {
    "osc_ul$TRELLIS_IO_IN": ["X4/Y0/JPADDIA_PIO", "X1/Y4/JREFCLK0_4", "X1/Y4/REFCLK0", "X1/Y4/CLK0_PLLREFCS",
                             "X1/Y4/PLLCSOUT_PLLREFCS", "X1/Y4/CLKI_PLL"],
    "osc_ur$TRELLIS_IO_IN": ["X121/Y0/JPADDIA_PIO", "X125/Y4/JREFCLK0_4", "X125/Y4/REFCLK0", "X125/Y4/CLK0_PLLREFCS",
                             "X125/Y4/PLLCSOUT_PLLREFCS", "X125/Y4/CLKI_PLL"],
    "osc_lr$TRELLIS_IO_IN": ["X126/Y92/JPADDIC_PIO", "X124/Y94/JREFCLK0_3", "X124/Y94/REFCLK0", "X124/Y94/CLK0_PLLREFCS",
                             "X124/Y94/PLLCSOUT_PLLREFCS", "X124/Y94/CLKI_PLL"],
    "clocks.tx_pll_clk": ["X126/Y46/JCLK1_ECLKBRIDGECS0", "X126/Y47/JECLKI0", "X126/Y46/JCLK0_ECLKBRIDGECS0",
                          "X126/Y46/JECLKI0", "X0/Y0/G_JURCPLL0CLKOP", "X125/Y4/JCLKOP_PLL"],
    "clocks.tx_bridge_clk": ["X126/Y46/ECLKI_BRGECLKSYNC0", "X126/Y46/ECSOUT_ECLKBRIDGECS0"],
    "tx_eclk": ["X126/Y47/JECLK0", "X126/Y47/JBRGECLK0", "X126/Y46/JECLK0", "X126/Y46/JBRGECLK0", "X0/Y0/G_JBRGECLK0",
                "X0/Y0/G_JRECLK0", "X126/Y46/JECLKO_BRGECLKSYNC0"],
    "tx_eclk$eclk2_0": ["X126/Y46/CLKI_CLKDIV0", "X126/Y46/CLKI0"]
                       + [f"X126/Y{y}/ECLKA{end}" for y in (44, 35, 38, 41) for end in ("_IOLOGIC", "")],
    "tx_eclk$eclk3_0": [f"X126/Y{y}/ECLKA{end}" for y in (47, 53, 71, 77, 83, 50, 56, 80, 74, 86)
                        for end in ("_IOLOGIC", "")],
}

GENERAL_WIRE = "X20/Y6/H02E0101"


def routing(wires):
    return "".join(f"{wire};;5;" for wire in wires)


def wires_of(net):
    return [w for w in net["attributes"].get("ROUTING", "").split(";")[0::3] if w.strip()]


def find(netnames, suffix):
    names = [n for n in netnames if n == suffix or n.endswith("." + suffix)]
    if len(names) != 1:
        sys.exit(f"routes: net {suffix} found {len(names)} times")
    return names[0]


# Each fault changes the nets and names the error that the check must give
def reference_general(nets):
    name = "osc_ul$TRELLIS_IO_IN"
    nets[name].insert(2, GENERAL_WIRE)


def reference_unrouted(nets):
    nets["osc_lr$TRELLIS_IO_IN"] = []


def bridge_missed(nets, names):
    source = names["tx_pll_clk"]
    nets[source] = [w for w in nets[source] if "ECLKBRIDGECS" not in w and "JECLKI" not in w] + [GENERAL_WIRE]


def bank_load_lost(nets, names):
    bank = names["eclk2"]
    wires = nets[bank]
    last = max(i for i, w in enumerate(wires) if w.endswith("/ECLKA_IOLOGIC"))
    del wires[last]


def edge_clock_general(nets, names):
    nets[names["tx_eclk"]].append(GENERAL_WIRE)


def bank_edge_clock_missing(nets, names):
    del nets[names["eclk3"]]


FAULTS = [
    ("reference-general", "osc_ul: reaches the core PLL through", lambda nets, names: reference_general(nets)),
    ("reference-unrouted", "osc_lr: not routed", lambda nets, names: reference_unrouted(nets)),
    ("bridge-missed", "transmit PLL reaches the bridge through", bridge_missed),
    ("bank-load-lost", "bank 2 edge clock reaches 3 IOLOGIC, expected 4", bank_load_lost),
    ("edge-clock-general", "tx_eclk leaves the edge clock network", edge_clock_general),
    ("bank-edge-clock-missing", "tx_eclk is not on one edge clock of bank 3", bank_edge_clock_missing),
]


def write(path, nets, others):
    netnames = dict(others)
    for name, wires in nets.items():
        netnames[name] = {"bits": [], "attributes": {"ROUTING": routing(wires)}}
    with open(path, "w") as handle:
        json.dump({"modules": {"demod_top": {"netnames": netnames}}}, handle)


def main():
    parser = argparse.ArgumentParser(description="Write clock route cases, one netlist for each fault")
    parser.add_argument("--out", help="folder for the netlists")
    parser.add_argument("--from", dest="routed", help="take the clock nets from this routed netlist")
    parser.add_argument("--list", action="store_true", help="print each fault and the error it must give")
    arguments = parser.parse_args()

    if arguments.list:
        for name, message, _ in FAULTS:
            print(f"{name}@{message}")
        return
    if not arguments.out:
        parser.error("--out is required")

    # Clock nets of a routed netlist, or the ones above
    if arguments.routed:
        with open(arguments.routed) as handle:
            module = next(iter(json.load(handle)["modules"].values()))
        netnames = module["netnames"]
        eclk = find(netnames, "tx_eclk")
        names = {"tx_pll_clk": find(netnames, "tx_pll_clk"), "tx_bridge_clk": find(netnames, "tx_bridge_clk"),
                 "tx_eclk": eclk}
        for bank in (2, 3):
            banked = [n for n in netnames if n.startswith(f"{eclk}$eclk{bank}_")]
            if len(banked) != 1:
                sys.exit(f"routes: {len(banked)} edge clock nets of bank {bank} in {arguments.routed}")
            names[f"eclk{bank}"] = banked[0]
        selected = [f"osc_{side}$TRELLIS_IO_IN" for side in ("ul", "ur", "lr")] + list(names.values())
        missing = [n for n in selected if n not in netnames]
        if missing:
            sys.exit(f"routes: {', '.join(missing)} not in {arguments.routed}")
        nets = {n: wires_of(netnames[n]) for n in selected}
    else:
        nets = copy.deepcopy(NETS)
        names = {"tx_pll_clk": "clocks.tx_pll_clk", "tx_bridge_clk": "clocks.tx_bridge_clk", "tx_eclk": "tx_eclk",
                 "eclk2": "tx_eclk$eclk2_0", "eclk3": "tx_eclk$eclk3_0"}

    # A few unrelated nets, so the names must be found among others
    others = {"core_clk": {"bits": [], "attributes": {"ROUTING": routing([GENERAL_WIRE])}},
              "clocks.tx_pll_clk_unused": {"bits": [], "attributes": {}}}

    os.makedirs(arguments.out, exist_ok=True)
    write(os.path.join(arguments.out, "good.json"), nets, others)
    print(f"routes: good.json with {len(nets)} clock nets")
    for name, message, plant in FAULTS:
        faulty = copy.deepcopy(nets)
        plant(faulty, names)
        if faulty == nets:
            sys.exit(f"routes: fault {name} changed nothing")
        write(os.path.join(arguments.out, f"{name}.json"), faulty, others)
        print(f"routes: {name}.json, must fail with '{message}'")


if __name__ == "__main__":
    main()
