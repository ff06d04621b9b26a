#!/usr/bin/env python3
"""Write the final revision's design descriptions for the sign-off command.

The final revision's RTL is a copy of rtl/ with eco/final.patch applied
(build/final/rtl). Its design descriptions are the base revision's, with every
RTL path pointed at that copy and every run of the testbench pinned to the
final revision's behaviour. They are written under build/ and not committed.
"""

import argparse
import json
import sys
from pathlib import Path


def final_paths(paths, rtl_dir):
    result = []
    for path in paths:
        if path.startswith("rtl/"):
            patched = rtl_dir + "/" + path[len("rtl/"):]
            if not Path(patched).is_file():
                sys.exit(f"final_design: {patched} is missing; run make final-rtl first")
            result.append(patched)
        else:
            result.append(path)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base revision's design description")
    parser.add_argument("--rtl", default="build/final/rtl", help="the final revision's RTL copy")
    parser.add_argument("--out", required=True, help="the final revision's design description")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.base).read_text())
    if "files" not in design or "bench" not in design:
        sys.exit(f"final_design: {arguments.base} has no files or no bench")
    design["files"] = final_paths(design["files"], arguments.rtl)
    bench = design["bench"]
    bench["files"] = final_paths(bench.get("files", []), arguments.rtl)
    plusargs = bench.get("plusargs", [])
    if not plusargs:
        sys.exit(f"final_design: {arguments.base} names no testbench runs")
    bench["plusargs"] = [f"{run} +revision=final" for run in plusargs]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"final_design: {arguments.out} from {arguments.base}")


if __name__ == "__main__":
    main()
