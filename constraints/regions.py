# Shell and core placement regions

import itertools
import os

# Shell units: region name, X0, Y0, X1, Y1, kept instances (path and dot)
# Both images run this file with --pre-place, so the shell keeps its regions
# whatever the core holds. X is the tile column (0 to 126) and Y the row
# (0 to 95), both inclusive. Synthesis keeps every listed instance as a
# module of its own, and a region holds exactly the cells inside it.
REGIONS = [
    ("receive_upper", 1, 11, 40, 46, ["core.carriers[0].receive.", "core.carriers[1].receive."]),
    ("receive_lower", 1, 47, 40, 90, ["core.carriers[2].receive.", "core.carriers[3].receive."]),
    ("framer_transmit", 86, 30, 125, 84, ["frame_builder.", "output_fifo."]),
    ("hyperram", 80, 56, 125, 94, ["host.capture."]),
    ("qspi", 60, 1, 100, 30, ["host.qspi."]),
    ("register_file", 64, 22, 100, 32, ["host.registers."]),
]

# Shell membership rule, written into the shell constraints dump
MEMBERSHIP_RULE = ("hierarchy 1: every placeable cell inside the listed kept instances, with the LUT RAM write "
                   "ports and carry cells that the packer adds to them, and no other cell")

# Core units: region name, X0, Y0, X1, Y1, instance prefixes
# Each region that holds multipliers spans exactly one DSP row (Y10, Y34 or
# Y58) and each span buffer lies on its carrier's EBR row (Y22, Y46, Y70 or
# Y82). The slip detectors of carriers 0 and 3 have no region, and that of
# carrier 1 takes X25-70, Y33-58, because with the boxes
# of release 1.3's first closure (detector 0 X30-85 Y1-22, detector 1
# X30-63 Y24-52, detector 3 X30-80 Y66-90) the 16QAM static placer's final
# legalisation ran past an hour or failed, and the heap placer found no site
# for a LUT of carrier 1's detector. Carrier 2's detector box holds only
# its block RAMs (CELL_TYPES), left of the output FIFOs' sites on R46; with
# its logic in the box too, one 16QAM seed was still legalising after 80
# minutes (record of the release 1.3 integration, trials Q to RS10).
# R10 holds carrier 0 and the demapper of carrier 1, R34 the
# estimators of carriers 1 and 2, and R58 the demapper of carrier 2 and
# carrier 3. No core box covers the logic tiles of the register file
# region (X64-100, Y23-32).
CORE_REGIONS = [
    ("estimator_0", 1, 1, 50, 24, ["core.carriers[0].pipeline.estimator."]),
    ("demapper_0", 48, 1, 72, 24, ["core.carriers[0].pipeline.demapper."]),
    ("buffer_0", 101, 12, 120, 30, ["core.carriers[0].pipeline.buffer."]),
    ("estimator_1", 1, 25, 48, 46, ["core.carriers[1].pipeline.estimator."]),
    ("detector_1", 25, 33, 70, 58, ["core.carriers[1].pipeline.detector."]),
    ("demapper_1", 72, 3, 96, 22, ["core.carriers[1].pipeline.demapper."]),
    ("buffer_1", 86, 33, 120, 48, ["core.carriers[1].pipeline.buffer."]),
    ("estimator_2", 49, 33, 120, 52, ["core.carriers[2].pipeline.estimator."]),
    ("detector_2", 45, 44, 110, 64, ["core.carriers[2].pipeline.detector."]),
    ("demapper_2", 72, 50, 96, 70, ["core.carriers[2].pipeline.demapper."]),
    ("buffer_2", 80, 60, 120, 76, ["core.carriers[2].pipeline.buffer."]),
    ("estimator_3", 1, 50, 48, 72, ["core.carriers[3].pipeline.estimator."]),
    ("demapper_3", 49, 50, 71, 72, ["core.carriers[3].pipeline.demapper."]),
    ("buffer_3", 70, 74, 120, 92, ["core.carriers[3].pipeline.buffer."]),
]

