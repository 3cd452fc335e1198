#!/usr/bin/env python3
"""Scan chain list from a stitched netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist  # noqa: E402

REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+domain\s+(\S+)\s+flops\s+(\d+)\s*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyhold)")
INVERTER = re.compile(r"^sg13g2_inv_")


SPARE_TIE = re.compile(r"^spare_g\d+_lo_\d+$")


def read_report(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = REPORT_LINE.match(line)
            if not match:
                sys.exit(f"scan_chain_list: {path}:{number}: unparsed line: {line.rstrip()}")
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        sys.exit(f"scan_chain_list: {path} lists no chain")
    return chains


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.length = 0
        self.invert = 0
        self.flops = []
        self.segments = []
        self.problem = ""


def trace(connectivity, libraries, bit, partitions):
    """Follow scan_out[bit] back to scan_in[bit] through flops, buffers and partition chains."""
    chain = Chain(bit)
    net = connectivity.find(f"scan_out[{bit}]")
    visited = set()
    while True:
        if net in visited:
            chain.problem = f"loop at net {net}"
            return chain
        visited.add(net)
        if net in connectivity.input_ports:
            port = connectivity.input_ports[net]
            if port != f"scan_in[{bit}]":
                chain.problem = f"reaches input port {port}"
            chain.flops.reverse()
            return chain
        if net.startswith("1'b"):
            chain.problem = f"tied to {net} after {len(chain.flops)} flops from the output"
            return chain
        driver = connectivity.drivers.get(net)
        if driver is None:
            chain.problem = f"net {net} has no driver"
            return chain
        instance, pin = driver
        if SCAN_FLOP.match(instance.cell):
            chain.length += 1
            chain.flops.append(instance.name)
            if pin == "Q_N":
                chain.invert ^= 1
            net = connectivity.find(instance.pins["SCD"][0])
        elif BUFFER.match(instance.cell):
            net = connectivity.find(instance.pins["A"][0])
        elif INVERTER.match(instance.cell):
            chain.invert ^= 1
            net = connectivity.find(instance.pins["A"][0])
        elif instance.cell in partitions and pin.startswith("scan_out["):
            inner_bit = int(sim_netlist.BUS_PIN.match(pin).group(2))
            inner = partitions[instance.cell][inner_bit]
            if inner.problem:
                chain.problem = f"{instance.name} chain {inner_bit}: {inner.problem}"
                return chain
            chain.length += inner.length
            chain.invert ^= inner.invert
            chain.segments.append((instance.name, inner_bit))
            chain.flops.extend(f"{instance.name}/{name}" for name in reversed(inner.flops))
            cell = libraries[instance.cell]
            names = cell.port_bits("scan_in")
            net = connectivity.find(instance.pins["scan_in"][names.index(f"scan_in[{inner_bit}]")])
        else:
            chain.problem = f"driven by {instance.cell} {instance.name} pin {pin}"
            return chain


# A free spare flop: a spare cell whose scan enable is still on its group's tie net
def free_spare(instance):
    name = instance.name.lstrip("\\")
    enable = instance.pins.get("SCE", [])
    return name.startswith("spare_") and len(enable) == 1 and bool(SPARE_TIE.match(str(enable[0]).lstrip("\\")))


def trace_module(path, top, libraries, partitions):
    print(f"scan_chain_list: reading {path}")
    modules = sim_netlist.read_modules(path)
    if top not in modules:
        sys.exit(f"scan_chain_list: no module {top} in {path}")
    module = modules[top]
    connectivity = sim_netlist.Connectivity(module, libraries)
    if "scan_out" not in module.ranges:
        sys.exit(f"scan_chain_list: {top} has no scan_out bus")
    high, low = module.ranges["scan_out"]
    chains = {}
    for bit in range(min(high, low), max(high, low) + 1):
        chains[bit] = trace(connectivity, libraries, bit, partitions)
    flops = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell) and not free_spare(instance))
    spares = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell) and free_spare(instance))
    print(f"scan_chain_list: {top}: {flops} scan flops, and {spares} free spare flops counted apart, "
          "which hold their scan enable on a spare tie net and stay out of the chains until a change uses them")
    return module, chains, flops


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--report", required=True, help="the stitch report of this level")
    arguments.add_argument("--partition-netlist", help="netlist of the partition placed in the top")
    arguments.add_argument("--partition-top", default="oac_lane")
    arguments.add_argument("--partition-report", help="the stitch report of the partition")
    arguments.add_argument("--partition-bits", default="",
                           help="instance=first_bit pairs, for the top-level bits of each partition's chains")
    arguments.add_argument("--library", action="append", default=[], help="cell models, for pin directions")
    arguments.add_argument("--out", required=True)
    options = arguments.parse_args()
    if options.partition_netlist and not (options.partition_report and options.partition_bits):
        sys.exit("scan_chain_list: a partition netlist needs --partition-report and --partition-bits")

    libraries = {}
    for path in options.library:
        libraries.update(sim_netlist.read_modules(path, ports_only=True))

    # Partition chains first, then the level that holds them
    partitions = {}
    partition_flops = 0
    expected = {}
    route = {}
    reported = read_report(options.report)
    if options.partition_netlist:
        partition, inner, partition_flops = trace_module(options.partition_netlist, options.partition_top, libraries, {})
        libraries[options.partition_top] = partition
        partitions[options.partition_top] = inner
        inner_report = read_report(options.partition_report)
        for pair in options.partition_bits.split():
            instance, first = pair.split("=")
            for bit, (domain, length) in inner_report.items():
                expected[int(first) + bit] = (f"{instance}/{domain}", length)
                route[int(first) + bit] = [(instance, bit)]
    for bit, (domain, length) in reported.items():
        if bit in expected:
            sys.exit(f"scan_chain_list: chain {bit} is listed twice")
        expected[bit] = (domain, length)
        route[bit] = []

    module, chains, flops = trace_module(options.netlist, options.top, libraries, partitions)

    # A top-level chain must pass exactly the partition chain that the port map gives it
    for bit, chain in chains.items():
        if not chain.problem and bit in route and chain.segments != route[bit]:
            found = ", ".join(f"{name} chain {inner}" for name, inner in chain.segments) or "no partition"
            mapped = ", ".join(f"{name} chain {inner}" for name, inner in route[bit]) or "no partition"
            chain.problem = f"passes {found}, where the port map gives {mapped}"
    instances = [instance for instance in module.instances if instance.cell == options.partition_top]
    total_flops = flops + partition_flops * len(instances)
    chained = sum(chain.length for chain in chains.values() if not chain.problem)

    # List for the testbench: bit, reported length, traced length, inversion
    with open(options.out, "w") as listing:
        listing.write(f"# chains of {options.top} traced in {options.netlist}\n")
        listing.write("# bit reported traced invert\n")
        for bit, chain in sorted(chains.items()):
            reported_length = expected.get(bit, ("", -1))[1]
            traced = -1 if chain.problem else chain.length
            listing.write(f"{bit} {reported_length} {traced} {chain.invert}\n")
        listing.write(f"flops {total_flops} {chained}\n")

    # Flops of each chain from scan_in to scan_out, for fault copies and debugging
    with open(options.out + ".flops", "w") as detail:
        for bit, chain in sorted(chains.items()):
            detail.write(f"chain {bit} {' '.join(chain.flops)}\n")

    for bit, chain in sorted(chains.items()):
        domain, reported_length = expected.get(bit, ("none", -1))
        state = f"broken: {chain.problem}" if chain.problem else f"{chain.length} flops"
        polarity = ", inverting" if chain.invert else ""
        print(f"scan_chain_list: chain {bit:2d} ({domain}) reported {reported_length}, traced {state}{polarity}")
    print(f"scan_chain_list: {chained} of {total_flops} scan flops on traced chains")
    print(f"scan_chain_list: wrote {options.out}")


if __name__ == "__main__":
    main()
