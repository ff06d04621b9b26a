#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift

FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|R)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
RECORD = re.compile(r"scan_sim_tb: (\w+) (\d+) ([01xzXZ]+)")


def log(message):
    print(f"scan_sim: {message}", flush=True)


def polarity(inverted):
    return "inverted" if inverted else "true"


def chain_list(text):
    """Chain numbers from a list such as 124-125,130."""
    chains = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains.extend(range(int(first), int(last or first) + 1))
    return chains


def modules_of(path):
    """Ports and instantiated cells of every module of a netlist."""
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.S | re.M):
        body = re.sub(r"//.*", "", match.group(2))
        ports = {}
        for direction, _, high, low, names in DECLARATION.findall(body):
            width = abs(int(high) - int(low)) + 1 if high else 0
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
        cells = {cell for cell in INSTANCE.findall(body) if cell not in KEYWORDS}
        modules[match.group(1)] = (ports, cells)
    return modules


def kit_models(platform):
    """Modules and primitives of the kit's cell models, by name."""
    blocks = {}
    for path in sorted((Path(platform) / "verilog" / "stdcell").glob("*.v")):
        # The kit's dff.v repeats the sequential file's flops for another simulator.
        if path.name == "dff.v":
            continue
        text = path.read_text()
        for match in re.finditer(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", text, re.S | re.M):
            blocks.setdefault(match.group(2), (match.group(1), match.group(0)))
    return blocks


def cell_library(needed, platform, path):
    """Write the models of the cells the netlists use; return the cells that have none."""
    blocks = kit_models(platform)
    primitives = [text for kind, text in blocks.values() if kind == "primitive"]
    models = []
    missing = []
    derived = 0
    for cell in sorted(needed):
        if cell in blocks:
            models.append(blocks[cell][1])
            continue

        # Derive the low and super-low threshold flavors from the regular one, whose logic
        # they share, because the kit ships models of the regular flavor alone.
        flavor = FLAVOR.match(cell)
        regular = f"{flavor.group(1)}R" if flavor else None
        if regular in blocks:
            models.append(re.sub(rf"\b{regular}\b", cell, blocks[regular][1], count=1))
            derived += 1
        else:
            missing.append(cell)
    Path(path).write_text("`timescale 1ns/10ps\n`celldefine\n" + "\n\n".join(primitives + models)
                          + "\n`endcelldefine\n")
    return missing, len(models), derived


def testbench(top, ports, chains, domains, holds, periods, cycles, stimulus):
    """Testbench text: the design with its inputs tied, the clocks, the stimulus and the record."""
    connections = []
    for name, (direction, bits) in ports.items():
        if name == "scan_out":
            connections.append("    .scan_out (scan_out)")
        if direction != "input":
            continue
        if name in holds:
            value = f"1'b{holds[name]}"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name in periods or name == "scan_in":
            value = name
        else:
            value = f"{bits or 1}'d0"
        connections.append(f"    .{name} ({value})")

    lines = ["// Scan shift testbench", "`timescale 1ns/1ps", "module scan_sim_tb;", "",
             f"  localparam int CHAINS = {chains};", f"  localparam int CYCLES = {cycles};", "",
             "  logic [CHAINS-1:0] stimulus [CYCLES];", "  logic [CHAINS-1:0] scan_in;",
             "  wire [CHAINS-1:0] scan_out;", "  int domains_done = 0;"]
    lines += [f"  logic {clock} = 1'b0;" for clock in periods]
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", "", "  // clocks"]
    lines += [f"  always #{period / 2:g} {clock} = ~{clock};" for clock, period in periods.items()]
    lines += ["", "  // stimulus", "  initial begin", f"    $readmemb(\"{stimulus}\", stimulus);",
              "    scan_in = 'x;", "  end", ""]

    # Record at the falling edge before the next bit goes in, so that a chain of N flops
    # shows in cycle C the bit that went in in cycle C - N.
    for clock, members in domains.items():
        lines += [f"  // shift on {clock}", "  initial begin",
                  "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
                  f"      @(negedge {clock});",
                  f"      $display(\"scan_sim_tb: {clock} %0d %b\", cycle, scan_out);"]
        lines += [f"      scan_in[{chain}] = stimulus[cycle][{chain}];" for chain in members]
        lines += ["    end", "    domains_done++;", "  end", ""]
    lines += ["  // finish", "  initial begin", f"    wait (domains_done == {len(domains)});",
              "    $display(\"scan_sim_tb: done\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def judge(sent, seen, max_length):
    """The one delay and polarity at which the output repeats the input, or why there is none."""
    if not any(bit in "01" for bit in seen):
        return None, "never settles, its output is unknown in every cycle"
    matches = []
    for delay in range(1, max_length + 1):
        tail = seen[delay:]
        if not all(bit in "01" for bit in tail):
            continue
        for inverted in (0, 1):
            if all(int(bit) == sent[cycle] ^ inverted for cycle, bit in enumerate(tail)):
                matches.append((delay, inverted))
    if len(matches) == 1:
        return matches[0], ""
    if matches:
        return None, f"repeats its input at several delays {matches}, the stimulus is too short"
    unknown = [cycle for cycle, bit in enumerate(seen) if bit not in "01"]
    if unknown and unknown[-1] >= max_length:
        return None, (f"output unknown as late as cycle {unknown[-1]} of {len(seen)}, "
                      f"after a chain of {max_length} flops would have filled")
    return None, f"output is no delayed copy of its input within {max_length} cycles"


def traced_chains(platform, levels):
    """Flops, inversions and clock of every chain of the last level, from the structural trace."""
    outputs = scan_shift.output_pins([Path(platform) / "lef" / name for name in scan_shift.PLATFORM_LEFS])
    block_chains = {}
    for module, netlist, count in levels:
        level = scan_shift.Level(module, netlist, outputs)
        faults = []
        chains = scan_shift.trace_level(level, count, block_chains, faults)
        scan_shift.BLOCKS[module] = True
        block_chains[module] = chains
        outputs[module] = {port.split("[")[0] for port, direction in level.ports.items() if direction == "output"}
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description="Shift pseudo-random bits through every scan chain of a "
                                                 "netlist in the simulator and check what each chain gives out.")
    parser.add_argument("--name", required=True, help="level name for the report")
    parser.add_argument("--netlist", required=True, metavar="MODULE:FILE:CHAINS", help="the level's top")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE:FILE:CHAINS",
                        help="netlist of a partition that the top instantiates")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT[:CHAINS]",
                        help="a clock and the chains it shifts, such as pclk:124-125; "
                             "the first clock shifts every chain that no other names")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at 0 or 1, such as a reset")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--work", required=True, help="folder for the testbench, stimulus and log")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the top")
    parser.add_argument("--max-length", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds the simulator may take")
    parser.add_argument("--no-trace", action="store_true", help="leave out the comparison with the trace")
    arguments = parser.parse_args()
    name = arguments.name
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # read the netlists
    top, top_netlist, chain_count = arguments.netlist.split(":")
    levels = [entry.split(":") for entry in arguments.partition] + [[top, top_netlist, chain_count]]
    levels = [(module, netlist, int(count)) for module, netlist, count in levels]
    chain_count = int(chain_count)
    design = {}
    needed = set()
    for module, netlist, _ in levels:
        log(f"{name}: reading {netlist}")
        try:
            modules = modules_of(netlist)
        except OSError as error:
            log(f"FAIL {name}: {error}")
            return 1
        if module not in modules:
            log(f"FAIL {name}: no module {module} in {netlist}")
            return 1
        for module_name, (ports, cells) in modules.items():
            design[module_name] = ports
            needed |= cells
    ports = design[top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in ports:
            failures.append(f"{top} has no port {port}")
    for port in ("scan_in", "scan_out"):
        if port in ports and ports[port][1] != chain_count:
            failures.append(f"{top} {port} has {ports[port][1]} bits, {chain_count} chains expected")

    # write the cell models
    macros = set()
    for path in arguments.models:
        macros |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    library = work / "cells.v"
    missing, model_count, derived = cell_library(needed - set(design) - macros, arguments.platform, library)
    physical = sorted(cell for cell in needed if PHYSICAL.match(cell))
    log(f"{name}: {model_count} cell models, {derived} derived from the regular threshold flavor, "
        f"physical cells {', '.join(physical) or 'none'}")
    failures += [f"no model for cell {cell}" for cell in missing]

    # assign the chains to clocks
    periods = {}
    domains = {}
    for index, entry in enumerate(arguments.clock or ["clk"]):
        clock, _, listed = entry.partition(":")
        if clock not in ports:
            failures.append(f"{top} has no clock port {clock}")

        # Give each clock a period of its own, so that a chain shifted by the wrong one fails.
        periods[clock] = 10 + 4 * index
        domains[clock] = chain_list(listed) if listed else []
    named = {chain for members in domains.values() for chain in members}
    failures += [f"clock list names chain {chain} of {chain_count}" for chain in sorted(named) if chain >= chain_count]
    domains[next(iter(domains))] += [chain for chain in range(chain_count) if chain not in named]
    domain_of = {chain: clock for clock, members in domains.items() for chain in members}
    holds = dict(entry.partition("=")[::2] for entry in arguments.hold)
    failures += [f"{top} has no port {port} to hold" for port in holds if port not in ports]
    failures += [f"{port} held at '{value}', not 0 or 1" for port, value in holds.items() if value not in ("0", "1")]
    if failures:
        for failure in failures:
            log(f"FAIL {name}: {failure}")
        return 1

    # write the stimulus and the testbench
    cycles = 2 * arguments.max_length + 32
    sent = []
    for chain in range(chain_count):
        generator = random.Random(arguments.seed * 1000003 + chain)
        sent.append([generator.getrandbits(1) for _ in range(cycles)])
    stimulus = work / "stimulus.mem"
    stimulus.write_text("".join("".join(str(sent[chain][cycle]) for chain in reversed(range(chain_count))) + "\n"
                                for cycle in range(cycles)))
    bench = work / "scan_sim_tb.sv"
    bench.write_text(testbench(top, ports, chain_count, domains, holds, periods, cycles, stimulus.resolve()))
    files = work / "files.f"
    sources = [library] + [Path(path) for path in arguments.models] + [Path(netlist) for _, netlist, _ in levels]
    files.write_text("".join(f"{path.resolve()}\n" for path in sources + [bench]))
    shares = ", ".join(f"{len(members)} on {clock}" for clock, members in domains.items())
    log(f"{name}: {chain_count} chains ({shares}), {cycles} cycles of stimulus, testbench {bench}")

    # run the simulator
    command = [word.replace("{files}", str(files.resolve())).replace("{top}", "scan_sim_tb")
               for word in shlex.split(arguments.simulator)]
    simulation_log = work / "simulation.log"
    log(f"{name}: simulating, log in {simulation_log}")
    start = time.monotonic()
    try:
        with open(simulation_log, "w") as output:
            status = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        log(f"FAIL {name}: the simulator ran past {arguments.timeout} s")
        return 1
    except OSError as error:
        log(f"FAIL {name}: the simulator could not start: {error}")
        return 1
    elapsed = time.monotonic() - start
    log(f"{name}: the simulator took {elapsed:.0f} s and exited with {status}")

    # read the record
    text = simulation_log.read_text(errors="replace").splitlines()
    seen = {chain: [] for chain in range(chain_count)}
    recorded = dict.fromkeys(domains, 0)
    done = False
    for line in (line.strip() for line in text):
        if not line.startswith("scan_sim_tb:"):
            continue
        if line == "scan_sim_tb: done":
            done = True
            continue
        match = RECORD.fullmatch(line)
        if not match or recorded.get(match.group(1)) != int(match.group(2)) or len(match.group(3)) != chain_count:
            failures.append(f"unparsed record line: {line}")
            continue
        clock, bits = match.group(1), match.group(3).lower()
        recorded[clock] += 1
        for chain in domains[clock]:
            seen[chain].append(bits[chain_count - 1 - chain])
    if status != 0 or not done:
        for line in text[-15:]:
            print(f"    {line}")
        log(f"FAIL {name}: the simulation did not run to its end (exit {status})")
        return 1

    # judge every chain
    results = {}
    for chain in range(chain_count):
        if len(seen[chain]) != cycles:
            failures.append(f"chain {chain}: {len(seen[chain])} of {cycles} cycles recorded")
            continue
        found, reason = judge(sent[chain], seen[chain], arguments.max_length)
        if found:
            results[chain] = found
        else:
            failures.append(f"chain {chain}: {reason}")

    # compare with the structural trace
    trace_note = ""
    if not arguments.no_trace:
        log(f"{name}: comparing with the structural trace")
        try:
            chains, faults = traced_chains(arguments.platform, levels)
        except Exception as error:
            failures.append(f"the structural trace could not run: {error!r}")
            chains, faults = {}, []
        disagreements = set()
        for chain, (delay, inverted) in sorted(results.items()):
            flops, inversions, clock = chains.get(chain, (None, 0, None))
            if flops != delay or inversions % 2 != inverted:
                failures.append(f"chain {chain}: shifts through {delay} flops {polarity(inverted)}, "
                                f"the trace gives {flops} {polarity(inversions % 2)}")
                disagreements.add(chain)
            if clock != domain_of[chain]:
                failures.append(f"chain {chain}: shifts on {domain_of[chain]}, the trace gives {clock}")
                disagreements.add(chain)
        trace_note = (f", the trace differs on {len(disagreements)} chains" if disagreements
                      else ", the trace matches every chain that shifts")
        trace_note += f" and lists {len(faults)} faults of its own" if faults else ""

    # report
    lengths = {}
    report = []
    for chain, (delay, inverted) in sorted(results.items()):
        lengths.setdefault((delay, inverted), []).append(chain)
        report.append(f"{chain} {domain_of[chain]} {delay} {polarity(inverted)}\n")
    (work / "chains.txt").write_text("".join(report))
    summary = ", ".join(f"{delay} {polarity(inverted)} ({len(members)})"
                        for (delay, inverted), members in sorted(lengths.items()))
    log(f"{name}: {chain_count} chains, {len(results)} shift, lengths {summary or 'none'}, "
        f"simulated in {elapsed:.0f} s{trace_note}")
    for failure in failures:
        log(f"FAIL {name}{'' if failure.startswith('chain') else ':'} {failure}")
    log(f"{name}: FAIL" if failures else f"{name}: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
