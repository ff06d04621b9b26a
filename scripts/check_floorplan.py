#!/usr/bin/env python3
# Floorplan check

import argparse
import os
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BAD_CASE = REPOSITORY / "tests" / "cases" / "check_floorplan_bad"

# Utilization bounds in percent, by level and revision: from the target less the
# clock tree and hold buffers that a placed design still lacks, to 3 points over it
UTILIZATION = {
    ("slice", "base"): (49.0, 61.0),
    ("slice", "final"): (54.0, 66.0),
    ("rebalancer", "base"): (55.0, 67.0),
    ("rebalancer", "final"): (55.0, 67.0),
}
TOP_LAYER = {"slice": 6, "rebalancer": 6, "engine": 7}
GRID_TOP_LAYER = {"slice": 6, "rebalancer": 6, "engine": 9}
KEEPOUT_SIZE = 30.0
# Monitor access window: its south-west corner from the keep-out's, and its size
WINDOW_OFFSET = (15.868, 5.169)
WINDOW_SIZE = (2.156, 0.729)
WINDOW_LAYERS = {"rebalancer": (5, 6), "engine": (5, 6, 7)}
# Default wire widths of M5 to M7, by which a routed centre line is widened
WIRE_WIDTH = {5: 0.024, 6: 0.032, 7: 0.032}
CHANNEL_MAX = 12.0
ASPECT = 1.5
LANE_FIELDS = ["req_valid", "req_key", "req_group", "req_tag",
               "rsp_valid", "rsp_member", "rsp_tag", "rsp_status"]
TOLERANCE = 0.01


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed.append(name)


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and \
        a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# Read cell sizes, classes and pin edges from LEF
def read_lef(paths, wanted):
    masters = {}
    vias = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
            vias[match.group(1)] = set(re.findall(r"LAYER (\S+) ;", match.group(0)))
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            if name not in wanted:
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            signal_x = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT ([\d.-]+) [\d.-]+ ([\d.-]+)", pin.group(2)):
                    signal_x.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "CORE", "pin_x": signal_x}
    return masters, vias


# Read the parts of a DEF that the checks need
def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in box.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    design["rows"] = rows

    design["vias"] = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"- (\S+)", entry)
        if name:
            layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", entry)
            design["vias"][name.group(1)] = set(re.findall(r"RECT (\S+)", entry)) | \
                set(layers.groups() if layers else ())

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif "- " in entry:
            words = entry.split()
            components[words[words.index("-") + 1].replace("\\", "")] = (words[words.index("-") + 2], None, None, None)
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[name.group(1)] = {
            "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "layers": layers, "use": use.group(1) if use else "SIGNAL"}
    design["pins"] = pins

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                          entry, re.S)
        if match:
            kind = match.group(2) or "PLACEMENT"
            blockages.append((kind, [int(value) / units for value in match.groups()[2:]]))
    design["blockages"] = blockages

    for name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        design[name] = section.group(1) if section else ""
    return design


