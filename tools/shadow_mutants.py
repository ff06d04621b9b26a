#!/usr/bin/env python3
# Shadow map mutants

import argparse
import json
import os
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODULE = "wcmp_shadow_map.sv"
UNIT = "unit"

# name, part, line, text on that line, its replacement, change as the sign-off draw words it
MUTANTS = [
    ("byte_select", "byte position", 83, "write_bucket[2:0]", "{write_bucket[2:1], 1'b0}",
     "write_bucket[0] stuck at 0 in 'write_byte'"),
    ("byte_write", "byte position", 99, "collect_data[8*write_byte +: 8]", "collect_data[8*3'd0 +: 8]",
     "write_byte stuck at 0 in the byte write 'collect_data[8*write_byte +: 8]'"),
    ("mask_set", "byte mask", 101, "<= 1'b1;", "<= 1'b0;",
     "the value after 'if (same_word) begin' stuck at 0"),
    ("mask_first", "byte mask", 104, "8'd1 << write_byte", "8'd3 << write_byte",
     "bit 1 of the constant inverted in '8'd1 << write_byte'"),
    ("word_compare", "word compare", 84, "write_word == collect_word", "1'b1",
     "'write_word == collect_word' stuck at 1"),
    ("handoff_idle", "handoff", 85, "flush_state == FLUSH_IDLE", "1'b1",
     "'flush_state == FLUSH_IDLE' stuck at 1 in 'handoff'"),
    ("handoff_word", "handoff", 85, "!same_word", "1'b1",
     "'!same_word' stuck at 1 in 'handoff'"),
    ("collect_clear", "handoff", 93, "collect_valid <= 1'b0;", "collect_valid <= 1'b1;",
     "the value after 'end else if (handoff) begin' stuck at 1"),
    ("flush_merge", "flush sequence", 139, "flush_state <= FLUSH_MERGE;", "flush_state <= FLUSH_IDLE;",
     "bit 1 of the value after 'FLUSH_READ: begin' stuck at 0"),
    ("flush_write", "flush sequence", 207, "port_we <= 1'b1;", "port_we <= 1'b0;",
     "the write enable after 'flush_state == FLUSH_MERGE' stuck at 0"),
    ("merge_mask", "flush sequence", 161, "flush_mask[b] ?", "1'b1 ?",
     "flush_mask[b] stuck at 1 in 'merged'"),
    ("read_busy", "visit read", 166, "write_valid || collect_valid", "1'b0 || collect_valid",
     "write_valid stuck at 0 in 'busy'"),
    ("read_bank", "macro select", 157, "data_bank ?", "1'b0 ?",
     "data_bank stuck at 0 in 'rd_selected'"),
]

# No run can show this one. port_bank already holds flush_word[8] from the handoff, because neither
# a handoff nor a visit read can load it during the flush. The inverted value reaches data_bank only
# after the write, and rd_selected is used only in FLUSH_MERGE and READ_RETURN, each two cycles
# after a handoff or a visit read has loaded port_bank again.
NO_EFFECT = ("merge_bank", "macro select", 223, "port_bank <= flush_word[8];", "port_bank <= !flush_word[8];",
             "flush_word[8] inverted in the FLUSH_MERGE load of port_bank")


def log(message):
    print(f"shadow_mutants: {message}", flush=True)


def fail(message, pool=None):
    log(f"FAIL, {message}")
    if pool:
        pool.shutdown(wait=True, cancel_futures=True)
    sys.exit(2)


def shown_run(label, verdict):
    return label.lstrip("+") + (" (hung)" if verdict == "hung" else "")


def shown_label(label):
    return "the unit bench" if label == UNIT else label


def mutate(text, mutant):
    """The module's text with one substitution, which must apply exactly once on its line."""
    name, _, line, old, new, _ = mutant
    lines = text.split("\n")
    if old == new:
        fail(f"mutant {name}: its substitution changes nothing")
    if not 1 <= line <= len(lines):
        fail(f"mutant {name}: line {line} is past the end of {MODULE}")
    found = lines[line - 1].count(old)
    if found != 1:
        fail(f"mutant {name}: '{old}' is found {found} times on line {line} of {MODULE}, where it must be found once")
    lines[line - 1] = lines[line - 1].replace(old, new)
    return "\n".join(lines)


