#!/usr/bin/env python3
# Hand-off reports and manifest

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

from stamp import digest

EQUIVALENCE_CHECKS = ("rtl", "equiv")
FLAT_REPORTS = ("", "_setup", "_hold")

NOTES = [
    "Each level's SPEF is its extraction after the ECO stage. The kit has one set of extraction rules "
    "(rcx_patterns.rules) and no corner of its own for wires, so the same SPEF serves SS, TT and FF.",
    "The Liberty models are extracted one corner a session from the engine linked flat over the partitions' "
    "routed netlists and parasitics, in func mode, from the constraints without their set_driving_cell lines.",
    "The models leave out the exceptions with -to or -through, which here are the one-cycle bounds and the hold "
    "false paths between clk and pclk, and the timer warns that they may be too tight for that.",
    "The SRAM macros have typical-only timing views, so every figure on a path through them is an estimate. "
    "The engine's constraints carry no SRAM derate, so inside the partitions the models lack the 10% that the "
    "partitions' own constraints add.",
    "The SDC files are the engine's constraints as the timer applied them in the flat link, so each port budget's "
    "reference pin is a leaf pin named by its path through the partition instances.",
    "The GDS is the finish stage's merge of the engine with its partitions and cells. The SRAM macros' cells are "
    "empty, because the kit's SRAM models have no layout.",
    "The netlist holds the routed netlists of the slice, the rebalancer and the engine, in that order, with the "
    "fill and tap cells that the layouts place.",
    "The scan chain descriptions (.scan) are written from each level's routed netlist. The engine's lists each "
    "partition chain that an engine chain passes through as one segment, which the partition's own file beside it "
    "gives flop by flop.",
    "A recorded sign-off run in runs/signoff judged the layouts of the commit that its first line names. Only a "
    "sign-off report from build/signoff gives the checksums of the files that it judged, and those are compared "
    "with the files of this build below.",
]


def signoff_record(path):
    """Verdict, run line and equivalence lines of a recorded sign-off run."""
    lines = path.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    if not lines or len(verdicts) != 1:
        sys.exit(f"handoff_manifest: {path} has no single SIGNOFF verdict line")
    checks = {}
    for line in lines:
        words = line.split()
        if len(words) > 2 and words[1] in EQUIVALENCE_CHECKS:
            checks[words[1]] = line
    return {"run": lines[0], "verdict": verdicts[0], "checks": checks}


def signoff_report(path):
    """Verdict, equivalence checks and changed inputs of a sign-off report."""
    report = json.loads(path.read_text())
    try:
        checks = {name: report["checks"][name] for name in EQUIVALENCE_CHECKS if name in report["checks"]}
        lines = {name: f"{check['status'].upper():5} {name:12} "
                       + "; ".join(f"{item['name']} {item['status']}" for item in check["items"])
                 for name, check in checks.items()}
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (KeyError, TypeError, AttributeError) as error:
        sys.exit(f"handoff_manifest: cannot read {path}: {error!r}")
    changed = [name for name, value in sorted(inputs.items())
               if not Path(name).is_file() or digest(name) != value]
    return {"verdict": verdict, "checks": lines, "inputs": len(inputs), "changed": changed}