# Collect wires as (layer, box) and vias as (via:name, point)
def wires(text, via_names, units):
    shapes = []
    for segment in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", text)[1:]:
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = 0.0
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                last = points[-1] if points else (0.0, 0.0)
                x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1]) / units
                y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2]) / units
                points.append((x, y))
                index = tokens.index(")", index) + 1
            elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK"):
                index += 3
            elif token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
            elif token in via_names and points:
                shapes.append(("via:" + token, points[-1] * 2))
                index += 1
            elif token.isdigit() and not points:
                width = int(token) / units
                index += 1
            elif token in ("+", ";", "-"):
                break
            else:
                index += 1
        half = width / 2
        for start, end in zip(points, points[1:]):
            shapes.append((layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
    return shapes


def placed_box(design, masters, name):
    master, x, y, orient = design["components"][name]
    size = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        return (x, y, x + size["height"], y + size["width"])
    return (x, y, x + size["width"], y + size["height"])


# Tell which way a macro's signal pins face once placed
def pin_side(master, orient):
    pins = master["pin_x"]
    west = sum(1 for x in pins if x < master["width"] / 2) >= len(pins) / 2
    flipped = orient in ("FN", "S")
    return "west" if west != flipped else "east"


def pin_edge(design, name):
    x, y = design["pins"][name]["place"]
    die = design["die"]
    edges = {"south": abs(y - die[1]), "north": abs(y - die[3]),
             "west": abs(x - die[0]), "east": abs(x - die[2])}
    return min(edges, key=edges.get)


# Take the core as the rows and the macros, which stand flush with its edges
def core_box(design, masters):
    boxes = [(row[0], row[1], row[2], row[1] + 0.27) for row in design["rows"]]
    boxes += [placed_box(design, masters, name) for name, entry in design["components"].items()
              if entry[1] is not None and masters[entry[0]]["class"] == "BLOCK"]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_utilization(report, design, masters, level, revision):
    if (level, revision) not in UTILIZATION:
        return
    cells = macros = 0.0
    for name, (master, *_) in design["components"].items():
        size = masters[master]
        area = size["width"] * size["height"]
        if size["class"] == "BLOCK":
            macros += area
        elif not master.startswith(("FILLER", "DECAP")):
            cells += area
    core = core_box(design, masters)
    area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = sum((box[2] - box[0]) * (box[3] - box[1])
                  for kind, box in design["blockages"] if kind == "PLACEMENT")
    utilization = 100.0 * (cells + macros) / (area - blocked)
    low, high = UTILIZATION[(level, revision)]
    report.result("utilization", low <= utilization <= high,
                  f"{utilization:.1f}% of {area - blocked:.0f} um2 (cells {cells:.0f}, macros {macros:.0f}),"
                  f" bounds {low:.0f} to {high:.0f}% for the {revision} {level}")


def check_pins(report, design, level, slices):
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    unplaced = [name for name, pin in signal.items() if pin["place"] is None]
    report.result("pins placed", not unplaced, f"{len(signal) - len(unplaced)} of {len(signal)} signal pins")
    if unplaced:
        return
    if level == "slice":
        groups = [[f"lk{lane}_{field}"] for lane in (0, 1) for field in LANE_FIELDS]
    elif level == "engine":
        groups = [[f"lk{index}{lane}_{field}"] for index in range(4) for lane in (0, 1) for field in LANE_FIELDS]
    else:
        groups = []
    lane_names = {group[0] for group in groups}
    expected = []
    wrong_side = []
    for name in signal:
        base = bus_key(name)[0]
        edge = pin_edge(design, name)
        want = "south" if base in lane_names else "north"
        if edge != want:
            wrong_side.append(f"{name} on the {edge} edge")
    rule = "lane ports south, the rest north" if groups else "every port north"
    report.result("pin sides", not wrong_side,
                  f"{rule}; {len(wrong_side)} misplaced"
                  + ("" if not wrong_side else ": " + ", ".join(wrong_side[:5])))
    if not groups:
        return
    order = {group[0]: index for index, group in enumerate(groups)}
    for name in signal:
        base, bit = bus_key(name)
        if base in order:
            expected.append(((order[base], bit), name))
    expected = [name for _, name in sorted(expected)]
    placed = sorted(expected, key=lambda name: signal[name]["place"][0])
    first_break = next((index for index, (a, b) in enumerate(zip(expected, placed)) if a != b), None)
    report.result("pin order", first_break is None,
                  f"{len(expected)} lane pins west to east in slice, lane and pipeline order"
                  + ("" if first_break is None else
                     f"; {placed[first_break]} stands where {expected[first_break]} belongs"))
    if level == "engine" and slices:
        outside = []
        for name in expected:
            index = int(name[2])
            low, _, high, _ = slices[index]
            if not low - TOLERANCE <= signal[name]["place"][0] <= high + TOLERANCE:
                outside.append(name)
        report.result("pins under slices", not outside,
                      f"{len(expected) - len(outside)} of {len(expected)} lane pins under their slice")


def check_slice_macros(report, design, masters):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    tables = [name for name, entry in design["components"].items() if entry[0] == "fakeregfile_128x64"]
    activity = [name for name, entry in design["components"].items() if entry[0] == "fakeregfile_64x64"]
    faults = []
    columns = {"west": [], "east": []}
    for name in tables:
        box = placed_box(design, masters, name)
        half = "west" if (box[0] + box[2]) / 2 < middle else "east"
        columns[half].append((box[1], name))
        facing = pin_side(masters["fakeregfile_128x64"], design["components"][name][3])
        if facing == half:
            faults.append(f"{name} faces {facing}")
        edge = box[0] - die[0] if half == "west" else die[2] - box[2]
        if edge > 1.0:
            faults.append(f"{name} stands {edge:.2f} um off the {half} edge")
    for half, column in columns.items():
        names = [name for _, name in sorted(column)]
        if len(names) != 6:
            faults.append(f"{len(names)} tables in the {half} column")
        elif not all("desc" in name for name in names[:2]):
            faults.append(f"descriptors are not at the south end of the {half} column")
    report.result("table macros", not faults and len(tables) == 12,
                  f"{len(tables)} tables in two edge columns, pins toward the lanes"
                  + ("" if not faults else ": " + "; ".join(faults[:4])))

    faults = []
    boxes = sorted((placed_box(design, masters, name), name) for name in activity)
    if len(boxes) != 2:
        faults.append(f"{len(boxes)} activity macros")
    else:
        (west, west_name), (east, east_name) = boxes
        if abs(west[2] - east[0]) > TOLERANCE:
            faults.append(f"a gap of {east[0] - west[2]:.2f} um between them")
        if abs((west[0] + east[2]) / 2 - middle) > 0.5:
            faults.append("not centred")
        if pin_side(masters["fakeregfile_64x64"], design["components"][west_name][3]) != "west" or \
                pin_side(masters["fakeregfile_64x64"], design["components"][east_name][3]) != "east":
            faults.append("pins do not face outward")
        if min(west[1], east[1]) < die[1] + 0.75 * (die[3] - die[1]):
            faults.append("below the north quarter")
    report.result("activity macros", not faults,
                  "two back to back in the middle near the north edge" + ("" if not faults else ": " + "; ".join(faults)))


def check_rebalancer_macros(report, design, masters):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    rams = [name for name, entry in design["components"].items() if entry[0] == "fakeram_256x64"]
    faults = []
    for name in rams:
        box = placed_box(design, masters, name)
        half = "west" if (box[0] + box[2]) / 2 < middle else "east"
        if pin_side(masters["fakeram_256x64"], design["components"][name][3]) == half:
            faults.append(f"{name} faces away from the logic")
        if box[1] < (die[1] + die[3]) / 2:
            faults.append(f"{name} is not in the north half")
    report.result("sram macros", not faults and len(rams) == 3,
                  f"{len(rams)} SRAMs in the north half, pins toward the logic"
                  + ("" if not faults else ": " + "; ".join(faults)))


def check_partitions(report, design, masters):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.result("outline", abs(width / height - ASPECT) < 0.01 * ASPECT,
                  f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1")
    parts = sorted((placed_box(design, masters, name), name) for name, entry in design["components"].items()
                   if entry[0] in ("wcmp_slice", "wcmp_rebalancer"))
    names = [name for _, name in parts]
    expected = ["u_slice0", "u_slice1", "u_rebalancer", "u_slice2", "u_slice3"]
    report.result("partition order", names == expected, "west to east: " + ", ".join(names))
    gaps = [right[0] - left[2] for (left, _), (right, _) in zip(parts, parts[1:])]
    report.result("channels", all(0 <= gap <= CHANNEL_MAX for gap in gaps),
                  "between partitions " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um, at most {CHANNEL_MAX:.0f}")
    bottoms = [box[1] - die[1] for box, _ in parts]
    report.result("south row", max(bottoms) - min(bottoms) < TOLERANCE and max(bottoms) < CHANNEL_MAX,
                  f"partitions {min(bottoms):.2f} um above the south edge")
    strip = die[3] - max(box[3] for box, _ in parts)
    report.result("north strip", 0 < strip <= 2 * CHANNEL_MAX, f"{strip:.2f} um above the row")
    return {int(name[-1]): box for box, name in parts if name.startswith("u_slice")}, \
        dict((name, box) for box, name in parts)


def check_keepout(report, design, masters, level, partition_boxes, part_def):
    die = design["die"]
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    if level == "engine":
        centre = ((die[0] + die[2]) / 2, die[1] + (die[3] - die[1]) / 3)
        keepout = (centre[0] - KEEPOUT_SIZE / 2, centre[1] - KEEPOUT_SIZE / 2,
                   centre[0] + KEEPOUT_SIZE / 2, centre[1] + KEEPOUT_SIZE / 2)
        owner = partition_boxes.get("u_rebalancer")
        inside = owner and all(owner[i] <= keepout[i] + TOLERANCE for i in (0, 1)) and \
            all(owner[i] >= keepout[i] - TOLERANCE for i in (2, 3))
        report.result("keep-out owner", bool(inside),
                      f"({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}) um lies in u_rebalancer")
        if part_def and owner:
            inner = [box for kind, box in part_def["blockages"] if kind == "PLACEMENT"]
            moved = [tuple(value + owner[index % 2] for index, value in enumerate(box)) for box in inner]
            match = any(all(abs(a - b) < 0.05 for a, b in zip(box, keepout)) for box in moved)
            report.result("keep-out in the rebalancer", match,
                          "the rebalancer's own blockage " + ("matches" if match else "does not match")
                          + " the engine's keep-out")
    else:
        squares = [box for box in placement
                   if abs(box[2] - box[0] - KEEPOUT_SIZE) < TOLERANCE and abs(box[3] - box[1] - KEEPOUT_SIZE) < TOLERANCE]
        report.result("keep-out blockage", len(squares) == 1, f"{len(squares)} placement blockage of 30 x 30 um")
        if not squares:
            return None
        keepout = squares[0]
    blocked = {kind for kind, box in design["blockages"]
               if kind != "PLACEMENT" and all(abs(a - b) < TOLERANCE for a, b in zip(box, keepout))}
    report.result("keep-out routing blockage", {"M1", "M2", "M3", "M4"} <= blocked,
                  "layers " + (", ".join(sorted(blocked)) or "none"))
    cells = [name for name, entry in design["components"].items()
             if entry[1] is not None and masters[entry[0]]["class"] != "BLOCK"
             and overlaps(placed_box(design, masters, name), keepout)]
    macros = [name for name, entry in design["components"].items()
              if entry[1] is not None and masters[entry[0]]["class"] == "BLOCK" and name != "u_rebalancer"
              and overlaps(placed_box(design, masters, name), keepout)]
    report.result("keep-out cells", not cells and not macros,
                  f"{len(cells)} cells and {len(macros)} macros inside" + ("" if not cells else ": " + ", ".join(cells[:3])))
    low = []
    for kind, box in design["special"] + design["routed"]:
        layers = design["vias"].get(kind[4:], {kind[4:]}) if kind.startswith("via:") else {kind}
        numbers = [layer_number(layer) for layer in layers if layer_number(layer) is not None]
        if not numbers or min(numbers) > 4:
            continue
        if kind.startswith("via:"):
            inside = keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3]
        else:
            inside = overlaps(box, keepout)
        if inside:
            low.append(kind)
    report.result("keep-out wires", not low, f"{len(low)} wires or vias below M5 inside"
                  + ("" if not low else ": " + ", ".join(sorted(set(low))[:4])))
    return keepout


def window_blockages(design, keepout):
    """Layer blockages from M5 up that lie inside the keep-out, by layer number."""
    found = {}
    for kind, box in design["blockages"]:
        number = layer_number(kind) if kind != "PLACEMENT" else None
        if number and number >= 5 and all(box[i] >= keepout[i] - TOLERANCE for i in (0, 1)) \
                and all(box[i] <= keepout[i] + TOLERANCE for i in (2, 3)):
            found.setdefault(number, []).append(box)
    return found


def check_window(report, design, level, keepout, routed, owner, part_def):
    plan = (keepout[0] + WINDOW_OFFSET[0], keepout[1] + WINDOW_OFFSET[1],
            keepout[0] + WINDOW_OFFSET[0] + WINDOW_SIZE[0], keepout[1] + WINDOW_OFFSET[1] + WINDOW_SIZE[1])
    layers = WINDOW_LAYERS[level]
    found = window_blockages(design, keepout)
    wrong = [f"M{number}" for number in layers
             if len(found.get(number, [])) != 1 or not all(abs(a - b) < TOLERANCE for a, b in zip(found[number][0], plan))]
    extra = [f"M{number}" for number in found if number not in layers]
    report.result("window place", not wrong and not extra,
                  f"({plan[0]:.3f}, {plan[1]:.3f}) to ({plan[2]:.3f}, {plan[3]:.3f}) um, "
                  f"{WINDOW_SIZE[0]:.3f} x {WINDOW_SIZE[1]:.3f} um, blocked on "
                  + (", ".join(f"M{number}" for number in sorted(found)) or "no layer")
                  + (f"; not as planned on {', '.join(wrong)}" if wrong else "")
                  + (f"; also on {', '.join(extra)}" if extra else ""))

    # Signal and clock wires of this level over the window
    if routed:
        wires_found = [kind for kind, _ in design["routed"] if not kind.startswith("via:")]
        if not wires_found:
            report.result("window wires", False, "the DEF holds no routed signal wire to measure")
        else:
            inside = []
            for kind, box in design["routed"]:
                if kind.startswith("via:"):
                    numbers = {layer_number(layer) for layer in design["vias"].get(kind[4:], ())}
                    hit = numbers & set(WIRE_WIDTH) and plan[0] < box[0] < plan[2] and plan[1] < box[1] < plan[3]
                else:
                    number = layer_number(kind)
                    half = WIRE_WIDTH.get(number, 0.0) / 2
                    hit = number in WIRE_WIDTH and overlaps((box[0] - half, box[1] - half, box[2] + half, box[3] + half), plan)
                if hit:
                    inside.append(kind)
            report.result("window wires", not inside,
                          f"{len(inside)} signal or clock wires or vias on M5 to M7 inside, of {len(design['routed'])} routed shapes"
                          + ("" if not inside else ": " + ", ".join(sorted(set(inside))[:4])))
    else:
        print("check_floorplan: placed DEF, the window's wires are measured on the routed DEF", flush=True)

    # The rebalancer's own window, moved into the engine
    if part_def and owner:
        inner_keepout = next((box for kind, box in part_def["blockages"] if kind == "PLACEMENT"
                              and abs(box[2] - box[0] - KEEPOUT_SIZE) < TOLERANCE), None)
        inner = window_blockages(part_def, inner_keepout) if inner_keepout else {}
        moved = {number: [tuple(value + owner[index % 2] for index, value in enumerate(box)) for box in boxes]
                 for number, boxes in inner.items()}
        match = set(moved) == set(WINDOW_LAYERS["rebalancer"]) and all(
            len(boxes) == 1 and all(abs(a - b) < 0.05 for a, b in zip(boxes[0], plan)) for boxes in moved.values())
        report.result("window in the rebalancer", match,
                      "the rebalancer's own window on " + (", ".join(f"M{number}" for number in sorted(moved)) or "no layer")
                      + (" matches" if match else " does not match") + " the engine's")


def check_layers(report, design, level):
    top = TOP_LAYER[level]
    high_wires = {kind for kind, _ in design["routed"]
                  if not kind.startswith("via:") and (layer_number(kind) or 0) > top}
    high_pins = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"
                 and any((layer_number(layer) or 0) > top for layer in pin["layers"])]
    report.result("signal layers", not high_wires and not high_pins,
                  f"signal wires and pins up to M{top}" + ("" if not high_wires else "; found " + ", ".join(sorted(high_wires))))
    grid = {layer_number(kind) for kind, _ in design["special"] if not kind.startswith("via:")} - {None}
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                   for layer in pin["layers"]}
    if level == "engine":
        report.result("grid layers", max(grid, default=0) == GRID_TOP_LAYER[level],
                      "grid on M" + ", M".join(str(number) for number in sorted(grid)))
    else:
        report.result("grid layers", max(grid, default=0) == GRID_TOP_LAYER[level] and supply_pins == {"M6"},
                      "grid on M" + ", M".join(str(number) for number in sorted(grid))
                      + "; supply pins on " + (", ".join(sorted(supply_pins)) or "no layer"))


def check_settings(report, level):
    path = REPOSITORY / "flow" / f"{level}.tcl"
    settings = dict(re.findall(r"^set (\w+) (\S+)$", path.read_text(), re.M))
    tops = {name: layer_number(settings[name].split("-")[-1])
            for name in ("signal_layers", "clock_layers", "routing_top_layer") if name in settings}
    report.result("flow layers", len(tops) == 3 and all(top == TOP_LAYER[level] for top in tops.values()),
                  f"{path.relative_to(REPOSITORY)} routes signals and clocks up to "
                  + ", ".join(f"M{top}" for top in sorted(set(tops.values()))) + f", the limit is M{TOP_LAYER[level]}")


def check_scan(report, design):
    registers = {name: entry[0] for name, entry in design["components"].items() if re.match(r"(DFF|SDF)", entry[0])}
    plain = [name for name, master in registers.items() if master.startswith("DFF")]
    synchronizers = [name for name in plain if "sync" in name.lower()]
    asynchronous = [name for name in plain if registers[name].startswith("DFFASR") and name not in synchronizers]
    unexpected = [name for name in plain if name not in asynchronous and name not in synchronizers]
    report.result("scan flops", not unexpected,
                  f"{len(registers) - len(plain)} of {len(registers)} registers are scan flops; plain: "
                  f"{len(synchronizers)} in synchronizers, {len(asynchronous)} others with asynchronous reset"
                  + ("" if not unexpected else f"; {len(unexpected)} others are not, such as " + ", ".join(unexpected[:3])))


def check(arguments):
    report = Report()
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"))
    print(f"check_floorplan: {arguments.level} ({arguments.revision}) from {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    wanted = {entry[0] for entry in design["components"].values()}
    lefs = sorted((platform / "lef").glob("*.lef")) + [Path(path) for path in arguments.lef]
    masters, vias = read_lef(lefs, wanted)
    for name, layers in vias.items():
        design["vias"].setdefault(name, layers)
    design["special"] = wires(design["SPECIALNETS"], design["vias"], design["units"])
    design["routed"] = wires(design["NETS"], design["vias"], design["units"])
    missing = wanted - set(masters)
    report.result("views", not missing, f"{len(wanted)} masters found in LEF"
                  + ("" if not missing else "; missing " + ", ".join(sorted(missing))))
    if missing:
        return report.failed

    check_utilization(report, design, masters, arguments.level, arguments.revision)
    slices, partition_boxes = {}, {}
    if arguments.level == "slice":
        check_slice_macros(report, design, masters)
    elif arguments.level == "rebalancer":
        check_rebalancer_macros(report, design, masters)
    else:
        slices, partition_boxes = check_partitions(report, design, masters)
    check_pins(report, design, arguments.level, slices)
    if arguments.level != "slice":
        part_def = read_def(arguments.rebalancer_def) if arguments.rebalancer_def else None
        keepout = check_keepout(report, design, masters, arguments.level, partition_boxes, part_def)
        if keepout:
            check_window(report, design, arguments.level, keepout, arguments.routed,
                         partition_boxes.get("u_rebalancer"), part_def)
    check_layers(report, design, arguments.level)
    if not arguments.self_test:
        check_settings(report, arguments.level)
    check_scan(report, design)
    print(f"check_floorplan: {len(report.failed)} failed", flush=True)
    return report.failed


# Run the bad case, which must fail each check that it breaks
def self_test():
    expected = ["utilization", "sram macros", "pin sides", "keep-out cells", "keep-out wires", "window place",
                "window wires", "scan flops"]
    print(f"self-test: {BAD_CASE / 'rebalancer.def'} must fail {', '.join(expected)}", flush=True)
    arguments = argparse.Namespace(level="rebalancer", revision="base", def_file=BAD_CASE / "rebalancer.def",
                                   lef=[], rebalancer_def=None, routed=True, self_test=True)
    failed = check(arguments)
    missed = [name for name in expected if name not in failed]
    if missed:
        print(f"self-test: the bad case passed {', '.join(missed)}, which it must fail")
        return 1
    print(f"self-test: the bad case failed as it must ({len(failed)} failures)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF to the floorplan targets.")
    parser.add_argument("--level", choices=["slice", "rebalancer", "engine"])
    parser.add_argument("--revision", choices=["base", "final"], default="base")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--rebalancer-def", help="the rebalancer's DEF, to match its keep-out and window")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed, so the window's wires are measured and must exist")
    parser.add_argument("--self-test", action="store_true", help="run the bad case and expect it to fail")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.level or not arguments.def_file:
        parser.error("--level and --def are needed")
    return 1 if check(arguments) else 0


if __name__ == "__main__":
    sys.exit(main())
