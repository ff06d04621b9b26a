#!/usr/bin/env python3
"""Hold a routed DEF's wiring for a change that routes only some nets.

hold:   every net not named in --nets keeps its wires as special wiring, so that a
        router sees them as fixed shapes and routes the named nets alone.
splice: the named nets' entries of a routed scratch DEF replace theirs in the
        start DEF, which keeps every other line as it was.
lengths: the named nets' pins, routed lengths by layer and vias.
"""

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"\n(?=    - )")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def sections(text, name):
    """Start and end offsets of a DEF section's body, after its count line."""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"def_hold: no {name} section")
    return start, end


def entries(body):
    """Net entries by name, each as its text."""
    result = {}
    for chunk in ENTRY.split("\n" + body):
        chunk = chunk.strip("\n")
        if not chunk.strip():
            continue
        match = re.match(r"    - (\S+)", chunk)
        if not match:
            sys.exit(f"def_hold: cannot read the entry '{chunk[:60]}'")
        result[match.group(1)] = chunk
    return result


def layer_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            kind = re.search(r"TYPE (\w+)", match.group(2))
            width = re.search(r"^\s*WIDTH ([\d.]+)", match.group(2), re.M)
            if kind and kind.group(1) == "ROUTING" and width:
                widths[match.group(1)] = float(width.group(1))
    return widths


def special_wiring(name, entry, widths, units):
    """The entry's wires as rectangles and vias of a special net."""
    head, _, wiring = entry.partition("+ ROUTED")
    if not wiring:
        return None
    connections = head.split("+")[0].rstrip()
    shapes = []
    for statement in re.split(r"\bNEW\b", wiring):
        statement = statement.strip().rstrip(";").strip()
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        if layer not in widths:
            sys.exit(f"def_hold: net {name} has wires on {layer}, which the LEF does not give")
        half = round(widths[layer] * units / 2)
        rest = statement[len(layer):].replace("TAPER", "")
        points = []
        last = None
        for match in POINT.finditer(rest):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            extension = half if match.group(3) is None else int(match.group(3))
            points.append((x, y, extension))
            last = (x, y)
        tail = POINT.sub(" ", rest).split()
        rectangle = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if rectangle:
            x, y, _ = points[0]
            left, bottom, right, top = (int(value) for value in rectangle.groups())
            shapes.append(f"+ RECT {layer} ( {x + left} {y + bottom} ) ( {x + right} {y + top} )")
            continue
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if x1 == x2:
                low, high = sorted(((y1, e1), (y2, e2)))
                shapes.append(f"+ RECT {layer} ( {x1 - half} {low[0] - low[1]} ) ( {x1 + half} {high[0] + high[1]} )")
            elif y1 == y2:
                low, high = sorted(((x1, e1), (x2, e2)))
                shapes.append(f"+ RECT {layer} ( {low[0] - low[1]} {y1 - half} ) ( {high[0] + high[1]} {y1 + half} )")
            else:
                sys.exit(f"def_hold: net {name} has a diagonal wire")
        vias = [word for word in tail if word not in ("RECT", "VIRTUAL")]
        if len(vias) > 1:
            sys.exit(f"def_hold: cannot read '{statement}' of net {name}")
        if vias:
            x, y, _ = points[-1]
            shapes.append(f"+ ROUTED {layer} 0 ( {x} {y} ) {vias[0]}")
    lines = [connections + " + USE SIGNAL"]
    lines += [f"      {shape}" for shape in shapes]
    return "\n".join(lines) + " ;"


