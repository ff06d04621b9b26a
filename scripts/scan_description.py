#!/usr/bin/env python3
# Scan chain description

import argparse
import gzip
import itertools
import re
import sys
import tkinter
from pathlib import Path

import scan_shift
from stamp import digest

FORMAT = 1
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_DATA_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
POLARITY = ("true", "inverted")
INVERTS = ("no", "yes")
EDGES = ("rising", "falling")

LEGEND = """\
# Lines that begin with # are comments. Every other line is a keyword and its
# fields, separated by blanks. The header names the design, its revision, the
# netlist and constraints with their SHA-256 and, for the engine, the partition
# descriptions that its segments refer to. Each chain follows, from its chain
# line to its end line.
#
#   scan_in PORT, scan_out PORT     the chain's scan ports
#   clock PORT EDGE PERIOD UNIT     shift clock port, the edge on which the chain shifts, period in shift
#   scan_enable PORT VALUE          scan enable port and the value that selects shift
#   test_mode PORT VALUE            test mode port and its value in shift and capture
#   length N                        flops from scan-in to scan-out, partition flops included
#   output POLARITY                 what scan-out gives of the bit shifted in
#   flop POSITION INSTANCE CELL POLARITY INVERTS
#   segment FIRST LAST INSTANCE MODULE CHAIN POLARITY INVERTS
#
# Position 1 is the flop next to scan-in. A bit shifted in holds position N
# after N shift edges, and scan-out shows the flop at the last position first.
# A segment is chain CHAIN of a partition instance, described flop by flop in
# the partition's own file, and takes positions FIRST to LAST here.
# POLARITY is true when the flop, or the partition's scan-in pin, receives the
# bit shifted in at scan-in, and inverted when it receives the complement.
# INVERTS is yes when the chain inverts the bit between this scan input and the
# next one, counting the flop's own output and any inverter after it.
# Spare flops (spare_gNN_dff_N) have their scan inputs tied and are on no chain."""


class DescriptionError(Exception):
    pass


# Liberty

LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;', re.S)
KEPT_GROUPS = ("library", "cell", "pin", "ff")


def read_liberty(paths):
    """Cells with the attributes of their pins and flip-flop, and the library's time unit."""
    cells = {}
    time_unit = None
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        for match in LIBERTY_ITEM.finditer(text):
            group, arguments, close, attribute, value = match.groups()
            if group:
                stack.append((group, arguments.strip().strip('"'), {}))
            elif close:
                if not stack:
                    raise DescriptionError(f"{path}: unbalanced braces")
                kind, name, attributes = stack.pop()
                if kind == "cell" and name not in cells:
                    cells[name] = attributes
                elif kind == "pin" and stack and stack[-1][0] == "cell":
                    stack[-1][2].setdefault("pins", {})[name] = attributes
                elif kind == "ff" and stack and stack[-1][0] == "cell":
                    stack[-1][2]["ff"] = {**attributes, "variables": [word.strip() for word in name.split(",")]}
            elif stack and stack[-1][0] in KEPT_GROUPS:
                stack[-1][2][attribute] = value.strip().strip('"')
                if stack[-1][0] == "library" and attribute == "time_unit":
                    unit = value.strip().strip('"')
                    time_unit = unit[1:] if re.fullmatch(r"1[a-z]+", unit) else unit
    return cells, time_unit


def evaluate(expression, values):
    """A Liberty boolean function at the given pin values."""
    if not re.fullmatch(r"[\w\s!*+&|()]+", expression):
        raise DescriptionError(f"cannot evaluate the function '{expression}'")
    try:
        python = re.sub(r"\w+", lambda word: str(bool(values[word.group(0)])), expression)
    except KeyError as error:
        raise DescriptionError(f"the function '{expression}' names the unknown pin {error}")
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    return eval(python, {"__builtins__": {}})


