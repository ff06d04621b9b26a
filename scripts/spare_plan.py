#!/usr/bin/env python3
# Spare cell sites

import argparse
import re
import sys
from pathlib import Path

import numpy

# One group: the lower row holds the sequential cells, the upper row the gates
SEQUENTIAL_ROW = [("dff_0", "SDFHx1", "L"), ("dff_1", "SDFHx1", "L"), ("icg_0", "ICGx1", "L")]
GATE_ROW = [("tie_0", "TIELOx1", "L"), ("inv_0", "INVx1", None), ("inv_1", "INVx1", None),
            ("buf_0", "BUFx2", None), ("buf_1", "BUFx2", None), ("nand2_0", "NAND2xp5", None),
            ("nand2_1", "NAND2xp5", None), ("nor2_0", "NOR2xp33", None), ("nor2_1", "NOR2xp33", None),
            ("aoi22_0", "AOI22xp5", None), ("oai22_0", "OAI22xp5", None), ("xor2_0", "XOR2xp5", None),
            ("mux_0", "AO22x1", None)]
ROW_HEIGHT = 0.27


def master_name(cell, flavor, level_flavor):
    return f"{cell}_ASAP7_75t_{flavor or level_flavor}"


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_floorplan(path, sizes):
    """Return the rows, the fixed obstacles and the placement blockages of a DEF, in microns."""
    text = Path(path).read_text()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units_match:
        sys.exit(f"spare_plan: {path} has no UNITS line")
    units = float(units_match.group(1))
    rows = []
    for x, y, orient, count, step in re.findall(
            r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(x) / units, int(y) / units, orient, int(count), int(step) / units))
    if not rows:
        sys.exit(f"spare_plan: {path} has no rows")
    obstacles = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"spare_plan: {path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+\S+\s+(\S+).*\+\s+(FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        master, _, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"spare_plan: no LEF gives the size of {master}")
        width, height = sizes[master]
        if orient.lstrip("F") in ("E", "W"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        obstacles.append((x, y, x + width, y + height))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for line in section.group(1).split(";"):
            if "PLACEMENT" in line:
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line.split("RECT")[1])]
                blockages.append(tuple(numbers[:4]))
    return rows, obstacles, blockages


def site_samples(rows, step):
    """Sample every row at a fixed pitch along x; each row is sampled at its middle."""
    points = []
    for x, y, _, count, site in rows:
        end = x + count * site
        for along in numpy.arange(x + site / 2, end, step):
            points.append((along, y + ROW_HEIGHT / 2))
        points.append((end - site / 2, y + ROW_HEIGHT / 2))
    return numpy.array(points)


def reach_matrix(samples, candidates, radius):
    """Mark, for each candidate, the samples within the radius, a block of candidates at a time."""
    reach = numpy.zeros((len(candidates), len(samples)), bool)
    for first in range(0, len(candidates), 256):
        block = candidates[first:first + 256]
        reach[first:first + len(block)] = (numpy.abs(block[:, None, 0] - samples[None, :, 0]) +
                                           numpy.abs(block[:, None, 1] - samples[None, :, 1])) <= radius
    return reach


def greedy(reach):
    """Take the candidate that reaches the most uncovered samples until all are covered."""
    uncovered = numpy.ones(reach.shape[1], bool)
    chosen = []
    while uncovered.any():
        gains = reach[:, uncovered].sum(axis=1)
        best = int(gains.argmax())
        if gains[best] == 0:
            sys.exit("spare_plan: some row sites lie beyond every candidate site")
        chosen.append(best)
        uncovered &= ~reach[best]
    return chosen


def search(reach, candidates, chosen, random, moves):
    """Move one group at a time to a nearby candidate while the uncovered samples do not grow, until none is left."""
    counts = reach[chosen].sum(axis=0, dtype=numpy.int32)
    missed = int((counts == 0).sum())
    for _ in range(moves):
        if missed == 0:
            return chosen
        slot = int(random.integers(len(chosen)))
        old = chosen[slot]
        near = numpy.flatnonzero(numpy.abs(candidates[:, 0] - candidates[old, 0]) +
                                 numpy.abs(candidates[:, 1] - candidates[old, 1]) < 12.0)
        new = int(near[random.integers(len(near))])
        trial = counts - reach[old] + reach[new]
        trial_missed = int((trial == 0).sum())
        if trial_missed <= missed:
            counts, missed, chosen[slot] = trial, trial_missed, new
    return chosen if missed == 0 else None


def cover(samples, candidates, radius, moves):
    """Cover greedily, then drop one group at a time and move the rest until they cover again."""
    reach = reach_matrix(samples, candidates, radius)
    chosen = greedy(reach)
    random = numpy.random.default_rng(1)
    while len(chosen) > 1:
        best = None
        for dropped in range(min(len(chosen), 6)):
            trial = search(reach, candidates, chosen[:dropped] + chosen[dropped + 1:], random, moves)
            if trial is not None:
                best = trial
                break
        if best is None:
            break
        chosen = best
    return chosen


def lower_bound(samples, radius):
    """Count samples that lie pairwise more than two radii apart: no group reaches two of them."""
    picked = []
    for point in samples[numpy.lexsort((samples[:, 0], samples[:, 1]))]:
        if all(abs(point[0] - other[0]) + abs(point[1] - other[1]) > 2 * radius for other in picked):
            picked.append(point)
    return len(picked)


