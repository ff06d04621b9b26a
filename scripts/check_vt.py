#!/usr/bin/env python3
# Threshold flavour share of a layout

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.I)


def count(def_path):
    text = Path(def_path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"check_vt: {def_path} has no COMPONENTS section")
    flavours = Counter()
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        match = FLAVOUR.search(master)
        if not match or PHYSICAL.match(master):
            continue
        flavours[match.group(1)] += 1
    return flavours


def check(def_path, limit):
    flavours = count(def_path)
    cells = sum(flavours.values())
    if cells == 0:
        print(f"check_vt: FAIL, no standard cells read from {def_path}")
        return 1
    share = 100.0 * flavours["SL"] / cells
    print(f"check_vt: {def_path}: {cells} cells, LVT {flavours['L']}, RVT {flavours['R']}, "
          f"SLVT {flavours['SL']} ({share:.1f}%), taps and fill left out")
    if share > limit:
        print(f"check_vt: FAIL, SLVT share {share:.1f}% is over {limit:.0f}%")
        return 1
    print(f"check_vt: PASS, SLVT share {share:.1f}% is at most {limit:.0f}%")
    return 0


def self_test(def_path):
    # swap every cell to SLVT in a copy and expect a failure
    text = Path(def_path).read_text()
    bad = re.sub(r"_ASAP7_75t_(L|R)\b", "_ASAP7_75t_SL", text)
    copy = Path("build/checks/check_vt_self_test.def")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(bad)
    print("check_vt: self-test, every cell of a copy made SLVT")
    if check(copy, SLVT_LIMIT_PCT) == 0:
        print("check_vt: self-test FAIL, the copy passed")
        return 1
    print("check_vt: self-test PASS, the copy failed as it should")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="*")
    parser.add_argument("--self-test", metavar="DEF")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test)
    if not args.defs:
        parser.error("give one or more DEF files, or --self-test")
    return max(check(path, SLVT_LIMIT_PCT) for path in args.defs)


if __name__ == "__main__":
    sys.exit(main())