class Roles:
    """What each cell of the netlist does on a scan or clock path, from its Liberty function."""

    def __init__(self, cells):
        self.cells = cells
        self.known = {}

    def __call__(self, cell):
        if cell not in self.known:
            self.known[cell] = self.classify(cell)
        return self.known[cell]

    def classify(self, cell):
        attributes = self.cells.get(cell)
        if attributes is None:
            return None
        pins = attributes.get("pins", {})
        inputs = [pin for pin, values in pins.items() if values.get("direction") == "input"]
        outputs = [pin for pin, values in pins.items() if values.get("direction") == "output"]

        # clock gate
        gated = [pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true"]
        if gated:
            clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
            return {"kind": "gate", "output": gated[0], "input": clock[0]} if clock else None

        # mux-scan flip-flop
        if "ff" in attributes:
            return self.scan_flop(cell, attributes["ff"], pins, inputs, outputs)

        # buffer or inverter
        if len(inputs) == 1 and len(outputs) == 1 and "function" in pins[outputs[0]]:
            function = pins[outputs[0]]["function"]
            low, high = (evaluate(function, {inputs[0]: value}) for value in (False, True))
            if low != high:
                return {"kind": "buffer", "output": outputs[0], "input": inputs[0], "inverts": int(low)}
        return None

    def scan_flop(self, cell, ff, pins, inputs, outputs):
        if SCAN_DATA_PIN not in inputs or SCAN_ENABLE_PIN not in inputs or len(outputs) != 1:
            return None
        edge = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", ff.get("clocked_on", ""))
        if not edge or len(ff["variables"]) != 2:
            raise DescriptionError(f"{cell}: flip-flop group not understood")
        state, complement = ff["variables"]
        clock = edge.group(2)
        output = outputs[0]
        others = [pin for pin in inputs if pin not in (clock, SCAN_DATA_PIN, SCAN_ENABLE_PIN)]

        # find the enable value at which the output follows SI alone
        def shifted(enable, data, rest):
            values = {SCAN_ENABLE_PIN: enable, SCAN_DATA_PIN: data, **dict(zip(others, rest))}
            after = evaluate(ff["next_state"], values)
            return evaluate(pins[output]["function"], {state: after, complement: not after})

        selecting = []
        for enable in (False, True):
            results = {data: {shifted(enable, data, rest) for rest in itertools.product((False, True), repeat=len(others))}
                       for data in (False, True)}
            if all(len(result) == 1 for result in results.values()) and results[False] != results[True]:
                selecting.append((int(enable), int(results[True] == {False})))
        if len(selecting) != 1:
            raise DescriptionError(f"{cell}: no single {SCAN_ENABLE_PIN} value selects {SCAN_DATA_PIN}")
        enable, inverts = selecting[0]
        return {"kind": "flop", "output": output, "clock": clock, "edge": 1 if edge.group(1) else 0,
                "enable": enable, "inverts": inverts}


# constraints

# Every command but the clocks and case values is stubbed to do nothing, so the
# constraints read without a timer and without the sign-off's own procedures.
SDC_STUBS = """
proc unknown {args} { return "" }
proc at_mean_arrival {args} { return "" }
proc get_ports {args} { return [lindex $args end] }
proc get_clocks {args} { return [lindex $args end] }
proc create_clock {args} { lappend ::recorded_clocks $args }
proc set_case_analysis {value objects} { lappend ::recorded_cases [list $value $objects] }
set ::recorded_clocks {}
set ::recorded_cases {}
"""


def shift_settings(sdc, mode, ports):
    """Clocks by port and case values by port that the constraints set in a mode."""
    interpreter = tkinter.Tcl()
    interpreter.eval(SDC_STUBS)
    interpreter.eval(f"set ::env(SIGNOFF_MODE) {{{mode}}}")
    try:
        interpreter.eval(f"source {{{Path(sdc).resolve()}}}")
    except tkinter.TclError as error:
        raise DescriptionError(f"{sdc} cannot be read in {mode} mode: {error}")

    def matching(patterns):
        found = []
        for pattern in interpreter.splitlist(patterns):
            regex = re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern)))
            found += [port for port in ports if regex.fullmatch(port)]
        return found

    clocks = {}
    for record in interpreter.splitlist(interpreter.eval("set ::recorded_clocks")):
        words = list(interpreter.splitlist(record))
        options = dict(zip(words[:-1:2], words[1:-1:2])) if len(words) % 2 else {}
        if "-period" not in options:
            raise DescriptionError(f"{sdc}: create_clock {' '.join(words)} not understood")
        for port in matching(words[-1]):
            clocks[port] = (options.get("-name", port), options["-period"])
    cases = {}
    for record in interpreter.splitlist(interpreter.eval("set ::recorded_cases")):
        value, objects = interpreter.splitlist(record)
        for port in matching(objects):
            cases[port] = value
    return clocks, cases


# netlist