def free_span(row, start, width, obstacles, blockages):
    x, y, _, count, site = row
    if start < x - 1e-6 or start + width > x + count * site + 1e-6:
        return False
    box = (start, y, start + width, y + ROW_HEIGHT)
    for other in obstacles + blockages:
        if box[0] < other[2] - 1e-6 and box[2] > other[0] + 1e-6 and box[1] < other[3] - 1e-6 and box[3] > other[1] + 1e-6:
            return False
    return True


def place_group(centre, rows, widths, level_flavor, obstacles, blockages):
    """Find two stacked rows near the centre with room for the group, and lay its cells out."""
    layouts = []
    for cells in (SEQUENTIAL_ROW, GATE_ROW):
        layouts.append([(suffix, master_name(cell, flavor, level_flavor)) for suffix, cell, flavor in cells])
    spans = [sum(widths[master] for _, master in layout) for layout in layouts]
    nearby = [box for box in obstacles + blockages
              if box[0] < centre[0] + 12 and box[2] > centre[0] - 12 and box[1] < centre[1] + 4 and box[3] > centre[1] - 4]
    rows = [row for row in rows if abs(row[1] - centre[1]) < 3.0]
    by_y = {}
    for row in rows:
        by_y.setdefault(round(row[1], 3), []).append(row)
    options = []
    for lower in rows:
        for upper in by_y.get(round(lower[1] + ROW_HEIGHT, 3), []):
            site = lower[4]
            width = max(spans)
            first = max(lower[0], upper[0])
            last = min(lower[0] + lower[3] * site, upper[0] + upper[3] * site) - width
            if last < first:
                continue
            ideal = centre[0] - width / 2
            for shift in numpy.arange(0, min(last - first, 8.0) + site, site):
                for start in (ideal - shift, ideal + shift):
                    start = first + round((min(max(start, first), last) - first) / site) * site
                    if all(free_span(row, start, span, nearby, []) for row, span in zip((lower, upper), spans)):
                        middle = (start + width / 2, lower[1] + ROW_HEIGHT)
                        distance = abs(middle[0] - centre[0]) + abs(middle[1] - centre[1])
                        options.append((distance, start, lower, upper))
                        break
                else:
                    continue
                break
    if not options:
        sys.exit(f"spare_plan: no room for a group near {centre}")
    _, start, lower, upper = min(options, key=lambda option: option[0])
    placed = []
    for layout, row in zip(layouts, (lower, upper)):
        x = start
        for suffix, master in layout:
            placed.append((suffix, master, x, row[1], row[2]))
            x += widths[master]
    return placed


def main():
    parser = argparse.ArgumentParser(description="Plan spare cell groups over a floorplan's rows.")
    parser.add_argument("--def", dest="def_file", required=True, help="the floorplan DEF, with rows and taps")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--flavor", required=True, choices=["R", "L", "SL"], help="the level's main threshold flavour")
    parser.add_argument("--radius", type=float, default=40.0, help="largest distance from a row site to a group, um")
    parser.add_argument("--margin", type=float, default=1.5, help="planning margin under the radius, um")
    parser.add_argument("--moves", type=int, default=20000, help="moves tried for each smaller cover")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    widths = {name: size[0] for name, size in sizes.items()}
    rows, obstacles, blockages = read_floorplan(arguments.def_file, sizes)
    samples = site_samples(rows, 1.0)
    candidates = site_samples(rows[::8], 2.0)
    every_site = site_samples(rows, rows[0][4])
    bound = lower_bound(samples, arguments.radius)
    print(f"spare_plan: {len(rows)} rows, {len(samples)} site samples, {len(candidates)} candidate sites;"
          f" {bound} sites lie pairwise over {2 * arguments.radius:.0f} um apart, so at least {bound} groups")

    # Plan under the radius by a margin, and widen the margin where placing the groups moved them too far
    for margin in numpy.arange(arguments.margin, arguments.margin + 4.0, 1.0):
        radius = arguments.radius - margin
        chosen = cover(samples, candidates, radius, arguments.moves)
        lines = [f"# spare cell sites, written by scripts/spare_plan.py from {Path(arguments.def_file).name}",
                 f"# groups {len(chosen)} lower_bound {bound} radius {arguments.radius} planned {radius}"]
        taken = list(obstacles)
        centres = []
        order = sorted(chosen, key=lambda index: (round(candidates[index][1]), candidates[index][0]))
        for group, index in enumerate(order):
            placed = place_group(candidates[index], rows, widths, arguments.flavor, taken, blockages)
            xs = [x for _, master, x, _, _ in placed] + [x + widths[master] for _, master, x, _, _ in placed]
            ys = [y for *_, y, _ in placed]
            centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys) + ROW_HEIGHT) / 2))
            for suffix, master, x, y, orient in placed:
                lines.append(f"spare_g{group:02d}_{suffix} {master} {x:.3f} {y:.3f} {orient}")
                taken.append((x, y, x + widths[master], y + ROW_HEIGHT))

        # Measure the placed groups over every site
        distance = numpy.min([numpy.abs(every_site[:, 0] - x) + numpy.abs(every_site[:, 1] - y)
                              for x, y in centres], axis=0)
        worst = int(distance.argmax())
        print(f"spare_plan: {len(chosen)} groups planned within {radius:.1f} um reach every site within"
              f" {distance[worst]:.2f} um (farthest at {every_site[worst][0]:.2f}, {every_site[worst][1]:.2f})")
        if distance[worst] <= arguments.radius:
            lines.append(f"# farthest site {distance[worst]:.2f} um")
            Path(arguments.out).write_text("\n".join(lines) + "\n")
            return
    sys.exit(f"spare_plan: no plan reaches every site within {arguments.radius} um")


if __name__ == "__main__":
    main()
