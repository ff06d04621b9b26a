#!/usr/bin/env python3
"""Compare a changed layout's abstract and constraints with a release's.

An abstract written from a database read back from DEF lists the supply pins
first, so abstracts are compared pin by pin, in any order. Port budgets count
from the engine's register nearest the mean clock arrival, and registers whose
arrivals lie within a picosecond of each other may swap when new wires change
the clock nets' coupling, so constraints are compared with their reference pins
set aside, and a swapped reference pin is printed.
"""

import argparse
import re
import sys
from pathlib import Path

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def lef_blocks(text):
    """The abstract's header, its pins by name and its obstructions."""
    blocks, header, current, name = {}, [], None, None
    for line in text.splitlines():
        match = re.match(r"\s*PIN (\S+)", line)
        if match and current is None:
            name, current = match.group(1), [line]
            continue
        if current is not None:
            current.append(line)
            if re.match(rf"\s*END {re.escape(name)}\s*$", line):
                if name in blocks:
                    raise ValueError(f"pin {name} is given twice")
                blocks[name] = "\n".join(current)
                current = None
            continue
        header.append(line)
    if current is not None:
        raise ValueError(f"pin {name} has no END")
    return "\n".join(header), blocks


def compare_lef(before, after):
    header_before, pins_before = lef_blocks(before)
    header_after, pins_after = lef_blocks(after)
    faults = []
    if header_before != header_after:
        faults.append("the header or obstructions differ")
    for name in sorted(pins_before.keys() | pins_after.keys()):
        if pins_before.get(name) != pins_after.get(name):
            faults.append(f"pin {name} differs")
    return faults, len(pins_after)


def compare_sdc(before, after):
    lines_before, lines_after = before.splitlines(), after.splitlines()
    if len(lines_before) != len(lines_after):
        return [f"{len(lines_after)} lines against {len(lines_before)}"], set()
    faults, swapped = [], set()
    for number, (old, new) in enumerate(zip(lines_before, lines_after), 1):
        if REFERENCE.sub("REFERENCE", old) != REFERENCE.sub("REFERENCE", new):
            faults.append(f"line {number} differs")
        elif old != new:
            swapped.add((REFERENCE.search(old).group(1), REFERENCE.search(new).group(1)))
    return faults, swapped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="the release's hand-off folder")
    parser.add_argument("--changed", required=True, help="the folder of the changed layout's written views")
    parser.add_argument("--files", nargs="+", required=True)
    arguments = parser.parse_args()
    failed = 0
    for name in arguments.files:
        try:
            before = (Path(arguments.release) / name).read_text()
            after = (Path(arguments.changed) / name).read_text()
            if name.endswith(".lef"):
                faults, pins = compare_lef(before, after)
                detail = f"{pins} pins and the obstructions alike"
            elif name.endswith(".sdc"):
                faults, swapped = compare_sdc(before, after)
                detail = "every line alike" + "".join(f"; reference pin {new} in place of {old}" for old, new in sorted(swapped))
            else:
                faults, detail = ([] if before == after else ["the bytes differ"]), "byte for byte"
        except (OSError, ValueError) as error:
            faults = [str(error)]
        if faults:
            failed += 1
            print(f"FAIL {name}: " + "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))
        else:
            print(f"PASS {name}: {detail}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
