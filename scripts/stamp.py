#!/usr/bin/env python3
"""Content stamps for build stages."""

import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def contents(paths):
    return {path: digest(path) for path in paths}


def without_threads(command):
    """The command less its thread counts, which do not change what a stage writes."""
    kept, skip = [], False
    for word in command:
        if skip:
            skip = False
        elif word in ("-threads", "--threads"):
            skip = True
        elif not word.startswith("THREADS="):
            kept.append(word)
    return kept


def stale(stamp, command, inputs, outputs):
    """The reason to run again, or None."""
    if not stamp.exists():
        return "never run"
    recorded = json.loads(stamp.read_text())
    if without_threads(recorded.get("command", [])) != without_threads(command):
        return "command changed"
    if recorded.get("inputs") != inputs:
        changed = sorted(set(inputs.items()) ^ set(recorded.get("inputs", {}).items()))
        return f"input {changed[0][0]} changed"
    for path in outputs:
        if not os.path.exists(path):
            return f"output {path} missing"
    if recorded.get("outputs") != contents(outputs):
        return "an output was changed outside the stage"
    return None


def run(command, log):
    """Run the command, copying its output to the terminal and the log."""
    if not log:
        return subprocess.run(command).returncode
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as record:
        record.write(f"$ {shlex.join(command)}\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            sys.stdout.write(line)
            record.write(line)
        return process.wait()


def main():
    parser = argparse.ArgumentParser(
        description="Run a stage only when its command, or the content of an input or output, differs from its stamp.",
        usage="stamp.py STAMP --in FILE.. --out FILE.. [--log FILE] -- COMMAND..")
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--log")
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        parser.error("no command after --")
    split = words.index("--")
    options, command = parser.parse_args(words[:split]), words[split + 1:]
    name = options.stamp.with_suffix("").as_posix()

    # hash the inputs
    missing = [path for path in options.inputs if not os.path.isfile(path)]
    if missing:
        print(f"{name}: missing input {missing[0]}", file=sys.stderr)
        return 1
    inputs = contents(options.inputs)

    # skip a stage that is up to date
    reason = stale(options.stamp, command, inputs, options.outputs)
    if reason is None:
        print(f"{name}: up to date")
        return 0

    # run it and record the result
    print(f"{name}: running ({reason})", flush=True)
    options.stamp.unlink(missing_ok=True)
    start = time.monotonic()
    status = run(command, options.log)
    if status != 0:
        print(f"{name}: failed with exit code {status}", file=sys.stderr)
        return status
    absent = [path for path in options.outputs if not os.path.exists(path)]
    if absent:
        print(f"{name}: finished without writing {absent[0]}", file=sys.stderr)
        return 1
    record = {"command": command, "inputs": inputs, "outputs": contents(options.outputs)}
    options.stamp.parent.mkdir(parents=True, exist_ok=True)
    options.stamp.write_text(json.dumps(record, indent=1) + "\n")
    print(f"{name}: done in {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