def read_bench(args):
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    files = [str(Path(args.rtl) / Path(path).name) if path.startswith("rtl/") else path for path in design["files"]]
    for path in files + bench["files"] + bench.get("data", []) + args.models:
        if not (ROOT / path).exists():
            fail(f"{path} is missing")
    if not any(Path(path).name == MODULE for path in files):
        fail(f"{MODULE} is not among the design's files")
    options = [f"-I{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    options += [f"-D{define}" for define in bench.get("defines", [])]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = bench["plusargs"]
    if not runs:
        fail("the bench names no runs")
    return files, bench["files"], bench["top"], options, period, runs


def variant(args, name, text, files, unit_files):
    """Copy the RTL for one variant and return the source lists of the engine bench and the unit bench."""
    folder = ROOT / args.work / name / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    copies = {}
    for path in files:
        if Path(path).parent == Path(args.rtl):
            target = folder / Path(path).name
            if target.name == MODULE:
                target.write_text(text)
            else:
                shutil.copyfile(ROOT / path, target)
            copies[path] = os.path.relpath(target, ROOT)
    return [copies.get(path, path) for path in files], [copies.get(path, path) for path in unit_files]


def read_unit_bench(args, files):
    """The unit bench's sources, whose RTL must be among the design's files."""
    for path in args.unit_files:
        if not (ROOT / path).exists():
            fail(f"{path} is missing")
        if Path(path).parent == Path(args.rtl) and path not in files:
            fail(f"{path} of the unit bench is not among the design's files")
    if not any(Path(path).name == MODULE for path in args.unit_files):
        fail(f"{MODULE} is not among the unit bench's files")
    return args.unit_files


def simulate(command, log_path, timeout):
    """Run one simulation in its own process group and return its exit code, or None on a time-out."""
    with open(log_path, "w") as out:
        out.write(shlex.join(command) + "\n")
        out.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def judge(status, log_path):
    """pass, fail or hung, with the line that shows it, or None where the run gave no verdict."""
    if status is None:
        return "hung", "no end within the time-out"
    lines = Path(log_path).read_text(errors="replace").splitlines()[1:]
    errors = [line.strip() for line in lines if line.startswith("ERROR")]
    if status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines:
        return "pass", "BENCH PASS"
    if "BENCH FAIL" in lines or errors:
        return "fail", (errors or ["BENCH FAIL"])[0] + ("" if status == 0 else f" (exit {status})")
    return None, f"exit {status} with no BENCH line and no ERROR line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--unit-top", required=True, help="top of the shadow map's own testbench")
    parser.add_argument("--unit-files", nargs="+", required=True,
                        help="sources of the shadow map's own testbench, the RTL named as under --rtl")
    parser.add_argument("--work", default="build/checks/shadow-mutants")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=60)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--listed", action="append", default=[],
                        help="a survivor listed as a known miss in signoff/pending")
    args = parser.parse_args()
    started = time.monotonic()

    # Give each simulation two threads, because the simulator compiles in a second thread
    # while the run starts, even with one simulation thread.
    jobs = max(1, args.threads // 2)
    if args.self_test:
        args.work = str(Path(args.work) / "self-test")

    # check the simulator and the bench
    simulator = shlex.split(args.simulator)
    if not shutil.which(simulator[0]):
        fail(f"no simulator '{simulator[0]}' on PATH")
    files, bench_files, top, options, period, runs = read_bench(args)
    unit_files = read_unit_bench(args, files)
    original = (ROOT / args.rtl / MODULE).read_text()
    mutants = [NO_EFFECT] if args.self_test else MUTANTS
    texts = {mutant[0]: mutate(original, mutant) for mutant in mutants}
    log(f"{len(mutants)} {'mutant' if len(mutants) == 1 else 'mutants'} of {args.rtl}/{MODULE}, "
        f"the unit bench and {len(runs)} engine runs each, {jobs} at a time, "
        f"time-out {args.timeout} s a run")

    # elaborate every variant once
    (ROOT / args.work).mkdir(parents=True, exist_ok=True)
    common = ["--timescale", "1ns/1ps", "--top", top, "--seed", "1", "--threads", "1", "--build-threads", "1"]
    unit_common = ["--timescale", "1ns/1ps", "--top", args.unit_top, "--seed", "1", "--threads", "1",
                   "--build-threads", "1"]
    sources = {"none": variant(args, "none", original, files, unit_files)}
    for name, text in texts.items():
        sources[name] = variant(args, name, text, files, unit_files)

    def command_of(name, label):
        design_files, unit_sources = sources[name]
        if label == UNIT:
            return simulator + unit_sources + unit_common
        return simulator + design_files + args.models + bench_files + options + common + [label, period]

    for name, (design_files, unit_sources) in sources.items():
        for bench, command in (("engine", simulator + design_files + args.models + bench_files + options + common),
                               ("unit", simulator + unit_sources + unit_common)):
            status = simulate(command + ["--lint-only"], ROOT / args.work / name / f"build_{bench}.log", args.timeout)
            if status != 0:
                fail(f"{name} does not elaborate with the {bench} bench (exit {status}), "
                     f"see {args.work}/{name}/build_{bench}.log")
    log(f"{len(sources)} variants elaborated with both benches, the RTL and each mutant")

    def run(name, label):
        log_path = ROOT / args.work / name / f"{label.lstrip('+')}.log"
        begun = time.monotonic()
        status = simulate(command_of(name, label), log_path, args.timeout)
        verdict, evidence = judge(status, log_path)
        return name, label, verdict, evidence, time.monotonic() - begun

    labels = [UNIT] + runs
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        # pass both benches with no mutant on
        for future in as_completed([pool.submit(run, "none", label) for label in labels]):
            _, label, verdict, evidence, seconds = future.result()
            log(f"no mutant, {shown_label(label)}: {verdict or 'no verdict'} in {seconds:.1f} s")
            if verdict != "pass":
                fail(f"with no mutant on, {shown_label(label)} does not pass: {evidence}", pool)
        log(f"the unit bench and every engine run pass with no mutant on, {time.monotonic() - started:.0f} s")

        # run every mutant through the unit bench, then through every engine run
        results = {mutant[0]: {} for mutant in mutants}
        futures = [pool.submit(run, mutant[0], UNIT) for mutant in mutants]
        futures += [pool.submit(run, mutant[0], plusarg) for mutant in mutants for plusarg in runs]
        for future in as_completed(futures):
            name, label, verdict, evidence, seconds = future.result()
            if verdict is None:
                fail(f"mutant {name}, {shown_label(label)}: {evidence}, see {args.work}/{name}", pool)
            results[name][label] = (verdict, evidence)
            if len(results[name]) == len(labels):
                shown = [shown_run(label, results[name][label][0]) for label in labels
                         if results[name][label][0] != "pass"]
                done = sum(len(result) == len(labels) for result in results.values())
                log(f"[{done}/{len(mutants)}] {name}: " + (f"caught by {', '.join(shown)}" if shown else "survived"))

    # write the table and the verdict
    rows = []
    survivors = []
    for name, part, line, old, new, change in mutants:
        unit_verdict, unit_evidence = results[name][UNIT]
        failed = [plusarg for plusarg in runs if results[name][plusarg][0] != "pass"]
        benches = (["unit"] if unit_verdict != "pass" else []) + (["engine"] if failed else [])
        if not benches:
            survivors.append(name)
        unit_first = unit_evidence if unit_verdict != "pass" else ""
        engine_first = results[name][failed[0]][1] if failed else ""
        rows.append([name, part, str(line), f"'{old}' -> '{new}'", change, "caught" if benches else "survived",
                     " ".join(benches), unit_verdict,
                     " ".join(shown_run(plusarg, results[name][plusarg][0]) for plusarg in failed),
                     unit_first, engine_first])
        log(f"{name}: " + (f"caught by {' and '.join(benches)}" if benches else "survived"))
        for bench, first in (("unit", unit_first), ("engine", engine_first)):
            if first:
                log(f"  {bench} first error: {first}")
    table = ROOT / args.work / "mutants.tsv"
    header = ["mutant", "part", "line", "substitution", "change", "verdict", "caught by", "unit bench",
              "engine runs that fail", "unit first error", "engine first error"]
    table.write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")
    wall = time.monotonic() - started
    caught = len(mutants) - len(survivors)
    log(f"{caught} of {len(mutants)} mutants caught, wall {wall:.0f} s, table in {os.path.relpath(table, ROOT)}")
    for name, _, line, _, _, change in mutants:
        if name in survivors:
            log(f"SURVIVED {name}: line {line}, {change}")
    # a listed miss must still survive, and nothing else may
    unknown = [name for name in args.listed if name not in {mutant[0] for mutant in mutants}]
    if unknown:
        fail(f"listed misses that are not mutants of this check: {', '.join(unknown)}")
    listed = [name for name in survivors if name in args.listed]
    unlisted = [name for name in survivors if name not in args.listed]
    now_caught = [name for name in args.listed if name not in survivors]
    for name in listed:
        log(f"LISTED MISS {name}: survives, as signoff/pending lists it")
    if now_caught:
        log(f"FAIL, listed as a miss but caught now, remove the listing: {', '.join(now_caught)}")
        sys.exit(1)
    if unlisted:
        log(f"FAIL, {len(unlisted)} survived")
        sys.exit(1)
    if listed:
        log(f"PASS, every mutant caught but {len(listed)} listed miss{'es' if len(listed) > 1 else ''}")
        return
    log("PASS, every mutant caught")


if __name__ == "__main__":
    main()
