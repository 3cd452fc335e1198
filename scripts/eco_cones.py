#!/usr/bin/env python3
"""Cell changes of a functional ECO, from the fan-in cones of two syntheses and the routed layout"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|s?dl[hl]|s?lgcp|slgcp|sdf)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
PHYSICAL = re.compile(r"^sg13g2_(antenna|fill|decap)")
# Scan pins exist only in the layout, clock pins are joined to the tree
SKIPPED_PINS = {"CLK", "SCD", "SCE"}
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}

# Input pins that a gate may swap: flat groups, or pairs that swap as a whole
SYMMETRIC = {}
for size, pins in ((2, "AB"), (3, "ABC"), (4, "ABCD")):
    for function in ("and", "nand", "or", "nor", "xor", "xnor"):
        SYMMETRIC[f"{function}{size}"] = [("flat", list(pins))]
for function in ("a21o", "a21oi", "o21ai", "o21a"):
    SYMMETRIC[function] = [("flat", ["A1", "A2"])]
for function in ("a22oi", "a221oi", "a22o"):
    SYMMETRIC[function] = [("pairs", [["A1", "A2"], ["B1", "B2"]])]
SYMMETRIC["nand3b"] = [("flat", ["B", "C"])]
SYMMETRIC["nor3b"] = [("flat", ["B", "C"])]


def function_of(master):
    return re.sub(r"_\d+$", "", master[len("sg13g2_"):] if master.startswith("sg13g2_") else master)


class Master:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.directions = {}
        self.ranges = {}

    def port_bits(self, pin):
        if pin in self.ranges:
            high, low = self.ranges[pin]
            step = -1 if high >= low else 1
            return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
        return [pin]


class Netlist:
    """Flat netlist with names normalized: no escapes, so that synthesis and layout names compare."""

    def __init__(self, tag):
        self.tag = tag
        self.cells = {}
        self.exact = {}
        self.exact_nets = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.places = {}

    def add_cell(self, name, master, pins, masters):
        self.cells[name] = (master, pins)
        cell = masters.get(master)
        if cell is None:
            sys.exit(f"eco_cones: {self.tag}: no master {master} for {name}")
        for pin, net in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                sys.exit(f"eco_cones: {self.tag}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in self.drivers:
                    sys.exit(f"eco_cones: {self.tag}: net {net} has two drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def plain(name):
    return name.replace("\\", "")


def read_masters(path):
    masters = {}
    with open(path) as layout:
        for line in layout:
            if not line.startswith("M "):
                continue
            fields = line.split()
            master = Master(fields[1], fields[2])
            for pin, direction in zip(fields[3::2], fields[4::2]):
                master.directions[pin] = direction
                bus = sim_netlist.BUS_PIN.match(pin)
                if bus:
                    base, bit = bus.group(1), int(bus.group(2))
                    high, low = master.ranges.get(base, (bit, bit))
                    master.ranges[base] = (max(high, bit), min(low, bit))
                    master.directions[base] = direction
            masters[master.name] = master
    return masters


def read_layout(path, masters):
    netlist = Netlist("layout")
    with open(path) as layout:
        for line in layout:
            fields = line.split()
            if fields[0] == "I":
                name, master, status, x, y, dont_touch = fields[1:7]
                pins = {}
                for pin, net in zip(fields[7::2], fields[8::2]):
                    pins[pin] = plain(net)
                    netlist.exact_nets[plain(net)] = net
                key = plain(name)
                netlist.exact[key] = name
                netlist.places[key] = (int(x), int(y), status, dont_touch == "1")
                if PHYSICAL.match(master):
                    netlist.cells[key] = (master, pins)
                    for pin, net in pins.items():
                        netlist.loads[net].append((key, pin))
                    continue
                netlist.add_cell(key, master, pins, masters)
            elif fields[0] == "B":
                port, direction, net = fields[1:4]
                netlist.exact_nets[plain(net)] = net
                if direction == "INPUT":
                    netlist.inputs[plain(net)] = port
                else:
                    netlist.outputs[port] = plain(net)
    return netlist


def read_synthesis(path, top, masters, tag):
    modules = sim_netlist.read_modules(path)
    if top not in modules:
        sys.exit(f"eco_cones: no module {top} in {path}")
    module = modules[top]
    if module.assigns:
        sys.exit(f"eco_cones: {path} has assignments, which the comparison does not follow")
    netlist = Netlist(tag)
    for instance in module.instances:
        master = masters.get(instance.cell)
        if master is None:
            sys.exit(f"eco_cones: {tag}: no master {instance.cell}")
        pins = {}
        for pin, bits in instance.pins.items():
            names = master.port_bits(pin) if len(bits) > 1 else [pin]
            if len(names) != len(bits):
                sys.exit(f"eco_cones: {tag}: {instance.name}.{pin} has {len(bits)} bits for {len(names)}")
            for bit_pin, net in zip(names, bits):
                pins[bit_pin] = plain(net)
        netlist.add_cell(plain(instance.name), instance.cell, pins, masters)
    for port in module.ports:
        for bit in module.port_bits(port):
            if module.directions.get(port) == "input":
                netlist.inputs[bit] = bit
            elif module.directions.get(port) == "output":
                netlist.outputs[bit] = bit
    return netlist


class Signatures:
    """Structural keys of nets, shared by every netlist, with leaves at registers, macros, ports and constants."""

    def __init__(self, masters):
        self.masters = masters
        self.table = {}
        self.keys = []
        self.memo = {}

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.keys)
            self.table[key] = number
            self.keys.append(key)
        return number

    def kind(self, master):
        if master in TIE:
            return "tie"
        if SEQUENTIAL.match(master) or self.masters[master].kind.startswith("BLOCK") or not master.startswith("sg13g2_"):
            return "leaf"
        if BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        return "gate"

    def of(self, netlist, net, depth=0):
        memo = self.memo.setdefault(netlist.tag, {})
        if net in memo:
            if memo[net] is None:
                sys.exit(f"eco_cones: {netlist.tag}: combinational loop through {net}")
            return memo[net]
        memo[net] = None
        if net.startswith("1'b"):
            key = self.intern(("C", int(net[3])))
        elif net in netlist.inputs:
            key = self.intern(("P", netlist.inputs[net]))
        elif net not in netlist.drivers:
            key = self.intern(("U", netlist.tag, net))
        else:
            cell, pin = netlist.drivers[net]
            master, pins = netlist.cells[cell]
            kind = self.kind(master)
            if kind == "tie":
                key = self.intern(("C", TIE[master][1]))
            elif kind == "leaf":
                key = self.intern(("L", cell, pin))
            elif kind == "buffer":
                key = self.of(netlist, pins["A"], depth + 1)
            elif kind == "inverter":
                inner = self.of(netlist, pins["A"], depth + 1)
                key = self.keys[inner][1] if self.keys[inner][0] == "INV" else self.intern(("INV", inner))
            else:
                inputs = {name: self.of(netlist, value, depth + 1) for name, value in pins.items()
                          if self.masters[master].directions.get(name) != "OUTPUT"}
                function = function_of(master)
                for group_kind, group in SYMMETRIC.get(function, []):
                    if group_kind == "flat":
                        values = sorted(inputs[name] for name in group)
                        for name, value in zip(group, values):
                            inputs[name] = value
                    else:
                        pairs = sorted(sorted(inputs[name] for name in pair) for pair in group)
                        for pair, values in zip(group, pairs):
                            for name, value in zip(pair, values):
                                inputs[name] = value
                key = self.intern(("G", function, pin, tuple(sorted(inputs.items()))))
        memo[net] = key
        return key


def endpoints(netlist, signatures, layout=False):
    """Data inputs of registers, clock gates and macros, and output ports, each with its net."""
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        if PHYSICAL.match(master) or signatures.kind(master) != "leaf":
            continue
        is_macro = not master.startswith("sg13g2_")
        for pin, net in pins.items():
            if signatures.masters[master].directions.get(pin) == "OUTPUT":
                continue
            if not is_macro and pin in SKIPPED_PINS:
                continue
            found[(cell, pin)] = net
    for port, net in netlist.outputs.items():
        found[("<port>", port)] = net
    return found


def parse_function(text):
    """Liberty function as a tree: ('var', pin), ('not', x), ('and', xs), ('or', xs), ('xor', xs)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()'&|]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        nodes = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            nodes.append(primary())
        return nodes[0] if len(nodes) == 1 else ("and", nodes)

    def xor_term():
        nodes = [term()]
        while peek() == "^":
            take()
            nodes.append(term())
        return nodes[0] if len(nodes) == 1 else ("xor", nodes)

    def expression():
        nodes = [xor_term()]
        while peek() in ("+", "|"):
            take()
            nodes.append(xor_term())
        return nodes[0] if len(nodes) == 1 else ("or", nodes)

    node = expression()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return node