def upstream(level, roles, net, blocks, through_gates=False):
    """Walk back from a net through buffers to the element that drives it: (kind, target, inversions)."""
    inversions = 0
    for _ in range(256):
        name, pin = level.drivers.get(net, (None, None))
        if name is None:
            return "undriven", net, inversions
        if name == "":
            return "port", pin, inversions
        cell, pins = level.instances[name]
        if cell in blocks:
            return "block", (name, pin), inversions
        role = roles(cell)
        kind = role["kind"] if role and role["output"] == pin else None
        if kind == "buffer" or (kind == "gate" and through_gates):
            inversions += role.get("inverts", 0)
            net = pins.get(role["input"])
            continue
        if kind == "flop":
            return "flop", name, inversions
        return "cell", f"{name} ({cell}, pin {pin})", inversions
    return "loop", net, inversions


def source_port(level, roles, net, blocks, through_gates, what):
    kind, target, inversions = upstream(level, roles, net, blocks, through_gates)
    if kind != "port":
        raise DescriptionError(f"{what} reaches {kind} {target}, not a port")
    return target, inversions % 2


def describe_chain(level, roles, blocks, index):
    """The elements of one chain in shift order, with its ports, clock and enable."""
    label = f"chain {index}"
    net = level.find(f"{SCAN_OUT}[{index}]")
    found = []
    seen = set()
    while True:
        kind, target, inversions = upstream(level, roles, net, blocks)
        if kind == "port":
            if not target.startswith(f"{SCAN_IN}["):
                raise DescriptionError(f"{label}: the scan path starts at the port {target}")
            scan_in, parity = target, inversions
            break
        if kind not in ("flop", "block"):
            raise DescriptionError(f"{label}: the scan path reaches {kind} {target}")
        if str(target) in seen:
            raise DescriptionError(f"{label}: {target} is reached twice")
        seen.add(str(target))
        found.append((kind, target, inversions))
        pins = level.instances[target if kind == "flop" else target[0]][1]
        if kind == "flop":
            net = pins.get(SCAN_DATA_PIN)
        else:
            chain = blocks[level.cell(target[0])]["chains"].get(chain_index(target[1]))
            if chain is None or chain["scan_out"] != target[1]:
                raise DescriptionError(f"{label}: {target[0]} pin {target[1]} ends no chain of its description")
            net = pins.get(chain["scan_in"])

    # walk forward from scan-in, counting positions and inversions
    elements = []
    clocks = set()
    enables = set()
    position = 1
    for kind, target, after in reversed(found):
        if kind == "flop":
            cell, pins = level.instances[target]
            role = roles(cell)
            port, inversions = source_port(level, roles, pins.get(role["clock"]), blocks, True, f"{target} clock")
            clocks.add((port, role["edge"] ^ inversions))
            port, inversions = source_port(level, roles, pins.get(SCAN_ENABLE_PIN), blocks, False, f"{target} scan enable")
            enables.add((port, role["enable"] ^ inversions))
            through = role["inverts"]
            elements.append(["flop", position, target, cell, parity % 2])
            position += 1
        else:
            instance, pin = target
            module = level.cell(instance)
            pins = level.instances[instance][1]
            chain = blocks[module]["chains"][chain_index(pin)]
            port, inversions = source_port(level, roles, pins.get(chain["clock"][0]), blocks, True, f"{instance} clock")
            clocks.add((port, EDGES.index(chain["clock"][1]) ^ inversions))
            port, inversions = source_port(level, roles, pins.get(chain["scan_enable"][0]), blocks, False,
                                           f"{instance} scan enable")
            enables.add((port, int(chain["scan_enable"][1]) ^ inversions))
            through = POLARITY.index(chain["output"])
            elements.append(["segment", position, position + chain["length"] - 1, instance, module,
                             chain_index(pin), parity % 2])
            position += chain["length"]
        parity += through + after
        elements[-1].append((through + after) % 2)
    if len(clocks) != 1 or len(enables) != 1:
        raise DescriptionError(f"{label}: clocks {sorted(clocks)} and scan enables {sorted(enables)}, one of each expected")
    return {"scan_in": scan_in, "scan_out": f"{SCAN_OUT}[{index}]", "clock": clocks.pop(), "scan_enable": enables.pop(),
            "length": position - 1, "output": parity % 2, "elements": elements}


def chain_index(port):
    match = re.fullmatch(r"\w+\[(\d+)\]", port)
    if not match:
        raise DescriptionError(f"{port} is no bit of a scan bus")
    return int(match.group(1))


# description file

