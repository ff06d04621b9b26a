#!/usr/bin/env python3
# Hold cell summary

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = ("slice", "rebalancer", "engine")
MODES = ("func", "shift")
CLASS_ORDER = ("D", "SI", "SE", "ICG", "SRAM", "port", "partition", "other", "none")
TERMS = ("skew", "ocv", "port", "model", "short")
TERM_HEADINGS = ("skew", "OCV", "port", "model", "short")
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB[1-4]xp67_")
TOLERANCE = 0.01

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[v^]\s+)?(\S.*?)\s*$")
TIME_ROW = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
PIN = re.compile(r"^(\S+) \(([^()]+)\)$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((?:rise|fall) edge\)$")
CAPTURE_LABELS = {
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library hold time": "hold",
    "output external delay": "output",
}


class ParseError(Exception):
    pass


def is_hold_cell(name, master):
    return bool(HOLD_NAME.match(name) or (DELAY_CELL.match(master) and not name.startswith("rebuffer")))


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


class Census:
    """The cells of one level and revision, with each hold cell's endpoint classes."""

    def __init__(self, path):
        self.path = path
        self.level = self.revision = self.mode = self.corner = None
        self.partitions = set()
        self.cells = None
        self.area = None
        self.holds = []
        self.endpoints = defaultdict(set)
        if not path.is_file():
            raise ParseError(f"{path}: missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            try:
                if fields[0] == "level" and len(fields) == 8:
                    self.level, self.revision, self.mode, self.corner = fields[1], fields[3], fields[5], fields[7]
                elif fields[0] == "partitions":
                    self.partitions = set(fields[1:])
                elif fields[0] == "hold" and len(fields) == 6:
                    self.holds.append((fields[1], fields[2], float(fields[3]), fields[4] == "1",
                                       tuple(fields[5].split("+"))))
                elif fields[0] == "cells" and len(fields) == 3:
                    self.cells, self.area = int(fields[1]), float(fields[2])
                elif fields[0] == "endpoint" and len(fields) == 3:
                    self.endpoints[fields[1]].add(fields[2])
                else:
                    raise ParseError(f"{path} line {number}: not understood: {line}")
            except (IndexError, ValueError):
                raise ParseError(f"{path} line {number}: not understood: {line}")
        if self.level is None or self.cells is None:
            raise ParseError(f"{path}: no level or cell count")


class HoldPath:
    """One hold path as the timer reports it, split into the terms of the hold need."""

    def __init__(self, source, first_line, lines, partitions):
        self.where = f"{source} line {first_line - 1}"
        self.start = self.end = None
        self.start_is_port = False
        self.arrival_rows = []
        self.required_rows = []
        self.times = {}
        section = self.arrival_rows
        expect_start_description = False
        for number, line in enumerate(lines, first_line):
            stripped = line.strip()
            if not stripped or set(stripped) == {"-"} or stripped.startswith(("Path Group:", "Path Type:")):
                continue
            if stripped.startswith("Startpoint:"):
                self.start = stripped.split()[1]
                self.start_is_port = "(input port" in stripped
                expect_start_description = "(" not in stripped
                continue
            if expect_start_description:
                expect_start_description = False
                if stripped.startswith("("):
                    self.start_is_port = "input port" in stripped
                    continue
            if stripped.startswith("Endpoint:"):
                self.end = stripped.split()[1]
                continue
            if stripped.startswith("(") or stripped == "Delay     Time   Description":
                continue
            match = TIME_ROW.match(line)
            if match:
                label = match.group(2).split(" (")[0]
                if label in self.times:
                    continue
                self.times[label] = float(match.group(1))
                if label == "data arrival time":
                    section = self.required_rows
                continue
            match = ROW.match(line)
            if not match:
                raise ParseError(f"{source} line {number}: not understood: {stripped}")
            section.append((float(match.group(1)), float(match.group(2)), match.group(3)))
        for label in ("data arrival time", "data required time", "slack"):
            if label not in self.times:
                raise ParseError(f"{self.where}: no {label}")
        if self.start is None or self.end is None:
            raise ParseError(f"{self.where}: no startpoint or endpoint")
        self.slack = self.times["slack"]
        self._launch(partitions)
        self._capture()
        required = self.capture + self.uncertainty + self.crpr + self.hold + self.output
        if abs(required - self.times["data required time"]) > TOLERANCE:
            raise ParseError(f"{self.where}: required time {self.times['data required time']:.3f} ps, "
                             f"the terms add up to {required:.3f} ps")
        if abs(self.times["data arrival time"] - self.times["data required time"] - self.slack) > TOLERANCE:
            raise ParseError(f"{self.where}: slack {self.slack:.3f} ps does not match arrival less required time")

    def _launch(self, partitions):
        rows = self.arrival_rows
        self.input = 0.0
        self.model_arc = 0.0
        data_from = None
        if self.start_is_port:
            for index, (delay, time, label) in enumerate(rows):
                if label == "input external delay":
                    self.input = delay
                    self.launch = time - delay
                    data_from = index + 1
                    break
            if data_from is None:
                raise ParseError(f"{self.where}: input port start without an input external delay")
        else:
            for index, (delay, time, label) in enumerate(rows):
                match = PIN.match(label)
                if match and instance_of(match.group(1)) == self.start:
                    self.launch = time
                    data_from = index + 1
                    break
            if data_from is None:
                raise ParseError(f"{self.where}: no clock pin of the startpoint {self.start}")
            if data_from < len(rows):
                match = PIN.match(rows[data_from][2])
                if match and instance_of(match.group(1)) == self.start and match.group(2) in partitions:
                    self.model_arc = rows[data_from][0]
        self.hold_cell_delay = 0.0
        previous = None
        for delay, time, label in rows[data_from:]:
            match = PIN.match(label)
            if not match:
                raise ParseError(f"{self.where}: unexpected row in the data path: {label}")
            instance = instance_of(match.group(1))
            if instance and instance == previous and is_hold_cell(instance, match.group(2)):
                self.hold_cell_delay += delay
            previous = instance
        if abs(rows[-1][1] - self.times["data arrival time"]) > TOLERANCE:
            raise ParseError(f"{self.where}: the last row does not reach the data arrival time")
        self.arrival = self.times["data arrival time"]

    def _capture(self):
        self.uncertainty = self.crpr = self.hold = self.output = 0.0
        self.capture = None
        self.capture_cell = None
        labels_seen = False
        for delay, time, label in self.required_rows:
            if label in CAPTURE_LABELS:
                setattr(self, CAPTURE_LABELS[label], getattr(self, CAPTURE_LABELS[label]) + delay)
                labels_seen = True
                continue
            if labels_seen:
                raise ParseError(f"{self.where}: unexpected row after the capture clock: {label}")
            match = PIN.match(label)
            if match:
                self.capture = time
                self.capture_cell = match.group(2)
            elif not CLOCK_EDGE.match(label) and label != "clock source latency":
                raise ParseError(f"{self.where}: unexpected row in the capture clock: {label}")
        if self.capture is None:
            raise ParseError(f"{self.where}: no capture clock arrival")

    @property
    def skew(self):
        """Capture late arrival less launch early arrival, after reconvergence pessimism."""
        return self.capture + self.crpr - self.launch

    def terms(self, nominal, partitions):
        """Terms that add up to the hold need, the amount the path misses hold by without its hold cells."""
        model_check = self.hold if self.capture_cell in partitions else 0.0
        data_path = self.arrival - self.launch - self.input - self.model_arc - self.hold_cell_delay
        terms = {
            "skew": nominal.skew,
            "ocv": self.skew - nominal.skew,
            "port": self.output - self.input,
            "model": model_check - self.model_arc,
            "short": self.uncertainty + self.hold - model_check - data_path,
        }
        need = sum(terms.values())
        if abs(need - (self.hold_cell_delay - self.slack)) > TOLERANCE:
            raise ParseError(f"{self.where}: the terms add up to {need:.3f} ps, "
                             f"the path shows {self.hold_cell_delay - self.slack:.3f} ps")
        return terms, need


def read_paths(path, partitions):
    """Blocks of a path report, each as (class, endpoint, path or None where no hold check exists)."""
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    blocks = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("hold_cells path "):
            fields = line.split()
            if len(fields) != 4:
                raise ParseError(f"{path} line {number}: not understood: {line}")
            current = [fields[2], fields[3], number, []]
            blocks.append(current)
        elif line == "hold_cells no check" and current is not None:
            current[3] = None
        elif current is None:
            if line.strip():
                raise ParseError(f"{path} line {number}: text before the first path")
        elif current[3] is not None:
            current[3].append(line)
    result = []
    for class_name, endpoint, number, lines in blocks:
        result.append((class_name, endpoint, None if lines is None else HoldPath(path, number + 1, lines, partitions)))
    return result


def dominant(terms, need, margin):
    if need <= -margin:
        return "met"
    if need <= 0:
        return "margin"
    return max(TERMS, key=lambda term: terms[term])


class Level:
    """Census and path terms of one level in one revision, read from a folder."""

    def __init__(self, folder, level, margin):
        self.name = level
        self.margin = margin
        func = Census(folder / f"{level}_func.cells")
        shift = Census(folder / f"{level}_shift.cells")
        for census, mode in ((func, "func"), (shift, "shift")):
            if census.level != level or census.mode != mode:
                raise ParseError(f"{census.path}: holds {census.level} in {census.mode} timing")
        if ((func.cells, len(func.holds)) != (shift.cells, len(shift.holds)) or func.revision != shift.revision
                or func.corner != shift.corner):
            raise ParseError(f"{folder}: the functional and shift counts of {level} differ")
        self.census = func
        self.revision = func.revision
        self.classes = {}
        for mode in MODES:
            for class_name, endpoint, path in read_paths(folder / f"{level}_{mode}_paths.rpt", func.partitions):
                self.classes.setdefault(class_name, {})[endpoint] = [path, None]
            for class_name, endpoint, path in read_paths(folder / f"{level}_{mode}_nominal.rpt", func.partitions):
                entry = self.classes.get(class_name, {}).get(endpoint)
                if entry is None or (entry[0] is None) != (path is None):
                    raise ParseError(f"{folder}: the nominal report of {level} {mode} does not match its paths "
                                     f"at {endpoint}")
                if path is not None and (path.start, path.end) != (entry[0].start, entry[0].end):
                    raise ParseError(f"{folder}: the nominal path to {endpoint} starts at {path.start}, "
                                     f"the timed one at {entry[0].start}")
                entry[1] = path
        for class_name, endpoints in func.endpoints.items():
            missing = endpoints - set(self.classes.get(class_name, {}))
            if missing:
                raise ParseError(f"{folder}: {len(missing)} {class_name} endpoints of {level} have no path, "
                                 f"such as {sorted(missing)[0]}")
        self.results = {}
        for class_name, endpoints in self.classes.items():
            rows = []
            for endpoint, (path, nominal) in sorted(endpoints.items()):
                if path is None:
                    continue
                terms, need = path.terms(nominal, func.partitions)
                rows.append((path.slack, endpoint, path, terms, need))
            self.results[class_name] = sorted(rows, key=lambda row: (row[0], row[1]))

    def hold_groups(self):
        """Count, area and delay cells not named hold, by the endpoint classes that the cells reach."""
        groups = defaultdict(lambda: [0, 0.0, 0])
        for name, master, area, through_logic, classes in self.census.holds:
            key = "+".join(sorted(classes, key=class_rank))
            groups[key][0] += 1
            groups[key][1] += area
            groups[key][2] += 0 if HOLD_NAME.match(name) else 1
        return groups

    def table(self):
        census = self.census
        holds = census.holds
        hold_area = sum(hold[2] for hold in holds)
        named = sum(1 for hold in holds if HOLD_NAME.match(hold[0]))
        logic = sum(1 for hold in holds if hold[3])
        lines = [
            f"Hold cells of the {self.name}, {self.revision} revision, hold paths at {census.corner}",
            "",
            f"cells {census.cells} ({census.area:.1f} um2), hold cells {len(holds)} "
            f"({percent(len(holds), census.cells)}), {hold_area:.1f} um2 ({percent(hold_area, census.area)}), "
            f"{named} named hold and {len(holds) - named} other delay cells, "
            f"{logic} reaching an endpoint through logic",
            "",
        ]
        heading = (f"{'class':<20} {'cells':>6} {'HB':>5} {'um2':>7} {'ends':>5} {'timed':>5} {'slack':>7} {'held':>7} "
                   f"{'need':>7} " + " ".join(f"{name:>6}" for name in TERM_HEADINGS) + f"  {'dominant':<9} by endpoint")
        lines += [heading, "-" * len(heading)]
        groups = self.hold_groups()
        for key in sorted(groups, key=group_rank):
            count, area, delay_cells = groups[key]
            row = f"{key:<20} {count:>6} {delay_cells:>5} {area:>7.1f}"
            if "+" in key or key not in self.classes:
                lines.append(row)
                continue
            results = self.results[key]
            row += f" {len(self.classes[key]):>5} {len(results):>5}"
            if not results:
                lines.append(row + "  no hold check")
                continue
            slack, endpoint, path, terms, need = results[0]
            spread = Counter(dominant(terms, need, self.margin) for _, _, _, terms, need in results)
            row += (f" {slack:>7.1f} {path.hold_cell_delay:>7.1f} {need:>7.1f} "
                    + " ".join(f"{terms[term]:>6.1f}" for term in TERMS)
                    + f"  {dominant(terms, need, self.margin):<9} "
                    + ", ".join(f"{name} {spread[name]}" for name in (*TERMS, "margin", "met") if spread[name]))
            lines.append(row)
        lines += ["", "worst path of each class:"]
        for key in sorted(self.results, key=class_rank):
            if self.results[key]:
                slack, endpoint, path, terms, need = self.results[key][0]
                shown = endpoint.replace("\\", "")
                lines.append(f"  {key:<10} {path.start} to {shown}")
        return "\n".join(lines) + "\n"


def class_rank(name):
    return CLASS_ORDER.index(name) if name in CLASS_ORDER else len(CLASS_ORDER)


def group_rank(key):
    classes = key.split("+")
    return len(classes), [class_rank(name) for name in classes]


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


NOTES = """\
Hold cells are the cells named hold<N> and the HB1xp67 to HB4xp67 delay
cells that setup repair did not place ('HB' counts the latter, such as port
buffers that hold repair resized). Each hold cell is counted once, under the
endpoint classes that it reaches through buffers, inverters and logic:
register data (D), scan (SI) and scan enable (SE) inputs, clock gate inputs
(ICG), SRAM inputs, output ports and, at the engine, partition inputs. Scan
inputs are timed in shift mode, the rest in functional mode. The path
columns give the worst hold path through the hold cells at the class's
endpoints, at the corner in the title: its slack, the delay of its hold
cells ('held', cell arcs only), and its need, which is the amount it would
miss hold by without them (held less slack). The need is the sum of five
terms in ps: clock skew from launch to capture without derates, after
reconvergence ('skew'), the on-chip variation derate on the unshared clock
path ('OCV'), minus the port's -min delays ('port'), the partition model's
hold check at a partition input less its minimum clock-to-output arc at a
partition output ('model'), and the library hold time plus uncertainty less
the data path without hold cells ('short'). A partition's own clock latency
lies inside its model, so at partition pins 'skew' and 'model' are read
together. 'dominant' is the largest term where the need is positive,
'margin' where the path would keep less than the flow's hold margin without
its hold cells, and 'met' where it would keep the margin. 'by endpoint'
counts the same choice over every endpoint of the class, each on its own
worst path through the hold cells.
"""


def comparison(before, after):
    lines = [f"{'level':<11} {'class':<20} {'cells':>13} {'um2':>15} {'needing':>11} {'leading':>15} "
             f"{'dominant':>19}"]
    lines.append("-" * len(lines[0]))
    for level in after:
        old, new = before.get(level), after[level]
        old_groups = old.hold_groups() if old else {}
        new_groups = new.hold_groups()
        keys = sorted(set(old_groups) | set(new_groups),
                      key=group_rank)
        for key in keys:
            old_count, old_area, _ = old_groups.get(key, (0, 0.0, 0))
            new_count, new_area, _ = new_groups.get(key, (0, 0.0, 0))
            lines.append(f"{level:<11} {key:<20} {old_count:>6} {new_count:>6} {old_area:>7.1f} {new_area:>7.1f} "
                         f"{needing(old, key):>5} {needing(new, key):>5} {leading(old, key):>7} {leading(new, key):>7} "
                         f"{worst_dominant(old, key):>9} {worst_dominant(new, key):>9}")
        old_total = (len(old.census.holds), sum(hold[2] for hold in old.census.holds)) if old else (0, 0.0)
        new_total = (len(new.census.holds), sum(hold[2] for hold in new.census.holds))
        lines.append(f"{level:<11} {'all':<20} {old_total[0]:>6} {new_total[0]:>6} {old_total[1]:>7.1f} "
                     f"{new_total[1]:>7.1f} {'':>11} {'':>15} {share(old):>9} {share(new):>9}")
    return "\n".join(lines) + "\n"


def needing(level, key):
    if level is None or "+" in key or key not in level.results:
        return "-"
    return str(sum(1 for row in level.results[key] if row[4] > 0))


def leading(level, key):
    """The term that dominates at most of the endpoints that need their hold cells."""
    if level is None or "+" in key or key not in level.results:
        return "-"
    spread = Counter(dominant(terms, need, level.margin) for _, _, _, terms, need in level.results[key] if need > 0)
    return spread.most_common(1)[0][0] if spread else "-"


def worst_dominant(level, key):
    if level is None or "+" in key or not level.results.get(key):
        return "-"
    slack, endpoint, path, terms, need = level.results[key][0]
    return dominant(terms, need, level.margin)


def share(level):
    return percent(len(level.census.holds), level.census.cells) if level else "-"


def main():
    parser = argparse.ArgumentParser(description="Sums up the hold cells of each level by the endpoints they serve.")
    parser.add_argument("folders", nargs="+", type=Path,
                        help="census folder of one revision, or the before and after folders")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--margin", type=float, default=0.0, help="the flow's hold margin in ps")
    arguments = parser.parse_args()
    if len(arguments.folders) > 2:
        parser.error("give one folder, or a before and an after folder")

    tables = []
    failed = []
    for folder in arguments.folders:
        levels = {}
        for level in arguments.levels:
            print(f"hold_cells: reading {level} from {folder}", flush=True)
            try:
                levels[level] = Level(folder, level, arguments.margin)
            except ParseError as error:
                print(f"hold_cells: FAIL {level}: {error}", flush=True)
                failed.append(f"{level} in {folder}")
                continue
            text = levels[level].table()
            (folder / f"{level}.txt").write_text(text + "\n" + NOTES)
            print(text, flush=True)
        tables.append(levels)
    if failed:
        print(f"hold_cells: FAIL, {len(failed)} unreadable: {', '.join(failed)}")
        return 1

    if len(tables) == 2:
        print(f"hold_cells: {arguments.folders[0]} before, {arguments.folders[1]} after, each column pair before and after;"
              " 'needing' counts the endpoints that miss hold without their hold cells, 'leading' names the term that"
              " dominates at most of them, 'dominant' the worst path's, and 'all' gives the share of cells")
        print(comparison(*tables))
    print(NOTES)
    return 0


if __name__ == "__main__":
    sys.exit(main())
