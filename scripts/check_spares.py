#!/usr/bin/env python3
# Spare cell check

import argparse
import math
import re
import sys
from bisect import bisect_right
from collections import Counter, defaultdict
from pathlib import Path

REACH = 40.0
UTILIZATION_TARGET = {("slice", "final"): 63.0, ("rebalancer", "final"): 64.0}
UTILIZATION_MARGIN = 0.5
PHYSICAL = ("FILLER", "DECAP")
SPARE_NAME = re.compile(r"spare_g(\d\d)_([a-z0-9]+)_(\d+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Kinds of a group: (least count, master, flavour), where None takes the level's majority flavour
GROUP_MIX = {
    "inv": (2, "INVx1", None),
    "buf": (2, "BUFx2", None),
    "nand2": (2, "NAND2xp5", None),
    "nor2": (2, "NOR2xp33", None),
    "aoi22": (1, "AOI22xp5", None),
    "oai22": (1, "OAI22xp5", None),
    "xor2": (1, "XOR2xp5", None),
    "mux": (1, "AO22x1", None),
    "dff": (2, "SDFHx1", "L"),
    "icg": (1, "ICGx1", "L"),
    "tie": (1, "TIELOx1", "L"),
}
SCAN_PINS = ("SI", "SE")
LEVELS = ("slice", "rebalancer", "engine")
REVISIONS = ("base", "final")
PENDING_PREFIX = "spares-"


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []
        self.listed = []
        self.listed_misses = {}

    def result(self, name, passed, detail):
        if not passed and name in self.listed_misses:
            print(f"FAIL {name} (a listed miss): {detail}; pending: {self.listed_misses[name]}", flush=True)
            self.listed.append(name)
            return
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed.append(name)


def read_pending(path, level, revision):
    """Items that the pending list names as misses of one level and revision, with their rows' text."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        key, _, text = line.strip().replace("\t", " ").partition(" ")
        if not key.startswith(PENDING_PREFIX) or line.startswith("#"):
            continue
        parts = key[len(PENDING_PREFIX):].split("-", 2)
        if len(parts) != 3 or parts[0] not in LEVELS or parts[1] not in REVISIONS or not text.strip():
            raise ParseError(f"{path}: {key} is no row of the form {PENDING_PREFIX}LEVEL-REVISION-ITEM "
                             f"with a figure and reason")
        if parts[:2] == [level, revision]:
            rows[parts[2].replace("-", " ")] = text.strip()
    return rows


def listed(faults, limit=4):
    more = f" and {len(faults) - limit} more" if len(faults) > limit else ""
    return "; " + "; ".join(faults[:limit]) + more if faults else ""


# LEF

def read_lef(paths):
    """Sizes, classes and pins of every macro, and the sizes of the sites."""
    masters, sites = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                raise ParseError(f"{path}: macro {match.group(1)} has no SIZE")
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                       "class": kind.group(1) if kind else "CORE", "pins": pins}
    return masters, sites


# DEF

def def_entries(lines, header, path):
    """Entries of a section, each joined up to its ';', with the count that its header gives."""
    expected = int(header.split()[1])
    entries, entry = [], []
    for number, line in lines:
        line = line.strip()
        if line.startswith("END "):
            if entry or len(entries) != expected:
                raise ParseError(f"{path}:{number}: {len(entries)} entries where {header} was read")
            return entries
        entry.append(line)
        if line.endswith(";"):
            entries.append((number, " ".join(entry)))
            entry = []
    raise ParseError(f"{path}: {header} has no END")


def net_entries(lines, header, path):
    """Name and connections of every net, with the routing skipped."""
    expected = int(header.split()[1])
    nets = {}
    name, head, routing = None, [], False
    for number, line in lines:
        line = line.strip()
        if name is None:
            if line.startswith("END "):
                if len(nets) != expected:
                    raise ParseError(f"{path}:{number}: {len(nets)} nets where {header} was read")
                return nets
            match = re.match(r"- (\S+)", line)
            if not match:
                raise ParseError(f"{path}:{number}: cannot read the net {line[:60]}")
            name, head, routing = match.group(1).replace("\\", ""), [line[match.end():]], False
        elif not routing:
            head.append(line)
        if not routing and ("+" in head[-1] or line.endswith(";")):
            routing = True
            text = " ".join(head).split("+")[0].rstrip(" ;")
            pins = re.findall(r"\( (\S+) (\S+) \)", text)
            if re.sub(r"\( \S+ \S+ \)", "", text).strip():
                raise ParseError(f"{path}:{number}: cannot read the connections of {name}")
            nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
        if line.endswith(";"):
            name = None
    raise ParseError(f"{path}: {header} has no END")


def read_def(path):
    print(f"check_spares: reading {path}", flush=True)
    design = {"rows": [], "components": {}, "nets": {}, "blockages": []}
    units = None
    lines = enumerate(Path(path).read_text().splitlines(), 1)
    last = ""
    for number, line in lines:
        line = line.strip()
        words = line.split()
        last = line or last
        section = words[0] if len(words) == 3 and words[1].isdigit() and words[2] == ";" else None
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["ROW"]:
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) \d+ ;$", line)
            if not match or not units:
                raise ParseError(f"{path}:{number}: cannot read the row {line[:60]}")
            site, x, y, count, step = match.groups()
            design["rows"].append((site, int(x) / units, int(y) / units, int(count), int(step) / units))
        elif section == "COMPONENTS":
            for entry_number, entry in def_entries(lines, line, path):
                match = re.match(r"- (\S+) (\S+)", entry)
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
                unplaced = re.search(r"\+ UNPLACED|^- \S+ \S+( \+ (SOURCE|WEIGHT) \S+)* ;$", entry)
                if not match or not (place or unplaced):
                    raise ParseError(f"{path}:{entry_number}: cannot read the component {entry[:60]}")
                status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
                origin = (int(x) / units, int(y) / units) if place else None
                design["components"][match.group(1).replace("\\", "")] = (match.group(2), status, origin, orient)
        elif section == "NETS":
            design["nets"] = net_entries(lines, line, path)
        elif section == "BLOCKAGES":
            for _, entry in def_entries(lines, line, path):
                match = re.search(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if match:
                    design["blockages"].append([int(value) / units for value in match.groups()])
        elif section or words == ["PROPERTYDEFINITIONS"]:
            for _, inner in lines:
                if inner.strip() == f"END {words[0]}":
                    break
    if last != "END DESIGN":
        raise ParseError(f"{path}: no END DESIGN at the end")
    for key in ("rows", "components", "nets"):
        if not design[key]:
            raise ParseError(f"{path}: no {key} found")
    return design


# Netlist

def read_netlist(path):
    """Master and pin nets of every spare instance in a flat netlist."""
    print(f"check_spares: reading {path}", flush=True)
    text = Path(path).read_text()
    if not re.search(r"^module \S+", text, re.M) or not re.search(r"^endmodule", text, re.M):
        raise ParseError(f"{path}: no module")
    spares = {}
    for match in re.finditer(r"^\s*(\w+)\s+\\?(spare_\S+?)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master == "module":
            continue
        pins = re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", body)
        spares[name] = (master, {pin: net.lstrip("\\") for pin, net in pins if net})
    if len(spares) != len(re.findall(r"(?<!module )\\?\bspare_\w+\s*\(", text)):
        raise ParseError(f"{path}: cannot read every spare instance")
    return spares


# Placement

def placed_box(origin, orient, master):
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


def row_reach(row, centres, height):
    """The site of a row farthest from the nearest group centre, as (distance, x)."""
    _, start, y, count, step = row
    apexes = sorted((gx, abs(gy - y - height / 2)) for gx, gy in centres)
    positions = [gx for gx, _ in apexes]
    heights = [dy for _, dy in apexes]

    # lower each apex to the nearest distance there, so that two neighbours bound every span
    for index in range(1, len(heights)):
        heights[index] = min(heights[index], heights[index - 1] + positions[index] - positions[index - 1])
    for index in range(len(heights) - 2, -1, -1):
        heights[index] = min(heights[index], heights[index + 1] + positions[index + 1] - positions[index])

    def distance(site):
        x = start + (site + 0.5) * step
        index = bisect_right(positions, x)
        near = [heights[index - 1] + x - positions[index - 1]] if index > 0 else []
        near += [heights[index] + positions[index] - x] if index < len(positions) else []
        return min(near), x

    # take the row ends and the sites beside each peak between neighbouring groups
    sites = {0, count - 1}
    for index in range(len(positions) - 1):
        peak = (positions[index] + positions[index + 1] + heights[index + 1] - heights[index]) / 2
        site = math.floor((peak - start) / step - 0.5)
        sites.update(candidate for candidate in (site, site + 1) if 0 <= candidate < count)
    return max(distance(site) for site in sites)


def utilization(design, masters, leave_out=()):
    cells = macros = 0.0
    for name, (master, *_) in design["components"].items():
        size = masters[master]
        area = size["width"] * size["height"]
        if size["class"] == "BLOCK":
            macros += area
        elif not master.startswith(PHYSICAL) and name not in leave_out:
            cells += area
    boxes = [(row[1], row[2], row[1] + row[3] * row[4], row[2] + design["row_height"]) for row in design["rows"]]
    boxes += [placed_box(origin, orient, masters[master]) for master, _, origin, orient in design["components"].values()
              if origin and masters[master]["class"] == "BLOCK"]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    area = (core[2] - core[0]) * (core[3] - core[1])
    area -= sum((box[2] - box[0]) * (box[3] - box[1]) for box in design["blockages"])
    return 100.0 * (cells + macros) / area, area


# Checks

def clock_nets(design, masters, spares):
    """Nets joined through buffers and inverters to the clock pins of ordinary registers."""
    nets = {net for net, pins in design["nets"].items()
            if any(instance not in spares and instance in design["components"]
                   and masters[design["components"][instance][0]]["pins"].get(pin, ("", ""))[1] == "CLOCK"
                   for instance, pin in pins)}
    buffers = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            master = design["components"].get(instance, ("",))[0]
            if instance not in spares and re.match(r"(BUF|INV|HB|CKINV)", master):
                buffers.setdefault(instance, []).append(net)
    links = defaultdict(set)
    for joined in buffers.values():
        if len(joined) == 2:
            links[joined[0]].add(joined[1])
            links[joined[1]].add(joined[0])
    pending = list(nets)
    while pending:
        for net in links[pending.pop()] - nets:
            nets.add(net)
            pending.append(net)
    return nets


def check_level(report, design, netlist, masters, level, revision, in_use=None):
    components = design["components"]
    spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
    flavours = Counter(FLAVOUR.search(master).group(1) for name, (master, *_) in components.items()
                       if name not in spares and FLAVOUR.search(master) and not master.startswith(PHYSICAL + ("TAPCELL",)))
    logic = flavours.most_common(1)[0][0] if flavours else "R"

    # utilization with and without the spares
    target = UTILIZATION_TARGET.get((level, revision))
    with_spares, area = utilization(design, masters)
    without_spares, _ = utilization(design, masters, spares)
    print(f"check_spares: utilization {with_spares:.2f}% with spares, {without_spares:.2f}% without, "
          f"of {area:.0f} um2" + ("" if target else f", no target for the {revision} {level}"), flush=True)
    if not spares:
        report.result("spare groups", False, f"no spare groups in the {revision} {level}")
        return

    # gather the groups
    groups = defaultdict(dict)
    faults = [f"{name} does not follow spare_gKK_kind_N" for name in spares if not SPARE_NAME.match(name)]
    for name in spares:
        match = SPARE_NAME.match(name)
        if match:
            groups[match.group(1)][name] = match.group(2)
    numbers = sorted(int(group) for group in groups)
    if numbers != list(range(len(numbers))):
        faults.append("groups are not numbered from 00 without gaps")
    for group, members in sorted(groups.items()):
        kinds = Counter(members.values())
        short = [f"{count - kinds[kind]} {kind}" for kind, (count, _, _) in GROUP_MIX.items() if kinds[kind] < count]
        if short:
            faults.append(f"g{group} lacks " + ", ".join(short))
    least = sum(count for count, _, _ in GROUP_MIX.values())
    report.result("spare groups", not faults, f"{len(groups)} groups, each to hold the mix of {least} cells" + listed(faults))

    # masters, area and placement status
    faults = []
    for group, members in groups.items():
        for name, kind in members.items():
            if kind in GROUP_MIX:
                _, stem, flavour = GROUP_MIX[kind]
                expected = f"{stem}_ASAP7_75t_{flavour or logic}"
                if spares[name][0] != expected:
                    faults.append(f"{name} is {spares[name][0]}, not {expected}")
    report.result("spare masters", not faults, f"logic spares _{logic} (the level's majority), "
                  f"flops, clock gates and ties _L" + listed(faults))
    area = sum(masters[master]["width"] * masters[master]["height"] for master, *_ in spares.values())
    print(f"check_spares: {len(spares)} spares in {len(groups)} groups, {area:.2f} um2", flush=True)
    loose = [f"{name} is {status}" for name, (_, status, _, _) in spares.items() if status != "FIXED"]
    report.result("spares fixed", not loose, f"{len(spares) - len(loose)} of {len(spares)} FIXED" + listed(loose))

    # reach of the groups over every row site
    centres = {}
    for group, members in groups.items():
        boxes = [placed_box(spares[name][2], spares[name][3], masters[spares[name][0]])
                 for name in members if spares[name][2]]
        if boxes:
            centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    if centres:
        worst = max((*row_reach(row, centres.values(), design["row_height"]), row[2] + design["row_height"] / 2)
                    for row in design["rows"])
        report.result("spare reach", worst[0] <= REACH,
                      f"farthest row site {worst[0]:.2f} um from its nearest group, at ({worst[1]:.2f}, "
                      f"{worst[2]:.2f}) um, limit {REACH:.0f}")
    else:
        report.result("spare reach", False, "no spare group is placed")

    # connections of every spare pin
    pin_nets = defaultdict(dict)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance in spares:
                pin_nets[instance][pin] = net
    clocks = clock_nets(design, masters, spares)
    inputs, outputs, clocked, scan, ties = [], [], [], [], []
    counts = Counter()
    taken = defaultdict(list)
    for name, (master, *_) in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        tie = f"spare_g{match.group(1)}_lo" if match else None
        kind = match.group(2) if match else None
        if in_use is not None and name in in_use:
            lifted = [pin for pin, (direction, use) in masters[master]["pins"].items()
                      if direction == "INPUT" and use not in ("POWER", "GROUND") and pin_nets[name].get(pin) != tie]
            taken[name] = lifted
            continue
        for pin, (direction, use) in masters[master]["pins"].items():
            net = pin_nets[name].get(pin)
            others = [entry for entry in design["nets"].get(net, []) if entry != (name, pin)]
            if use in ("POWER", "GROUND") or kind == "tie":
                continue
            if use == "CLOCK":
                counts["clock"] += 1
                if net not in clocks:
                    clocked.append(f"{name} {pin} on {net or 'no net'}")
            elif kind == "dff" and (pin in SCAN_PINS or direction == "OUTPUT"):
                counts["scan"] += 1
                if pin in SCAN_PINS and net != tie or direction == "OUTPUT" and others:
                    scan.append(f"{name} {pin} on {net or 'no net'}" + (f", which holds {len(others) + 1} pins" if others else ""))
            elif direction == "INPUT":
                counts["input"] += 1
                if net != tie:
                    inputs.append(f"{name} {pin} on {net or 'no net'}")
            elif direction == "OUTPUT":
                counts["output"] += 1
                if others:
                    outputs.append(f"{name} {pin} on {net}, which holds {len(others) + 1} pins")
    for group in sorted(groups):
        tie = f"spare_g{group}_lo"
        pins = design["nets"].get(tie, [])
        strangers = [f"{instance} {pin}" for instance, pin in pins if not instance.startswith(f"spare_g{group}_")]
        if (f"spare_g{group}_tie_0", "L") not in pins or strangers:
            ties.append(f"{tie} " + (f"also holds {', '.join(strangers[:2])}" if strangers else "has no tie cell"))
    report.result("spare inputs", not inputs and not ties,
                  f"{counts['input'] - len(inputs)} of {counts['input']} inputs on their group's tie net, "
                  f"{len(groups) - len(ties)} of {len(groups)} tie nets held by their own tie cell alone"
                  + listed(inputs + ties))
    if in_use is not None:
        faults = [f"{name} is not a spare of the layout" for name in sorted(in_use - set(spares))]
        faults += [f"{name} is listed in use but is still on its tie net" for name in sorted(in_use & set(spares))
                   if not taken[name]]
        faults += [f"{name} is a {SPARE_NAME.match(name).group(2)}, which a metal-only change leaves alone"
                   for name in sorted(in_use & set(spares)) if SPARE_NAME.match(name).group(2) in ("dff", "icg", "tie")]
        per_group = Counter(SPARE_NAME.match(name).group(1) for name, lifted in taken.items() if lifted)
        report.result("spares in use", not faults,
                      f"{sum(per_group.values())} of {len(in_use)} listed spares off their tie nets, by group "
                      + (", ".join(f"g{group} {count}" for group, count in sorted(per_group.items())) or "none")
                      + listed(faults))
    report.result("spare outputs", not outputs,
                  f"{counts['output'] - len(outputs)} of {counts['output']} outputs open" + listed(outputs))
    report.result("spare clocks", not clocked,
                  f"{counts['clock'] - len(clocked)} of {counts['clock']} flop and clock gate clock pins "
                  f"on the clock tree of ordinary registers ({len(clocks)} nets)" + listed(clocked))
    report.result("spare scan", not scan,
                  f"{counts['scan'] - len(scan)} of {counts['scan']} flop SI, SE and QN pins tied or open, "
                  f"out of every chain" + listed(scan))

    # layout against the netlist
    faults = [f"{name} is missing from the netlist" for name in spares if name not in netlist]
    faults += [f"{name} is missing from the layout" for name in netlist if name not in spares]
    for name in sorted(set(spares) & set(netlist)):
        master, nets = netlist[name]
        if master != spares[name][0] or nets != pin_nets[name]:
            faults.append(f"{name} differs")
    report.result("spare netlist", not faults, f"{len(netlist)} spares in the netlist, "
                  f"{len(spares)} in the layout, masters and nets alike" + listed(faults))

    # utilization against its target
    if target:
        report.result("utilization", abs(with_spares - target) <= UTILIZATION_MARGIN,
                      f"{with_spares:.2f}% with spares ({without_spares:.2f}% without), target {target:.0f}% "
                      f"within {UTILIZATION_MARGIN} points")


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cell groups of a routed level to their rules.")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--revision", required=True, choices=REVISIONS)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--pending", help="the pending list, whose rows spares-LEVEL-REVISION-ITEM name known misses "
                                          "(spaces in ITEM written as hyphens), reported but not failing the run")
    parser.add_argument("--in-use", help="the list of spares that a change has taken (gate, kind, spare, x, y), "
                                         "whose inputs may leave their tie net")
    arguments = parser.parse_args()

    report = Report()
    print(f"check_spares: {arguments.level} ({arguments.revision})", flush=True)
    try:
        if arguments.pending:
            report.listed_misses = read_pending(arguments.pending, arguments.level, arguments.revision)
        masters, sites = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        netlist = read_netlist(arguments.netlist)
        missing = {entry[0] for entry in design["components"].values()} - set(masters)
        if missing:
            raise ParseError(f"no LEF for {', '.join(sorted(missing)[:4])}")
        heights = {sites[row[0]][1] if row[0] in sites else None for row in design["rows"]}
        if None in heights or len(heights) != 1:
            raise ParseError("the rows' sites are not one site of the LEFs")
        design["row_height"] = heights.pop()
        in_use = None
        if arguments.in_use:
            in_use = set()
            for number, line in enumerate(Path(arguments.in_use).read_text().splitlines(), 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 5 or not SPARE_NAME.match(words[2]):
                    raise ParseError(f"{arguments.in_use} line {number}: cannot read '{line}'")
                in_use.add(words[2])
        check_level(report, design, netlist, masters, arguments.level, arguments.revision, in_use)
    except (ParseError, OSError, ValueError, KeyError) as error:
        report.result("unreadable input", False, str(error))

    print(f"check_spares: {len(report.failed)} failed" + (f": {', '.join(report.failed)}" if report.failed else "")
          + (f"; listed misses: {', '.join(report.listed)}" if report.listed else ""))
    unused = set(report.listed_misses) - set(report.listed)
    if unused:
        print(f"check_spares: FAIL, the listed miss {', '.join(sorted(unused))} passed: take it off the list")
        return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
