#!/usr/bin/env python3
# Hand-off view check

import argparse
import re
import sys
from pathlib import Path

KEEPOUT_SIZE = 30.0
KEEPOUT_OPEN_BELOW = 5
WINDOW_FROM = 5
MONITOR_SIGNALS = 16
BUMP_PAD = 16.0
# M8 and M9 of the kit: a wire is 0.04 um wide and keeps 0.04 um, or 1.0 um from
# a shape 1 um wide or more beside which it runs 1.8 um or more
TOP_WIDTH = 0.04
TOP_SPACING = 0.04
WIDE_SPACING = 1.0
WIDE_WIDTH = 0.99975
WIDE_RUN = 1.79975
TOLERANCE = 0.0015
SUPPLY_USES = ("POWER", "GROUND")


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed.append(name)


def layer_level(name):
    """Metal number of a routing or cut layer (V4 counts as 4), else 0."""
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else 0


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and \
        a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def inside(inner, outer):
    return all(inner[i] >= outer[i] - TOLERANCE for i in (0, 1)) and \
        all(inner[i] <= outer[i] + TOLERANCE for i in (2, 3))


def same_box(a, b):
    return all(abs(x - y) <= TOLERANCE for x, y in zip(a, b))


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def placed_box(origin, orient, size):
    """The box that a master of the given size takes at a DEF origin and orientation."""
    if orient not in ("N", "S", "FN", "FS", "E", "W", "FE", "FW"):
        raise ParseError(f"orientation {orient} is not handled")
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


# LEF

def lef_tokens(path):
    tokens = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        tokens.extend((token, number) for token in re.findall(r'"[^"]*"|;|[^\s;]+', line))
    return tokens


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.index = 0

    def fail(self, message):
        number = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError(f"{self.path}:{number}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index][0]

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect(self, *words):
        for word in words:
            token = self.next()
            if token != word:
                self.fail(f"expected {word}, found {token}")

    def rect(self, words):
        if words[:1] == ["MASK"]:
            words = words[2:]
        if len(words) != 4:
            self.fail(f"cannot read RECT {' '.join(words)}")
        try:
            return tuple(float(word) for word in words)
        except ValueError:
            self.fail(f"cannot read RECT {' '.join(words)}")

    def shapes(self, end_words):
        """LAYER and RECT statements up to END, as [(layer, box)]."""
        found = []
        layer = None
        while True:
            if self.peek() == "END":
                self.expect("END", *end_words)
                return found
            words = self.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                found.append((layer, self.rect(words[1:])))
            elif words[0] == "CLASS":
                continue
            else:
                self.fail(f"cannot read {' '.join(words)}")

    def pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "ports": []}
        while True:
            token = self.peek()
            if token == "END":
                self.expect("END", name)
                return pin
            if token == "PORT":
                self.next()
                pin["ports"].append(self.shapes([]))
                continue
            words = self.statement()
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                              "GROUNDSENSITIVITY", "PROPERTY") or words[0].startswith("ANTENNA"):
                continue
            else:
                self.fail(f"cannot read {' '.join(words)} in pin {name}")

    def macro(self, name):
        macro = {"name": name, "class": None, "size": None, "pins": {}, "obstructions": []}
        while True:
            token = self.next()
            if token == "END":
                self.expect(name)
                return macro
            if token == "PIN":
                pin_name = self.next()
                macro["pins"][pin_name] = self.pin(pin_name)
            elif token == "OBS":
                macro["obstructions"].extend(self.shapes([]))
            else:
                self.index -= 1
                words = self.statement()
                if words[0] == "CLASS":
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
                    continue
                else:
                    self.fail(f"cannot read {' '.join(words)} in macro {name}")

    def abstract(self):
        macros = []
        while True:
            token = self.next()
            if token == "MACRO":
                macros.append(self.macro(self.next()))
            elif token == "UNITS":
                while self.next() != "END":
                    pass
                self.expect("UNITS")
            elif token == "END":
                self.expect("LIBRARY")
                if self.index != len(self.tokens):
                    self.fail("text after END LIBRARY")
                return macros
            elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                self.statement()
            else:
                self.fail(f"cannot read {token}")


