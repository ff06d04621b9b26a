#!/usr/bin/env python3
# Flat timing check

import argparse
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
REVISIONS = ("base", "final")
VARIANTS = ("metal",)
CHECKS = ("setup", "hold")
PREFIX = "flat-timing-"

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = re.compile(rf"^(setup|hold)\s+(\S.*?)\s+({NUMBER}) ps\s+(\S+)$")
WORST = re.compile(rf"^(setup|hold)\s+worst\s+({NUMBER}) ps$")
REFERENCE = re.compile(rf"^reference\s+(\S+)\s+(\S+)\s+({NUMBER}) ps$")
ARRIVAL = re.compile(rf"^arrival\s+(\S.*?)\s+(\S+)\s+mean\s+({NUMBER}) ps\s+min\s+({NUMBER}) ps\s+"
                     rf"max\s+({NUMBER}) ps\s+registers\s+(\d+)$")


def shown(path):
    """A path as given, or relative to the working folder where it lies below it."""
    try:
        return str(path.resolve().relative_to(Path.cwd()))
    except ValueError:
        return str(path)


class Results:
    def __init__(self):
        self.failed = []
        self.listed = []

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed.append(name)


def read_pending(path, results, variant=None):
    """Rows of the pending list that name a flat timing miss of the variant, or of the engine as built, by key."""
    prefix = f"{PREFIX}{variant}-" if variant else PREFIX
    others = [f"{PREFIX}{other}-" for other in VARIANTS if other != variant]
    rows = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        results.result(shown(path), False, f"can't be read: {error.strerror}")
        return rows
    for line in lines:
        key, _, text = line.strip().replace("\t", " ").partition(" ")
        if not key.startswith(prefix) or line.startswith("#"):
            continue
        if any(key.startswith(other) for other in others):
            print(f"check_flat_timing: {key} is judged with its own variant", flush=True)
            continue
        parts = key[len(prefix):].split("-")
        if len(parts) != 4 or parts[0] not in REVISIONS or parts[3] not in CHECKS:
            results.result(key, False, f"a row of {shown(path)} that is not {prefix}REVISION-MODE-CORNER-CHECK "
                                       f"with a revision of {', '.join(REVISIONS)} and a check of {', '.join(CHECKS)}")
        elif key in rows:
            results.result(key, False, f"listed twice in {shown(path)}")
        elif not text.strip():
            results.result(key, False, f"the row of {shown(path)} gives no figure and reason")
        else:
            rows[key] = text.strip()
    return rows


def read_report(path, results):
    """Slacks of one report by check, each as (slack, level, endpoint), or None where it can't be read."""
    try:
        lines = path.read_text().splitlines()
    except FileNotFoundError:
        results.result(shown(path), False, "missing")
        return None
    except OSError as error:
        results.result(shown(path), False, f"can't be read: {error.strerror}")
        return None

    # sort the lines by kind
    slacks = {check: [] for check in CHECKS}
    worst = {check: [] for check in CHECKS}
    counts = {"reference": 0, "arrival": 0}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = WORST.match(line)
        if match:
            worst[match.group(1)].append(float(match.group(2)))
            continue
        match = SLACK.match(line)
        if match:
            slacks[match.group(1)].append((float(match.group(3)), match.group(2).strip(), match.group(4)))
            continue
        if REFERENCE.match(line):
            counts["reference"] += 1
            continue
        if ARRIVAL.match(line):
            counts["arrival"] += 1
            continue
        results.result(f"{shown(path)} line {number}", False, f"can't be parsed: '{line.strip()}'")

    # keep the worst lines with the others
    for check in CHECKS:
        if len(worst[check]) != 1:
            results.result(shown(path), False, f"{len(worst[check])} '{check} worst' lines where one is expected")
        for slack in worst[check]:
            slacks[check].append((slack, "worst", ""))
    print(f"check_flat_timing: {shown(path)}, {len(slacks['setup'])} setup and {len(slacks['hold'])} hold lines, "
          f"{counts['reference']} reference and {counts['arrival']} arrival lines", flush=True)
    return slacks