def read_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


WIDTH = 4096
MASK = (1 << WIDTH) - 1


class Prover:
    """Random simulation to pair nets, and z3 to prove each pair equal."""

    def __init__(self, signatures, functions, seed=1):
        import random
        self.random = random.Random(seed)
        self.signatures = signatures
        self.functions = functions
        self.leaf_values = {}
        self.values = {}
        self.names = {}
        self.definitions = []
        self.declared = set()

    def kind_of(self, netlist, net):
        """Leaf key of a net, or the gate that drives it."""
        if net.startswith("1'b"):
            return ("C", int(net[3])), None
        if net in netlist.inputs:
            return ("P", netlist.inputs[net]), None
        if net not in netlist.drivers:
            return ("U", netlist.tag, net), None
        cell, pin = netlist.drivers[net]
        master, pins = netlist.cells[cell]
        kind = self.signatures.kind(master)
        if kind == "tie":
            return ("C", TIE[master][1]), None
        if kind == "leaf":
            return ("L", cell, pin), None
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            sys.exit(f"eco_cones: no function for {master} pin {pin}")
        return None, (function, pins)

    def value(self, netlist, net):
        memo = self.values.setdefault(netlist.tag, {})
        if net in memo:
            return memo[net]
        leaf, gate = self.kind_of(netlist, net)
        if leaf is not None:
            if leaf[0] == "C":
                result = MASK if leaf[1] else 0
            else:
                if leaf not in self.leaf_values:
                    self.leaf_values[leaf] = self.random.getrandbits(WIDTH)
                result = self.leaf_values[leaf]
        else:
            function, pins = gate
            result = self.evaluate(function, lambda pin: self.value(netlist, pins[pin]))
        memo[net] = result
        return result

    def evaluate(self, node, lookup):
        kind = node[0]
        if kind == "var":
            return lookup(node[1])
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return MASK ^ self.evaluate(node[1], lookup)
        values = [self.evaluate(child, lookup) for child in node[1]]
        result = values[0]
        for value in values[1:]:
            if kind == "and":
                result &= value
            elif kind == "or":
                result |= value
            else:
                result ^= value
        return result

    def term(self, node, lookup):
        kind = node[0]
        if kind == "var":
            return lookup(node[1])
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "not":
            return f"(not {self.term(node[1], lookup)})"
        operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
        return f"({operator} {' '.join(self.term(child, lookup) for child in node[1])})"

    def smt(self, netlist, net):
        """Name of a defined Boolean for the net, defining its cone as needed."""
        key = (netlist.tag, net)
        if key in self.names:
            return self.names[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (netlist.tag, current) in self.names:
                stack.pop()
                continue
            leaf, gate = self.kind_of(netlist, current)
            if leaf is not None:
                stack.pop()
                if leaf[0] == "C":
                    self.names[(netlist.tag, current)] = "true" if leaf[1] else "false"
                    continue
                name = f"leaf{self.signatures.intern(leaf)}"
                if name not in self.declared:
                    self.declared.add(name)
                    self.definitions.append(f"(declare-const {name} Bool)")
                self.names[(netlist.tag, current)] = name
                continue
            function, pins = gate
            missing = [pins[pin] for pin in sorted(set(collect_vars(function)))
                       if (netlist.tag, pins[pin]) not in self.names]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            name = f"n{len(self.names)}"
            body = self.term(function, lambda pin: self.names[(netlist.tag, pins[pin])])
            self.definitions.append(f"(define-fun {name} () Bool {body})")
            self.names[(netlist.tag, current)] = name
        return self.names[key]

    def prove(self, pairs, work):
        """Which pairs of (netlist, net) are equal for every leaf value."""
        queries = []
        for (first, first_net), (second, second_net) in pairs:
            queries.append((self.smt(first, first_net), self.smt(second, second_net)))
        return self.prove_terms(queries, work)

    def cone_order(self, netlist, top):
        """Nets of a cone, each after its inputs."""
        order = []
        done = set()
        stack = [(top, False)]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            leaf, gate = self.kind_of(netlist, net)
            if expanded or gate is None:
                done.add(net)
                order.append(net)
                continue
            stack.append((net, True))
            stack.extend((gate[1][pin], False) for pin in set(collect_vars(gate[0])))
        return order

    def forced(self, netlist, order, net, value):
        """Value of the last net of a cone order with one net of it held at a value."""
        values = {}
        for current in order:
            if current == net:
                values[current] = value
                continue
            leaf, gate = self.kind_of(netlist, current)
            if gate is None:
                values[current] = self.value(netlist, current)
                continue
            function, pins = gate
            values[current] = self.evaluate(function, lambda pin: values[pins[pin]])
        return values[order[-1]]

    def prove_terms(self, queries, work):
        """Which pairs of SMT terms are equal for every leaf value."""
        if not queries:
            return []
        script = os.path.join(work, "cones.smt2")
        with open(script, "w") as output:
            output.write("\n".join(self.definitions) + "\n")
            for left, right in queries:
                output.write(f"(push)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop)\n")
        import subprocess
        run = subprocess.run(["z3", "-smt2", script], capture_output=True, text=True)
        answers = run.stdout.split()
        if len(answers) != len(queries) or any(answer not in ("sat", "unsat") for answer in answers):
            sys.exit(f"eco_cones: z3 gave {len(answers)} answers for {len(queries)} queries: {run.stderr[:400]}")
        return [answer == "unsat" for answer in answers]


def collect_vars(node):
    if node[0] == "var":
        return [node[1]]
    if node[0] == "const":
        return []
    if node[0] == "not":
        return collect_vars(node[1])
    return [name for child in node[1] for name in collect_vars(child)]


def main():
    global WIDTH, MASK
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--base", required=True, help="synthesis of the frozen RTL")
    arguments.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    arguments.add_argument("--layout", required=True, help="netlist of the routed layout, from eco_function.tcl")
    arguments.add_argument("--top", default="banjo_oac")
    arguments.add_argument("--prefix", default="eco",
                           help="prefix of new cell and net names, which must differ from the layout's own")
    arguments.add_argument("--liberty", required=True, help="cell functions")
    arguments.add_argument("--plan", required=True, help="edits for eco_function.tcl")
    arguments.add_argument("--report", required=True)
    arguments.add_argument("--complements", action="store_true",
                           help="take a layout net of the opposite value through a new inverter, and try further layout "
                                "nets of the same value where the first is refuted")
    arguments.add_argument("--rectify", action="store_true",
                           help="keep the layout's net at a changed endpoint behind a new multiplexer where that costs "
                                "fewer cells than the patched cone")
    arguments.add_argument("--patterns", type=int, default=WIDTH, help="random patterns of the simulation")
    options = arguments.parse_args()
    sys.setrecursionlimit(200000)
    WIDTH = options.patterns
    MASK = (1 << WIDTH) - 1

    masters = read_masters(options.layout)
    print(f"eco_cones: {len(masters)} masters")
    layout = read_layout(options.layout, masters)
    base = read_synthesis(options.base, options.top, masters, "base")
    patched = read_synthesis(options.patched, options.top, masters, "patched")
    print(f"eco_cones: cells: base {len(base.cells)}, patched {len(patched.cells)}, layout {len(layout.cells)}")
    signatures = Signatures(masters)
    prover = Prover(signatures, read_functions(options.liberty))
    work = os.path.dirname(os.path.abspath(options.plan))

    # Endpoints whose cone differs, new and removed registers
    base_ends = endpoints(base, signatures)
    patched_ends = endpoints(patched, signatures)
    changed = []
    for key, net in sorted(patched_ends.items()):
        if key in base_ends and signatures.of(patched, net) != signatures.of(base, base_ends[key]):
            changed.append(key)
    new_cells = sorted(cell for cell, (master, pins) in patched.cells.items()
                       if signatures.kind(master) == "leaf" and cell not in base.cells)
    removed = sorted(cell for cell, (master, pins) in base.cells.items()
                     if signatures.kind(master) == "leaf" and cell not in patched.cells)
    problems = []
    for cell in new_cells + removed:
        master = (patched.cells.get(cell) or base.cells.get(cell))[0]
        if not SEQUENTIAL.match(master) or master not in SCAN_TWIN and cell in new_cells:
            problems.append(f"{cell} ({master}) is added or removed, and only plain registers can be")
    for port in set(base.outputs) ^ set(patched.outputs):
        problems.append(f"port {port} is added or removed")
    for cell in removed:
        if cell not in layout.cells:
            problems.append(f"removed register {cell} is not in the layout")
    for cell, _ in changed:
        if cell != "<port>" and cell not in layout.cells:
            problems.append(f"changed endpoint {cell} is not in the layout")
    # Structural differences that are only restructuring, proved equal against the layout
    layout_ends = endpoints(layout, signatures)
    candidates = [key for key in changed if key in layout_ends and
                  prover.value(patched, patched_ends[key]) == prover.value(layout, layout_ends[key])]
    proved = prover.prove([((patched, patched_ends[key]), (layout, layout_ends[key])) for key in candidates], work)
    restructured = {key for key, equal in zip(candidates, proved) if equal}
    structural_count = len(changed)
    changed = [key for key in changed if key not in restructured]
    print(f"eco_cones: {structural_count} endpoints differ in structure, {len(restructured)} of them proved "
          f"equal in the layout, {len(changed)} changed")

    if problems:
        for problem in problems:
            print(f"eco_cones: FAIL {problem}")
        sys.exit(1)

    # Layout nets by structural key, the original driver's net first
    layout_index = {}
    for net, (cell, pin) in layout.drivers.items():
        key = signatures.of(layout, net)
        master = layout.cells[cell][0]
        rank = 2 if BUFFER.match(master) else 0
        if master.startswith("sg13g2_dlygate"):
            rank = 3
        candidate = (rank, len(layout.loads.get(net, [])), net)
        if key not in layout_index or candidate < layout_index[key]:
            layout_index[key] = candidate

    # Port nets after their buffers
    def port_net(port):
        net = next(name for name, value in layout.inputs.items() if value == port)
        loads = layout.loads.get(net, [])
        buffered = [cell for cell, pin in loads if cell.startswith("port_buffer_")]
        if len(buffered) == 1:
            return next(value for name, value in layout.cells[buffered[0]][1].items() if name == "X")
        return net

    # Nets of the changed cones that the layout carries in another structure
    cone_nets = []
    seen = set()
    stack = [patched_ends[key] for key in changed]
    for cell in new_cells:
        master, pins = patched.cells[cell]
        stack += [net for pin, net in pins.items() if masters[master].directions.get(pin) != "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf, gate = prover.kind_of(patched, net)
        if gate is None:
            continue
        cone_nets.append(net)
        stack += list(gate[1][pin] for pin in set(collect_vars(gate[0])))
    layout_values = {}
    ranked_values = defaultdict(list)
    for net, (cell, pin) in layout.drivers.items():
        master = layout.cells[cell][0]
        if master.startswith("sg13g2_") and signatures.kind(master) != "leaf":
            value = prover.value(layout, net)
            rank = 2 if BUFFER.match(master) else 0
            candidate = (rank, len(layout.loads.get(net, [])), net)
            if value not in layout_values or candidate < layout_values[value]:
                layout_values[value] = candidate
            ranked_values[value].append(candidate)
        elif options.complements and signatures.kind(master) == "leaf" and master.startswith("sg13g2_"):
            ranked_values[prover.value(layout, net)].append((1, len(layout.loads.get(net, [])), net))
    functional_match = {}
    complement_match = {}
    if not options.complements:
        pairs = []
        for net in cone_nets:
            if signatures.of(patched, net) in layout_index:
                continue
            match = layout_values.get(prover.value(patched, net))
            if match:
                pairs.append((net, match[2]))
        proved = prover.prove([((patched, net), (layout, other)) for net, other in pairs], work)
        functional_match = {net: other for (net, other), equal in zip(pairs, proved) if equal}
    else:
        # Up to three layout nets of the same value, then three of the opposite one, each net of the cones in
        # turn until one is proved. Random patterns pair nets loosely where a wide OR is almost always 1.
        queues = {}
        for net in cone_nets:
            if signatures.of(patched, net) in layout_index:
                continue
            value = prover.value(patched, net)
            same = [(False, other) for _, _, other in sorted(ranked_values.get(value, []))[:3]]
            opposite = [(True, other) for _, _, other in sorted(ranked_values.get(MASK ^ value, []))[:3]]
            if same or opposite:
                queues[net] = same + opposite
        while queues:
            trials = [(net, queue.pop(0)) for net, queue in sorted(queues.items())]
            terms = []
            for net, (inverted, other) in trials:
                other_term = prover.smt(layout, other)
                terms.append((prover.smt(patched, net), f"(not {other_term})" if inverted else other_term))
            for (net, (inverted, other)), equal in zip(trials, prover.prove_terms(terms, work)):
                if equal:
                    (complement_match if inverted else functional_match)[net] = other
                    del queues[net]
                elif not queues[net]:
                    del queues[net]
    print(f"eco_cones: {len(cone_nets)} nets in the changed cones, {len(functional_match)} of them proved "
          f"equal to layout nets of another structure, {len(complement_match)} to the opposite of one")

    plan = []
    counter = {"cell": 0, "tie": 0, "reused": 0, "depth": 0, "inverted": 0, "rectified": 0}
    resolved = {}
    new_nets = set()

    def exact(net):
        return layout.exact_nets.get(net, net)

    # A new name that the layout already holds would join the layout's net or cell of that name: the clamp
    # status plan once named a new inverter's output eco_7_Y, a net of the code ceiling ECO's layout, and the
    # mapping then fed a lowered-code flag from the register write select
    layout_names = set(layout.drivers) | set(layout.loads) | set(layout.cells)

    def new_net(name):
        if name in layout_names:
            sys.exit(f"eco_cones: new net {name} has the name of a layout net or cell; give --prefix")
        new_nets.add(name)
        plan.append(("net", name))
        return name

    def leaf_net(cell, pin):
        if cell in new_set:
            return new_register_nets[(cell, pin)]
        pins = layout.cells[cell][1]
        if pin in pins:
            return exact(pins[pin])
        name = new_net(f"{options.prefix}_net_{cell_key(cell)}_{pin}")
        plan.append(("conn", layout.exact[cell], pin, name))
        return name

    def cell_key(cell):
        return re.sub(r"[^A-Za-z0-9_]", "_", cell)

    def tie(value, cell, pin):
        counter["tie"] += 1
        name = f"{options.prefix}_tie_{counter['tie']}"
        master = "sg13g2_tiehi" if value else "sg13g2_tielo"
        plan.append(("cell", name, master))
        net = new_net(f"{name}_net")
        plan.append(("conn", name, TIE[master][0], net))
        plan.append(("conn", cell, pin, net))

    def inverter(source):
        counter["cell"] += 1
        name = f"{options.prefix}_{counter['cell']}"
        plan.append(("cell", name, "sg13g2_inv_1"))
        result = new_net(f"{name}_Y")
        plan.append(("conn", name, "Y", result))
        plan.append(("conn", name, "A", source))
        return result

    def resolve(net, depth=0):
        """Layout net that carries the patched net, built where the layout has none."""
        if net in resolved:
            return resolved[net]
        key = signatures.of(patched, net)
        kind = signatures.keys[key]
        counter["depth"] = max(counter["depth"], depth)
        if kind[0] == "C":
            result = ("tie", kind[1])
        elif kind[0] == "P":
            result = exact(port_net(kind[1]))
        elif kind[0] == "L":
            result = leaf_net(kind[1], kind[2])
        elif key in layout_index:
            result = exact(layout_index[key][2])
            counter["reused"] += 1
        elif net in functional_match:
            result = exact(functional_match[net])
            counter["reused"] += 1
        elif net in complement_match:
            result = inverter(exact(complement_match[net]))
            counter["inverted"] += 1
        elif kind[0] == "U":
            sys.exit(f"eco_cones: patched net {net} has no driver")
        else:
            cell, pin = patched.drivers[net]
            master, pins = patched.cells[cell]
            if BUFFER.match(master):
                result = resolve(pins["A"], depth + 1)
            else:
                counter["cell"] += 1
                name = f"{options.prefix}_{counter['cell']}"
                inputs = {}
                for input_pin, input_net in sorted(pins.items()):
                    if masters[master].directions.get(input_pin) != "OUTPUT":
                        inputs[input_pin] = resolve(input_net, depth + 1)
                plan.append(("cell", name, master))
                result = new_net(f"{name}_{pin}")
                plan.append(("conn", name, pin, result))
                for input_pin, source in inputs.items():
                    if isinstance(source, tuple):
                        tie(source[1], name, input_pin)
                    else:
                        plan.append(("conn", name, input_pin, source))
        resolved[net] = result
        return result

    # New registers with their layout names and output nets
    new_set = set(new_cells)
    new_register_nets = {}
    for cell in new_cells:
        master, pins = patched.cells[cell]
        exact_name = cell.replace("[", "\\[").replace("]", "\\]")
        layout.exact[cell] = exact_name
        plan.append(("flop", exact_name, SCAN_TWIN[master]))
        for pin, net in pins.items():
            if masters[master].directions.get(pin) == "OUTPUT":
                name = new_net(f"{options.prefix}_net_{cell_key(cell)}_{pin}")
                new_register_nets[(cell, pin)] = name
                plan.append(("conn", exact_name, pin, name))

    # Patched nets that a copy of a cone would build
    needs_memo = {}

    def needs(net):
        if net in needs_memo:
            return needs_memo[net]
        key = signatures.of(patched, net)
        kind = signatures.keys[key]
        if kind[0] in ("C", "P", "L", "U") or key in layout_index or net in functional_match:
            result = frozenset()
        elif net in complement_match:
            result = frozenset([net])
        else:
            cell, pin = patched.drivers[net]
            master, pins = patched.cells[cell]
            if BUFFER.match(master):
                result = needs(pins["A"])
            else:
                inputs = [needs(value) for name, value in pins.items() if masters[master].directions.get(name) != "OUTPUT"]
                result = frozenset([net]).union(*inputs)
        needs_memo[net] = result
        return result

    # Layout nets as selects of a rectifying multiplexer
    select_values = []
    if options.rectify:
        for net, (cell, pin) in layout.drivers.items():
            if layout.cells[cell][0].startswith("sg13g2_"):
                select_values.append((len(layout.loads.get(net, [])), net, prover.value(layout, net)))
        select_values.sort()

    def rectify(cell, pin):
        """A patched net T, its polarity and a layout select S with new = S ? T : old, proved."""
        top = patched_ends[(cell, pin)]
        old = layout_ends[(cell, pin)]
        copy_cost = len(needs(top))
        if copy_cost <= 2:
            return None
        patched_value = prover.value(patched, top)
        difference = patched_value ^ prover.value(layout, old)
        order = prover.cone_order(patched, top)
        found = []
        for net in order[:-1]:
            if signatures.keys[signatures.of(patched, net)][0] == "C":
                continue
            cost = 1 + len(needs(net))
            if cost >= copy_cost:
                continue
            observed = prover.forced(patched, order, net, 0) ^ prover.forced(patched, order, net, MASK)
            if difference & ~observed & MASK:
                continue
            value = prover.value(patched, net)
            for inverted in (False, True):
                if (patched_value ^ (MASK ^ value if inverted else value)) & observed:
                    continue
                extra = 1 if inverted and net not in complement_match else 0
                if cost + extra < copy_cost:
                    found.append((cost + extra, net, inverted, observed))
        for cost, net, inverted, observed in sorted(found, key=lambda item: item[:3])[:8]:
            selects = []
            for _, select, value in select_values:
                for select_inverted, literal in ((False, value), (True, MASK ^ value)):
                    if not (difference & ~literal & MASK) and not (literal & ~observed & MASK):
                        selects.append((select, select_inverted))
                if len(selects) >= 4:
                    break
            terms = []
            for select, select_inverted in selects:
                wanted = prover.smt(patched, net)
                wanted = f"(not {wanted})" if inverted else wanted
                select_term = prover.smt(layout, select)
                arms = (prover.smt(layout, old), wanted) if select_inverted else (wanted, prover.smt(layout, old))
                terms.append((prover.smt(patched, top), f"(ite {select_term} {arms[0]} {arms[1]})"))
            for (select, select_inverted), equal in zip(selects, prover.prove_terms(terms, work)):
                if equal:
                    return net, inverted, select, select_inverted, cost, copy_cost
        return None

    # Changed endpoints move to the patched cone
    # With --rectify an endpoint may instead keep its layout net behind a multiplexer whose other input
    # is a smaller part of the patched cone.
    unchanged_in_layout = 0
    rectified = []
    for cell, pin in changed:
        net = patched_ends[(cell, pin)]
        if (cell, pin) in layout_ends and signatures.of(layout, layout_ends[(cell, pin)]) == signatures.of(patched, net):
            unchanged_in_layout += 1
            continue
        choice = rectify(cell, pin) if options.rectify and cell != "<port>" and (cell, pin) in layout_ends else None
        if choice:
            part, inverted, select, select_inverted, cost, copy_cost = choice
            if inverted and part in complement_match:
                wanted = exact(complement_match[part])
            else:
                wanted = resolve(part)
                if isinstance(wanted, tuple):
                    wanted = ("tie", 1 - wanted[1]) if inverted else wanted
                elif inverted:
                    wanted = inverter(wanted)
            counter["cell"] += 1
            counter["rectified"] += 1
            name = f"{options.prefix}_{counter['cell']}"
            plan.append(("cell", name, "sg13g2_mux2_1"))
            source = new_net(f"{name}_X")
            plan.append(("conn", name, "X", source))
            plan.append(("conn", name, "S", exact(select)))
            arms = {"A0": exact(layout_ends[(cell, pin)]), "A1": wanted}
            if select_inverted:
                arms = {"A0": wanted, "A1": arms["A0"]}
            for arm, arm_source in arms.items():
                if isinstance(arm_source, tuple):
                    tie(arm_source[1], name, arm)
                else:
                    plan.append(("conn", name, arm, arm_source))
            plan.append(("rewire", layout.exact[cell], pin, source))
            rectified.append(f"rectified {cell} {pin}: {'not ' if inverted else ''}{part} where "
                             f"{'not ' if select_inverted else ''}{select}, else the layout net, {cost} cells "
                             f"against {copy_cost}")
            continue
        source = resolve(net)
        if cell == "<port>":
            if isinstance(source, tuple):
                counter["tie"] += 1
                name = f"{options.prefix}_tie_{counter['tie']}"
                master = "sg13g2_tiehi" if source[1] else "sg13g2_tielo"
                plan.append(("cell", name, master))
                source = new_net(f"{name}_net")
                plan.append(("conn", name, TIE[master][0], source))
            plan.append(("port", pin, source))
        elif isinstance(source, tuple):
            tie(source[1], layout.exact[cell], pin)
            plan.append(("moved", layout.exact[cell], pin))
        else:
            plan.append(("rewire", layout.exact[cell], pin, source))
    for cell in new_cells:
        master, pins = patched.cells[cell]
        for pin, net in pins.items():
            if masters[master].directions.get(pin) == "OUTPUT" or pin in SKIPPED_PINS:
                continue
            source = resolve(net)
            if isinstance(source, tuple):
                tie(source[1], layout.exact[cell], pin)
            else:
                plan.append(("conn", layout.exact[cell], pin, source))

    # Clock of each new register, and the layout's leaf nets of that clock
    def clock_root(netlist, net):
        key = signatures.of(netlist, net)
        kind = signatures.keys[key]
        if kind[0] == "L":
            gate_pins = netlist.cells[kind[1]][1]
            return clock_root(netlist, gate_pins["CLK"])
        if kind[0] == "P":
            return kind[1]
        return None

    # A leaf net clocks flops alone, from a tree buffer: never a clock gate or a macro, whose latency
    # would move with the new loads.
    leaf_roots = {}
    for net, loads in layout.loads.items():
        if not loads or net not in layout.drivers:
            continue
        driver = layout.cells[layout.drivers[net][0]][0]
        if not (BUFFER.match(driver) or INVERTER.match(driver)):
            continue
        if not all(pin == "CLK" and re.match(r"^sg13g2_s?dfr", layout.cells[cell][0]) for cell, pin in loads):
            continue
        leaf_roots.setdefault(signatures.of(layout, net), []).append(net)
    for cell in new_cells:
        clock = patched.cells[cell][1]["CLK"]
        key = signatures.of(patched, clock)
        kind = signatures.keys[key]
        root = kind[1] if kind[0] == "L" else None
        if kind[0] == "L" and root not in layout.cells:
            sys.exit(f"eco_cones: {cell} is clocked by the new gate {root}, which the ECO does not build")
        leaves = leaf_roots.get(key, [])
        if not leaves:
            sys.exit(f"eco_cones: no leaf net of the layout carries the clock of {cell}")
        plan.append(("clock", layout.exact[cell], clock_root(patched, clock), *[exact(net) for net in sorted(leaves)]))

    # Registers that the patch removes
    for cell in removed:
        plan.append(("remove", layout.exact[cell]))

    # Scan flops of the layout by clock port, for the chain insertion
    for cell, (master, pins) in sorted(layout.cells.items()):
        if master.startswith("sg13g2_sdf") and "CLK" in pins:
            domain = clock_root(layout, pins["CLK"])
            if domain:
                plan.append(("scanflop", layout.exact[cell], domain))

    with open(options.plan, "w") as output:
        output.write(f"# ECO edits derived by eco_cones.py from {options.patched}\n")
        for item in plan:
            output.write(" ".join("{" + field + "}" for field in item) + "\n")

    cells = sum(1 for item in plan if item[0] == "cell")
    lines = [
        f"Cone comparison of {options.patched} with {options.base}, placed in {options.layout}",
        "Cones end at registers, clock gates, macro pins, ports and constants; buffers, inverter pairs, drive",
        "strengths and swaps of like pins are not differences.",
        "",
        f"structural differences {structural_count}",
        f"  proved equal         {len(restructured)}",
        f"changed endpoints      {len(changed)}",
        f"  already so in layout {unchanged_in_layout}",
        f"new registers          {len(new_cells)}",
        f"removed registers      {len(removed)}",
        f"new cells              {cells} (ties {counter['tie']})",
        f"layout nets reused     {counter['reused']}",
    ]
    if options.complements or options.rectify:
        lines += [
            f"layout nets inverted   {counter['inverted']}",
            f"endpoints rectified    {counter['rectified']}",
        ]
    lines += [
        f"deepest cone copied    {counter['depth']} levels",
        "",
    ]
    lines += [f"changed {cell} {pin}" for cell, pin in changed]
    lines += rectified
    lines += [f"new {cell}" for cell in new_cells]
    lines += [f"removed {cell}" for cell in removed]
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines[4:lines.index("", 4)]:
        print(f"eco_cones: {line.strip()}")
    print(f"eco_cones: wrote {options.plan}")


if __name__ == "__main__":
    main()
