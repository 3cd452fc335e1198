#!/usr/bin/env python3
"""Spare cells of a routed level and the free sites beside the logic where changes land"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(g\d+)_")
SPARE_TIE_NET = re.compile(r"^spare_g\d+_lo_\d+$")
FREE_MASTER = re.compile(r"^sg13g2_(fill|decap)")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": (0.0, 0.0), "pins": {}}
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
                masters[master]["pins"][pin] = "INOUT"
            elif master and pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin] = words[1]
            elif master and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    components = {}
    pins_of = defaultdict(dict)
    units = None
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "components":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                if "+ UNPLACED" in text or "+ COVER" in text:
                    sys.exit(f"spare_report: FAIL unplaced component: {text[:80]}")
                sys.exit(f"spare_report: FAIL unparsed component line: {text[:80]}")
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y))
        else:
            match = re.match(r"- (\S+)", text)
            if not match:
                sys.exit(f"spare_report: FAIL unparsed net: {text[:80]}")
            net = match.group(1)
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                if inst != "PIN":
                    pins_of[inst.replace("\\", "")][pin] = net
    if units is None:
        sys.exit("spare_report: FAIL the DEF gives no units")
    return units, components, pins_of


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--def", dest="def_path", required=True)
    arguments.add_argument("--lef", action="append", required=True)
    arguments.add_argument("--level", required=True)
    arguments.add_argument("--room", action="append", default=[],
                           help="PATTERN:MIN_UM2, free area within --reach of any cell whose name matches")
    arguments.add_argument("--reach", type=float, default=100.0)
    arguments.add_argument("--list", required=True, help="table of every spare, written")
    options = arguments.parse_args()

    masters = read_lef(options.lef)
    units, components, pins_of = read_def(options.def_path)
    print(f"spare_report: {options.level}: {len(components)} components in {options.def_path}")
    failures = []

    # Spares and their state
    rows = []
    mix = Counter()
    groups = set()
    free = Counter()
    for name, (master, x, y) in sorted(components.items()):
        clean = name.replace("\\", "")
        match = SPARE.match(clean)
        if not match:
            continue
        if master not in masters:
            failures.append(f"spare {clean} has the unknown master {master}")
            continue
        groups.add(match.group(1))
        mix[master] += 1
        connected = pins_of.get(clean, {})
        state = "free"
        for pin, direction in masters[master]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = connected.get(pin)
            if direction == "INPUT" and pin != "CLK" and master != "sg13g2_antennanp":
                if net is None or not SPARE_TIE_NET.match(net):
                    state = "used"
            elif direction == "OUTPUT" and not master.startswith("sg13g2_tie") and net is not None:
                state = "used"
            elif master == "sg13g2_antennanp" and net is not None:
                state = "used"
        free[state] += 1
        rows.append((clean, master, x / units, y / units, state))
    if not rows:
        failures.append("no spare cell found")

    with open(options.list, "w") as table:
        table.write(f"# Spare cells of {options.level}, written by scripts/spare_report.py from {options.def_path}\n")
        table.write("# name master x_um y_um state\n")
        for row in rows:
            table.write(f"{row[0]} {row[1]} {row[2]:.2f} {row[3]:.2f} {row[4]}\n")
    logic = sum(1 for master, x, y in components.values()
                if master in masters and not FREE_MASTER.match(master) and not master.startswith("sg13g2_tap")
                and masters[master]["size"][1] < 10)
    print(f"spare_report: {options.level}: {len(rows)} spare cells in {len(groups)} groups, "
          f"{free['free']} free and {free['used']} used; {logic} standard cells in all, "
          f"so {100.0 * len(rows) / max(logic, 1):.2f}% are spares")
    for master, count in sorted(mix.items()):
        print(f"spare_report: {options.level}:   {master:22s} {count}")

    # Free sites within reach of the logic where changes land
    fill = [(x / units + masters[m]["size"][0] / 2, y / units + masters[m]["size"][1] / 2,
             masters[m]["size"][0] * masters[m]["size"][1])
            for m, x, y in components.values() if m in masters and FREE_MASTER.match(m)]
    for room in options.room:
        pattern, minimum = room.rsplit(":", 1)
        anchors = [(x / units, y / units) for name, (m, x, y) in components.items()
                   if re.match(pattern, name.replace("\\", ""))]
        if not anchors:
            failures.append(f"room {pattern}: no cell matches")
            continue
        cell = options.reach
        grid = defaultdict(list)
        for x, y in anchors:
            grid[(int(x // cell), int(y // cell))].append((x, y))
        area = 0.0
        for x, y, size in fill:
            key = (int(x // cell), int(y // cell))
            near = any(math.hypot(x - ax, y - ay) <= options.reach
                       for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for ax, ay in grid.get((key[0] + dx, key[1] + dy), []))
            if near:
                area += size
        verdict = "pass" if area >= float(minimum) else "MISS"
        print(f"spare_report: {options.level}: room {pattern}: {area:.0f} um2 of free sites within "
              f"{options.reach:.0f} um of {len(anchors)} cells, at least {float(minimum):.0f}: {verdict}")
        if area < float(minimum):
            failures.append(f"room {pattern}: {area:.0f} um2 < {float(minimum):.0f}")

    for failure in failures:
        print(f"spare_report: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"spare_report: {options.level}: pass")


if __name__ == "__main__":
    main()
