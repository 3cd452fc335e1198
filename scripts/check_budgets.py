#!/usr/bin/env python3
"""Lane port budgets against the routed top."""

import argparse
import re
import sys
import tomllib
from pathlib import Path


def fail(text):
    print(f"check_budgets: FAIL {text}")
    sys.exit(1)


def read_config(path):
    """The [[timing.port]] and [[timing.clock]] entries of a configuration and the files it includes."""
    if not Path(path).is_file():
        fail(f"no {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    ports = []
    clocks = []
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        more_ports, more_clocks = read_config(include)
        ports += more_ports
        clocks += more_clocks
    timing = config.get("timing", {})
    return ports + timing.get("port", []), clocks + timing.get("clock", [])


def matches(patterns, name):
    """Whether a name matches one of the patterns, where only * and ? are wildcards."""
    for pattern in [patterns] if isinstance(patterns, str) else patterns:
        expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
        if re.fullmatch(expression, name):
            return True
    return False


def applies(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def read_table(path):
    """Mode, corner, clock period, each lane's mean clock arrival and the rows of the lane pins."""
    table = {"path": path, "reference": {}, "pins": []}
    if not Path(path).is_file():
        fail(f"no table {path}")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] in ("mode", "corner") and len(fields) == 2:
                table[fields[0]] = fields[1]
            elif fields[0] == "period" and len(fields) == 3:
                table["clock"] = fields[1]
                table["period"] = float(fields[2])
            elif fields[0] == "reference" and len(fields) == 5:
                table["reference"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "pin" and len(fields) == 9:
                lane, port, direction, status = fields[1:5]
                times = [None if value == "-" else float(value) for value in fields[5:9]]
                if direction not in ("input", "output") or lane not in table["reference"]:
                    raise ValueError
                table["pins"].append((lane, port, direction, status, *times))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot read '{line}'")
    for key in ("mode", "corner", "period"):
        if key not in table:
            fail(f"{path} gives no {key}")
    if not table["pins"]:
        fail(f"{path} lists no lane pin")
    return table


def uncertainty(clocks, clock, mode):
    """Least hold and setup uncertainty of the clock in the mode, from the first entry that matches."""
    for entry in clocks:
        if matches(entry.get("name", ["*"]), clock) and applies(entry, mode) and "uncertainty_ns" in entry:
            return entry["uncertainty_ns"]
    fail(f"no [[timing.clock]] entry gives uncertainty_ns for {clock} in mode {mode}")


def budget(ports, port, direction, mode, period):
    """The group that binds a port and its tightest [min, max] budget in ns, or None."""
    group = None
    low, high = float("-inf"), float("inf")
    for entry in ports:
        if not matches(entry.get("name", ["*"]), port) or not applies(entry, mode):
            continue
        if f"{direction}_ns" in entry:
            window = entry[f"{direction}_ns"]
        elif f"{direction}_pct" in entry:
            window = [value / 100.0 * period for value in entry[f"{direction}_pct"]]
        else:
            continue
        if group is None:
            names = entry.get("name", ["*"])
            names = [names] if isinstance(names, str) else names
            group = names[0] + (f" +{len(names) - 1}" if len(names) > 1 else "")
        low, high = max(low, window[0]), min(high, window[1])
    return None if group is None else (group, low, high)


def check(table, ports, clocks, reset_shares):
    """One line per port group and direction; the number of groups over their budget."""
    mode, corner, period = table["mode"], table["corner"], table["period"]
    hold_uncertainty, setup_uncertainty = uncertainty(clocks, table["clock"], mode)
    groups = {}
    unbudgeted = set()
    for lane, port, direction, status, arrival_max, arrival_min, required_max, required_min in table["pins"]:
        # A reset input has a maximum delay at both levels and no hold check, so only its latest use counts
        if port in reset_shares and direction == "input":
            found = (port, float("-inf"), reset_shares[port])
        else:
            found = budget(ports, port, direction, mode, period)
        if found is None:
            unbudgeted.add(port)
            continue
        group, low, high = found
        record = groups.setdefault((group, direction), {"low": low, "high": high, "use_max": None, "use_min": None,
                                                        "counts": {}, "margin": float("inf")})
        record["counts"][status] = record["counts"].get(status, 0) + 1
        if status != "timed":
            continue
        early, late = table["reference"][lane]

        # External delays that the top takes at the lane pin, counted from the lane's clock as its own SDC counts them
        if port in reset_shares and direction == "input":
            if arrival_max is None:
                fail(f"{table['path']}: no latest arrival at {lane}/{port}")
            use_max = arrival_max - late
            use_min = use_max
        elif direction == "input":
            use_max, use_min = arrival_max - late, arrival_min - early
        else:
            use_max = period + early - setup_uncertainty - required_max
            use_min = late + hold_uncertainty - required_min
        name = f"{lane}/{port}"
        margin = min(high - use_max, use_min - low)
        if record["use_max"] is None or use_max > record["use_max"][0]:
            record["use_max"] = (use_max, name)
        if record["use_min"] is None or use_min < record["use_min"][0]:
            record["use_min"] = (use_min, name)
        if margin < record["margin"]:
            record["margin"], record["worst"] = margin, name

    over = 0
    for (group, direction), record in sorted(groups.items()):
        counts = record["counts"]
        untimed = {status: count for status, count in counts.items() if status in ("untimed", "unconstrained")}
        others = ", ".join(f"{count} {status}" for status, count in sorted(counts.items()) if status != "timed")
        label = f"{mode:5} {corner:4} {group:12} {direction:6}"
        if record["use_max"] is None:
            print(f"check_budgets: {label} no pin timed ({others})")
            if untimed:
                over += 1
            continue
        verdict = "pass" if record["margin"] >= 0 and not untimed else "FAIL"
        print(f"check_budgets: {label} budget {record['low']:6.3f} to {record['high']:6.3f} ns, "
              f"use {record['use_min'][0]:6.3f} to {record['use_max'][0]:6.3f} ns, margin {record['margin']:6.3f} ns "
              f"at {record['worst']}, {counts.get('timed', 0)} pins" + (f" ({others})" if others else "") + f": {verdict}")
        if verdict == "FAIL":
            over += 1
    if unbudgeted:
        print(f"check_budgets: {mode:5} {corner:4} no budget for {' '.join(sorted(unbudgeted))}")
    return over


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the lane's sign-off configuration, with its [[timing.port]] budgets")
    parser.add_argument("tables", nargs="+", help="tables of scripts/check_budgets.tcl, one a mode and corner")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=NS",
                        help="the top's share of a reset input's path, in every mode")
    arguments = parser.parse_args()
    reset_shares = {}
    for item in arguments.reset:
        port, _, value = item.partition("=")
        try:
            reset_shares[port] = float(value)
        except ValueError:
            fail(f"cannot read --reset {item}")

    ports, clocks = read_config(arguments.config)
    if not any(key in entry for entry in ports for key in ("input_ns", "output_ns", "input_pct", "output_pct")):
        fail(f"{arguments.config} gives no port budget")
    print(f"check_budgets: budgets of {arguments.config}; use is the top's external delay at each lane pin, "
          f"from the lane's mean clock arrival")
    over = sum(check(read_table(path), ports, clocks, reset_shares) for path in arguments.tables)
    if over:
        fail(f"{over} port groups take more than their budget, or have pins that could not be timed")
    print(f"check_budgets: pass, every port group within its budget in {len(arguments.tables)} tables")


if __name__ == "__main__":
    main()