def hold(arguments):
    text = Path(arguments.defin).read_text()
    routed = set(Path(arguments.nets).read_text().split())
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths = layer_widths(arguments.lef)
    net_start, net_end = sections(text, "NETS")
    special_start, special_end = sections(text, "SPECIALNETS")
    nets = entries(text[net_start.end():net_end.start()])
    missing = routed - nets.keys()
    if missing:
        sys.exit(f"def_hold: {len(missing)} nets to route are not in the DEF: {', '.join(sorted(missing)[:5])}")
    kept, held = [], []
    for name, entry in nets.items():
        if name in routed:
            kept.append(entry)
            continue
        special = special_wiring(name, entry, widths, units)
        if special is None:
            kept.append(entry)
        else:
            held.append(special)
    specials = text[special_start.end():special_end.start()].rstrip("\n")
    count = int(special_start.group(1)) + len(held)
    out = (text[:special_start.start()] + f"SPECIALNETS {count} ;\n" + specials + "\n" + "\n".join(held) + "\n"
           + f"END SPECIALNETS\nNETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + text[net_end.start():])
    Path(arguments.out).write_text(out)
    print(f"def_hold: {len(held)} nets held as special wiring, {len(kept)} left to the router "
          f"({len(routed)} to route)")


def splice(arguments):
    start = Path(arguments.start).read_text()
    routed_text = Path(arguments.routed).read_text()
    names = set(Path(arguments.nets).read_text().split())
    start_nets = sections(start, "NETS")
    routed_nets = entries(routed_text[slice(*[m.end() if i == 0 else m.start()
                                              for i, m in enumerate(sections(routed_text, "NETS"))])])
    old = entries(start[start_nets[0].end():start_nets[1].start()])
    for name in names:
        if name not in routed_nets:
            sys.exit(f"def_hold: net {name} is not in the routed DEF")
        if "+ ROUTED" not in routed_nets[name] and name.startswith("metal_"):
            sys.exit(f"def_hold: net {name} was not routed")
    merged = [routed_nets[name] if name in names else entry for name, entry in old.items()]
    merged += [routed_nets[name] for name in sorted(names - old.keys())]

    # vias that the router made for the new wires
    via_start, via_end = sections(start, "VIAS")
    routed_via_start, routed_via_end = sections(routed_text, "VIAS")
    vias = entries(start[via_start.end():via_end.start()])
    new_vias = entries(routed_text[routed_via_start.end():routed_via_end.start()])
    used = set()
    for name in names:
        used |= set(re.findall(r"\)\s+(\S+)", routed_nets[name]))
    added = [entry for name, entry in new_vias.items() if name in used and name not in vias]
    for name, entry in new_vias.items():
        if name in vias and name in used and vias[name].strip() != entry.strip():
            sys.exit(f"def_hold: via {name} differs between the two DEFs")
    via_body = "\n".join(list(vias.values()) + added)
    out = (start[:via_start.start()] + f"VIAS {len(vias) + len(added)} ;\n" + via_body + "\n"
           + start[via_end.start():start_nets[0].start()]
           + f"NETS {len(merged)} ;\n" + "\n".join(merged) + "\n" + start[start_nets[1].start():])

    # components come from the patched DEF, which only rewired spares
    patched = Path(arguments.patched).read_text()
    for text in (start, patched):
        if not re.search(r"^COMPONENTS \d+ ;", text, re.M):
            sys.exit("def_hold: a DEF has no COMPONENTS")
    start_components = start[start.index("\nCOMPONENTS"):start.index("END COMPONENTS")]
    patched_components = patched[patched.index("\nCOMPONENTS"):patched.index("END COMPONENTS")]
    if start_components != patched_components:
        sys.exit("def_hold: the patched DEF's components differ from the start DEF's")
    Path(arguments.out).write_text(out)
    print(f"def_hold: {len(names)} nets spliced in, {len(added)} vias added, {len(merged)} nets")


def lengths(arguments):
    text = Path(arguments.defin).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start, end = sections(text, "NETS")
    nets = entries(text[start.end():end.start()])
    print("# net, pins, routed length in um by layer, vias")
    for name in Path(arguments.nets).read_text().split():
        entry = nets.get(name)
        if entry is None:
            sys.exit(f"def_hold: net {name} is not in {arguments.defin}")
        pins = len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))
        by_layer, vias = {}, 0
        for statement in re.split(r"\bNEW\b|\+ ROUTED", entry)[1:]:
            words = statement.split()
            points, last = [], None
            for match in POINT.finditer(statement):
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
                last = (x, y)
            length = sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))
            by_layer[words[0]] = by_layer.get(words[0], 0) + length / units
            vias += bool(re.search(r"\)\s+[A-Za-z]\w*\s*;?\s*$", statement)) and "RECT" not in statement
        total = sum(by_layer.values())
        layers = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(by_layer.items()) if length)
        print(f"{name} {pins} {total:.1f} {layers} vias {vias}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="defin", required=True)
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--lef", nargs="+", required=True)
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--start", required=True, help="the routed DEF the change starts from")
    splice_parser.add_argument("--patched", required=True, help="the rewired DEF, for its components")
    splice_parser.add_argument("--routed", required=True, help="the scratch DEF with the nets routed")
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    lengths_parser = commands.add_parser("lengths")
    lengths_parser.add_argument("--def", dest="defin", required=True)
    lengths_parser.add_argument("--nets", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice, "lengths": lengths}[arguments.command](arguments)


if __name__ == "__main__":
    main()