def judge(key, entries, rows, results):
    """Hold one report's setup or hold lines to zero slack, less a listed miss."""
    least = min((slack for slack, _, _ in entries), default=None)
    if least is None:
        print(f"check_flat_timing: {key} is not judged, its report has no {key.rsplit('-', 1)[1]} lines", flush=True)
        return
    failing = sorted(entry for entry in entries if entry[0] < 0)
    evidence = "; ".join(f"{level} {slack:+.1f} ps" + (f" at {endpoint}" if endpoint else "")
                         for slack, level, endpoint in failing[:4])
    if len(failing) > 4:
        evidence += f" and {len(failing) - 4} more"
    if not failing and key in rows:
        results.result(key, False, f"worst {least:+.1f} ps, so the row of the pending list fails nothing "
                                   f"and must be removed")
    elif not failing:
        results.result(key, True, f"worst {least:+.1f} ps")
    elif key in rows:
        print(f"LISTED {key}: {evidence}; pending: {rows[key]}", flush=True)
        results.listed.append(key)
    else:
        results.result(key, False, f"{evidence}, not in the pending list")


def main():
    parser = argparse.ArgumentParser(description="Hold the flat timing reports of one revision to zero slack, "
                                                 "less the misses that the pending list names.")
    parser.add_argument("--reports", type=Path, default=REPOSITORY / "build" / "flat_timing",
                        help="the folder above each revision's reports")
    parser.add_argument("--revision", required=True, choices=REVISIONS)
    parser.add_argument("--variant", choices=VARIANTS,
                        help="a changed engine on the revision's partitions, whose reports are in VARIANT-REVISION "
                             "and whose rows are flat-timing-VARIANT-REVISION-MODE-CORNER-CHECK")
    parser.add_argument("--pending", type=Path, default=REPOSITORY / "signoff" / "pending",
                        help=f"the pending list, whose rows {PREFIX}REVISION-MODE-CORNER-CHECK name known misses")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    arguments = parser.parse_args()

    results = Results()
    name = f"{arguments.variant}-{arguments.revision}" if arguments.variant else arguments.revision
    prefix = f"{PREFIX}{arguments.variant}-" if arguments.variant else PREFIX
    folder = arguments.reports / name
    print(f"check_flat_timing: {arguments.revision} revision{f', {arguments.variant} engine' if arguments.variant else ''}, "
          f"{' and '.join(arguments.modes)} at {' and '.join(arguments.corners)}, reports in {shown(folder)}", flush=True)
    rows = read_pending(arguments.pending, results, arguments.variant)

    # leave the rows of the other revision to its own run
    for key in sorted(rows):
        revision, mode, corner, _ = key[len(prefix):].split("-")
        if revision != arguments.revision:
            print(f"check_flat_timing: {key} is judged with the {revision} revision", flush=True)
        elif mode not in arguments.modes or corner not in arguments.corners:
            results.result(key, False, f"{mode} at {corner} is no report of this check")

    # judge each report's setup and hold
    for mode in arguments.modes:
        for corner in arguments.corners:
            slacks = read_report(folder / f"flat_{mode}_{corner}.rpt", results)
            for check in CHECKS:
                key = f"{prefix}{arguments.revision}-{mode}-{corner}-{check}"
                if slacks is None:
                    if key in rows:
                        print(f"check_flat_timing: {key} is not judged, its report is missing", flush=True)
                    continue
                judge(key, slacks[check], rows, results)

    listed = f", {len(results.listed)} listed" if results.listed else ""
    if results.failed:
        print(f"check_flat_timing: FAIL, {len(results.failed)} failed{listed}", flush=True)
        return 1
    print(f"check_flat_timing: PASS{listed}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