def write_description(path, header, chains):
    lines = [f"# Scan chain description of {header['design']}, {header['revision']} revision",
             "# Written by scripts/scan_description.py from the routed netlist, with the cells'",
             "# pin directions from LEF and their functions from Liberty, and the constraints",
             "# in shift mode.", "#", LEGEND, "",
             f"scan_description {FORMAT}",
             f"design {header['design']}",
             f"revision {header['revision']}",
             f"netlist {header['netlist']} sha256 {digest(header['netlist'])}",
             f"constraints {header['constraints']} sha256 {digest(header['constraints'])} mode {header['mode']}"]
    lines += [f"partition {module} {Path(file).name} sha256 {digest(file)}" for module, file in header["partitions"]]
    lines += ["generator scripts/scan_description.py",
              f"chains {len(chains)}",
              f"flops {sum(chain['length'] for chain in chains.values())}"]
    for index, chain in sorted(chains.items()):
        lines += ["", f"chain {index}",
                  f"  scan_in {chain['scan_in']}",
                  f"  scan_out {chain['scan_out']}",
                  f"  clock {chain['clock'][0]} {chain['clock'][1]} {chain['clock'][2]} {chain['clock'][3]}",
                  f"  scan_enable {chain['scan_enable'][0]} {chain['scan_enable'][1]}"]
        lines += [f"  test_mode {port} {value}" for port, value in chain["test_mode"]]
        lines += [f"  length {chain['length']}", f"  output {POLARITY[chain['output']]}"]
        for element in chain["elements"]:
            fields = [str(value) for value in element[:-2]] + [POLARITY[element[-2]], INVERTS[element[-1]]]
            lines.append("  " + " ".join(fields))
        lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


CHAIN_FIELDS = {"scan_in": 1, "scan_out": 1, "clock": 4, "scan_enable": 2, "test_mode": 2, "length": 1, "output": 1,
                "flop": 5, "segment": 7}
HEADER_FIELDS = {"scan_description": 1, "design": 1, "revision": 1, "netlist": 3, "constraints": 5, "partition": 4,
                 "generator": 1, "chains": 1, "flops": 1}
CHECKSUMMED = {"netlist": 1, "constraints": 1, "partition": 2}


def choose(options, value):
    if value not in options:
        raise ValueError(f"'{value}' is not one of {', '.join(options)}")
    return value


def number_of(value):
    if not value.isdigit():
        raise ValueError(f"'{value}' is no count")
    return int(value)


