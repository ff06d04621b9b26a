#!/usr/bin/env python3
# Bump feed points

import argparse
import re
from pathlib import Path

PITCH = 40.0


def stripes(def_text, layer):
    """Return {net: [(x, y_low, y_high)]} of the upright stripes on a layer."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M).group(1)
    found = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        pattern = rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)"
        for x1, y1, x2, y2 in re.findall(pattern, entry):
            if x1 == x2:
                found.setdefault(name, []).append((int(x1) / units, int(y1) / units, int(y2) / units))
    return found


def main():
    parser = argparse.ArgumentParser(description="Print the bump feed points of each rail as sign-off power sources.")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--first-x", type=float, default=20.0, help="x of the first VDD bump column")
    parser.add_argument("--first-y", type=float, default=30.0)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    width, height = (int(value) for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = width / units, height / units

    # VDD and VSS bumps alternate on a 20 um grid, so each rail's are 40 um apart
    for offset, net in ((0.0, "VDD"), (PITCH / 2, "VSS")):
        lines = stripes(text, arguments.layer).get(net, [])
        points = []
        x = arguments.first_x + offset
        while x < width:
            x_stripe, low, high = min(lines, key=lambda line: abs(line[0] - x))
            y = arguments.first_y
            while y < height:
                if low <= y <= high:
                    points.append(f'["{arguments.layer}", {x_stripe:.3f}, {y:.3f}]')
                y += PITCH
            x += PITCH
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
