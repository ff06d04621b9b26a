#!/usr/bin/env python3
# Pin and macro comparison between revisions

import argparse
import re
import sys
from pathlib import Path

MACRO_MASTER = re.compile(r"^(fakeregfile_|fakeram_|wcmp_slice$|wcmp_rebalancer$)")


def read_def(path):
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise SystemExit(f"compare: {path} has no DIEAREA")

    # collect pins: name, shapes and placement
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"compare: {path} has no PINS section")
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        pins[name] = " ".join(entry.split())

    # collect macros: instance, master and placement
    macros = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"compare: {path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if MACRO_MASTER.match(words[2]):
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            macros[words[1]] = (words[2], place.groups()[1:] if place else None)
    return die.group(1).split(), pins, macros


def compare(base_path, final_path):
    base_die, base_pins, base_macros = read_def(base_path)
    final_die, final_pins, final_macros = read_def(final_path)
    faults = []

    # compare the outline
    if base_die != final_die:
        faults.append(f"die area {' '.join(base_die)} against {' '.join(final_die)}")

    # compare every pin
    for name in sorted(set(base_pins) | set(final_pins)):
        if base_pins.get(name) != final_pins.get(name):
            faults.append(f"pin {name} moved or changed")

    # compare every macro
    for name in sorted(set(base_macros) | set(final_macros)):
        if base_macros.get(name) != final_macros.get(name):
            faults.append(f"macro {name} moved or changed")

    print(f"compare: {len(base_pins)} pins and {len(base_macros)} macros in {base_path}")
    print(f"compare: {len(final_pins)} pins and {len(final_macros)} macros in {final_path}")
    for fault in faults[:20]:
        print(f"compare: {fault}")
    if faults:
        print(f"compare: FAIL, {len(faults)} differences")
        return 1
    if not base_pins or not base_macros:
        print("compare: FAIL, nothing to compare")
        return 1
    print("compare: PASS, no pin or macro moved")
    return 0


def self_test(case):
    # move one pin of a copy and expect the comparison to fail
    text = Path(case).read_text()
    start = text.index("\nPINS ")
    pins = re.sub(r"(\+ (?:PLACED|FIXED) \( )(-?\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 48),
                  text[start:], count=1)
    moved = text[:start] + pins
    copy = Path("build/checks/compare_self_test.def")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(moved)
    print("compare: self-test, one pin moved by 48 nm")
    if compare(case, copy) == 0:
        print("compare: self-test FAIL, the moved pin was not found")
        return 1
    print("compare: self-test PASS, the moved pin was found")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base")
    parser.add_argument("--final")
    parser.add_argument("--self-test", metavar="DEF")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test)
    if not args.base or not args.final:
        parser.error("give --base and --final, or --self-test")
    return compare(args.base, args.final)


if __name__ == "__main__":
    sys.exit(main())
