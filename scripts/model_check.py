#!/usr/bin/env python3
"""Largest difference between the partitions' models and flat timing."""

import argparse
import math
import re
import sys
from pathlib import Path

CLASSES = ("clk-to-out-max", "clk-to-out-min", "setup", "hold")
INPUT_CLASSES = ("setup", "hold")
OUTPUT_CLASSES = ("clk-to-out-max", "clk-to-out-min")
LIMIT_PS = 5.0


def number(text):
    """A value in ps, None for a pin without timing, or ValueError."""
    if text == "-":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_table(path, failures):
    """The rows of one corner's table, by pin and class."""
    name = Path(path).name
    match = re.fullmatch(r"model_check_(\w+)\.txt", name)
    if not Path(path).is_file():
        failures.append(f"table: {path} is missing")
        return None, {}
    if not match:
        failures.append(f"table: {path} is not named model_check_CORNER.txt")
        return None, {}
    rows = {}
    classes_by_pin = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            where = f"{name} line {line_number}"
            if len(words) != 6 or words[2] not in CLASSES:
                failures.append(f"parse: {where}: '{line}'")
                continue
            partition, pin, kind, flat_text, model_text, difference_text = words
            try:
                flat, model, difference = (number(text) for text in (flat_text, model_text, difference_text))
            except ValueError:
                failures.append(f"parse: {where}: '{line}'")
                continue
            if (pin, kind) in rows:
                failures.append(f"parse: {where}: {pin} {kind} is given twice")
                continue
            if (flat is None) != (model is None):
                view = "model" if model is None else "flat"
                failures.append(f"one view: {where}: {pin} {kind} has no {view} timing")
            elif flat is not None and (difference is None or abs(difference - (flat - model)) > 0.011):
                failures.append(f"difference: {where}: {pin} {kind} gives {difference_text} for {flat_text} - {model_text}")
            rows[(pin, kind)] = (partition, flat, model)
            classes_by_pin.setdefault(pin, set()).add(kind)
    if not rows:
        failures.append(f"table: {path} has no rows")
    for pin, kinds in sorted(classes_by_pin.items()):
        if kinds != set(INPUT_CLASSES) and kinds != set(OUTPUT_CLASSES):
            failures.append(f"classes: {name}: {pin} has {', '.join(sorted(kinds))}")
    return match.group(1), rows


def summarize(corner, rows):
    """Print the largest difference for each partition and class."""
    largest = {}
    over = {}
    untimed = 0
    for (pin, kind), (partition, flat, model) in rows.items():
        if flat is None or model is None:
            untimed += 1
            continue
        difference = flat - model
        key = (partition, kind)
        if abs(difference) > LIMIT_PS:
            over[key] = over.get(key, 0) + 1
        if key not in largest or abs(difference) > abs(largest[key][0]):
            largest[key] = (difference, pin, flat, model)
    print(f"model_check: {corner}, {len(rows)} rows, {untimed} without timing in either view")
    print(f"{'corner':6} {'partition':10} {'class':14} {'flat-model':>10} {'flat':>9} {'model':>9} {'over 5 ps':>9}  pin")
    for partition in sorted({key[0] for key in largest}):
        for kind in CLASSES:
            if (partition, kind) not in largest:
                continue
            difference, pin, flat, model = largest[(partition, kind)]
            print(f"{corner:6} {partition:10} {kind:14} {difference:+10.2f} {flat:9.2f} {model:9.2f} "
                  f"{over.get((partition, kind), 0):9d}  {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="model_check_CORNER.txt of each corner")
    arguments = parser.parse_args()

    failures = []
    for path in arguments.tables:
        corner, rows = read_table(path, failures)
        if rows:
            summarize(corner, rows)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"model_check: FAIL, {len(failures)} faults")
        return 1
    print(f"model_check: PASS, {len(arguments.tables)} tables read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
