# Routing use picture of a routed level

import argparse
import math
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def fail(text):
    print(f"routing_use_image: FAIL {text}")
    sys.exit(1)


# Arguments
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--figures")
parser.add_argument("--tile", type=float, default=20.0, help="tile edge (um)")
parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5 TopMetal1")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()
if arguments.tile <= 0:
    fail(f"tile edge {arguments.tile} is not positive")

# Routing layers, vias and macro sizes from the LEF files
directions = {}
default_widths = {}
via_layers = {}
sizes = {}
for lef in arguments.lef:
    try:
        text = open(lef).read()
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        direction = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)\b", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not direction or not width:
            fail(f"routing layer {match.group(1)} of {lef} has no direction or width")
        directions[match.group(1)] = direction.group(1)
        default_widths[match.group(1)] = float(width.group(1))
    for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        via_layers[match.group(1)] = set(re.findall(r"\bLAYER\s+(\S+)\s*;", match.group(2)))
    for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        body = match.group(2)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            fail(f"macro {match.group(1)} of {lef} has no size")
        block = re.search(r"\bCLASS\s+BLOCK\b", body) is not None
        sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), block)
if not directions:
    fail("no routing layer in the LEF files, give the technology LEF")
measured = arguments.layers.split()
unknown = [layer for layer in measured if layer not in directions]
if unknown:
    fail(f"no routing layer {' '.join(unknown)} in the LEF files")
for name in via_layers:
    via_layers[name] &= set(directions)

