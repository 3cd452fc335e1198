#!/usr/bin/env python3
# ECO figures against the base

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(text):
    print(f"eco_figures: FAIL {text}")
    sys.exit(1)


def note(text):
    print(f"eco_figures: {text}", flush=True)


def read_text(path, what):
    if not path or not Path(path).is_file():
        fail(f"no {what} {path}")
    text = Path(path).read_text()
    if not text.strip():
        fail(f"{what} {path} is empty")
    return text


def plain(name):
    return name.replace("\\", "")


# Cell sizes and pin directions
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)(?:\s+(\w+))?", body)
            if not size or not kind:
                fail(f"macro {match.group(1)} of {path} has no size or class")
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": " ".join(word for word in kind.groups() if word),
                "pins": directions,
            }
    if not masters:
        fail("no macro in the LEF files")
    return masters


# Components, connections and a digest of each net's wiring
def read_def(path):
    components = {}
    nets = {}
    wiring = {}
    units = None
    section = None
    current = None
    digest = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                if current is not None:
                    wiring[current] = digest.hexdigest()
                    current = None
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[plain(name)] = (master, int(x), int(y), orient)
                elif re.match(r"\s*-\s", line) and "UNPLACED" not in line:
                    fail(f"unparsed component line in {path}: {line.strip()[:120]}")
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                if current is not None:
                    wiring[current] = digest.hexdigest()
                current = plain(start.group(1))
                nets[current] = []
                digest = hashlib.sha1()
                connecting = True
            if current is None:
                continue
            if connecting:
                head = line.split("+", 1)[0]
                nets[current] += [(plain(cell), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                if "+" in line:
                    connecting = False
                    digest.update(line.split("+", 1)[1].encode())
            else:
                digest.update(line.encode())
    if units is None or not components or not nets:
        fail(f"{path} has no units, components or nets")
    return {"units": units, "components": components, "nets": nets, "wiring": wiring}


def center(layout, masters, name):
    master, x, y, orient = layout["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout["units"] + width / 2, y / layout["units"] + height / 2


def is_logic(masters, master):
    if master not in masters:
        fail(f"master {master} is in no LEF")
    return masters[master]["class"] == "CORE" and not re.match(r"sg13g2_(fill|decap|antenna)", master)


# New cells' distance from the cells that they join
def distances(start, final, masters, prefix):
    new_cells = [name for name, (master, *_) in final["components"].items()
                 if name not in start["components"] and is_logic(masters, master) and not name.startswith(prefix)]
    if not new_cells:
        fail("the final layout has no new logic cell")
    pins_of = defaultdict(list)
    for net, pins in final["nets"].items():
        for cell, pin in pins:
            pins_of[cell].append((net, pin))
    rows = []
    for name in new_cells:
        master = final["components"][name][0]
        x, y = center(final, masters, name)
        found = []
        for net, pin in pins_of[name]:
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} in the LEF files")
            wanted = "INPUT" if direction == "OUTPUT" else "OUTPUT"
            for other, other_pin in final["nets"][net]:
                if other in (name, "PIN") or other not in final["components"]:
                    continue
                other_master = final["components"][other][0]
                if not is_logic(masters, other_master):
                    continue
                if masters[other_master]["pins"].get(other_pin) != wanted:
                    continue
                other_x, other_y = center(final, masters, other)
                found.append(abs(other_x - x) + abs(other_y - y))
        if found:
            rows.append((name, max(found), sum(found) / len(found)))
    if not rows:
        fail("no new cell joins a placed cell")
    rows.sort(key=lambda row: -row[1])
    return rows, len(new_cells)


# Lane scan inputs, each traced from its port through buffers and inverters
def scan_routes(layout):
    loads = defaultdict(list)
    output_net = {}
    for net, pins in layout["nets"].items():
        for cell, pin in pins:
            loads[net].append((cell, pin))
            if pin in ("X", "Y"):
                output_net[cell] = net
    routes = {}
    for net, pins in layout["nets"].items():
        ports = [pin for cell, pin in pins if cell == "PIN" and pin.startswith("scan_in")]
        if not ports:
            continue
        queue = [(net, [net])]
        while queue:
            current, path = queue.pop()
            for cell, pin in loads[current]:
                if cell == "PIN" or cell not in layout["components"]:
                    continue
                master = layout["components"][cell][0]
                if re.match(r"sg13g2_(buf|inv)_", master) and pin == "A" and cell in output_net:
                    queue.append((output_net[cell], path + [output_net[cell]]))
                elif cell.startswith("u_lane") and pin.startswith("scan_in"):
                    routes[f"{cell}/{pin}"] = (ports[0], path)
    if not routes:
        fail("no route from a scan_in port to a lane's scan input")
    return routes


# Capacitance of some nets, split by the kind of net across each coupling
def read_spef(path, wanted):
    names = {}
    scale = None
    totals = {}
    coupling = defaultdict(lambda: defaultdict(float))
    section = None
    net = None
    net_id = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net_id = fields[1]
                name = plain(names.get(net_id, net_id))
                net = name if name in wanted else None
                if net:
                    totals[net] = float(fields[2]) * scale
                section = "net"
            elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                section = None
            elif section == "names":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
            elif net is None:
                continue
            elif line.startswith("*CAP"):
                section = "caps"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None if line.startswith("*END") else "res"
            elif section == "caps":
                fields = line.split()
                if len(fields) == 4:
                    nodes = [field.split(":")[0] for field in fields[1:3]]
                    other = nodes[1] if nodes[0] == net_id else nodes[0]
                    coupling[net][plain(names.get(other, other))] += float(fields[3]) * scale
                elif len(fields) != 3:
                    fail(f"unparsed capacitance line in {path}: {line.strip()[:120]}")
    if scale is None:
        fail(f"{path} has no *C_UNIT")
    missing = wanted - set(totals)
    if missing:
        fail(f"{path} lacks {len(missing)} scan route nets, such as {sorted(missing)[0]}")
    return totals, coupling


def scan_coupling(start, final, base_spef, eco_spef):
    routes = scan_routes(final)
    base_routes = scan_routes(start)
    wanted = set()
    for pin, (port, path) in routes.items():
        if pin not in base_routes or base_routes[pin][1] != path:
            fail(f"the route from {port} to {pin} differs from the base's")
        wanted |= set(path)
    base_total, base_coupling = read_spef(base_spef, wanted)
    eco_total, eco_coupling = read_spef(eco_spef, wanted)
    rows = []
    for pin, (port, path) in sorted(routes.items()):
        added = defaultdict(float)
        for net in path:
            others = set(base_coupling[net]) | set(eco_coupling[net])
            for other in others:
                change = eco_coupling[net].get(other, 0.0) - base_coupling[net].get(other, 0.0)
                if other not in start["nets"]:
                    kind = "new"
                elif other not in final["nets"]:
                    kind = "removed"
                elif sorted(start["nets"][other]) != sorted(final["nets"][other]):
                    kind = "rewired"
                elif start["wiring"].get(other) != final["wiring"].get(other):
                    kind = "relaid"
                else:
                    kind = "kept"
                added[kind] += change
        relaid = sum(1 for net in path if start["wiring"].get(net) != final["wiring"].get(net))
        rows.append((pin, port, len(path), sum(base_total[net] for net in path), sum(eco_total[net] for net in path),
                     added, relaid))
    return rows


# Figures of the other checks
def flat_figure(path, name):
    text = read_text(path, "flat timing summary")
    match = re.search(rf"^FLAT \S+ \S+ {name} (-?[\d.]+)", text, re.M)
    if not match:
        fail(f"{path} has no figure {name}")
    misses = re.findall(r"^MISS (\S+)", text, re.M)
    if misses:
        note(f"{path} lists misses: {' '.join(misses)}")
    return float(match.group(1))


def budget_margin(path, group):
    text = read_text(path, "budget check output")
    pattern = rf"^check_budgets: (\w+)\s+(\w+)\s+{re.escape(group)}\s+.*?\binput\s+budget.*margin\s+(-?[\d.]+) ns at (\S+),"
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"{path} has no input margin of {group}")
    return float(match.group(3)), match.group(4).rstrip(","), f"{match.group(1)} {match.group(2)}"


def tiles_over(path, layer):
    text = read_text(path, "routing use figures")
    match = re.search(rf"^{layer} use=.*over90=[\d.]+% \((\d+) tiles\)", text, re.M)
    if not match:
        fail(f"{path} has no {layer} line")
    return int(match.group(1))


def bounds(path):
    text = read_text(path, "ECO timing summary")
    match = re.search(r"^\s*bounds_slow\s+setup\s+(-?[\d.]+) ns\s+TNS\s+(-?[\d.]+)\s+ends\s+(\d+)", text, re.M)
    setup = re.search(r"^\s*func_slow\s+setup\s+(-?[\d.]+) ns.*hold\s+(-?[\d.]+) ns", text, re.M)
    hold = re.search(r"^\s*func_fast\s+setup\s+(-?[\d.]+) ns.*hold\s+(-?[\d.]+) ns", text, re.M)
    if not match or not setup or not hold:
        fail(f"{path} has no bounds_slow, func_slow or func_fast line")
    return float(match.group(1)), int(match.group(3)), float(setup.group(1)), float(hold.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="base layout DEF")
    parser.add_argument("--final", required=True, help="ECO layout DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--flat-slow", required=True, help="flat timing summary, func slow")
    parser.add_argument("--flat-fast", required=True, help="flat timing summary, func fast")
    parser.add_argument("--budgets", required=True, help="output of the budget check")
    parser.add_argument("--use-base", required=True, help="routing use figures of the base")
    parser.add_argument("--use-eco", required=True, help="routing use figures of the ECO")
    parser.add_argument("--timing", required=True, help="timing summary of the ECO stage")
    parser.add_argument("--base-spef", required=True)
    parser.add_argument("--eco-spef", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read every input first
    masters = read_lefs(arguments.lef)
    note(f"{len(masters)} masters")
    phy_setup = flat_figure(arguments.flat_slow, "phy_setup_wns")
    phy_hold = flat_figure(arguments.flat_fast, "phy_hold_wns")
    margin, margin_pin, margin_scene = budget_margin(arguments.budgets, "scan_in*")
    base_tiles = tiles_over(arguments.use_base, "Metal5")
    eco_tiles = tiles_over(arguments.use_eco, "Metal5")
    bound, bound_ends, setup, hold = bounds(arguments.timing)
    start = read_def(arguments.start)
    note(f"base: {len(start['components'])} components, {len(start['nets'])} nets")
    final = read_def(arguments.final)
    note(f"ECO: {len(final['components'])} components, {len(final['nets'])} nets")

    # Distances
    rows, new_count = distances(start, final, masters, arguments.spare_prefix)
    largest = rows[0]
    mean = sum(row[2] for row in rows) / len(rows)
    note(f"distance: {new_count} new cells, {len(rows)} joined to placed cells")

    # Coupling on the scan routes
    scan = scan_coupling(start, final, arguments.base_spef, arguments.eco_spef)
    note(f"scan routes: {len(scan)} lane scan inputs traced")

    lines = [
        f"figure                          value",
        f"new_cells                       {new_count}",
        f"distance_largest_um             {largest[1]:.1f} {largest[0]}",
        f"distance_mean_um                {mean:.1f}",
        f"phy_setup_slow_ns               {phy_setup:+.3f} flat",
        f"phy_hold_fast_ns                {phy_hold:+.3f} flat",
        f"metal5_tiles_over_90            {eco_tiles} base {base_tiles}",
        f"scan_input_margin_ns            {margin:+.3f} {margin_pin} {margin_scene}",
        f"bounds_slow_ns                  {bound:+.3f} ends {bound_ends}",
        f"func_setup_slow_ns              {setup:+.3f} stage",
        f"func_hold_fast_ns               {hold:+.3f} stage",
        "",
        "scan route                 port           nets relaid  base_fF   eco_fF  coupling change (fF): new rewired relaid "
        "kept removed",
    ]
    for pin, port, count, base_cap, eco_cap, added, relaid in scan:
        lines.append(f"{pin:26} {port:14} {count:4} {relaid:6} {base_cap:8.1f} {eco_cap:8.1f}  "
                     f"{added['new']:+6.1f} {added['rewired']:+6.1f} {added['relaid']:+6.1f} {added['kept']:+6.1f} "
                     f"{added['removed']:+6.1f}")
    lines += ["", "cell largest_um mean_um"]
    lines += [f"{name} {high:.1f} {average:.1f}" for name, high, average in rows]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    for line in lines[:11]:
        note(line)
    worst = max(scan, key=lambda row: row[4] - row[3])
    note(f"scan route with the most added capacitance: {worst[0]} from {worst[1]}, {worst[3]:.1f} to {worst[4]:.1f} fF, "
         f"{worst[6]} of its {worst[2]} nets re-laid, "
         f"coupling to new nets {worst[5]['new']:+.1f}, rewired old nets {worst[5]['rewired']:+.1f}, "
         f"old nets re-laid with their pins unchanged {worst[5]['relaid']:+.1f}, "
         f"kept nets {worst[5]['kept']:+.1f} fF")
    note(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