def main():
    parser = argparse.ArgumentParser(description="Gather a revision's reports into the hand-off folder, "
                                                 "and list every file there with its size and checksum.")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--revision", choices=("base", "final"), required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--flat-corners", nargs="+", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tree", choices=("clean", "modified", "unknown"), required=True)
    arguments = parser.parse_args()

    folder = arguments.folder
    reports = folder / "reports"
    shutil.rmtree(reports, ignore_errors=True)
    (reports / "signoff").mkdir(parents=True)
    (reports / "flat_timing").mkdir()
    suffix = "-final" if arguments.revision == "final" else ""
    missing, summary = [], []
    print(f"handoff_manifest: {arguments.top}, {arguments.revision} revision, into {folder}", flush=True)

    # sign-off records and reports of every level
    equivalence = []
    for level in arguments.levels:
        record = Path(f"runs/signoff/{level}{suffix}.txt")
        report = Path(f"build/signoff/{level}{suffix}/report.json")
        found = {}
        if record.is_file():
            shutil.copy(record, reports / "signoff" / f"{level}.txt")
            found = signoff_record(record)
            summary.append(f"sign-off of {level}: {found['verdict']} ({record}, {found['run']})")
        else:
            missing.append(f"{record}, the recorded sign-off run of {level}")
        if report.is_file():
            shutil.copy(report, reports / "signoff" / f"{level}.json")
            judged = signoff_report(report)
            summary.append(f"sign-off report of {level}: {judged['verdict']} ({report}), "
                           f"{judged['inputs'] - len(judged['changed'])} of {judged['inputs']} inputs as judged"
                           + (f", changed since: {', '.join(judged['changed'][:6])}" if judged["changed"] else ""))
            found = {**found, "checks": {**found.get("checks", {}), **judged["checks"]}}
        else:
            missing.append(f"{report}, the sign-off report of {level} in this build folder")
        for check in EQUIVALENCE_CHECKS:
            line = found.get("checks", {}).get(check)
            if line:
                equivalence.append(f"{level}: {line}")
            else:
                missing.append(f"the '{check}' check of {level}, which no sign-off record or report holds")
    (reports / "equivalence.txt").write_text(
        "Equivalence of every level's last netlist with its RTL, from the sign-off checks rtl and equiv\n\n"
        + "\n".join(equivalence) + "\n")
    print(f"handoff_manifest: {len(equivalence)} equivalence lines", flush=True)

    # flat timing of the revision
    for mode in arguments.modes:
        for corner in arguments.flat_corners:
            for kind in FLAT_REPORTS:
                path = Path(f"build/flat_timing/{arguments.revision}/flat_{mode}_{corner}{kind}.rpt")
                if not path.is_file():
                    missing.append(f"{path}, flat timing in {mode} at {corner}")
                    continue
                shutil.copy(path, reports / "flat_timing" / path.name)
                if not kind:
                    worst = {line.split()[0]: line.split()[2] for line in path.read_text().splitlines()
                             if line.split()[1:2] == ["worst"]}
                    if set(worst) != {"setup", "hold"}:
                        sys.exit(f"handoff_manifest: {path} lacks its worst setup or hold line")
                    summary.append(f"flat timing in {mode} at {corner}: worst setup {worst['setup']} ps, "
                                   f"worst hold {worst['hold']} ps ({path})")

    # pins and macros of the two revisions
    comparison = []
    for level in arguments.levels:
        base, final = Path(f"build/{level}/base/final.def"), Path(f"build/{level}/final/final.def")
        absent = [str(path) for path in (base, final) if not path.is_file()]
        if absent:
            missing.append(f"{' and '.join(absent)}, so the revisions of {level} are not compared")
            continue
        result = subprocess.run([sys.executable, "scripts/compare_revisions.py", "--base", str(base), "--final", str(final)],
                                capture_output=True, text=True)
        if result.returncode not in (0, 1):
            sys.exit(f"handoff_manifest: the comparison of {level} failed to run:\n{result.stdout}{result.stderr}")
        comparison.append(f"{level}\n{result.stdout}")
        verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
        summary.append(f"revisions of {level}: {verdict}")
    (reports / "compare_revisions.txt").write_text("\n".join(comparison))
    print(f"handoff_manifest: {len(comparison)} levels compared", flush=True)

    # manifest of every file in the folder
    lines = [f"{arguments.top} hand-off views, {arguments.revision} revision",
             f"commit {arguments.commit}, working tree {arguments.tree}",
             "Written by scripts/handoff_manifest.py (make handoff).", "", "Notes"]
    lines += [f"- {note}" for note in NOTES]
    lines += ["", "Reports"] + [f"- {line}" for line in summary]
    lines += ["", "Missing"] + ([f"- {line}" for line in missing] or ["- nothing"])
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    lines += ["", f"Files ({len(files)}): bytes, SHA-256 and path in this folder"]
    for path in files:
        lines.append(f"{path.stat().st_size:>12} {digest(path)} {path.relative_to(folder).as_posix()}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    for line in missing:
        print(f"handoff_manifest: missing {line}", flush=True)
    print(f"handoff_manifest: {len(files)} files listed in {folder / 'MANIFEST.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
