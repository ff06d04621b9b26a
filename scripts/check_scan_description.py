#!/usr/bin/env python3
# Scan chain description check

import argparse
import sys
from pathlib import Path

import scan_shift
from scan_description import INVERTS, POLARITY, DescriptionError, read_description, shift_settings
from stamp import digest

# the trace takes every scan enable from this port
ENABLE_PORT = "scan_en"
SHOWN_DIFFERENCES = 6


class Report:
    def __init__(self):
        self.failed = 0

    def fail(self, where, detail):
        print(f"check_scan_description: FAIL {where}: {detail}", flush=True)
        self.failed += 1


def traced_elements(level, steps, block_chains):
    """A traced chain as description elements, with its length."""
    elements = []
    inputs = []
    position = 1
    parity = 0
    for kind, target, hops in steps:
        parity += hops
        if kind == "port":
            break
        inputs.append(parity)
        if kind == "flop":
            elements.append(["flop", position, target, level.cell(target), parity % 2])
            position += 1
            parity += 1
        else:
            name, pin = target
            module = level.cell(name)
            inner = int(pin[pin.index("[") + 1:-1])
            flops, inversions, _ = block_chains[module][inner]
            elements.append(["segment", position, position + flops - 1, name, module, inner, parity % 2])
            position += flops
            parity += inversions

    # each element inverts by the parity up to the next scan input
    inputs.append(parity)
    for element, here, after in zip(elements, inputs, inputs[1:]):
        element.append((after - here) % 2)
    return elements, position - 1


def show(element):
    if element is None:
        return "nothing"
    words = [str(value) for value in element[:-2]] + [POLARITY[element[-2]], INVERTS[element[-1]]]
    return " ".join(words)


def compare_chain(report, label, chain, traced, steps, level, block_chains, settings):
    flops, inversions, clock = traced
    clocks, cases = settings

    # ports, clock and enables
    expected = {"scan_in": f"scan_in[{chain['name']}]", "scan_out": f"scan_out[{chain['name']}]"}
    for key, port in expected.items():
        if chain[key] != port:
            report.fail(label, f"{key} is {chain[key]} in the description, {port} in the netlist")
    if steps and steps[-1][0] == "port" and steps[-1][1] != expected["scan_out"]:
        report.fail(label, f"the netlist chain ends at {steps[-1][1]}")
    port, edge, period, _ = chain["clock"]
    if port != clock:
        report.fail(label, f"clock {port} in the description, {clock} in the netlist")
    elif clocks.get(port, (None, None))[1] != period:
        report.fail(label, f"clock period {period} in the description, "
                           f"{clocks.get(port, (None, 'none'))[1]} in the constraints")
    enable, value = chain["scan_enable"]
    if enable != ENABLE_PORT or cases.get(enable) != value:
        report.fail(label, f"scan enable {enable}={value} in the description, "
                           f"{ENABLE_PORT}={cases.get(ENABLE_PORT, 'none')} in the netlist and constraints")
    test_modes = sorted((port, value) for port, value in cases.items() if port != ENABLE_PORT)
    if sorted(chain["test_mode"]) != test_modes:
        report.fail(label, f"test mode {chain['test_mode']} in the description, {test_modes} in the constraints")

    # length, polarity and every element in order
    if chain["length"] != flops:
        report.fail(label, f"length {chain['length']} in the description, {flops} in the netlist")
    elements, _ = traced_elements(level, steps, block_chains)
    if chain["output"] != POLARITY[inversions % 2]:
        report.fail(label, f"output {chain['output']} in the description, {POLARITY[inversions % 2]} in the netlist")
    differences = [index for index in range(max(len(elements), len(chain["elements"])))
                   if index >= len(elements) or index >= len(chain["elements"])
                   or chain["elements"][index] != elements[index]]
    for index in differences[:SHOWN_DIFFERENCES]:
        described = chain["elements"][index] if index < len(chain["elements"]) else None
        netlist = elements[index] if index < len(elements) else None
        report.fail(label, f"element {index + 1} is '{show(described)}' in the description, "
                           f"'{show(netlist)}' in the netlist")
    if len(differences) > SHOWN_DIFFERENCES:
        report.fail(label, f"{len(differences) - SHOWN_DIFFERENCES} more elements differ")


