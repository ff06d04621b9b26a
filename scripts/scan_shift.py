#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PLATFORM_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
GATES = re.compile(r"^ICG")
INVERTING = re.compile(r"^(INV|CKINV)")
# Spare flops are kept off the chains, their scan inputs tied
SPARE = re.compile(r"^spare_g\d+_dff_\d+$")


def output_pins(lef_paths):
    """Map each cell to the set of its output pins."""
    outputs = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            pins = re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", macro.group(2))
            outputs[macro.group(1)] = set(pins)
    return outputs


def read_netlist(path, outputs):
    """Return the ports, the instances and the driver and loads of every net."""
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    # join nets that an assign names alike
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        alias[find(left)] = find(right)

    instances = {}
    drivers = {}
    loads = {}
    body = re.sub(r"^\s*(module|input|output|wire|assign|endmodule)\b[^;]*;?", "", text, flags=re.M)
    for match in re.finditer(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\)\s*;", body, re.S):
        cell, name, connections = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {}
        for pin, bus, single in re.findall(r"\.(\w+)\s*\(\s*(?:\{([^{}]*)\}|(\\\S+\s|[^()\s]+))\s*\)", connections):
            if bus:
                bits = [bit.strip() for bit in bus.split(",")]
                connected = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                connected = [(pin, single)]
            for pin, net in connected:
                net = find(net.strip().lstrip("\\"))
                pins[pin] = net
                if pin in outputs.get(cell, set()) or re.sub(r"\[\d+\]$", "", pin) in outputs.get(cell, set()):
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        instances[name] = (cell, pins)
    for port, direction in ports.items():
        net = find(port)
        if direction == "input":
            drivers[net] = ("", port)
        else:
            loads.setdefault(net, []).append(("", port))
    return ports, instances, drivers, loads, find


class Level:
    def __init__(self, name, netlist, outputs):
        self.name = name
        self.ports, self.instances, self.drivers, self.loads, self.find = read_netlist(netlist, outputs)

    def cell(self, name):
        return self.instances[name][0]

    def forward(self, net):
        """Scan inputs, block pins and ports reached from a net through buffers, with inversions."""
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if name == "":
                    if pin.startswith("scan_out"):
                        reached.append(("port", pin, inversions))
                    continue
                cell, pins = self.instances[name]
                if PASS_THROUGH.match(cell) and pin == "A":
                    pending.append((pins["Y"], inversions + (1 if INVERTING.match(cell) else 0)))
                elif pin == "SI":
                    reached.append(("flop", name, inversions))
                elif cell in BLOCKS and pin.startswith("scan_in"):
                    reached.append(("block", (name, pin), inversions))
        return reached

    def backward(self, net, through_gates):
        """The port that drives a net through buffers (and clock gates), with inversions."""
        inversions = 0
        for _ in range(64):
            name, pin = self.drivers.get(net, (None, None))
            if name is None:
                return None, inversions
            if name == "":
                return pin, inversions
            cell, pins = self.instances[name]
            if PASS_THROUGH.match(cell):
                inversions += 1 if INVERTING.match(cell) else 0
                net = pins["A"]
            elif through_gates and GATES.match(cell):
                net = pins["CLK"]
            else:
                return None, inversions
        return None, inversions


BLOCKS = {}


def trace_level(level, chain_count, block_chains, faults, orders=None):
    """Follow every chain from scan_in to scan_out; return {chain: (flops, inversions, clock)}.

    Given orders, also fill it with each chain's steps in shift order: (kind, target, inversions before it).
    """
    chains = {}
    on_chain = set()
    for index in range(chain_count):
        start = level.find(f"scan_in[{index}]")
        net = start
        flops = 0
        inversions = 0
        clocks = set()
        steps = []
        label = f"{level.name} chain {index}"
        for _ in range(100000):
            reached = level.forward(net)
            if len(reached) != 1:
                what = ", ".join(f"{kind} {target}" for kind, target, _ in reached) or "nothing"
                faults.append(f"{label}: after {flops} flops the chain reaches {what}")
                break
            kind, target, hops = reached[0]
            inversions += hops
            steps.append((kind, target, hops))
            if kind == "port":
                if target != f"scan_out[{index}]":
                    faults.append(f"{label}: ends at {target}")
                break
            if kind == "block":
                name, pin = target
                cell, pins = level.instances[name]
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner_flops, inner_inversions, inner_clock = block_chains[cell][inner]
                flops += inner_flops
                inversions += inner_inversions
                clocks.add(level.backward(pins["clk"], True)[0])
                net = pins[f"scan_out[{inner}]"]
                continue
            if target in on_chain:
                faults.append(f"{label}: {target} is on a chain twice")
                break
            on_chain.add(target)
            flops += 1
            cell, pins = level.instances[target]
            inversions += 1
            clocks.add(level.backward(pins["CLK"], True)[0])
            port, se_inversions = level.backward(pins["SE"], False)
            if port != "scan_en" or se_inversions % 2:
                faults.append(f"{label}: {target} takes SE from {port} with {se_inversions} inversions")
            net = pins["QN"]
        if len(clocks) != 1:
            faults.append(f"{label}: flops of clocks {sorted(str(clock) for clock in clocks)}")
        chains[index] = (flops, inversions, next(iter(clocks), None))
        if orders is not None:
            orders[index] = steps
    scan_flops = {name for name, (cell, pins) in level.instances.items() if "SI" in pins and not SPARE.match(name)}
    for name in sorted(scan_flops - on_chain):
        faults.append(f"{level.name}: scan flop {name} is on no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of the layout netlists from scan_in to scan_out.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME:NETLIST:CHAINS",
                        help="partitions first, then the top; NAME is the module for a partition")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the partitions")
    parser.add_argument("--max-length", type=int, default=200)
    arguments = parser.parse_args()

    outputs = output_pins([Path(arguments.platform) / "lef" / name for name in PLATFORM_LEFS] + arguments.lef)
    failed = False
    block_chains = {}
    for entry in arguments.level:
        name, netlist, count = entry.split(":")
        print(f"scan_shift: reading {netlist}", flush=True)
        level = Level(name, netlist, outputs)
        faults = []
        chains = trace_level(level, int(count), block_chains, faults)
        BLOCKS[name] = True
        block_chains[name] = chains
        longest = max(flops for flops, _, _ in chains.values())
        total = sum(flops for flops, _, _ in chains.values())
        for index, (flops, inversions, clock) in chains.items():
            print(f"scan_shift: {name} chain {index}: {flops} flops on {clock}, "
                  f"shifts out {'inverted' if inversions % 2 else 'true'}")
        print(f"scan_shift: {name}: {len(chains)} chains, {total} flops, longest {longest}")
        if longest > arguments.max_length:
            faults.append(f"{name}: longest chain {longest} is over {arguments.max_length} flops")
        for fault in faults:
            print(f"scan_shift: FAIL {fault}")
        failed = failed or bool(faults)
    print("scan_shift: FAIL" if failed else "scan_shift: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