# Block RAM columns of the core regions that cover R46 inside the framer
# region (X86-125). Carrier 2's estimator and slip detector take R46 block
# RAMs only left of X86 and carrier 1's span buffer only its six sites at
# X87 to X98, so the ten sites from X100 stay for the output FIFOs of
# carriers 0 and 1, whose control logic lies at X117 to X122. Where the core
# took them, a FIFO's block RAM went to R70 and tx_sclk failed (record of
# the release 1.3 run).
EBR_COLUMNS = {"estimator_2": (49, 85), "detector_2": (45, 85), "buffer_1": (86, 99)}

# Core regions that take only the cells of the listed types. The slip
# detector of carrier 2 keeps its block RAMs off the output FIFOs' R46
# sites, while its logic is free.
CELL_TYPES = {"detector_2": {"DP16KD"}}

# Keep room for one more multiplier per estimator, because the built 16QAM
# estimator has 16 and may grow by a tenth (17)
DSP_ROWS = (10, 34, 58)
ROW_LIMIT = 40
ESTIMATOR_GROWTH = 1

# Fabric cells only, because I/O and clock cells sit where their pins put them
PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

# Write port cells of a LUT RAM, named after the RAM by the packer
RAM_WRITE_PORTS = {"RAMW_SLICE", "RAMW_BLOCK0", "RAMW_BLOCK1"}

# Output ports whose nets tie cells to fixed relative sites
CHAIN_PORTS = {"FCO", "OFX", "WCKO", "WREO"} | {f"WDO{n}" for n in range(4)} | {f"WADO{n}" for n in range(4)}


def sites(context):
    """Collect the sites of each placeable type in every region."""
    found = {region[0]: {cell_type: set() for cell_type in PLACEABLE} for region in REGIONS + CORE_REGIONS}
    for bel in context.getBels():
        bel_type = str(context.getBelType(bel))
        if bel_type not in PLACEABLE:
            continue
        location = context.getBelLocation(bel)
        for region, x0, y0, x1, y1, _ in REGIONS + CORE_REGIONS:
            if inside(region, bel_type, location, x0, y0, x1, y1):
                found[region][bel_type].add((location.x, location.y, location.z))
    return found


def inside(region, bel_type, location, x0, y0, x1, y1):
    """Tell whether a site of the given type belongs to a region."""
    if not (x0 <= location.x <= x1 and y0 <= location.y <= y1):
        return False
    if bel_type == "DP16KD" and region in EBR_COLUMNS:
        first, last = EBR_COLUMNS[region]
        return first <= location.x <= last
    return True


def create_regions(context):
    """Create every region, each a rectangle less the block RAMs it leaves out."""
    limited = {}
    for region, x0, y0, x1, y1, _ in REGIONS + CORE_REGIONS:
        if region not in EBR_COLUMNS:
            context.createRectangularRegion(region, x0, y0, x1, y1)
        else:
            limited[region] = (x0, y0, x1, y1)
    if not limited:
        return

    # Build a limited region bel by bel, starting from its corner tile,
    # which holds no block RAM
    for region, (x0, y0, x1, y1) in limited.items():
        context.createRectangularRegion(region, x0, y0, x0, y0)
    for bel in context.getBels():
        bel_type = str(context.getBelType(bel))
        location = context.getBelLocation(bel)
        for region, (x0, y0, x1, y1) in limited.items():
            if inside(region, bel_type, location, x0, y0, x1, y1):
                context.addBelToRegion(region, bel)


def instances(context):
    """Map every kept module instance to the names of the cells inside it.

    nextpnr keeps the hierarchy of the synthesized JSON, so each instance
    that synthesis did not flatten has an entry whose leaf cells are its
    own cells, packed ones included.
    """
    entries, top = {}, None
    for key, entry in context.hierarchy:
        leaves, children = [], []
        for _, cell_name in entry.leaf_cells:
            leaves.append(str(cell_name))
        for _, child in entry.hier_cells:
            children.append(str(child))
        entries[str(key)] = (str(entry.name), leaves, children)
        if not str(entry.parent):
            top = str(key)
    if top is None:
        raise RuntimeError("regions: the netlist has no top-level hierarchy entry")

    # Walk down from the top, naming each instance by its cell path
    paths = {}

    def walk(key, path):
        name, leaves, children = entries[key]
        cells = set(leaves)
        for child in children:
            child_path = entries[child][0] if path is None else f"{path}.{entries[child][0]}"
            cells |= walk(child, child_path)
        if path is not None:
            paths[path] = cells
        return cells

    walk(top, None)
    return paths


