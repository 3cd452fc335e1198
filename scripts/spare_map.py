#!/usr/bin/env python3
"""Spare cells for the new logic of an ECO plan, and the edits that wire them"""

import argparse
import re
import sys
from collections import defaultdict

FIELD = re.compile(r"\{([^{}]*)\}")
PASSING = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTING = re.compile(r"^sg13g2_inv_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
TIE_PINS = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
FANOUT_LIMIT = 8
BUFFER_MASTER = "sg13g2_buf_2"


def fail(text):
    print(f"spare_map: FAIL {text}")
    sys.exit(1)


class Layout:
    def __init__(self, path):
        self.directions = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.ports = {}
        with open(path) as layout:
            for line in layout:
                fields = line.split()
                if fields[0] == "M":
                    self.directions[fields[1]] = dict(zip(fields[3::2], fields[4::2]))
                elif fields[0] == "I":
                    name, master, _, x, y = fields[1:6]
                    pins = dict(zip(fields[7::2], fields[8::2]))
                    self.cells[name] = [master, int(x), int(y), pins]
                elif fields[0] == "B":
                    self.ports[fields[1]] = fields[3]
        for name, (master, x, y, pins) in self.cells.items():
            for pin, net in pins.items():
                self.attach(name, pin, net)

    def attach(self, name, pin, net):
        if self.directions.get(self.cells[name][0], {}).get(pin) == "OUTPUT":
            self.drivers[net] = (name, pin)
        else:
            self.loads[net].append((name, pin))

    def move(self, name, pin, net):
        old = self.cells[name][3].get(pin)
        if old is not None:
            if self.drivers.get(old) == (name, pin):
                del self.drivers[old]
            elif (name, pin) in self.loads[old]:
                self.loads[old].remove((name, pin))
        self.cells[name][3][pin] = net
        self.attach(name, pin, net)

    def place(self, name):
        return self.cells[name][1], self.cells[name][2]

    def pins_of(self, net):
        found = list(self.loads.get(net, []))
        if net in self.drivers:
            found.append(self.drivers[net])
        return found

    def branches(self, net):
        """The net and the nets behind its buffers, which carry the same signal."""
        found = [net]
        for current in found:
            for name, pin in self.loads.get(current, []):
                master, _, _, pins = self.cells[name]
                if pin == "A" and PASSING.match(master) and pins.get("X") and pins["X"] not in found:
                    found.append(pins["X"])
        return found

    def successor(self, net, depth=0):
        """The scan input or chain end that a net reaches, through buffers and inverters."""
        if depth > 16:
            return None
        for name, pin in self.loads.get(net, []):
            master = self.cells[name][0]
            if pin == "SCD" and SCAN_FLOP.match(master):
                return name, pin
            if pin == "A" and name.startswith("scan_out_buffer_"):
                return name, pin
        for name, pin in self.loads.get(net, []):
            master, _, _, pins = self.cells[name]
            if pin == "A" and (PASSING.match(master) or INVERTING.match(master)):
                output = pins.get("X", pins.get("Y"))
                found = self.successor(output, depth + 1) if output else None
                if found:
                    return found
        return None


# Weight of the wire that a new gate adds to a layout net, against that of a new net
# A layout net's timing was closed without the new load, and a tap 1.2 mm away took a code ceiling path
# from +0.1 to -1.9 ns (run eco-clamp-1), while a new gate drives only new loads.
TAP_WEIGHT = 4


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def read_plan(path):
    plan = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            fields = FIELD.findall(line)
            if not fields:
                fail(f"unparsed plan line: {line.strip()}")
            plan.append(fields)
    return plan


def read_spares(path):
    spares = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 7:
                fail(f"unparsed spare line: {line.strip()}")
            name, master, x, y, state, group, tie = fields
            spares[name] = {"master": master, "place": (int(x), int(y)), "free": state == "free", "group": group,
                            "tie": tie}
    return spares


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--plan", required=True, help="edits of eco_cones.py")
    arguments.add_argument("--spares", required=True, help="spare cells of the layout, from spare_cells.tcl")
    arguments.add_argument("--layout", required=True, help="netlist of the layout, from eco_function.tcl")
    arguments.add_argument("--chains", required=True, help="chain report of the layout")
    arguments.add_argument("--edits", required=True, help="edits for eco_metal.tcl")
    arguments.add_argument("--chain-report", required=True, help="chain report after the edits")
    arguments.add_argument("--report", required=True)
    arguments.add_argument("--exclude", help="spares to pass over, one a line, such as those that routing found shut in")
    arguments.add_argument("--buffer-reach", type=float, default=400.0,
                           help="a new net whose loads lie further than this from its driver (um) gets a spare buffer")
    arguments.add_argument("--diodes", help="nets and gate pins that break the antenna rule, one pair a line, for spare diodes")
    options = arguments.parse_args()

    layout = Layout(options.layout)
    spares = read_spares(options.spares)
    if options.exclude:
        with open(options.exclude) as lines:
            passed_over = {line.strip() for line in lines if line.strip()}
        for name in sorted(passed_over):
            if name not in spares:
                fail(f"excluded spare {name} is not in {options.spares}")
            spares[name]["free"] = False
        print(f"spare_map: {len(passed_over)} spares passed over, from {options.exclude}")
    plan = read_plan(options.plan)
    print(f"spare_map: {len(layout.cells)} cells, {len(spares)} spares, "
          f"{sum(1 for spare in spares.values() if spare['free'])} free")
    for name, spare in spares.items():
        if name not in layout.cells or layout.cells[name][0] != spare["master"]:
            fail(f"spare {name} is not in the layout netlist as {spare['master']}")

    # New cells and their nets, ties and the layout pins that the plan rewires
    new_cells = {}
    flops = set()
    new_nets = set()
    ties = {}
    rewires = []
    clocks = {}
    scan_flops = defaultdict(list)
    for item in plan:
        kind = item[0]
        if kind in ("cell", "flop"):
            name, master = item[1:3]
            if master in TIE_PINS:
                ties[name] = TIE_PINS[master][1]
                continue
            new_cells[name] = {"master": master, "pins": {}}
            if kind == "flop":
                flops.add(name)
        elif kind == "net":
            new_nets.add(item[1])
        elif kind == "conn":
            name, pin, net = item[1:4]
            if name in ties:
                new_nets.discard(net)
                ties[net] = ties.pop(name)
            elif name in new_cells:
                new_cells[name]["pins"][pin] = net
            elif name in layout.cells:
                rewires.append((name, pin, net))
            else:
                fail(f"plan connects {name}, which is neither new nor in the layout")
        elif kind == "rewire":
            rewires.append(tuple(item[1:4]))
        elif kind == "port":
            port, net = item[1:3]
            port_net = layout.ports.get(port)
            driver = layout.drivers.get(port_net)
            if not driver or not driver[0].startswith("port_buffer_"):
                fail(f"port {port} has no port buffer whose input a metal change can move")
            rewires.append((driver[0], "A", net))
        elif kind == "clock":
            clocks[item[1]] = (item[2], item[3:])
        elif kind == "scanflop":
            scan_flops[item[2]].append(item[1])
        elif kind == "moved":
            continue
        elif kind == "remove":
            fail(f"plan removes register {item[1]}, which a metal change cannot")
        else:
            fail(f"unknown plan edit {kind}")
    for name, cell in new_cells.items():
        for pin, net in cell["pins"].items():
            if net not in new_nets and net not in ties and net not in layout.loads and net not in layout.drivers:
                fail(f"{name}.{pin} joins net {net}, which is neither new nor in the layout")
    print(f"spare_map: plan has {len(new_cells)} new cells, {len(flops)} of them registers, {len(rewires)} layout pins "
          f"to move")

    # Enough free spares of every master
    demand = defaultdict(int)
    for cell in new_cells.values():
        demand[cell["master"]] += 1
    supply = defaultdict(int)
    for spare in spares.values():
        if spare["free"]:
            supply[spare["master"]] += 1
    short = [f"{master} (needs {count}, {supply[master]} free)" for master, count in sorted(demand.items())
             if supply[master] < count]
    if short:
        fail("too few free spares: " + ", ".join(short))

    # Ends of each new net: new cells by pin, layout cells by pin
    ends = defaultdict(list)
    for name, cell in new_cells.items():
        for pin, net in cell["pins"].items():
            ends[net].append((name, pin))
    for name, pin, net in rewires:
        ends[net].append((name, pin))

    assigned = {}
    taken = set()

    def where(name):
        if name in new_cells:
            spare = assigned.get(name)
            return spares[spare]["place"] if spare else None
        return layout.place(name)

    def net_points(net, exclude):
        if net in new_nets:
            return [place for name, _ in ends[net] if name != exclude and (place := where(name))]
        return [layout.place(name) for branch in layout.branches(net) for name, _ in layout.pins_of(branch)]

    def cost(name, place):
        total = 0
        for pin, net in new_cells[name]["pins"].items():
            if net in ties or pin in ("CLK", "SCD", "SCE"):
                continue
            points = net_points(net, name)
            if not points:
                continue
            if net in new_nets:
                total += sum(distance(place, point) for point in points)
            else:
                total += TAP_WEIGHT * min(distance(place, point) for point in points)
        return total

    # Most constrained first: masters with the fewest spares to spare, then cells with the most fixed ends
    def fixed_ends(name):
        return sum(1 for pin, net in new_cells[name]["pins"].items() if net not in new_nets and net not in ties)

    order = sorted(new_cells, key=lambda name: (supply[new_cells[name]["master"]] - demand[new_cells[name]["master"]],
                                                 -fixed_ends(name), name))
    for round_number in range(3):
        for name in order:
            master = new_cells[name]["master"]
            if name in assigned:
                taken.discard(assigned.pop(name))
            best = min((cost(name, spare["place"]), spare_name) for spare_name, spare in spares.items()
                       if spare["free"] and spare["master"] == master and spare_name not in taken)
            assigned[name] = best[1]
            taken.add(best[1])
        print(f"spare_map: round {round_number + 1}, total distance "
              f"{sum(cost(name, where(name)) for name in order) / 1000:.0f} um")

    # A spare buffer drives each new net that reaches far from its driver
    # Drive-1 gates allow 0.3 pF, about 1.2 mm of wire; the buffer allows 0.6 pF.
    buffered = []
    for net in sorted(new_nets):
        drivers = [(name, pin) for name, pin in ends[net] if name in new_cells
                   and layout.directions[new_cells[name]["master"]].get(pin) == "OUTPUT"]
        if len(drivers) != 1 or new_cells[drivers[0][0]]["master"] == BUFFER_MASTER:
            continue
        source = where(drivers[0][0])
        loads = [(name, pin) for name, pin in ends[net] if (name, pin) != drivers[0]]
        reach = max((distance(source, where(name)) for name, _ in loads if where(name)), default=0)
        if reach <= options.buffer_reach * 1000:
            continue
        candidates = [(distance(source, spare["place"]), spare_name) for spare_name, spare in spares.items()
                      if spare["free"] and spare["master"] == BUFFER_MASTER and spare_name not in taken]
        if not candidates:
            fail(f"net {net} reaches {reach / 1000:.0f} um and no free {BUFFER_MASTER} is left to drive it")
        _, spare_name = min(candidates)
        buffer = f"eco_buffer_{len(buffered) + 1}"
        far = f"{net}_far"
        new_nets.add(far)
        new_cells[buffer] = {"master": BUFFER_MASTER, "pins": {"A": net, "X": far}}
        for name, pin in loads:
            if name in new_cells:
                new_cells[name]["pins"][pin] = far
        rewires[:] = [(name, pin, far if wire == net else wire) for name, pin, wire in rewires]
        ends[far] = loads + [(buffer, "X")]
        ends[net] = [drivers[0], (buffer, "A")]
        assigned[buffer] = spare_name
        taken.add(spare_name)
        order.append(buffer)
        buffered.append(f"{spare_name} drives {far}, {reach / 1000:.0f} um from the driver of {net}")
    for line in buffered:
        print(f"spare_map: buffer {line}")

    # Layout net of each input: the branch of its buffer tree nearest to the spare, with room for a load
    added_loads = defaultdict(int)

    def branch_for(net, place):
        choices = []
        for branch in layout.branches(net):
            pins = layout.pins_of(branch)
            if not pins:
                continue
            loads = len(layout.loads.get(branch, [])) + added_loads[branch]
            nearest = min(distance(place, layout.place(name)) for name, _ in pins)
            choices.append((loads >= FANOUT_LIMIT, nearest, branch))
        if not choices:
            fail(f"layout net {net} has no pins")
        full, _, branch = min(choices)
        if full:
            print(f"spare_map: warning, every branch of {net} has {FANOUT_LIMIT} loads or more")
        added_loads[branch] += 1
        return branch

    # Edits
    edits = []
    connections = defaultdict(list)
    net_names = {}
    for name in sorted(new_cells, key=lambda name: assigned[name]):
        spare = assigned[name]
        master = new_cells[name]["master"]
        for pin, net in new_cells[name]["pins"].items():
            if layout.directions[master].get(pin) == "OUTPUT" and net in new_nets:
                net_names[net] = f"{spare}_{pin}"
                # A new register's output net takes the register's name, by which sign-off pairs it
                # with the RTL, since the spare flop keeps its own
                register = name.rsplit("$", 1)[0]
                if name in flops and pin == "Q" and register not in layout.drivers and register not in layout.loads:
                    net_names[net] = register
    edits += [("net", net_names.get(net, net)) for net in sorted(new_nets)]

    def rename(net):
        return net_names.get(net, net)

    high_nets = set()
    for name in sorted(new_cells, key=lambda name: assigned[name]):
        spare = assigned[name]
        master = new_cells[name]["master"]
        group = spares[spare]["group"]
        edits.append(("use", spare, name, master))
        for pin, net in sorted(new_cells[name]["pins"].items()):
            if net in ties:
                if ties[net]:
                    # The group's tie-high cell drives no net until a change needs a constant 1
                    high = f"spare_{group}_hi"
                    if high not in high_nets:
                        high_nets.add(high)
                        edits.append(("net", high))
                        edits.append(("use", f"spare_{group}_tiehi_0", f"tie_{group}", "sg13g2_tiehi"))
                        edits.append(("connect", f"spare_{group}_tiehi_0", "L_HI", high))
                    edits.append(("connect", spare, pin, high))
                continue
            target = rename(net) if net in new_nets else branch_for(net, spares[spare]["place"])
            edits.append(("connect", spare, pin, target))
            layout.move(spare, pin, target)
            connections[spare].append((pin, target))

    # Layout pins onto the new logic, ties onto the nearest group's tie nets
    def nearest_group(place):
        return min((distance(place, spare["place"]), spare["group"]) for spare in spares.values())[1]

    for name, pin, net in rewires:
        if net in ties:
            target = f"spare_{nearest_group(layout.place(name))}_{'hi' if ties[net] else 'lo'}"
        elif net in new_nets:
            target = rename(net)
        else:
            target = branch_for(net, layout.place(name))
        edits.append(("rewire", name, pin, target))
        layout.move(name, pin, target)

    # Clocks of the new registers
    for name in sorted(flops):
        spare = assigned[name]
        domain, leaves = clocks.get(name, (None, None))
        if domain is None:
            fail(f"plan gives no clock for {name}")
        current = layout.cells[spare][3].get("CLK")
        if current in leaves:
            continue
        place = spares[spare]["place"]
        choices = [(len(layout.loads.get(leaf, [])) >= FANOUT_LIMIT,
                    min((distance(place, layout.place(load)) for load, _ in layout.loads.get(leaf, [])), default=1 << 40),
                    leaf) for leaf in leaves]
        full, _, leaf = min(choices)
        if full:
            print(f"spare_map: warning, every leaf of {domain} has {FANOUT_LIMIT} loads or more")
        edits.append(("connect", spare, "CLK", leaf))
        layout.move(spare, "CLK", leaf)
        connections[spare].append(("CLK", leaf))

    # Chains: each new register goes in after the nearest scan flop of its clock
    # A synchronizer's first stage keeps its second stage as its only successor.
    used_spares = set(assigned.values())
    chain_notes = []
    for name in sorted(flops):
        spare = assigned[name]
        domain = clocks[name][0]
        place = spares[spare]["place"]
        candidates = [flop for flop in scan_flops.get(domain, []) if not flop.startswith("spare_")
                      and "first_stage" not in flop and flop in layout.cells]
        if not candidates:
            fail(f"no scan flop of {domain} for {name}")
        previous = min(candidates, key=lambda flop: (distance(place, layout.place(flop)), flop))
        previous_q = layout.cells[previous][3].get("Q")
        following = layout.successor(previous_q) if previous_q else None
        if following is None:
            fail(f"no chain successor after {previous}")
        spare_q = layout.cells[spare][3].get("Q")
        if not spare_q:
            fail(f"{spare} for {name} drives nothing")
        scan_enable = layout.cells[previous][3]["SCE"]
        for pin, net in (("SCD", previous_q), ("SCE", scan_enable)):
            edits.append(("connect", spare, pin, net))
            layout.move(spare, pin, net)
        edits.append(("rewire", following[0], following[1], spare_q))
        layout.move(following[0], following[1], spare_q)
        chain_notes.append(f"{name} on {spare}: chain after {previous}, before {following[0]}")

    # Spare diodes beside the gate pins that break the antenna rule, on the nets that reach them
    diode_notes = []
    if options.diodes:
        with open(options.diodes) as lines:
            wanted = sorted({tuple(line.split()) for line in lines if line.strip()})
        for net, pin in wanted:
            gate = pin.rsplit("/", 1)[0]
            if gate not in layout.cells:
                fail(f"antenna pin {pin} is not in the layout netlist")
            place = layout.place(gate)
            free = [(distance(place, spare["place"]), name) for name, spare in spares.items()
                    if spare["free"] and spare["master"] == "sg13g2_antennanp" and name not in used_spares]
            if not free:
                fail(f"no free spare diode for {pin} on {net}")
            reach, diode = min(free)
            used_spares.add(diode)
            edits.append(("use", diode, f"antenna_{net}", "sg13g2_antennanp"))
            edits.append(("connect", diode, "A", net))
            layout.move(diode, "A", net)
            diode_notes.append(f"{diode} on {net}, {reach / 1000:.1f} um from {pin}")

    # Chains traced from their scan inputs, with the domains of the layout's report
    chain_lines = []
    total = 0
    with open(options.chains) as report:
        for line in report:
            match = re.match(r"^chain\s+(\d+)\s+domain\s+(\S+)\s+flops\s+(\d+)", line)
            if not match:
                continue
            bit, domain, before = match.group(1), match.group(2), int(match.group(3))
            buffer_name = f"scan_in_buffer_{bit}"
            if buffer_name not in layout.cells:
                fail(f"no {buffer_name} in the layout")
            net = layout.cells[buffer_name][3]["X"]
            count = 0
            seen = set()
            while True:
                step = layout.successor(net)
                if step is None:
                    fail(f"chain {bit} breaks at net {net} after {count} flops")
                if step[0].startswith("scan_out_buffer_"):
                    break
                if step[0] in seen:
                    fail(f"chain {bit} loops at {step[0]}")
                seen.add(step[0])
                count += 1
                net = layout.cells[step[0]][3]["Q"]
            chain_lines.append(f"chain {int(bit):2d}  domain {domain:<6s}  flops {count:5d}")
            print(f"spare_map: chain {bit} ({domain}): {before} flops before, {count} after")
            total += count
    scan_total = sum(1 for name, (master, _, _, pins) in layout.cells.items() if SCAN_FLOP.match(master)
                     and (not name.startswith("spare_") or name in used_spares))
    if total != scan_total:
        fail(f"{total} of {scan_total} scan flops on the chains")
    if not chain_lines:
        fail(f"no chains in {options.chains}")
    with open(options.chain_report, "w") as output:
        output.write("\n".join(chain_lines) + "\n")

    # Distance of each used spare from the cells that it joins
    rows = []
    every = []
    for name in sorted(new_cells, key=lambda name: assigned[name]):
        spare = assigned[name]
        place = spares[spare]["place"]
        reaches = []
        renamed = {rename(net) for net in new_nets}
        for pin, net in layout.cells[spare][3].items():
            if re.match(r"^spare_g[0-9]+_(lo_[0-9]+|hi)$", net):
                continue
            if layout.directions[spares[spare]["master"]].get(pin) == "OUTPUT":
                reaches += [distance(place, layout.place(load)) for load, _ in layout.loads.get(net, [])]
            elif net in renamed and net in layout.drivers:
                reaches.append(distance(place, layout.place(layout.drivers[net][0])))
            else:
                others = [layout.place(other) for other, _ in layout.pins_of(net) if other != spare]
                if others:
                    reaches.append(min(distance(place, other) for other in others))
        if not reaches:
            fail(f"{spare} for {name} joins nothing")
        every += reaches
        rows.append((spare, spares[spare]["master"], name, max(reaches) / 1000, sum(reaches) / len(reaches) / 1000))

    lines = [
        f"Spares for the plan {options.plan}, from {options.spares}",
        "Distances are Manhattan, from the spare's centre to the cells that it joins: each load of its output, the",
        "driver of a new input net, and the nearest pin of a layout net.",
        "",
        f"spares used      {len(rows)}",
        f"largest distance {max(every) / 1000:.1f} um",
        f"mean distance    {sum(every) / len(every) / 1000:.1f} um",
        "",
        f"{'spare':<24s} {'master':<18s} {'largest um':>10s} {'mean um':>8s}  new cell",
    ]
    lines += [f"{spare:<24s} {master:<18s} {largest:10.1f} {mean:8.1f}  {name}" for spare, master, name, largest, mean in rows]
    lines += [""] + chain_notes + diode_notes
    with open(options.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(options.edits, "w") as output:
        output.write(f"# Spare edits derived by spare_map.py from {options.plan}\n")
        for item in edits:
            output.write(" ".join("{" + field + "}" for field in item) + "\n")
    for line in lines[4:7]:
        print(f"spare_map: {line}")
    for note in chain_notes + diode_notes:
        print(f"spare_map: {note}")
    print(f"spare_map: wrote {options.edits}")


if __name__ == "__main__":
    main()