def check_level(report, name, netlist, count, description, outputs, block_chains, described):
    print(f"check_scan_description: {name}, {description} against {netlist}", flush=True)

    # trace the netlist
    level = scan_shift.Level(name, netlist, outputs)
    faults = []
    orders = {}
    traced = scan_shift.trace_level(level, count, block_chains, faults, orders)
    scan_shift.BLOCKS[name] = True
    block_chains[name] = traced
    for fault in faults:
        report.fail(name, f"trace: {fault}")

    # read the description and its header
    try:
        header, chains = read_description(description)
    except DescriptionError as error:
        report.fail(name, f"unreadable description: {error}")
        return
    if header["design"] != name:
        report.fail(name, f"the description is of {header['design']}")
    described[name] = description
    for module, file, checksum in header["partitions"]:
        if module not in described:
            report.fail(name, f"its segments refer to {module}, whose description this check did not read")
        elif digest(described[module]) != checksum:
            report.fail(name, f"its segments refer to another description of {module} ({file}, "
                              f"sha256 {checksum[:12]}) than {described[module]}")
    if header["netlist"][2] != digest(netlist):
        report.fail(name, f"the description was written from another netlist ({header['netlist'][0]}, "
                          f"sha256 {header['netlist'][2][:12]}, this one {digest(netlist)[:12]})")
    constraints, _, checksum, _, mode = header["constraints"]
    if not Path(constraints).is_file():
        report.fail(name, f"the constraints {constraints} are missing")
        return
    if checksum != digest(constraints):
        report.fail(name, f"the constraints {constraints} changed since the description was written")
    try:
        settings = shift_settings(constraints, mode, list(level.ports))
    except DescriptionError as error:
        report.fail(name, str(error))
        return
    total = sum(flops for flops, _, _ in traced.values())
    if header["chains"] != count or len(chains) != header["chains"]:
        report.fail(name, f"{header['chains']} chains in the header and {len(chains)} described, "
                          f"{count} in the netlist")
    if header["flops"] != total:
        report.fail(name, f"{header['flops']} flops in the header, {total} in the netlist")

    # compare chain by chain
    matched = 0
    for index in range(count):
        label = f"{name} chain {index}"
        if index not in chains:
            report.fail(label, "missing from the description")
            continue
        before = report.failed
        compare_chain(report, label, chains[index], traced[index], orders.get(index, []), level, block_chains,
                      settings)
        matched += report.failed == before
    for index in sorted(set(chains) - set(range(count))):
        report.fail(f"{name} chain {index}", "described but not in the netlist")
    print(f"check_scan_description: {name}: {matched} of {count} chains match, {total} flops", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare scan chain descriptions with a trace of their netlists.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME:NETLIST:CHAINS:DESCRIPTION",
                        help="partitions first, then the top; NAME is the module for a partition")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the partitions")
    arguments = parser.parse_args()

    outputs = scan_shift.output_pins([Path(arguments.platform) / "lef" / name for name in scan_shift.PLATFORM_LEFS]
                                     + arguments.lef)
    report = Report()
    block_chains = {}
    described = {}
    for entry in arguments.level:
        fields = entry.split(":")
        if len(fields) != 4 or not fields[2].isdigit():
            parser.error(f"--level {entry} is not NAME:NETLIST:CHAINS:DESCRIPTION")
        name, netlist, count, description = fields
        check_level(report, name, netlist, int(count), description, outputs, block_chains, described)
    if report.failed:
        print(f"check_scan_description: FAIL, {report.failed} {'fault' if report.failed == 1 else 'faults'}")
    else:
        print("check_scan_description: PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