def shell_members(kept, names):
    """Give each shell region the cells of its kept instances.

    Stop when an instance was flattened, or when a cell outside the
    instance carries its name, because such a cell would belong to the
    shell by name but not by hierarchy.
    """
    owner, ordered = {}, sorted(names)
    for path, members in kept.items():
        for name in members:
            owner.setdefault(name, path)
    faults, region_of = [], {}
    for region, _, _, _, _, prefixes in REGIONS:
        for prefix in prefixes:
            path = prefix.rstrip(".")
            if path not in kept:
                faults.append(f"{path} ({region}) is not a kept module instance")
                continue
            members = set(kept[path])
            if not members:
                faults.append(f"{path} ({region}) holds no cell")

            # Add the write port cells that the packer split off a LUT RAM
            # of the instance, because nextpnr files them at the top level
            strays = []
            for name in ordered:
                if not name.startswith(prefix) or name in members:
                    continue
                base, _, suffix = name.rpartition("$")
                if suffix in RAM_WRITE_PORTS and name not in owner and any(
                        f"{base}$DPRAM_COMB{half}" in members for half in range(4)):
                    members.add(name)
                else:
                    strays.append(name)
            if strays:
                faults.append(f"{len(strays)} cells outside {path} carry its name, first {strays[0]}")
            for name in members:
                if region_of.setdefault(name, region) != region:
                    faults.append(f"{name} lies in {region} and {region_of[name]}")
    if faults:
        raise RuntimeError("regions: shell hierarchy: " + "; ".join(faults))
    return region_of


def chains(context):
    """Map each cell to the first cell of its carry chain or LUT RAM group.

    nextpnr places these cells at fixed offsets from each other, so a chain
    whose cells are constrained to different regions, or only in part, can
    never be legalised.
    """
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for name, cell in context.cells:
        for port_name, port in cell.ports:
            if str(port_name) not in CHAIN_PORTS or port.net is None:
                continue
            if str(port.net.driver.cell.name) != name:
                continue
            for user in port.net.users:
                parent[root(str(user.cell.name))] = root(name)
    return root


def foreign(context, shell):
    """Find the core LUTs whose loads all lie outside their unit.

    Yosys names a LUT after one of its nets, so a LUT that serves another
    unit can carry the name of the core unit whose signal it reads. A core
    LUT none of whose loads is in its own unit is not placed in that unit,
    and neither is a LUT that feeds only such LUTs. Each of them joins the
    one core unit that all its loads lie in, and stays free otherwise.
    Shell cells never take part. Returns the set of such LUTs and the map of
    those that join a unit.
    """
    def unit(name):
        if name in shell:
            return None
        for region, _, _, _, _, prefixes in CORE_REGIONS:
            if name.startswith(tuple(prefixes)):
                return region
        return None

    loads = {}
    for name, cell in context.cells:
        if str(cell.type) != "TRELLIS_COMB" or unit(name) is None:
            continue
        users = []
        for port_name, port in cell.ports:
            if int(port.type) != 1 or port.net is None:
                continue
            for user in port.net.users:
                user_name = str(user.cell.name)
                # Skip cells that nextpnr named, which belong to no unit
                if "." in user_name and not user_name.startswith("$"):
                    users.append(user_name)
        loads[name] = users
    outside = set()
    changed = True
    while changed:
        changed = False
        for name, users in loads.items():
            if name in outside or not users:
                continue
            region = unit(name)
            if not any(unit(user) == region and user not in outside for user in users):
                outside.add(name)
                changed = True

    # A free LUT whose loads all lie in one other core unit joins that unit,
    # so that it is placed next to the cells it feeds. The comparator of a
    # span buffer's queue, named after the detector's span_valid, was placed
    # 22 rows from its buffer when it was left free (record of the release
    # 1.3 integration). A LUT that feeds such LUTs joins too, once they have.
    adopted = {}
    changed = True
    while changed:
        changed = False
        for name in outside:
            if name in adopted:
                continue
            owners = set()
            for user in loads[name]:
                owners.add(adopted.get(user) if user in outside else unit(user))
            if len(owners) == 1 and None not in owners:
                adopted[name] = owners.pop()
                changed = True
    return outside, adopted


