#!/usr/bin/env python3
"""Reset-domain crossings of the top's RTL."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
         "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
DATA_PINS = ("D", "EN", "SRST", "AD", "ALOAD", "SET", "CLR")


def fail(text):
    print(f"check_reset_crossings: FAIL {text}")
    sys.exit(1)


def elaborate(args, json_path):
    """Flat word-level netlist of the top in functional mode, written by Yosys as JSON."""
    script = [f"read_verilog -sv {' '.join(args.rtl)}"]
    script += [f"read_liberty -lib {lib}" for lib in args.lib]
    script += [f"blackbox {name}" for name in args.blackbox]
    script += [f"hierarchy -check -top {args.top}", "proc", "flatten", "memory"]
    for port, value in args.tie:
        script += [f"delete -port {args.top}/{port}", f"connect -set {port} {value}"]
    script += ["opt -nodffe -nosdff", "opt_clean", f"write_json {json_path}"]
    log = Path(json_path).with_suffix(".log")
    result = subprocess.run([args.yosys, "-q", "-l", str(log), "-p", "; ".join(script)], capture_output=True,
                            text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"Yosys stopped with exit {result.returncode}, see {log}")


def load(json_path, top):
    """Drivers of every bit, the flops and the combinational cells of the flat top."""
    with open(json_path) as handle:
        design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        fail(f"no module {top} in the netlist")
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or names[bit][1] and not hidden):
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                names[bit] = (label, hidden)
    ports = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int) and port["direction"] == "input":
                ports[bit] = name
    driver = {}
    flops = []
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        outputs = [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "output"
                   for bit in bits if isinstance(bit, int)]
        inputs = [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "input"
                  for bit in bits if isinstance(bit, int)]
        kind = "flop" if cell["type"] in FLOPS else "box" if not cell["type"].startswith("$") else "logic"
        record = {"name": name, "type": cell["type"], "kind": kind, "inputs": inputs,
                  "connections": cell["connections"], "parameters": cell.get("parameters", {})}
        for bit in outputs:
            driver[bit] = record
        if kind == "flop":
            flops.append(record)
    return names, ports, driver, flops


def bits_of(record, pins):
    return [bit for pin in pins for bit in record["connections"].get(pin, []) if isinstance(bit, int)]


def cone(start_bits, driver, through_flop_clears=False):
    """Combinational fan-in of some bits: the flops, boxes and input ports where it starts.

    With through_flop_clears, a flop's asynchronous clear counts as a path to its output, so that the
    cone of a reset net reaches the ports whose assertion it passes on at once."""
    seen = set()
    starts = set()
    stack = list(start_bits)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        record = driver.get(bit)
        if record is None:
            starts.add(("port", bit))
        elif record["kind"] == "logic":
            stack.extend(record["inputs"])
        elif record["kind"] == "flop":
            starts.add(("flop", id(record)))
            if through_flop_clears:
                stack.extend(bits_of(record, ("ARST", "CLR", "SET")))
        else:
            starts.add(("box", record["name"]))
    return starts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="*", default=[], help="Liberty files of the instantiated cells and macros")
    parser.add_argument("--blackbox", nargs="*", default=[], help="modules taken as boxes, such as a hardened level")
    parser.add_argument("--tie", nargs=2, action="append", default=[], metavar=("PORT", "VALUE"),
                        help="input port held at a constant in the checked mode")
    parser.add_argument("--first-stage", default=r"\.first_stage(\[\d+\])?$",
                        help="flops that are a synchronizer's first stage, by cell name")
    parser.add_argument("--work", required=True, help="folder for the netlist and its log")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    args.yosys = "yosys"

    for path in args.rtl + args.lib:
        if not Path(path).is_file():
            fail(f"no file {path}")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    json_path = str(Path(args.work) / f"{args.top}.json")
    print(f"check_reset_crossings: elaborating {args.top} from {len(args.rtl)} files")
    elaborate(args, json_path)
    names, ports, driver, flops = load(json_path, args.top)
    if not flops:
        fail("the netlist holds no flop")
    name_of = lambda bit: names.get(bit, (f"bit {bit}", 1))[0]

    # Name each flop by its output net, without the bit index
    for flop in flops:
        output = bits_of(flop, ("Q",))
        if not output:
            fail(f"flop {flop['name']} has no output")
        flop["name"] = re.sub(r"\[\d+\]$", "", name_of(output[0]))

    # Reset of each flop and whether it asserts asynchronously
    # A reset asserts asynchronously when its cone reaches an input port through logic and clears alone.
    domains = {}
    for flop in flops:
        clear = bits_of(flop, ("ARST", "CLR", "SET"))
        if not clear:
            flop["domain"] = None
            continue
        label = " ".join(sorted({name_of(bit) for bit in clear}))
        flop["domain"] = label
        if label not in domains:
            reach = cone(clear, driver, through_flop_clears=True)
            asynchronous = sorted(ports[bit] for kind, bit in reach if kind == "port" and bit in ports)
            domains[label] = {"bits": clear, "ports": asynchronous, "flops": 0}
        domains[label]["flops"] += 1
    asynchronous = {label for label, domain in domains.items() if domain["ports"]}
    print(f"check_reset_crossings: {len(flops)} flops, {len(domains)} resets, "
          f"{len(asynchronous)} asserted asynchronously")
    for label in sorted(domains):
        domain = domains[label]
        kind = "asynchronous from " + " ".join(domain["ports"]) if domain["ports"] else "synchronous"
        print(f"check_reset_crossings: reset {label}: {domain['flops']} flops, assertion {kind}")
    if not asynchronous:
        fail("no reset that asserts asynchronously was found, so the netlist was not read as expected")

    # Sources: the nets of such a reset and the flops that it clears
    by_id = {id(flop): flop for flop in flops}
    reset_port_bits = {bit: label for label in asynchronous for bit in domains[label]["bits"]}
    first_stage = re.compile(args.first_stage)
    crossings = []
    for flop in flops:
        for pin in DATA_PINS:
            pin_bits = bits_of(flop, (pin,))
            if not pin_bits:
                continue
            sources = cone(pin_bits, driver)
            # A reset net itself, where its cone is read as data
            stack = list(pin_bits)
            seen = set()
            reset_nets = set()
            while stack:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                if bit in reset_port_bits:
                    reset_nets.add(reset_port_bits[bit])
                record = driver.get(bit)
                if record is not None and record["kind"] == "logic":
                    stack.extend(record["inputs"])
            found = set()
            for kind, item in sources:
                if kind == "flop" and by_id[item]["domain"] in asynchronous:
                    found.add((by_id[item]["domain"], by_id[item]["name"]))
            for label in reset_nets:
                found.add((label, f"reset net {label}"))
            for label, source in sorted(found):
                if label == flop["domain"]:
                    continue
                allowed = bool(first_stage.search(flop["name"]))
                crossings.append((allowed, flop["name"], flop["domain"], pin, source, label))

    # Report
    lines = []
    failures = 0
    for allowed, name, domain, pin, source, label in sorted(crossings, key=lambda c: (c[0], c[1], c[3], c[4])):
        verdict = "SYNCHRONIZER" if allowed else "CROSSING"
        failures += not allowed
        lines.append(f"{verdict} {source} ({label}) -> {name} {pin} ({domain or 'no reset'})")
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("CROSSING"):
            print(line)
    synchronized = sum(1 for c in crossings if c[0])
    print(f"check_reset_crossings: {synchronized} paths end in a synchronizer's first stage, {failures} do not; "
          f"list in {args.report}")
    if failures:
        fail(f"{failures} flop inputs take a reset of another domain that asserts asynchronously, or a flop "
             "that it clears, without a synchronizer")
    print("check_reset_crossings: pass")


if __name__ == "__main__":
    main()
