#!/usr/bin/env python3
"""Summed static IR drop and the VDDA drop."""

import argparse
import csv
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(text):
    print(f"ir_sum: FAIL {text}")
    sys.exit(1)


def instances(def_file, masters):
    """Names of the instances of each master in the COMPONENTS section of a DEF."""
    if not Path(def_file).is_file():
        fail(f"no {def_file}")
    found = {master: [] for master in masters}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and match.group(2) in found:
                    found[match.group(2)].append(match.group(1).replace("\\", ""))
    for master, names in found.items():
        if not names:
            fail(f"{def_file} places no {master}")
    return found


def voltages(folder, net):
    """(volts, instance, terminal) of every row of an IR run's NET.voltage.csv."""
    path = Path(folder) / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"no {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: the first line is not '{','.join(HEADER)}'")
        for row in reader:
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                volts = float(row[5])
            except ValueError:
                fail(f"{path}:{reader.line_num}: cannot read '{','.join(row)}'")
            rows.append((volts, row[0].replace("\\", ""), row[1]))
    if not rows:
        fail(f"{path} holds no voltage")
    print(f"ir_sum: {path}: {len(rows)} pin{'' if len(rows) == 1 else 's'}")
    return rows


def drop(volts, rail, supply):
    """Drop from the ideal rail: below the supply on a power net, above 0 V on a ground net."""
    return supply - volts if rail == "power" else volts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-ir", required=True, help="the lane's sign-off ir folder")
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--top-def", required=True, help="the routed top that the top's IR run was made on")
    parser.add_argument("--lane", default="oac_lane")
    parser.add_argument("--phy", default="sd_link_tx")
    parser.add_argument("--supply", type=float, default=1.2, help="V, of every rail")
    parser.add_argument("--core-pct", type=float, default=3.0, help="limit of the summed core-rail drop")
    parser.add_argument("--analog-pct", type=float, default=2.0, help="limit of the VDDA drop at the PHY")
    arguments = parser.parse_args()

    placed = instances(arguments.top_def, [arguments.lane, arguments.phy])
    lanes = placed[arguments.lane]
    print(f"ir_sum: {len(lanes)} copies of {arguments.lane} ({' '.join(lanes)}) and {' '.join(placed[arguments.phy])}")
    failures = 0

    # Core rails: the lane's own worst drop behind its pins, plus the top's worst drop at those pins
    # Both runs feed their net at ideal block pins, so the two drops add up.
    limit = arguments.core_pct / 100.0 * arguments.supply
    for net, rail in (("VDD", "power"), ("VSS", "ground")):
        lane_volts, lane_where, _ = max(voltages(arguments.lane_ir, net), key=lambda row: drop(row[0], rail, arguments.supply))
        lane_drop = drop(lane_volts, rail, arguments.supply)
        at_pins = {}
        for volts, instance, terminal in voltages(arguments.top_ir, net):
            if instance in lanes and terminal == net:
                at_pins[instance] = max(at_pins.get(instance, float("-inf")), drop(volts, rail, arguments.supply))
        missing = sorted(set(lanes) - set(at_pins))
        if missing:
            fail(f"the top's {net} run gives no voltage at the {net} pins of {' '.join(missing)}")
        top_where = max(at_pins, key=at_pins.get)
        total = lane_drop + at_pins[top_where]
        verdict = "pass" if total <= limit else "FAIL"
        print(f"ir_sum: {net}: lane {1000 * lane_drop:.3f} mV at {lane_where} + top {1000 * at_pins[top_where]:.3f} mV "
              f"at the pins of {top_where} = {1000 * total:.3f} mV ({100 * total / arguments.supply:.3f}% of "
              f"{arguments.supply} V), limit {1000 * limit:.1f} mV ({arguments.core_pct:g}%), "
              f"margin {1000 * (limit - total):.3f} mV: {verdict}")
        failures += verdict == "FAIL"

    # Analog supply from its block pin to the PHY's pins
    limit = arguments.analog_pct / 100.0 * arguments.supply
    at_phy = [(drop(volts, "power", arguments.supply), instance) for volts, instance, terminal
              in voltages(arguments.top_ir, "VDDA") if instance in placed[arguments.phy] and terminal == "VDDA"]
    if not at_phy:
        fail(f"the top's VDDA run gives no voltage at the VDDA pins of {' '.join(placed[arguments.phy])}")
    worst, where = max(at_phy)
    verdict = "pass" if worst <= limit else "FAIL"
    print(f"ir_sum: VDDA: {1000 * worst:.3f} mV from the block pin to the pins of {where} "
          f"({100 * worst / arguments.supply:.3f}% of {arguments.supply} V), limit {1000 * limit:.1f} mV "
          f"({arguments.analog_pct:g}%), margin {1000 * (limit - worst):.3f} mV: {verdict}")
    failures += verdict == "FAIL"

    if failures:
        fail(f"{failures} supplies over their limit")
    print("ir_sum: pass, every supply within its limit")


if __name__ == "__main__":
    main()