def check_rows(demand, found):
    """Check the multipliers of every DSP row and every overlapping set.

    A set of regions that share multiplier sites must fit in the union of
    their sites, growth included, so each set of overlapping regions is
    counted as well as each region and each row.
    """
    faults, reserve, row_of = [], {}, {}
    for region, x0, y0, x1, y1, _ in CORE_REGIONS:
        count = demand[region]["MULT18X18D"]
        if not count:
            continue
        rows = [row for row in DSP_ROWS if y0 <= row <= y1]
        if len(rows) != 1:
            faults.append(f"{region} spans DSP rows {rows}, not one")
            continue
        row_of[region] = rows[0]
        reserve[region] = count + (ESTIMATOR_GROWTH if region.startswith("estimator") else 0)
    for region in reserve:
        if reserve[region] > len(found[region]["MULT18X18D"]):
            faults.append(f"{region} needs {reserve[region]} multipliers with growth, "
                          f"{len(found[region]['MULT18X18D'])} sites")

    # Count each row against its limit
    for row in DSP_ROWS:
        used = sum(count for region, count in reserve.items() if row_of[region] == row)
        print(f"regions: DSP row R{row}: {used} of 52 multipliers with growth, limit {ROW_LIMIT}")
        if used > ROW_LIMIT:
            faults.append(f"DSP row R{row} needs {used} multipliers with growth, above {ROW_LIMIT}")

    # Count every set of regions that share sites against their union
    groups, seen = [], set()
    for region in sorted(reserve):
        if region in seen:
            continue
        group, queue = [], [region]
        seen.add(region)
        while queue:
            current = queue.pop()
            group.append(current)
            for other in sorted(reserve):
                if other not in seen and found[current]["MULT18X18D"] & found[other]["MULT18X18D"]:
                    seen.add(other)
                    queue.append(other)
        if len(group) > 1:
            groups.append(sorted(group))
    for group in groups:
        if len(group) > 12:
            faults.append(f"{len(group)} multiplier regions overlap, too many to check: {', '.join(group)}")
            continue
        for size in range(2, len(group) + 1):
            for subset in itertools.combinations(group, size):
                union = set().union(*(found[region]["MULT18X18D"] for region in subset))
                needed = sum(reserve[region] for region in subset)
                if needed > len(union):
                    faults.append(f"{' and '.join(subset)} need {needed} multipliers with growth, "
                                  f"{len(union)} sites in their union")
        union = set().union(*(found[region]["MULT18X18D"] for region in group))
        print(f"regions: {', '.join(group)} share multiplier sites: "
              f"{sum(reserve[region] for region in group)} with growth on {len(union)} sites")
    return sorted(set(faults))


