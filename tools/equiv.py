#!/usr/bin/env python3
"""Equivalence of one level's netlist with its RTL"""

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

CELL_GROUPS = [
    "INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "AO_{vt}_SS_nldm_211120.lib.gz",
    "OA_{vt}_SS_nldm_211120.lib.gz",
    "SEQ_{vt}_SS_nldm_220123.lib",
]
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"]
FINDINGS_SHOWN = ("x", "z", "undriven", "latch", "full_case", "parallel_case", "stop")


def libraries(platform_dir):
    folder = os.path.realpath(os.path.join(platform_dir, "lib", "NLDM"))
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        for group in CELL_GROUPS:
            files.append(os.path.join(folder, "asap7sc7p5t_" + group.format(vt=vt)))
    files += [os.path.join(folder, macro + ".lib") for macro in MACROS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit("equiv: missing library " + missing[0])
    return files


def sources(rtl_dir):
    files = sorted(glob.glob(os.path.join(rtl_dir, "*.sv")))
    package = [path for path in files if os.path.basename(path) == "wcmp_pkg.sv"]
    return package + [path for path in files if path not in package]


def remove_outputs(netlist, top, ports, target):
    """Copy a netlist with the given outputs of the top turned into wires."""
    text = open(netlist).read()
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
        body, count = re.subn(pattern, r"\1wire\2", body, count=1, flags=re.M)
        if count != 1 or port not in names:
            sys.exit(f"equiv: output {port} not found on {top} in {netlist}")
    kept = [name for name in names if name not in ports]
    with open(target, "w") as out:
        out.write(text[:header.start()])
        out.write(f"module {top}(" + ", ".join(kept) + ");")
        out.write(body)
        out.write(text[body_end:])


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def prove(args, work, step, lines):
    """Write one job, run the checker on it and print its verdict."""
    job = f"{step}.yaml"
    lines = lines + [f"threads: {args.threads}", f"budget_wall_s: {args.wall}",
                     f"report_json: {step}.json", f"log_file: {step}.check.log"]
    with open(os.path.join(work, job), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"equiv: {args.name}: {step} proof running, wall budget {args.wall} s", flush=True)
    started = time.monotonic()
    log_path = os.path.join(work, f"{step}.log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(args.checker) + ["--config", job], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    shown = 0
    for line in open(log_path):
        if "Verdict:" in line or "diagnosis:" in line:
            message = re.sub(r"^(\[[^]]*\] *){3}", "", line).strip()
            print(f"equiv: {args.name}: {message}")
            shown += 1
    if result.returncode != 0:
        if not shown:
            print(open(log_path).read()[-3000:])
        sys.exit(f"equiv: {args.name}: FAIL, {step} proof exit {result.returncode} after {seconds:.0f} s, "
                 f"see {log_path}")
    print(f"equiv: {args.name}: {step} proof passed in {seconds:.0f} s", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--blackboxes", default="")
    parser.add_argument("--scan-outputs", default="scan_out")
    parser.add_argument("--hold", default="scan_en=0")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reference-tool", required=True)
    parser.add_argument("--checker", required=True)
    args = parser.parse_args()

    clocks = [name for name in args.clocks.split(",") if name]
    blackboxes = [name for name in args.blackboxes.split(",") if name]
    scan_outputs = [name for name in args.scan_outputs.split(",") if name]
    held = dict(item.split("=") for item in args.hold.split(",") if item)
    netlist = args.netlist or args.synthesized
    libs = libraries(args.platform)
    for path in {args.synthesized, netlist}:
        if not os.path.isfile(path):
            sys.exit(f"equiv: {args.name}: FAIL, no netlist {path}")

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    started = time.monotonic()

    # write the reference from the RTL
    print(f"equiv: {args.name}: reference from {args.rtl}", flush=True)
    command = shlex.split(args.reference_tool) + [
        "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
        "--findings", os.path.join(work, "findings.txt"), "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for module in blackboxes:
        command += ["--blackbox", module]
    for port in scan_outputs:
        command += ["--remove-port", port]
    command += [os.path.abspath(path) for path in sources(args.rtl)]
    with open(os.path.join(work, "reference.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(os.path.join(work, "reference.log")).read()[-3000:])
        sys.exit(f"equiv: {args.name}: FAIL, no reference (exit {result.returncode})")
    for line in open(os.path.join(work, "findings.txt")):
        if line.split()[0] in FINDINGS_SHOWN:
            print(f"equiv: {args.name}: reference finding: {line.strip()}")

    # copy the synthesized netlist without the scan outputs
    print(f"equiv: {args.name}: synthesized netlist {args.synthesized}", flush=True)
    remove_outputs(args.synthesized, args.top, scan_outputs, os.path.join(inputs, "synth.v"))

    # settings of both proofs
    common = [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        f"clock: {quoted(clocks)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
    ]

    # prove the synthesized netlist against the RTL
    rtl_lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/synth.v', 'in/ref.v.boxes']",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
    ]
    # Several clocks need the pulse guard off, which leaves glitches and crossings to other checks.
    if len(clocks) > 1:
        rtl_lines.append("control_rule: off")
    prove(args, work, "rtl", rtl_lines + common)

    # A direct proof of a layout netlist against the RTL found no register relation on the
    # engine, so the layout is proved register by register against its synthesized netlist.
    # The pulse guard is off there because the scan chains give registers readers that the
    # synthesized netlist lacks.
    if os.path.realpath(netlist) != os.path.realpath(args.synthesized):
        print(f"equiv: {args.name}: layout netlist {netlist}", flush=True)
        remove_outputs(netlist, args.top, scan_outputs, os.path.join(inputs, "layout.v"))
        layout_lines = [
            "input_paths:",
            "  - ['in/synth.v', 'in/ref.v.boxes']",
            "  - ['in/layout.v', 'in/ref.v.boxes']",
            "mode: strict",
            "control_rule: off",
        ]
        prove(args, work, "layout", layout_lines + common)

    seconds = time.monotonic() - started
    with open(os.path.join(work, "seconds.txt"), "w") as out:
        out.write(f"{seconds:.0f}\n")
    print(f"equiv: {args.name}: PASS in {seconds:.0f} s")


if __name__ == "__main__":
    main()