def read_masters(paths):
    """Sizes of every macro, and the layers of every via, in the cell and block LEFs."""
    sizes, vias = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
            vias[match.group(1)] = set(re.findall(r"LAYER (\S+) ;", match.group(0)))
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
            if not size:
                raise ParseError(f"{path}: macro {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes, vias


# DEF

def def_entries(lines, start):
    """Entries of a DEF section from its header line to its END, each up to its ';', and the END's index."""
    entries, entry = [], []
    for index in range(start + 1, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            if entry:
                raise ParseError(f"line {index + 1}: entry without ';' before {line}")
            return entries, index
        entry.append(line)
        if line.endswith(";"):
            entries.append((index + 1, " ".join(entry)))
            entry = []
    raise ParseError("a section has no END")


def route_shapes(text, number, units, vias, extend=True):
    """Wires as (layer, box) and vias as (layers, point) of one routed net entry. Regular
    wires run half their width past their end points, special wires end at them."""
    shapes = []
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\+ SHIELD \S+|\bNEW\b", text)
    for part in parts[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        layer, width, points, index = tokens[0], 0.0, [], 1
        if layer_level(layer) == 0:
            raise ParseError(f"line {number}: cannot read the layer {layer}")
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                last = points[-1] if points else (0.0, 0.0)
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                points.append((x, y))
                index = end + 1
            elif token == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
                index += 3
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token == "RECT":
                end = tokens.index(")", index)
                values = [int(value) / units for value in tokens[index + 2:end]]
                x, y = points[-1] if points else (0.0, 0.0)
                shapes.append(({layer}, (x + values[0], y + values[1], x + values[2], y + values[3])))
                index = end + 1
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                points.append((int(values[0]) / units, int(values[1]) / units))
                index = end + 1
            elif token in vias and points:
                shapes.append((vias[token], points[-1] * 2))
                index += 1
            elif token.isdigit() and not points:
                width = int(token) / units
                index += 1
            elif token == "+" and tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
                raise ParseError(f"line {number}: cannot read the net's {tokens[index + 1]} shapes")
            elif token == "+":
                break
            else:
                raise ParseError(f"line {number}: cannot read {token} in a route")
        half = width / 2
        for start, end in zip(points, points[1:]):
            along_x = half if extend or start[0] == end[0] else 0.0
            along_y = half if extend or start[1] == end[1] else 0.0
            shapes.append(({layer}, (min(start[0], end[0]) - along_x, min(start[1], end[1]) - along_y,
                                     max(start[0], end[0]) + along_x, max(start[1], end[1]) + along_y)))
    return shapes


def read_def(path, vias):
    """Outline, pins, components, tracks, layer blockages, the supply shapes from M5 up,
    and the routed shapes below M5 of a DEF."""
    print(f"check_views: reading {path}", flush=True)
    lines = Path(path).read_text().splitlines()
    design = {"pins": {}, "components": {}, "low_shapes": [], "shapes": 0, "layers": set(),
              "signal_layers": set(), "supply": [], "blockages": [], "tracks": {}}
    units = None
    index = 0
    while index < len(lines):
        words = lines[index].split()
        section = words[0] if len(words) == 3 and words[2] == ";" else None
        if not words:
            pass
        elif words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(values) != 4 or not units:
                raise ParseError(f"{path}:{index + 1}: cannot read the die area")
            design["die"] = tuple(value / units for value in values)
        elif section == "VIAS":
            entries, index = def_entries(lines, index)
            for number, entry in entries:
                name = re.match(r"- (\S+)", entry)
                if not name:
                    raise ParseError(f"{path}:{number}: cannot read the via {entry[:60]}")
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
                vias[name.group(1)] = set(layers.groups()) if layers else set(re.findall(r"RECT (\S+)", entry))
        elif section == "COMPONENTS":
            entries, index = def_entries(lines, index)
            for number, entry in entries:
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"][name] = (master, (int(x) / units, int(y) / units), orient)
                elif not re.match(r"- \S+ \S+( \+ (SOURCE|WEIGHT) \S+)* ;$", entry):
                    raise ParseError(f"{path}:{number}: cannot read the component {entry[:60]}")
        elif section == "PINS":
            entries, index = def_entries(lines, index)
            for number, entry in entries:
                design["pins"].update(def_pin(entry, number, units))
        elif words[0] == "TRACKS":
            match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", lines[index].strip())
            if not match or not units:
                raise ParseError(f"{path}:{index + 1}: cannot read the tracks")
            axis, start, count, step, layer = match.groups()
            design["tracks"][(layer, axis)] = (int(start) / units, int(count), int(step) / units)
        elif section == "BLOCKAGES":
            entries, index = def_entries(lines, index)
            for number, entry in entries:
                match = re.match(r"- LAYER (\S+) .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", entry)
                if match:
                    design["blockages"].append((match.group(1), tuple(int(value) / units for value in match.groups()[1:])))
                elif not re.match(r"- PLACEMENT .*RECT", entry):
                    raise ParseError(f"{path}:{number}: cannot read the blockage {entry[:60]}")
        elif section in ("SPECIALNETS", "NETS"):
            entries, index = def_entries(lines, index)
            for number, entry in entries:
                net = re.match(r"- (\S+)", entry)
                for layers, box in route_shapes(entry, number, units, vias, extend=section == "NETS"):
                    design["shapes"] += 1
                    design["layers"] |= layers
                    if section == "NETS":
                        design["signal_layers"] |= layers
                    elif len(layers) == 1 and layer_level(next(iter(layers))) >= WINDOW_FROM and \
                            (box[0] != box[2] or box[1] != box[3]):
                        design["supply"].append((net.group(1), next(iter(layers)), box))
                    if min(layer_level(layer) or 99 for layer in layers) < KEEPOUT_OPEN_BELOW:
                        design["low_shapes"].append((layers, box))
        index += 1
    if not lines or lines[-1].strip() != "END DESIGN":
        raise ParseError(f"{path}: no END DESIGN at the end")
    for key in ("name", "die", "pins"):
        if not design.get(key):
            raise ParseError(f"{path}: no {key} found")
    return design


def def_pin(entry, number, units):
    name = re.match(r"- (\S+)", entry)
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    use = re.search(r"\+ USE (\w+)", entry)
    if not name or not direction:
        raise ParseError(f"line {number}: cannot read the pin {entry[:60]}")
    shapes = []
    for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        rects = re.findall(r"\+ LAYER (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or not rects or len(rects) != port.count("+ LAYER") or "POLYGON" in port:
            raise ParseError(f"line {number}: cannot read the shapes of pin {name.group(1)}")
        origin = (int(place.group(1)) / units, int(place.group(2)) / units)
        for layer, *values in rects:
            box = tuple(int(value) / units for value in values)
            shapes.append((layer, pin_box(box, origin, place.group(3))))
    return {name.group(1): {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                            "shapes": shapes}}


def pin_box(box, origin, orient):
    """A DEF pin shape, relative to its placement, in die coordinates."""
    x1, y1, x2, y2 = box
    turned = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
              "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1)}
    if orient not in turned:
        raise ParseError(f"orientation {orient} is not handled")
    a, b, c, d = turned[orient]
    return (a + origin[0], b + origin[1], c + origin[0], d + origin[1])


# Liberty

TABLE_VARIABLES = ("related_pin_transition", "constrained_pin_transition", "input_net_transition",
                   "total_output_net_capacitance")
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|[{}();:,]|[^\s{}();:,"\\]+|(\S)', re.S)


class LibertyReader:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        self.tokens = []
        for match in LIBERTY_TOKEN.finditer(text):
            token = match.group(0)
            if match.group(1) is not None:
                raise ParseError(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: cannot read {token}")
            if token.startswith("/*") or token.startswith("\\"):
                continue
            self.tokens.append(token.strip('"') if token.startswith('"') else token)
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def group(self):
        """One statement: (name, arguments, children) for a group, (name, values, None) otherwise."""
        name = self.next()
        token = self.next()
        if token == ":":
            value = self.next()
            while self.peek() not in (";", "}"):
                value += " " + self.next()
            if self.peek() == ";":
                self.index += 1
            return name, [value], None
        if token != "(":
            raise ParseError(f"{self.path}: expected ( or : after {name}, found {token}")
        arguments = []
        while True:
            token = self.next()
            if token == ")":
                break
            if token != ",":
                arguments.append(token)
        token = self.next()
        if token == ";":
            return name, arguments, None
        if token != "{":
            raise ParseError(f"{self.path}: expected {{ or ; after {name}({', '.join(arguments)}), found {token}")
        children = []
        while self.peek() != "}":
            children.append(self.group())
        self.index += 1
        if self.index < len(self.tokens) and self.tokens[self.index] == ";":
            self.index += 1
        return name, arguments, children


def attribute(children, name, default=None):
    for child in children:
        if child[0] == name and child[2] is None:
            return child[1][0] if len(child[1]) == 1 else child[1]
    return default


def numbers(text):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise ParseError(f"cannot read the numbers {text[:40]}")


class Table:
    def __init__(self, template, children, path):
        self.variables = template["variables"]
        self.indexes = [numbers(attribute(children, f"index_{axis + 1}")) if attribute(children, f"index_{axis + 1}")
                        else template["indexes"][axis] for axis in range(len(self.variables))]
        rows = attribute(children, "values")
        if rows is None:
            raise ParseError(f"{path}: a table has no values")
        rows = [numbers(row) for row in ([rows] if isinstance(rows, str) else rows)]
        shape = [len(index) for index in self.indexes]
        found = [len(rows[0])] if len(rows) == 1 and len(shape) < 2 else [len(rows), len(rows[0])]
        if (shape or [1]) != found:
            raise ParseError(f"{path}: a table of {found} values against its indexes {shape}")
        self.values = rows[0] if len(shape) < 2 else rows

    def at(self, point):
        if not self.variables:
            return self.values[0]
        coordinates = [point[variable] for variable in self.variables]
        if len(coordinates) == 1:
            return interpolate(self.indexes[0], self.values, coordinates[0])
        column = [interpolate(self.indexes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indexes[0], column, coordinates[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    position = next((i for i in range(len(index) - 2) if point < index[i + 1]), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (point - x0) / (x1 - x0)


def read_liberty(path):
    """The pins, their directions and their timing arcs, with each arc's tables."""
    print(f"check_views: reading {path}", flush=True)
    reader = LibertyReader(path)
    name, arguments, library = reader.group()
    if name != "library" or reader.index != len(reader.tokens):
        raise ParseError(f"{path}: not one library group")
    if attribute(library, "time_unit") != "1ps":
        raise ParseError(f"{path}: time unit {attribute(library, 'time_unit')}, where 1ps is read")
    load_unit = [child[1] for child in library if child[0] == "capacitive_load_unit"]
    if load_unit != [["1", "fF"]]:
        raise ParseError(f"{path}: load unit {load_unit}, where 1 fF is read")
    templates = {"scalar": {"variables": [], "indexes": []}}
    for child in library:
        if child[0] == "lu_table_template":
            variables = [attribute(child[2], f"variable_{axis}") for axis in (1, 2, 3)]
            variables = [variable for variable in variables if variable]
            unknown = [variable for variable in variables if variable not in TABLE_VARIABLES]
            if unknown:
                raise ParseError(f"{path}: template {child[1][0]} has the variable {unknown[0]}")
            indexes = [numbers(attribute(child[2], f"index_{axis + 1}", "")) for axis in range(len(variables))]
            templates[child[1][0]] = {"variables": variables, "indexes": indexes}
    cells = [child for child in library if child[0] == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, where one is read")

    pins = {}

    def collect(children):
        for child in children:
            if child[0] in ("bus", "bundle") and child[2] is not None:
                collect(child[2])
            elif child[0] == "pin" and child[2] is not None:
                pins[child[1][0]] = liberty_pin(child[2], templates, path)

    collect(cells[0][2])
    return {"library": arguments[0], "cell": cells[0][1][0], "pins": pins}


def liberty_pin(children, templates, path):
    pin = {"direction": attribute(children, "direction"), "arcs": []}
    for child in children:
        if child[0] != "timing" or child[2] is None:
            continue
        arc = {"related": attribute(child[2], "related_pin"), "type": attribute(child[2], "timing_type", "combinational"),
               "tables": {}}
        for table in child[2]:
            if table[2] is not None:
                template = templates.get(table[1][0] if table[1] else "scalar")
                if template is None:
                    raise ParseError(f"{path}: no template {table[1][0]}")
                arc["tables"][table[0]] = Table(template, table[2], path)
        pin["arcs"].append(arc)
    return pin


# SDC as written by the layout tool's timer

def read_sdc(path):
    print(f"check_views: reading {path}", flush=True)
    text = Path(path).read_text().replace("\\\n", " ")
    constraints = {"clocks": {}, "uncertainty": {}, "inputs": {}, "outputs": {}, "loads": {}}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports = re.findall(r"get_ports \{([^}]+)\}\]", line)
        if words[0] == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{[\d. ]+\})? \[get_ports \{(\S+)\}\]",
                                 line.strip())
            if not match:
                raise ParseError(f"{path}:{number}: cannot read {line.strip()[:80]}")
            constraints["clocks"][match.group(1)] = (float(match.group(2)), match.group(3))
        elif words[0] == "set_clock_uncertainty" and "-setup" in words:
            match = re.fullmatch(r"set_clock_uncertainty -setup ([\d.]+) \[?(?:get_clocks )?\{?(\w+)\}?\]?", line.strip())
            if not match:
                raise ParseError(f"{path}:{number}: cannot read {line.strip()[:80]}")
            constraints["uncertainty"][match.group(2)] = float(match.group(1))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\]", line)
            if not match or len(ports) != 1 or not ({"-max", "-min"} & set(words)) or \
                    {"-rise", "-fall", "-clock_fall", "-network_latency_included", "-source_latency_included"} & set(words):
                raise ParseError(f"{path}:{number}: cannot read {line.strip()[:80]}")
            if "-max" in words:
                constraints[match.group(1) + "s"][ports[0]] = (match.group(3), float(match.group(2)))
        elif words[0] == "set_load":
            match = re.match(r"set_load -pin_load ([\d.]+) ", line)
            if not match or len(ports) != 1:
                raise ParseError(f"{path}:{number}: cannot read {line.strip()[:80]}")
            constraints["loads"][ports[0]] = float(match.group(1))
    if not constraints["clocks"]:
        raise ParseError(f"{path}: no clock")
    return constraints


# Checks

def check_pins(report, design, macro):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.result("design name", macro["name"] == design["name"], f"abstract {macro['name']}, layout {design['name']}")
    if macro["size"] is None:
        raise ParseError(f"the abstract {macro['name']} has no SIZE")
    report.result("outline", macro["class"] == "BLOCK" and abs(macro["size"][0] - width) <= TOLERANCE
                  and abs(macro["size"][1] - height) <= TOLERANCE,
                  f"class {macro['class']}, {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um against the die's "
                  f"{width:.3f} x {height:.3f} um")

    # compare every signal port
    signal = {name for name, pin in design["pins"].items() if pin["use"] not in SUPPLY_USES}
    abstract = {name for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
    missing, extra = sorted(signal - abstract), sorted(abstract - signal)
    report.result("signal pins", not missing and not extra,
                  f"{len(abstract)} in the abstract, {len(signal)} in the layout"
                  + (f"; missing {', '.join(missing[:4])}" if missing else "")
                  + (f"; not in the layout {', '.join(extra[:4])}" if extra else ""))
    common = sorted(signal & abstract)
    turned = [name for name in common if macro["pins"][name]["direction"] != design["pins"][name]["direction"]]
    report.result("pin directions", not turned, f"{len(common) - len(turned)} of {len(common)} agree"
                  + (f"; differ: {', '.join(turned[:4])}" if turned else ""))
    moved = []
    for name in common:
        shapes = [shape for port in macro["pins"][name]["ports"] for shape in port]
        placed = design["pins"][name]["shapes"]
        if len(shapes) != len(placed) or not all(
                any(layer == other and same_box(box, place) for other, place in placed) for layer, box in shapes):
            moved.append(name)
    report.result("pin places", not moved, f"{len(common) - len(moved)} of {len(common)} on the layout's layer and place"
                  + (f"; differ: {', '.join(moved[:4])}" if moved else ""))
    edges = {"south": 0, "north": 0, "west": 0, "east": 0}
    off = []
    for name in common:
        for _, box in (shape for port in macro["pins"][name]["ports"] for shape in port):
            side = [edge for edge, touching in (("west", abs(box[0]) <= TOLERANCE), ("south", abs(box[1]) <= TOLERANCE),
                                                ("east", abs(box[2] - width) <= TOLERANCE),
                                                ("north", abs(box[3] - height) <= TOLERANCE)) if touching]
            if side:
                edges[side[0]] += 1
            else:
                off.append(name)
    report.result("pin edges", not off, ", ".join(f"{count} {edge}" for edge, count in edges.items() if count)
                  + (f"; off the edge: {', '.join(off[:4])}" if off else ""))

    # supply pins on the layout's own supply shapes
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        placed = design["pins"].get(name, {"shapes": []})["shapes"]
        if not pin:
            report.result(f"supply pin {name}", False, "not in the abstract")
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        pin_layers = {layer for layer, _ in placed}
        stray = [box for layer, box in shapes if layer in pin_layers
                 and not any(layer == other and inside(box, place) for other, place in placed)]
        window_shapes = [box for layer, box in shapes if layer not in pin_layers]
        layers = sorted({layer for layer, _ in shapes})
        report.result(f"supply pin {name}", pin["use"] == use and shapes and not stray,
                      f"USE {pin['use']}, {len(pin['ports'])} ports, {len(shapes)} shapes on {', '.join(layers)}"
                      + (f"; {len(stray)} off the layout's {name} pin" if stray else
                         f", {len(shapes) - len(window_shapes)} on the layout's pin")
                      + (f", {len(window_shapes)} for the monitor, held to the window's straps" if window_shapes else ""))


def keepout_of(design):
    die = design["die"]
    centre = ((die[0] + die[2]) / 2, die[1] + (die[3] - die[1]) / 3)
    return (centre[0] - KEEPOUT_SIZE / 2, centre[1] - KEEPOUT_SIZE / 2,
            centre[0] + KEEPOUT_SIZE / 2, centre[1] + KEEPOUT_SIZE / 2)


def signal_top(design):
    """The highest metal of the layout's signal wires and pins."""
    used = {layer for pin in design["pins"].values() if pin["use"] not in SUPPLY_USES for layer, _ in pin["shapes"]}
    return max(layer_level(layer) for layer in used | design["signal_layers"] if layer.startswith("M"))


def blocked_shapes(macro, layer):
    """Obstructions and pin shapes of the abstract on one layer."""
    shapes = [box for other, box in macro["obstructions"] if other == layer]
    shapes += [box for pin in macro["pins"].values() for port in pin["ports"] for other, box in port if other == layer]
    return shapes


def same_cover(first, second):
    """Whether two sets of boxes cover the same area."""
    area = union_area(first)
    return abs(area - union_area(second)) <= 0.001 and abs(area - union_area(first + second)) <= 0.001


def check_obstructions(report, design, macro, keepout, window):
    die = design["die"]
    by_layer = {}
    for layer, box in macro["obstructions"]:
        by_layer.setdefault(layer, []).append(box)

    # every layer up to the top signal layer blocked over the die, but over the
    # keep-out below M5 and over the monitor's window from M5
    top = signal_top(design)
    short = []
    for level in range(1, top + 1):
        boxes = [box for box in by_layer.get(f"M{level}", []) if inside(box, die)]
        covered = union_area(boxes)
        want = (die[2] - die[0]) * (die[3] - die[1])
        hole = keepout if level < KEEPOUT_OPEN_BELOW else window
        if hole:
            covered -= union_area([clip(box, hole) for box in boxes if overlaps(box, hole)])
            want -= (hole[2] - hole[0]) * (hole[3] - hole[1])
        if abs(covered - want) > 0.01:
            short.append(f"M{level}")
    outside = [layer for layer, boxes in by_layer.items() if any(not inside(box, die) for box in boxes)]
    report.result("abstract obstructions", not short and not outside,
                  f"M1 to M{top} blocked over the die outside the keep-out below M5 and the window from M5"
                  + (f"; not so on {', '.join(short)}" if short else "")
                  + (f"; outside the die on {', '.join(outside)}" if outside else ""))

    # nothing below M5 over the keep-out, implant layers included
    closed = sorted({layer for layer, box in macro["obstructions"]
                     if layer_level(layer) < KEEPOUT_OPEN_BELOW and overlaps(box, keepout)})
    report.result("keep-out in the abstract", not closed,
                  f"({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f}) um "
                  + (f"blocked on {', '.join(closed)}" if closed else "open below M5"))


def layout_window(report, design, keepout, inner):
    """The window's blockage from M5 to the top signal layer in the layout, the same in every
    partition that carries it, or None."""
    top = signal_top(design)
    boxes = {layer: box for layer, box in design["blockages"]
             if layer_level(layer) >= WINDOW_FROM and layer.startswith("M") and inside(box, keepout)}
    found = sorted({box for box in boxes.values()})
    layers = [f"M{level}" for level in range(WINDOW_FROM, top + 1)]
    faults = []
    if len(found) != 1 or sorted(boxes) != layers or \
            len([layer for layer, box in design["blockages"] if layer in layers and inside(box, keepout)]) != len(layers):
        faults.append("not one box on " + ", ".join(layers))
    window = found[0] if len(found) == 1 else None
    for instance, inner_design, origin in inner:
        moved = {(layer, tuple(value + origin[index % 2] for index, value in enumerate(box)))
                 for layer, box in inner_design["blockages"] if layer_level(layer) >= WINDOW_FROM and layer.startswith("M")}
        if not moved or any(not window or not same_box(box, window) for _, box in moved):
            faults.append(f"{instance} carries another")
    report.result("window in the layout", not faults,
                  (f"({window[0]:.3f}, {window[1]:.3f}) to ({window[2]:.3f}, {window[3]:.3f}) um, "
                   f"{window[2] - window[0]:.3f} x {window[3] - window[1]:.3f} um, on {', '.join(sorted(boxes))}"
                   if window else "no window blockage")
                  + "".join(f"; {fault}" for fault in faults))
    return window if not faults else None


def check_window(report, design, macro, keepout, window, straps):
    top = signal_top(design)
    open_more, blocked_more, missing = [], [], []
    counts = []
    for level in range(WINDOW_FROM, top + 1):
        layer = f"M{level}"
        shapes = [box for box in blocked_shapes(macro, layer) if overlaps(box, keepout)]
        in_window = [clip(box, window) for box in shapes if overlaps(box, window)]
        rest = union_area([clip(box, keepout) for box in shapes]) - union_area(in_window)
        if abs(rest - (union_area([keepout]) - union_area([window]))) > 0.01:
            open_more.append(layer)
        layout = [clip(box, window) for _, other, box in straps if other == layer and overlaps(box, window)]
        if not same_cover(in_window + layout, layout):
            blocked_more.append(layer)
        if not same_cover(in_window + layout, in_window):
            missing.append(layer)
        counts.append(f"{len(layout)} on {layer}")
    report.result("window in the abstract", not open_more and not blocked_more,
                  f"M{WINDOW_FROM} to M{top} open over ({window[0]:.3f}, {window[1]:.3f}) to ({window[2]:.3f}, {window[3]:.3f}) um"
                  " but its straps, and blocked over the rest of the keep-out"
                  + (f"; open outside the window on {', '.join(open_more)}" if open_more else "")
                  + (f"; blocked off the straps on {', '.join(blocked_more)}" if blocked_more else ""))

    # the monitor's supply pins, on straps of their own net inside the window
    wrong, nets = [], set()
    for name in ("VDD", "VSS"):
        for port in macro["pins"].get(name, {"ports": []})["ports"]:
            for layer, box in port:
                if WINDOW_FROM <= layer_level(layer) <= top:
                    if inside(box, window) and any(net == name and other == layer and inside(box, strap)
                                                   for net, other, strap in straps):
                        nets.add(name)
                    else:
                        wrong.append(f"{name} on {layer}")
    report.result("window straps", not missing and not wrong and nets == {"VDD", "VSS"},
                  "the layout's straps in the window: " + ", ".join(counts)
                  + f"; monitor supply pins on {', '.join(sorted(nets)) or 'no'} straps"
                  + (f"; not shown on {', '.join(missing)}" if missing else "")
                  + (f"; pins off their straps: {', '.join(wrong[:4])}" if wrong else "")
                  + ("" if nets == {"VDD", "VSS"} else "; the monitor needs a VDD and a VSS pin"))


def tracks_of(design, layer, axis):
    if (layer, axis) not in design["tracks"]:
        raise ParseError(f"the layout has no {axis} tracks on {layer}")
    start, count, step = design["tracks"][(layer, axis)]
    return [start + index * step for index in range(count)]


def free_tracks(tracks, shapes, span, across):
    """Tracks on which a wire over span keeps its spacing from every shape beside it. across
    is the box index of the wire's left edge: 0 for a vertical layer, 1 for a horizontal one."""
    along = 1 - across
    free = []
    for track in tracks:
        low, high = track - TOP_WIDTH / 2, track + TOP_WIDTH / 2
        clear = True
        for box in shapes:
            run = min(span[1], box[along + 2]) - max(span[0], box[along])
            if run <= 0:
                continue
            wide = box[across + 2] - box[across] >= WIDE_WIDTH and run >= WIDE_RUN
            spacing = WIDE_SPACING if wide else TOP_SPACING
            if low < box[across + 2] + spacing and high > box[across] - spacing:
                clear = False
                break
        if clear:
            free.append(track)
    return free


def merge_boxes(boxes):
    """Join boxes that abut along a whole side, so that a bump pad split around its pins
    counts as one shape of its full width."""
    boxes = sorted(set(boxes))
    while True:
        before = len(boxes)
        for axis in (0, 1):
            other = 1 - axis
            rows = {}
            for box in boxes:
                rows.setdefault((box[other], box[other + 2]), []).append(box)
            boxes = []
            for row in rows.values():
                row.sort(key=lambda box: box[axis])
                current = list(row[0])
                for box in row[1:]:
                    if box[axis] <= current[axis + 2] + 1e-6:
                        current[axis + 2] = max(current[axis + 2], box[axis + 2])
                    else:
                        boxes.append(tuple(current))
                        current = list(box)
                boxes.append(tuple(current))
        if len(boxes) == before:
            return boxes


def gap_around(shapes, point, across):
    """The open interval across the layer around point, between the nearest shapes."""
    low = max((box[across + 2] for box in shapes if box[across + 2] <= point), default=None)
    high = min((box[across] for box in shapes if box[across] >= point), default=None)
    covered = any(box[across] < point < box[across + 2] for box in shapes)
    return None if covered or low is None or high is None else (low, high)


def check_tracks(report, design, macro, window):
    die = design["die"]
    centre = ((window[0] + window[2]) / 2, (window[1] + window[3]) / 2)

    # M8, horizontal: blocked on its straps alone, and its tracks in the gap over the window
    straps = [box for _, layer, box in design["supply"] if layer == "M8"]
    shapes = blocked_shapes(macro, "M8")
    over = [box for box in shapes if box[0] < window[2] and box[2] > window[0]]
    gap = gap_around(over, centre[1], 1)
    counts = {}
    for name, source in (("abstract", merge_boxes(over)),
                         ("layout", [box for box in straps if box[0] < window[2] and box[2] > window[0]])):
        tracks = [track for track in tracks_of(design, "M8", "Y") if gap and gap[0] < track < gap[1]]
        landing = free_tracks(tracks, source, (window[0], window[0] + WIDE_RUN - 0.01), 1)
        run = free_tracks(tracks, source, (die[0], window[2]), 1)
        counts[name] = (len(tracks), len(landing), len(run))
    report.result("open tracks (M8)", bool(straps) and same_cover(shapes, straps) and gap is not None
                  and counts["abstract"] == counts["layout"],
                  f"blocked on {len(straps)} straps " + ("alone" if straps and same_cover(shapes, straps) else "and elsewhere")
                  + (f"; in the gap {gap[0]:.3f} to {gap[1]:.3f} um over the window {counts['abstract'][0]} tracks, "
                     f"{counts['abstract'][1]} free for a landing under {WIDE_RUN:.1f} um, {counts['abstract'][2]} for a run"
                     f" from the west edge" if gap else "; no gap over the window")
                  + ("" if counts["abstract"] == counts["layout"] else f"; the layout's straps give {counts['layout']}"))

    # M9, vertical: blocked on its straps and bump pads alone, and free from the nearer
    # of the south and north edges to the window
    straps = [box for _, layer, box in design["supply"] if layer == "M9"]
    pads = []
    for name in ("VDD", "VSS"):
        for port in macro["pins"].get(name, {"ports": []})["ports"]:
            boxes = [box for layer, box in port if layer == "M9"]
            if boxes:
                middle = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
                pads.append((middle[0] - BUMP_PAD / 2, middle[1] - BUMP_PAD / 2,
                             middle[0] + BUMP_PAD / 2, middle[1] + BUMP_PAD / 2))
    expected = straps + pads
    shapes = blocked_shapes(macro, "M9")
    south = window[1] - die[1] <= die[3] - window[3]
    span = (die[1], window[1]) if south else (window[3], die[3])
    counts = {}
    for name, source in (("abstract", merge_boxes(shapes)), ("layout", expected)):
        on_way = [box for box in source if box[1] < span[1] and box[3] > span[0]]
        gap = gap_around(on_way, centre[0], 0)
        tracks = [track for track in tracks_of(design, "M9", "X") if gap and gap[0] < track < gap[1]]
        counts[name] = (gap, len(free_tracks(tracks, on_way, span, 0)))
    gap, free = counts["abstract"]
    report.result("open tracks (M9)", bool(straps) and same_cover(shapes, expected) and counts["abstract"] == counts["layout"]
                  and free >= MONITOR_SIGNALS,
                  f"blocked on {len(straps)} straps and {len(pads)} bump pads "
                  + ("alone" if straps and same_cover(shapes, expected) else "and elsewhere")
                  + (f"; {free} tracks free from the {'south' if south else 'north'} edge to the window between "
                     f"{gap[0]:.3f} and {gap[1]:.3f} um, {MONITOR_SIGNALS} needed" if gap else "; no gap on the way to the window")
                  + ("" if counts["abstract"] == counts["layout"] else f"; the layout's straps and pads give {counts['layout'][1]}"))


def check_keepout_layout(report, name, design, sizes, keepout, offset=(0.0, 0.0), owner=None):
    shifted = (keepout[0] - offset[0], keepout[1] - offset[1], keepout[2] - offset[0], keepout[3] - offset[1])
    cells = []
    for instance, (master, origin, orient) in design["components"].items():
        if instance == owner:
            continue
        if master not in sizes:
            raise ParseError(f"no LEF gives the size of {master}")
        if overlaps(placed_box(origin, orient, sizes[master]), shifted):
            cells.append(instance)
    low = [layers for layers, box in design["low_shapes"]
           if (overlaps(box, shifted) if box[0] != box[2] or box[1] != box[3]
               else shifted[0] < box[0] < shifted[2] and shifted[1] < box[1] < shifted[3])]
    report.result(name, not cells and not low,
                  f"{len(cells)} cells and {len(low)} wires or vias below M5 inside, of {design['shapes']} routed shapes"
                  + (f"; cells {', '.join(cells[:3])}" if cells else "")
                  + (f"; layers {', '.join(sorted({layer for layers in low for layer in layers}))}" if low else ""))


def clock_insertion(pin, clock_port, late, point, edge):
    values = [arc["tables"][f"cell_{edge}"].at(point) for arc in pin["arcs"]
              if arc["type"] == ("max_clock_tree_path" if late else "min_clock_tree_path") and f"cell_{edge}" in arc["tables"]]
    if not values:
        raise ParseError(f"no {'late' if late else 'early'} clock tree delay on {clock_port}")
    return max(values) if late else min(values)


def check_budgets(report, model, design, constraints, transition):
    corner = model["library"].rsplit("_", 1)[-1]
    pins = model["pins"]
    signal = {name for name, pin in design["pins"].items() if pin["use"] not in SUPPLY_USES}
    missing, extra = sorted(signal - set(pins)), sorted(set(pins) - signal)
    turned = [name for name in sorted(signal & set(pins))
              if pins[name]["direction"] != design["pins"][name]["direction"].lower()]
    report.result(f"model pins ({corner})", not missing and not extra and not turned and model["cell"] == design["name"],
                  f"cell {model['cell']}, {len(pins)} pins against {len(signal)} ports"
                  + (f"; missing {', '.join(missing[:4])}" if missing else "")
                  + (f"; not in the layout {', '.join(extra[:4])}" if extra else "")
                  + (f"; direction differs on {', '.join(turned[:4])}" if turned else ""))

    # Count each port's time from the insertion delay, since the chip balances its clock to the
    # engine's registers. The late tree is added to a setup time and the early one taken off a
    # clock-to-output time, which errs on the safe side of the mean arrival that the budgets name.
    groups = {}
    failed = {"setup": [], "clock-to-output": []}
    judged = set()
    for kind, ports, arc_types in (("setup", constraints["inputs"], ("setup_rising", "setup_falling")),
                                   ("clock-to-output", constraints["outputs"], ("rising_edge", "falling_edge"))):
        for port, (clock, delay) in sorted(ports.items()):
            period, clock_port = constraints["clocks"][clock]
            budget = period - delay - constraints["uncertainty"].get(clock, 0.0)
            point = {"related_pin_transition": transition, "constrained_pin_transition": transition,
                     "input_net_transition": transition,
                     "total_output_net_capacitance": constraints["loads"].get(port, 0.0)}
            arcs = [arc for arc in pins.get(port, {"arcs": []})["arcs"]
                    if arc["type"] in arc_types and arc["related"] == clock_port]
            key = (kind, clock, delay)
            group = groups.setdefault(key, {"count": 0, "worst": None, "budget": budget})
            group["count"] += 1
            judged.add(port)
            if not arcs:
                failed[kind].append(f"{port} has no {kind} arc on {clock_port}")
                continue
            values = []
            for arc in arcs:
                edge = "rise" if arc["type"] in ("setup_rising", "rising_edge") else "fall"
                names = ("rise_constraint", "fall_constraint") if kind == "setup" else ("cell_rise", "cell_fall")
                for table in names:
                    if table in arc["tables"]:
                        values.append((arc["tables"][table].at(point), edge))
            if not values:
                raise ParseError(f"{port}: a {kind} arc has no tables")
            value, edge = max(values)
            clock_pin = pins.get(clock_port)
            if clock_pin is None:
                raise ParseError(f"the model has no clock pin {clock_port}")
            if kind == "setup":
                used = value + clock_insertion(clock_pin, clock_port, True, point, edge)
            else:
                used = value - clock_insertion(clock_pin, clock_port, False, point, edge)
            if group["worst"] is None or used > group["worst"][0]:
                group["worst"] = (used, port)
            if used > budget + TOLERANCE:
                failed[kind].append(f"{port} takes {used:.1f} ps of {budget:.1f}")
    for (kind, clock, delay), group in sorted(groups.items()):
        worst = group["worst"]
        print(f"check_views: {corner} {kind} on {clock} after {delay:g} ps outside: {group['count']} ports, "
              + (f"worst {worst[1]} at {worst[0]:.1f} ps of {group['budget']:.1f}" if worst else "no arcs"), flush=True)
    for kind, faults in failed.items():
        count = sum(group["count"] for key, group in groups.items() if key[0] == kind)
        report.result(f"{kind} budget ({corner})", not faults and count > 0,
                      f"{count - len(faults)} of {count} ports within their budget"
                      + (f"; {'; '.join(faults[:4])}" if faults else ""))

    # ports that no budget names
    through = [name for name, pin in pins.items() if any(arc["type"] == "combinational" for arc in pin["arcs"])]
    report.result(f"paths through ({corner})", not through,
                  f"{len(through)} outputs with a combinational arc" + (f": {', '.join(through[:4])}" if through else ""))
    others = sorted(set(pins) - judged)
    print(f"check_views: {corner} {len(others)} ports without an input or output delay: {', '.join(others[:12])}"
          + (", ..." if len(others) > 12 else ""), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF abstract and Liberty models with its routed DEF "
                                                 "and hold the models to the port budgets of its constraints.")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed block")
    parser.add_argument("--abstract", required=True, help="the block's LEF abstract")
    parser.add_argument("--liberty", nargs="+", required=True, help="the block's timing models")
    parser.add_argument("--sdc", required=True, help="the functional constraints as written with the views")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and partition LEFs for sizes and vias")
    parser.add_argument("--inner", action="append", default=[], metavar="INSTANCE:DEF",
                        help="a partition's routed DEF, for the keep-out inside it")
    parser.add_argument("--transition", type=float, default=40.0,
                        help="transition at the ports, in ps, at which the model's tables are read; "
                             "the constraints give drivers but no slews")
    arguments = parser.parse_args()

    report = Report()
    try:
        sizes, vias = read_masters(arguments.lef)
        design = read_def(arguments.def_file, vias)
        keepout = keepout_of(design)
        print(f"check_views: {design['name']}, {len(design['pins'])} pins, {len(design['components'])} components, "
              f"keep-out ({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f}) um", flush=True)

        # abstract against the layout
        print(f"check_views: reading {arguments.abstract}", flush=True)
        macros = LefReader(arguments.abstract).abstract()
        if len(macros) != 1:
            raise ParseError(f"{arguments.abstract}: {len(macros)} macros, where one is read")
        inner = []
        for entry in arguments.inner:
            instance, path = entry.split(":", 1)
            if instance not in design["components"]:
                raise ParseError(f"no instance {instance} in {arguments.def_file}")
            master, origin, orient = design["components"][instance]
            if orient != "N":
                raise ParseError(f"{instance} is placed {orient}, and only N is handled")
            inner.append((instance, read_def(path, dict(vias)), origin))
        check_pins(report, design, macros[0])
        window = layout_window(report, design, keepout, inner)
        check_obstructions(report, design, macros[0], keepout, window)

        # the monitor's window and the tracks that lead to it
        if window:
            straps = list(design["supply"])
            for _, inner_design, origin in inner:
                straps += [(net, layer, tuple(value + origin[index % 2] for index, value in enumerate(box)))
                           for net, layer, box in inner_design["supply"]]
            check_window(report, design, macros[0], keepout, window, straps)
            check_tracks(report, design, macros[0], window)

        # keep-out in the layout and in the partition that carries it
        check_keepout_layout(report, "keep-out in the layout", design, sizes, keepout,
                             owner=next((entry.split(":")[0] for entry in arguments.inner), None))
        for instance, inner_design, origin in inner:
            check_keepout_layout(report, f"keep-out in {instance}", inner_design, sizes, keepout, origin)

        # models against the port budgets
        constraints = read_sdc(arguments.sdc)
        for path in arguments.liberty:
            check_budgets(report, read_liberty(path), design, constraints, arguments.transition)
    except ParseError as error:
        print(f"FAIL unreadable input: {error}", flush=True)
        return 2
    except Exception as error:
        print(f"FAIL unreadable input: {type(error).__name__}: {error}", flush=True)
        return 2

    print(f"check_views: {len(report.failed)} failed" + (f": {', '.join(report.failed)}" if report.failed else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