def dump(path, demand, kept):
    """Write the generated shell constraints in a fixed, sorted form."""
    lines = ["shell constraints 1", f"rule {MEMBERSHIP_RULE}", "placeable " + " ".join(sorted(PLACEABLE))]
    for region, x0, y0, x1, y1, prefixes in sorted(REGIONS):
        paths = " ".join(sorted(prefix.rstrip(".") for prefix in prefixes))
        lines.append(f"region {region} X{x0}-{x1} Y{y0}-{y1} {paths}")
    held = {prefix.rstrip(".") for region in REGIONS for prefix in region[5]}
    lines += [f"free {path}" for path in sorted(kept) if path not in held and not any(
        path.startswith(other + ".") for other in held)]

    # Counts differ per image, because the shell units are as wide as the variant
    lines.append("information")
    for region in sorted(region[0] for region in REGIONS):
        for cell_type in sorted(PLACEABLE):
            if demand[region][cell_type]:
                lines.append(f"cells {region} {cell_type} {demand[region][cell_type]}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"regions: shell constraints written to {path}")


def constrain(context):
    # Copy the names with a plain loop, since nextpnr's cell map iterator
    # fails inside a comprehension under Python 3.13
    names = []
    for name, cell in context.cells:
        names.append((name, str(cell.type)))
    types = dict(names)

    # Give the shell regions their instances by hierarchy
    kept = instances(context)
    shell = shell_members(kept, types)
    region_of = {name: region for name, region in shell.items() if types[name] in PLACEABLE}

    # Give the core regions their cells by name, leaving free LUTs out
    found = sites(context)
    root = chains(context)
    empty, full, split = [], [], []
    outside, adopted = foreign(context, shell)
    print(f"regions: {len(outside)} core LUTs feed only other units, "
          f"{len(adopted)} of them join the one unit they feed, {len(outside) - len(adopted)} stay free")
    create_regions(context)
    for region, x0, y0, x1, y1, prefixes in CORE_REGIONS:
        for prefix in prefixes:
            if not any(name.startswith(prefix) for name, _ in names):
                empty.append(f"{region}: {prefix}")
        for name, cell_type in names:
            if cell_type in CELL_TYPES.get(region, PLACEABLE) and name.startswith(tuple(prefixes)) \
                    and name not in outside and name not in shell:
                region_of[name] = region

    # A chain takes one region, so a LUT joins another unit only when no
    # cell of its chain has a region of its own that differs
    chain_owner = {}
    for name, region in region_of.items():
        chain_owner.setdefault(root(name), set()).add(region)
    for name, region in adopted.items():
        chain_owner.setdefault(root(name), set()).add(region)
    for name, region in sorted(adopted.items()):
        if len(chain_owner[root(name)]) == 1 and types[name] in CELL_TYPES.get(region, PLACEABLE):
            region_of[name] = region

    # Give every chain the region of its cells. A shell chain takes in only
    # the carry cells that the packer added to it, because nextpnr files
    # them at the top level.
    chain_region, shell_regions = {}, {region[0] for region in REGIONS}
    for name, region in region_of.items():
        previous = chain_region.setdefault(root(name), region)
        if previous != region:
            split.append(f"{name} ({region} and {previous})")
    for name, cell_type in names:
        if cell_type in PLACEABLE and root(name) in chain_region:
            region = chain_region[root(name)]
            if region in shell_regions and shell.get(name) != region:
                if name.startswith("$nextpnr_CCU2C_") and name not in shell and not any(
                        name in members for members in kept.values()):
                    shell[name] = region
                else:
                    split.append(f"{name} (outside the instances of {region}, chained into it)")
            region_of[name] = region

    # Constrain the cells and check that every region has room
    demand = {region[0]: dict.fromkeys(PLACEABLE, 0) for region in REGIONS + CORE_REGIONS}
    for name, region in region_of.items():
        context.constrainCellToRegion(name, region)
        demand[region][types[name]] += 1
    for region, x0, y0, x1, y1, _ in REGIONS + CORE_REGIONS:
        used = ", ".join(f"{cell_type} {demand[region][cell_type]}/{len(found[region][cell_type])}"
                         for cell_type in sorted(PLACEABLE) if demand[region][cell_type])
        print(f"regions: {region} X{x0}-{x1} Y{y0}-{y1}: {used}")
        for cell_type, count in demand[region].items():
            if count > len(found[region][cell_type]):
                full.append(f"{region} needs {count} {cell_type} of {len(found[region][cell_type])}")
    full += check_rows(demand, found)
    loose = sorted(name for name, cell_type in names if cell_type == "MULT18X18D" and name not in region_of)
    if loose:
        full.append(f"{len(loose)} multipliers lie in no region, first {loose[0]}")

    # Stop when a unit is missing, since its region would silently float,
    # or when a region is too small or a chain spans two regions, since the
    # legaliser would not finish
    if empty:
        raise RuntimeError("regions: no cell matches " + ", ".join(empty))
    if full:
        raise RuntimeError("regions: " + "; ".join(full))
    if split:
        raise RuntimeError("regions: chains span two regions: " + "; ".join(split[:5]))

    # Write the shell constraints for the unchanged-shell check
    if os.environ.get("SHELL_CONSTRAINTS"):
        dump(os.environ["SHELL_CONSTRAINTS"], demand, kept)


if "ctx" in globals():
    constrain(ctx)  # noqa: F821
