#!/usr/bin/env python3
"""Write the design descriptions of a patched copy of the sources for the sign-off command.

The final revision's RTL is a copy of rtl/ with eco/final.patch applied
(build/final/rtl). Its design descriptions are the base revision's, with every
RTL path pointed at that copy and every run of the testbench pinned to the
final revision's behaviour. The metal change of the engine also patches a copy
of tb/ and adds runs of its own. The descriptions are written under build/ and
not committed.
"""

import argparse
import json
import sys
from pathlib import Path


def final_paths(paths, copies):
    result = []
    for path in paths:
        folder, _, rest = path.partition("/")
        if folder in copies:
            patched = copies[folder] + "/" + rest
            if not Path(patched).is_file():
                sys.exit(f"final_design: {patched} is missing; make the patched copy of {folder}/ first")
            result.append(patched)
        else:
            result.append(path)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base revision's design description")
    parser.add_argument("--rtl", default="build/final/rtl", help="the patched copy of rtl/")
    parser.add_argument("--tb", help="the patched copy of tb/, where the testbench is patched too")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="a testbench run to add, such as +test=access")
    parser.add_argument("--revision", choices=("base", "final"), default="final",
                        help="the revision whose behaviour every run is pinned to")
    parser.add_argument("--out", required=True, help="the patched copy's design description")
    arguments = parser.parse_args()

    copies = {"rtl": arguments.rtl}
    if arguments.tb:
        copies["tb"] = arguments.tb
    design = json.loads(Path(arguments.base).read_text())
    if "files" not in design or "bench" not in design:
        sys.exit(f"final_design: {arguments.base} has no files or no bench")
    design["files"] = final_paths(design["files"], copies)
    bench = design["bench"]
    bench["files"] = final_paths(bench.get("files", []), copies)
    plusargs = bench.get("plusargs", [])
    if not plusargs:
        sys.exit(f"final_design: {arguments.base} names no testbench runs")
    for run in arguments.run:
        if run in plusargs:
            sys.exit(f"final_design: {arguments.base} already has the run {run}")
        plusargs.append(run)
    if arguments.revision == "final":
        plusargs = [f"{run} +revision=final" for run in plusargs]
    bench["plusargs"] = plusargs
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"final_design: {arguments.out} from {arguments.base}")


if __name__ == "__main__":
    main()