def read_description(path):
    """Header and chains of a description; any line that does not parse raises DescriptionError."""
    header = {"partitions": []}
    chains = {}
    chain = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DescriptionError(f"{path} cannot be read: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword, fields = words[0], words[1:]
        where = f"{path} line {number}"
        try:
            if chain is None:
                if keyword == "chain" and len(fields) == 1:
                    chain = {"name": number_of(fields[0]), "line": number, "test_mode": [], "elements": []}
                    if chain["name"] in chains:
                        raise ValueError(f"chain {chain['name']} is described twice")
                    continue
                if HEADER_FIELDS.get(keyword) != len(fields) or \
                        (keyword in CHECKSUMMED and fields[CHECKSUMMED[keyword]] != "sha256") or \
                        (keyword == "constraints" and fields[3] != "mode"):
                    raise ValueError(f"'{line.strip()}' is no header line")
                if keyword == "partition":
                    header["partitions"].append((fields[0], fields[1], fields[3]))
                elif keyword in ("chains", "flops", "scan_description"):
                    header[keyword] = number_of(fields[0])
                else:
                    header[keyword] = fields[0] if len(fields) == 1 else fields
                continue
            if keyword == "end" and not fields:
                chains[chain["name"]] = chain
                chain = None
                continue
            if CHAIN_FIELDS.get(keyword) != len(fields):
                raise ValueError(f"'{line.strip()}' is no line of a chain")
            if keyword == "clock":
                if fields[1] not in EDGES:
                    raise ValueError(f"edge {fields[1]} is neither rising nor falling")
                chain["clock"] = (fields[0], fields[1], fields[2], fields[3])
            elif keyword == "scan_enable":
                chain["scan_enable"] = (fields[0], choose(("0", "1"), fields[1]))
            elif keyword == "test_mode":
                chain["test_mode"].append((fields[0], choose(("0", "1"), fields[1])))
            elif keyword == "length":
                chain["length"] = number_of(fields[0])
            elif keyword == "output":
                chain["output"] = choose(POLARITY, fields[0])
            elif keyword == "flop":
                chain["elements"].append(["flop", number_of(fields[0]), fields[1], fields[2],
                                          POLARITY.index(choose(POLARITY, fields[3])),
                                          INVERTS.index(choose(INVERTS, fields[4]))])
            elif keyword == "segment":
                chain["elements"].append(["segment", number_of(fields[0]), number_of(fields[1]), fields[2], fields[3],
                                          number_of(fields[4]), POLARITY.index(choose(POLARITY, fields[5])),
                                          INVERTS.index(choose(INVERTS, fields[6]))])
            else:
                chain[keyword] = fields[0]
        except ValueError as error:
            raise DescriptionError(f"{where}: {error}")
    if chain is not None:
        raise DescriptionError(f"{path}: chain {chain['name']} has no end line")
    for key in ("scan_description", "design", "revision", "netlist", "constraints", "chains", "flops"):
        if key not in header:
            raise DescriptionError(f"{path}: the header has no {key} line")
    if header["scan_description"] != FORMAT:
        raise DescriptionError(f"{path}: format {header['scan_description']}, this reader takes {FORMAT}")
    for name, chain in chains.items():
        missing = [key for key in ("scan_in", "scan_out", "clock", "scan_enable", "length", "output") if key not in chain]
        if missing:
            raise DescriptionError(f"{path}: chain {name} from line {chain['line']} has no {', '.join(missing)} line")
    return header, chains


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain description of a routed netlist.")
    parser.add_argument("--design", required=True, help="the netlist's top module")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--mode", default="shift", help="the constraints' mode for scan shift")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and partition LEFs, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for cell functions")
    parser.add_argument("--partition", action="append", default=[], metavar="DESCRIPTION",
                        help="a partition's own description, for an engine that instantiates it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        # read the partitions' descriptions
        blocks = {}
        partitions = []
        for path in arguments.partition:
            header, chains = read_description(path)
            blocks[header["design"]] = {"chains": chains}
            partitions.append((header["design"], path))
            print(f"scan_description: {header['design']} has {len(chains)} chains in {path}", flush=True)

        # read cells, netlist and constraints
        cells, time_unit = read_liberty(arguments.liberty)
        roles = Roles(cells)
        outputs = scan_shift.output_pins(arguments.lef)
        print(f"scan_description: reading {arguments.netlist}", flush=True)
        level = scan_shift.Level(arguments.design, arguments.netlist, outputs)
        clocks, cases = shift_settings(arguments.constraints, arguments.mode, list(level.ports))
        print(f"scan_description: {arguments.mode} mode sets clocks on {', '.join(sorted(clocks))} "
              f"and {', '.join(f'{port}={value}' for port, value in sorted(cases.items()))}", flush=True)

        # trace every chain back from its scan-out port
        indexes = sorted(chain_index(port) for port, direction in level.ports.items()
                         if direction == "output" and port.startswith(f"{SCAN_OUT}["))
        if not indexes:
            raise DescriptionError(f"{arguments.netlist} has no {SCAN_OUT} port")
        chains = {}
        faults = []
        for index in indexes:
            try:
                chain = describe_chain(level, roles, blocks, index)
            except DescriptionError as error:
                faults.append(str(error))
                continue
            port, edge = chain["clock"]
            if port not in clocks:
                faults.append(f"chain {index}: the constraints set no clock on {port} in {arguments.mode} mode")
                continue
            chain["clock"] = (port, EDGES[edge], clocks[port][1], time_unit or "-")
            enable = chain["scan_enable"]
            if cases.get(enable[0]) != str(enable[1]):
                faults.append(f"chain {index}: {enable[0]} selects shift at {enable[1]}, the constraints set "
                              f"{cases.get(enable[0], 'nothing')} in {arguments.mode} mode")
            chain["test_mode"] = [(port, value) for port, value in sorted(cases.items()) if port != enable[0]]
            chains[index] = chain

        # every scan flop of the level must be on a chain
        placed = {element[2] for chain in chains.values() for element in chain["elements"] if element[0] == "flop"}
        scan_flops = {name for name, (cell, _) in level.instances.items()
                      if (roles(cell) or {}).get("kind") == "flop" and not scan_shift.SPARE.match(name)}
        faults += [f"scan flop {name} is on no chain" for name in sorted(scan_flops - placed)]
    except DescriptionError as error:
        faults = [str(error)]
    if faults:
        for fault in faults:
            print(f"scan_description: FAIL {fault}")
        return 1

    header = {"design": arguments.design, "revision": arguments.revision, "netlist": arguments.netlist,
              "constraints": arguments.constraints, "mode": arguments.mode, "partitions": partitions}
    write_description(arguments.out, header, chains)
    lengths = [chain["length"] for chain in chains.values()]
    print(f"scan_description: {arguments.design}: {len(chains)} chains, {sum(lengths)} flops, "
          f"{min(lengths)} to {max(lengths)} a chain, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
