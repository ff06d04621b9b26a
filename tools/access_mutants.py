#!/usr/bin/env python3
# Access rule mutants

import argparse
import json
import os
import shlex
import shutil
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODULE = "wcmp_apb.sv"

# name, text of the patched module, its replacement
MUTANTS = [
    ("revision_decode", "assign hit_revision = apb_paddr == OFFSET_REVISION;", "assign hit_revision = 1'b0;"),
    ("revision_local", "hit_id || hit_core_state || hit_revision;", "hit_id || hit_core_state;"),
    ("revision_value", "local_data = {28'd0, METAL_REVISION};", "local_data = 32'd0;"),
    ("local_write", "(local_access || (hit_core && apb_paddr >= OFFSET_RESULT_LO))",
     "((hit_core && apb_paddr >= OFFSET_RESULT_LO))"),
    ("core_write", "(local_access || (hit_core && apb_paddr >= OFFSET_RESULT_LO))", "(local_access)"),
    ("result_bound", "apb_paddr >= OFFSET_RESULT_LO", "apb_paddr > OFFSET_RESULT_LO"),
    ("command_read", "assign write_only_read = !apb_pwrite && apb_paddr == OFFSET_OP_CMD;",
     "assign write_only_read = 1'b0;"),
    ("request_gate", "&& !access_error && !core_down && req_idle;", "&& !core_down && req_idle;"),
    ("respond_gate", "bad_code || access_error || core_down", "bad_code || core_down"),
    ("error_flag", "pslverr_q <= orphan || !local_access || access_error;", "pslverr_q <= orphan || !local_access;"),
]

# The operands of the error's OR swapped, which no run can tell apart
NO_EFFECT = ("error_order", "assign access_error = read_only_write || write_only_read;",
             "assign access_error = write_only_read || read_only_write;")


def log(message):
    print(f"access_mutants: {message}", flush=True)


def simulate(command, log_path, timeout):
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
    if status is None:
        return "hung"
    lines = Path(log_path).read_text(errors="replace").splitlines()[1:]
    if status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines:
        return "pass"
    if "BENCH FAIL" in lines or any(line.startswith("ERROR") for line in lines):
        return "fail"
    return None


def main():
    parser = argparse.ArgumentParser(description="Mutants of the access rules, each run through the patched bench")
    parser.add_argument("--design", required=True, help="the changed engine's design description")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--run", default="+test=apb_reset")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--self-test", action="store_true", help="run the mutant that changes nothing, which must survive")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    files = design["files"] + args.models + bench["files"]
    sources = [path for path in files if Path(path).name == MODULE]
    if len(sources) != 1:
        log(f"FAIL {MODULE} is {len(sources)} times among the design's files")
        return 1
    original = (ROOT / sources[0]).read_text()
    mutants = [NO_EFFECT] if args.self_test else MUTANTS
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Write each mutant's copy of the module, and the unchanged one
    jobs = [("none", None)]
    for name, text, replacement in mutants:
        if original.count(text) != 1:
            log(f"FAIL mutant {name}: '{text}' is not once in {sources[0]}")
            return 1
        jobs.append((name, original.replace(text, replacement)))

    def run(job):
        name, text = job
        folder = work / name
        folder.mkdir()
        listed = files
        if text is not None:
            copy = folder / MODULE
            copy.write_text(text)
            listed = [os.path.relpath(copy, ROOT) if path == sources[0] else path for path in files]
        command = shlex.split(args.simulator) + listed + ["--top", bench["top"], "--seed", "1",
                                                         "--timescale", "1ns/1ps"] + shlex.split(args.run)
        log_path = folder / "run.log"
        return name, judge(simulate(command, log_path, args.timeout), log_path), log_path

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(run, jobs))
    verdicts = {name: verdict for name, verdict, _ in results}
    for name, verdict, log_path in results:
        log(f"{name}: {verdict or 'no verdict'} ({os.path.relpath(log_path, ROOT)})")
    if verdicts["none"] != "pass":
        log("FAIL the unchanged design does not pass the run")
        return 1
    unread = [name for name, verdict in verdicts.items() if verdict is None]
    survivors = [name for name, verdict in verdicts.items() if name != "none" and verdict == "pass"]
    if unread:
        log(f"FAIL no verdict for {', '.join(unread)}")
        return 1
    if survivors:
        log(f"FAIL {len(survivors)} of {len(mutants)} mutants survived: {', '.join(survivors)}")
        return 1
    log(f"PASS {len(mutants)} of {len(mutants)} mutants caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
