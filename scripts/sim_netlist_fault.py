#!/usr/bin/env python3
"""Netlist copies with one fault, for the simulation checks' own tests"""

import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of the connection list of one instance."""
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"sim_netlist_fault: no instance {name}")
    if re.search(r"\s" + re.escape(name) + r"\s*\(", text[match.end():]):
        sys.exit(f"sim_netlist_fault: instance {name} found twice")
    end = text.index(");", match.end())
    return match.end(), end


def pin_span(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start, end)
    if not match:
        sys.exit(f"sim_netlist_fault: {name} has no pin {pin}")
    depth = 1
    position = match.end()
    while depth:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def connection(text, name, pin):
    start, end = pin_span(text, name, pin)
    return text[start:end]


def connect(text, name, pin, net):
    start, end = pin_span(text, name, pin)
    return text[:start] + net + text[end:]


def chain_flops(path, bit):
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) >= 2 and words[0] == "chain" and int(words[1]) == bit:
                return words[2:]
    sys.exit(f"sim_netlist_fault: chain {bit} is not in {path}")


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--out", required=True)
    faults = arguments.add_subparsers(dest="fault", required=True)
    bypass = faults.add_parser("bypass", help="take one flop out of a scan chain")
    bypass.add_argument("--flops", required=True, help="flop list that scan_chain_list.py wrote")
    bypass.add_argument("--chain", type=int, required=True)
    bypass.add_argument("--position", type=int, required=True, help="flop index from scan_in, 0 first")
    tie = faults.add_parser("tie", help="tie one pin of some instances to a constant")
    tie.add_argument("--instance", required=True, action="append")
    tie.add_argument("--pin", required=True)
    tie.add_argument("--value", required=True, choices=["0", "1"])
    options = arguments.parse_args()

    with open(options.netlist) as source:
        text = source.read()

    if options.fault == "bypass":
        flops = chain_flops(options.flops, options.chain)
        if not 0 < options.position < len(flops) - 1:
            sys.exit(f"sim_netlist_fault: position {options.position} is not inside chain {options.chain}")
        skipped = flops[options.position]
        following = flops[options.position + 1]
        if "/" in skipped or "/" in following:
            sys.exit("sim_netlist_fault: the flop lies in a partition, give that partition's netlist")
        # The next flop takes what the skipped one would have, so the chain is one flop shorter
        text = connect(text, following, "SCD", connection(text, skipped, "SCD"))
        print(f"sim_netlist_fault: chain {options.chain} skips {skipped}; {following} now shifts from its input")
    else:
        for instance in options.instance:
            old = connection(text, instance, options.pin)
            text = connect(text, instance, options.pin, f"1'b{options.value}")
            print(f"sim_netlist_fault: {instance}.{options.pin} cut from {old.strip()}, tied to {options.value}")

    with open(options.out, "w") as target:
        target.write(text)
    print(f"sim_netlist_fault: wrote {options.out}")


if __name__ == "__main__":
    main()
