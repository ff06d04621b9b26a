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
            under = [line for line in lines.get(net, [])
                     if abs(line[0] - x) + line[1] / 2 <= arguments.pad / 2 + 1e-6]
            if not under:
                print(f"bump_sources: the {net} pad at x {x:.3f} um covers no {net} strap", file=sys.stderr)
                faults += 1
            y = arguments.first_y
            while y + arguments.pad / 2 <= height:
                # tile each strap under the pad with squares of the strap's width
                for x_stripe, strap, low, high in under:
                    if not low <= y - arguments.pad / 2 or not y + arguments.pad / 2 <= high:
                        continue
                    steps = int(round(arguments.pad / strap))
                    for step in range(steps):
                        y_point = y - arguments.pad / 2 + strap * (step + 0.5)
                        points.append(f'["{arguments.layer}", {x_stripe:.3f}, {y_point:.3f}]')
                y += arguments.pitch
            x += arguments.pitch
        print(f"bump_sources: {net} {len(points)} points", file=sys.stderr)
        print(f"sources.{net} = [{', '.join(points)}]")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
