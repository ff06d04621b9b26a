#!/usr/bin/env python3
# Bump feed points

import argparse
import re
import sys
from pathlib import Path


def stripes(def_text, layer):
    """Return {net: [(x, width, y_low, y_high)]} of the upright stripes on a layer."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M).group(1)
    found = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, entry):
            if x1 == x2:
                found.setdefault(name, []).append(
                    (int(x1) / units, int(width) / units, int(y1) / units, int(y2) / units))
    return found


def main():
    parser = argparse.ArgumentParser(description="Print the bump feed points of each rail as sign-off power sources.")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0, help="distance between one rail's bumps")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size")
    parser.add_argument("--first-x", type=float, default=20.0, help="x of the first VDD bump column")
    parser.add_argument("--first-y", type=float, default=30.0)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    width, height = (int(value) for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = width / units, height / units
    lines = stripes(text, arguments.layer)

    # VDD and VSS bump columns alternate, so each rail's bumps are a pitch apart
    faults = 0
    for offset, net in ((0.0, "VDD"), (arguments.pitch / 2, "VSS")):
        points = []
        x = arguments.first_x + offset
        while x + arguments.pad / 2 <= width:
            x_stripe, strap, low, high = min(lines.get(net, []), key=lambda line: abs(line[0] - x))
            if abs(x_stripe - x) > (arguments.pad - strap) / 2 + 1e-6:
                print(f"bump_sources: the {net} pad at x {x:.3f} um does not cover a {net} strap "
                      f"(nearest at {x_stripe:.3f} um, {strap:.3f} um wide)", file=sys.stderr)
                faults += 1
            y = arguments.first_y
            while y + arguments.pad / 2 <= height:
                if low <= y - arguments.pad / 2 and y + arguments.pad / 2 <= high:
                    points.append(f'["{arguments.layer}", {x_stripe:.3f}, {y:.3f}]')
                y += arguments.pitch
            x += arguments.pitch
        print(f"bump_sources: {net} {len(points)} bumps", file=sys.stderr)
        print(f"sources.{net} = [{', '.join(points)}]")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
