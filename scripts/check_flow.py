#!/usr/bin/env python3
# Routed stage check

import argparse
import fnmatch
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
REVISION = "base"


def pending_rows(path):
    """Keys of the open items, with their wildcards, and their reasons."""
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason
    return rows


def listed(keys, level, check, item=""):
    names = [level, f"{level}-{REVISION}"]
    wanted = [f"{name}:{check}" for name in names] + [f"{name}:{check}:{item}" for name in names]
    return any(fnmatch.fnmatchcase(key_wanted, key) for key in keys for key_wanted in wanted)


def read_values(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    return values


def check_level(level, folder, keys):
    failures = []
    reports = folder / "reports"
    stage = "eco" if (reports / "eco_checks.rpt").exists() else "route"
    for name in (f"{stage}_checks.rpt", f"{stage}_summary.rpt", f"{stage}_constraints.rpt"):
        if not (reports / name).exists():
            return [f"{level}: {reports / name} is missing, so the level did not route"]
    print(f"check_flow: {level} after the {stage} stage", flush=True)

    # router markers, antennas, open nets and supply pins
    checks = read_values(reports / f"{stage}_checks.rpt")
    for key, check in (("router_markers", "routing"), ("antennas", "antenna"),
                       ("unrouted_nets", "routing"), ("loose_supply_pins", "grid")):
        count = int(checks.get(key, "-1") or 0)
        if count != 0 and not listed(keys, level, check):
            failures.append(f"{level}: {key} {count}")
        print(f"check_flow: {level} {key} {count}", flush=True)

    # slack by corner
    summary = read_values(reports / f"{stage}_summary.rpt")
    for key, value in sorted(summary.items()):
        kind, measure, corner = (key.split("_") + ["", ""])[:3]
        if measure != "worst":
            continue
        slack = float(value)
        print(f"check_flow: {level} {kind} {corner} {slack:+.1f} ps", flush=True)
        if slack < 0 and not listed(keys, level, "slack", f"{kind}/*/{corner}"):
            failures.append(f"{level}: {kind} slack {slack:+.1f} ps at {corner}")

    # constraint gaps from the timer's own check, less inputs that the RTL never reads
    gaps = (reports / f"{stage}_constraints.rpt").read_text()
    unread = keys.get(f"{level}:structure:unread_input", "")
    for warning, names in re.findall(r"^Warning: (.*)\n((?:  \S.*\n?)*)", gaps, re.M):
        names = names.split()
        explained = names and all(re.search(rf"\b{re.escape(name)}\b", unread) for name in names)
        if "unconstrained" in warning and not explained and not listed(keys, level, "constrained"):
            failures.append(f"{level}: {warning}")
        print(f"check_flow: {level} constraints: {warning} {' '.join(names)}", flush=True)

    # constraints that match nothing, in any stage log
    for log in sorted(folder.glob("*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if re.search(r"STA-\d+\].* not found", line) and not listed(keys, level, "sdc"):
                failures.append(f"{level}: {log.name}: {line.strip()}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Fail on what the routed stages left open that signoff/pending does not list.")
    parser.add_argument("--revision", default="base")
    parser.add_argument("--build", default=str(REPOSITORY / "build"))
    parser.add_argument("--pending", default=str(REPOSITORY / "signoff" / "pending"))
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    global REVISION
    REVISION = arguments.revision
    keys = pending_rows(Path(arguments.pending))
    failures = []
    for level in arguments.levels:
        failures += check_level(level, Path(arguments.build) / level / arguments.revision, keys)
    for failure in failures:
        print(f"check_flow: FAIL {failure}")
    print(f"check_flow: {len(arguments.levels) - len({failure.split(':')[0] for failure in failures})} passed, "
          f"{len({failure.split(':')[0] for failure in failures})} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