# DEF header, tracks, vias, rules and macros, read as a stream
units = None
die = None
tracks = {}
rules = {}
macros = []
missing_masters = set()
route_keywords = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
component_pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
orientations = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Grid:
    """Tile geometry of the die, in database units from its lower-left corner."""

    def __init__(self, die, tile):
        self.x0, self.y0 = die[0], die[1]
        self.width = die[2] - die[0]
        self.height = die[3] - die[1]
        self.tile = tile
        self.columns = self.count(self.width)
        self.rows = self.count(self.height)

    def count(self, length):
        # Fold a remainder under half a tile into the last tile, so that a sliver along the die
        # edge does not read as full from a few tracks.
        whole = int(length // self.tile)
        if whole == 0 or length - whole * self.tile >= self.tile / 2:
            whole += 1
        return whole


def setup_grid():
    global grid, lengths
    if units is None or die is None:
        fail(f"no units or die area ahead of the nets in {arguments.def_file}")
    grid = Grid(die, arguments.tile * units)
    lengths = {layer: [0.0] * (grid.columns * grid.rows) for layer in measured}


grid = None
lengths = {}
pitches = {}
statistics = {"nets": 0, "segments": 0, "vias": 0, "patches": 0}


def add_wire(layer, start, end, weight):
    """Add the preferred-direction length of one segment to the tiles it crosses."""
    x0, y0 = start
    x1, y1 = end
    if x0 != x1 and y0 != y1:
        fail(f"diagonal {layer} segment {start} {end} in {arguments.def_file}")
    statistics["segments"] += 1
    if layer not in lengths:
        return
    if directions[layer] == "HORIZONTAL":
        if y0 != y1 or x0 == x1:
            return
        along0, along1, across = min(x0, x1) - grid.x0, max(x0, x1) - grid.x0, y0 - grid.y0
        limit, count, cross_count = grid.width, grid.columns, grid.rows
    else:
        if x0 != x1 or y0 == y1:
            return
        along0, along1, across = min(y0, y1) - grid.y0, max(y0, y1) - grid.y0, x0 - grid.x0
        limit, count, cross_count = grid.height, grid.rows, grid.columns
    along0 = min(max(along0, 0), limit)
    along1 = min(max(along1, 0), limit)
    band = min(max(int(across // grid.tile), 0), cross_count - 1)
    tile = grid.tile
    first = min(int(along0 // tile), count - 1)
    last = min(int(along1 // tile), count - 1)
    cells = lengths[layer]
    for step in range(first, last + 1):
        low = max(along0, step * tile)
        high = min(along1, (step + 1) * tile) if step < last else along1
        if high <= low:
            continue
        if directions[layer] == "HORIZONTAL":
            cells[band * grid.columns + step] += (high - low) * weight
        else:
            cells[step * grid.columns + band] += (high - low) * weight


def net_weights(rule):
    """Tracks taken by one wire of each layer under a non-default rule."""
    weights = {}
    for layer, (width, spacing) in rules.get(rule, {}).items():
        if layer not in directions or layer not in pitches:
            continue
        # A wider or farther-spaced wire blocks its neighbours' tracks too, so count the tracks under
        # half its width, its spacing and half a default wire beside it.
        default = default_widths[layer] * units
        weights[layer] = max(1, math.ceil((width / 2 + spacing + default / 2) / pitches[layer] - 1e-9))
    return weights


def route_tokens(tokens, state, line_number):
    """Walk the points, vias and patches of one routing statement."""
    index = 0
    size = len(tokens)
    while index < size:
        token = tokens[index]
        if token == "(":
            if index + 3 >= size:
                fail(f"line {line_number}: unfinished point")
            x_text, y_text = tokens[index + 1], tokens[index + 2]
            close = index + 3 if tokens[index + 3] == ")" else index + 4
            if close >= size or tokens[close] != ")":
                fail(f"line {line_number}: bad point in {' '.join(tokens)}")
            previous = state["point"]
            try:
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
            except (TypeError, ValueError):
                fail(f"line {line_number}: bad point in {' '.join(tokens)}")
            if previous is not None and not state["virtual"]:
                weights = state["weights"] if state["taper"] is None else state["taper"]
                add_wire(state["layer"], previous, (x, y), weights.get(state["layer"], 1))
            state["point"] = (x, y)
            state["virtual"] = False
            index = close + 1
        elif token == "RECT":
            if index + 6 >= size or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"line {line_number}: bad patch in {' '.join(tokens)}")
            statistics["patches"] += 1
            index += 7
        elif token == "VIRTUAL":
            state["virtual"] = True
            index += 1
        elif token == "MASK":
            index += 2
        elif token == ";":
            state["open"] = False
            state["net"] = False
            index += 1
        elif token in via_layers or token in state["def_vias"]:
            if state["point"] is None:
                fail(f"line {line_number}: via {token} before any point")
            layers = via_layers.get(token) or state["def_vias"][token]
            if state["layer"] not in layers:
                fail(f"line {line_number}: via {token} does not touch {state['layer']}")
            others = layers - {state["layer"]}
            if others:
                state["layer"] = others.pop()
            statistics["vias"] += 1
            index += 1
            if index < size and tokens[index] in orientations:
                index += 1
        else:
            fail(f"line {line_number}: cannot read '{token}' in {' '.join(tokens)}")


def start_route(text, state, line_number):
    """Begin a routing statement: + ROUTED, + FIXED, + COVER or NEW, then its layer."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    if tokens[0] == "+":
        tokens = tokens[1:]
    if tokens[0] == "NOSHIELD":
        fail(f"line {line_number}: shield wiring is not read")
    if len(tokens) < 2 or tokens[1] not in directions:
        fail(f"line {line_number}: no known routing layer in {text.strip()}")
    state["layer"] = tokens[1]
    state["point"] = None
    state["virtual"] = False
    state["open"] = True
    state["taper"] = None
    index = 2
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens[index] == "TAPER":
            state["taper"] = {}
            index += 1
        elif tokens[index] == "TAPERRULE":
            if index + 1 >= len(tokens) or tokens[index + 1] not in rules:
                fail(f"line {line_number}: unknown taper rule in {text.strip()}")
            state["taper"] = net_weights(tokens[index + 1])
            index += 2
        else:
            index += 2
    route_tokens(tokens[index:], state, line_number)


try:
    stream = open(arguments.def_file)
except OSError as error:
    fail(f"cannot read {arguments.def_file}: {error}")

section = None
rule = None
state = {"net": False, "open": False, "layer": None, "point": None, "virtual": False, "weights": {}, "taper": None, "def_vias": {}}
routed_nets = 0
net_routed = False
with stream:
    for line_number, line in enumerate(stream, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue

        # Top-level statements and section starts
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(values) != 4:
                    fail(f"line {line_number}: die area is not a rectangle")
                die = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            elif stripped.startswith("TRACKS"):
                match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER (.+?) ;", stripped)
                if not match:
                    fail(f"line {line_number}: cannot read {stripped}")
                axis, start, count, step, layer_names = match.groups()
                for layer in layer_names.split():
                    tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
            else:
                match = re.match(r"(\w+) \d+ ;$", stripped)
                if match:
                    section = match.group(1)
                    if section == "NETS":
                        setup_grid()
                        for layer in measured:
                            axis = "Y" if directions[layer] == "HORIZONTAL" else "X"
                            if (layer, axis) in tracks:
                                pitches[layer] = min(step for _, _, step in tracks[(layer, axis)])
            continue
        if stripped == f"END {section}":
            if section == "NETS" and (state["net"] or state["open"]):
                fail(f"line {line_number}: last net is not closed")
            section = None
            continue

        # Vias defined in the DEF
        if section == "VIAS":
            match = re.match(r"- (\S+)", stripped)
            if match:
                current_via = match.group(1)
                state["def_vias"][current_via] = set()
            found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", stripped)
            if found:
                state["def_vias"][current_via] |= {found.group(1), found.group(2)}
            for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", stripped):
                if layer in directions:
                    state["def_vias"][current_via].add(layer)
            continue

        # Non-default wire widths and spacings
        if section == "NONDEFAULTRULES":
            match = re.match(r"- (\S+)", stripped)
            if match:
                rule = match.group(1)
                rules[rule] = {}
            found = re.match(r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)?(?: SPACING (\d+))?", stripped)
            if found:
                rules[rule][found.group(1)] = (int(found.group(2)), int(found.group(3) or 0))
            continue

        # Macros
        if section == "COMPONENTS":
            match = component_pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    missing_masters.add(master)
                elif sizes[master][2]:
                    width, height, _ = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((name, int(x) / units, int(y) / units, width, height))
            continue

        # Signal wiring
        if section == "NETS":
            if stripped.startswith("- "):
                if state["net"] or state["open"]:
                    fail(f"line {line_number}: net starts before the last one closed")
                statistics["nets"] += 1
                state["net"] = True
                state["open"] = False
                state["weights"] = {}
                net_routed = False
            elif not state["net"]:
                fail(f"line {line_number}: cannot read {stripped[:80]}")
            rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", stripped)
            if rule_match:
                if rule_match.group(1) not in rules:
                    fail(f"line {line_number}: unknown rule {rule_match.group(1)}")
                state["weights"] = net_weights(rule_match.group(1))
            route_at = -1
            if stripped.startswith("NEW "):
                route_at = 0
            else:
                for keyword in route_keywords:
                    position = stripped.find(keyword)
                    if position >= 0 and (route_at < 0 or position < route_at):
                        route_at = position
            if route_at >= 0:
                if not net_routed:
                    routed_nets += 1
                    net_routed = True
                start_route(stripped[route_at:], state, line_number)
            elif state["open"] and (stripped.startswith("(") or stripped.split()[0] in via_layers):
                tokens = stripped.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
                route_tokens(tokens, state, line_number)
            elif stripped.endswith(";"):
                state["net"] = False
                state["open"] = False
            continue

if grid is None:
    fail(f"no NETS section in {arguments.def_file}")
if missing_masters:
    fail(f"no LEF for {len(missing_masters)} masters, such as {sorted(missing_masters)[0]}")
if routed_nets == 0:
    fail(f"no routed nets in {arguments.def_file} ({statistics['nets']} nets, none with wiring)")
print(f"routing_use_image: {statistics['nets']} nets, {routed_nets} routed, {statistics['segments']} segments, "
      f"{statistics['vias']} vias, {statistics['patches']} patches, {len(macros)} macros")

# Track capacity of each tile, along the preferred direction times the tracks across it
present = [layer for layer in measured if layer in pitches]
for layer in measured:
    if layer not in pitches and any(lengths[layer]):
        fail(f"{layer} holds wiring but has no tracks in its preferred direction")
if not present:
    fail(f"no tracks of {' '.join(measured)} in {arguments.def_file}")


def tracks_between(statements, low, high):
    total = 0
    for start, count, step in statements:
        first = max(0, math.ceil((low - start) / step))
        last = min(count, math.ceil((high - start) / step))
        total += max(0, last - first)
    return total


def spans(length, count):
    return [(length if index == count - 1 else (index + 1) * grid.tile) - index * grid.tile for index in range(count)]


column_widths = spans(grid.width, grid.columns)
row_heights = spans(grid.height, grid.rows)
uses = {}
summary = []
for layer in present:
    horizontal = directions[layer] == "HORIZONTAL"
    statements = tracks[(layer, "Y" if horizontal else "X")]
    origin = grid.y0 if horizontal else grid.x0
    bands = grid.rows if horizontal else grid.columns
    extent = grid.height if horizontal else grid.width
    band_tracks = []
    for band in range(bands):
        low = origin + band * grid.tile
        # Close the last band on the die edge, so that a track on it counts
        high = origin + extent + 1 if band == bands - 1 else origin + (band + 1) * grid.tile
        band_tracks.append(tracks_between(statements, low, high))
    layer_uses = [0.0] * (grid.columns * grid.rows)
    total_length = 0.0
    total_capacity = 0.0
    blind = 0
    for row in range(grid.rows):
        for column in range(grid.columns):
            index = row * grid.columns + column
            if horizontal:
                capacity = column_widths[column] * band_tracks[row]
            else:
                capacity = row_heights[row] * band_tracks[column]
            length = lengths[layer][index]
            total_length += length
            total_capacity += capacity
            if capacity > 0:
                layer_uses[index] = length / capacity
            elif length > 0:
                blind += 1
    if blind:
        fail(f"{layer} has wiring in {blind} tiles without tracks")
    uses[layer] = layer_uses
    tiles = grid.columns * grid.rows
    highest = max(range(tiles), key=layer_uses.__getitem__)
    over_75 = sum(1 for use in layer_uses if use > 0.75)
    over_90 = sum(1 for use in layer_uses if use > 0.90)
    where = ((highest % grid.columns + 0.5) * arguments.tile, (highest // grid.columns + 0.5) * arguments.tile)
    summary.append(f"{layer} use={100 * total_length / total_capacity:.1f}% highest={100 * layer_uses[highest]:.1f}% "
                   f"over75={100 * over_75 / tiles:.2f}% ({over_75} tiles) over90={100 * over_90 / tiles:.2f}% ({over_90} tiles)")
    print(f"routing_use_image: {summary[-1]} (highest at {where[0]:.0f} {where[1]:.0f} um)")

if arguments.figures:
    with open(arguments.figures, "w") as figures:
        figures.write(f"tiles={grid.columns}x{grid.rows} of {arguments.tile:g}um\n")
        figures.write("\n".join(summary) + "\n")
    print(f"routing_use_image: wrote {arguments.figures}")

# Highest use of each tile over the layers, in five bins
bins = [
    ("under 25%", 0.25, 0xcfe3f5),
    ("25 to 50%", 0.50, 0x7fc97f),
    ("50 to 75%", 0.75, 0xffe45c),
    ("75 to 90%", 0.90, 0xff9933),
    ("over 90%", math.inf, 0xd7191c),
]
peak = [max(uses[layer][index] for layer in present) for index in range(grid.columns * grid.rows)]
counts = [0] * len(bins)
tile_bins = []
for use in peak:
    number = next(number for number, (_, limit, _) in enumerate(bins) if use <= limit)
    counts[number] += 1
    tile_bins.append(number)
key = ", ".join(f"{label} #{color:06x} {count} tiles" for (label, _, color), count in zip(bins, counts))
print(f"routing_use_image: key {key}, macros grey outline")

# Draw tiles, macros, outline and legend
layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell("routing_use")
die_um = [value / units for value in die]
bin_layers = [layout.layer(10 + number, 0) for number in range(len(bins))]
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
tile_um = arguments.tile
for index, number in enumerate(tile_bins):
    row, column = divmod(index, grid.columns)
    x0 = die_um[0] + column * tile_um
    y0 = die_um[1] + row * tile_um
    x1 = die_um[2] if column == grid.columns - 1 else x0 + tile_um
    y1 = die_um[3] if row == grid.rows - 1 else y0 + tile_um
    cell.shapes(bin_layers[number]).insert(kdb.DBox(x0, y0, x1, y1))
cell.shapes(die_layer).insert(kdb.DBox(*die_um))
for name, x, y, width, height in macros:
    cell.shapes(macro_layer).insert(kdb.DBox(x, y, x + width, y + height))

# Place the legend right of the die, one swatch a bin
die_width = die_um[2] - die_um[0]
die_height = die_um[3] - die_um[1]
swatch = 0.04 * max(die_width, die_height)
legend_x = die_um[2] + swatch
for number, (label, _, _) in enumerate(bins):
    y = die_um[3] - (number + 1) * 1.5 * swatch
    cell.shapes(bin_layers[number]).insert(kdb.DBox(legend_x, y, legend_x + swatch, y + swatch))
    cell.shapes(text_layer).insert(kdb.DText(label, kdb.DTrans(legend_x + 1.3 * swatch, y + 0.3 * swatch)))
frame = kdb.DBox(die_um[0], die_um[1], legend_x + 4 * swatch, die_um[3]).enlarged(0.5 * swatch, 0.5 * swatch)

# Render
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(0.45 * swatch))
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
# The view draws a later layer over an earlier one, so the macros and the outline come after the tiles.
styles = [(layer, color, color, 0) for layer, (_, _, color) in zip(bin_layers, bins)]
styles += [(macro_layer, 0x303030, 0x808080, 5), (die_layer, 0x000000, 0xffffff, 1), (text_layer, 0x000000, 0x000000, 0)]
for layer, frame_color, fill_color, dither in styles:
    node = klay.LayerPropertiesNode()
    node.source_layer_index = layer
    node.frame_color = frame_color
    node.fill_color = fill_color
    node.dither_pattern = dither
    node.width = 2 if layer in (macro_layer, die_layer) else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_box(frame)
height = int(arguments.width * frame.height() / frame.width())
view.save_image(arguments.out, arguments.width, height)
print(f"routing_use_image: wrote {arguments.out}")
