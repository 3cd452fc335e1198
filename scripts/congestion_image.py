# Congestion picture of a placed level

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def fail(text):
    print(f"congestion_image: FAIL {text}")
    sys.exit(1)


# Arguments
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# Macro sizes from the LEF files
sizes = {}
for lef in arguments.lef:
    text = open(lef).read()
    for match in re.finditer(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

# Die and macros from the DEF
text = open(arguments.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    fail(f"no units or die area in {arguments.def_file}")
dbu = int(units.group(1))
die_box = [int(value) / dbu for value in die.groups()]
macros = []
pattern = r"- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
for name, master, x, y, orient in re.findall(pattern, text):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / dbu, int(y) / dbu, width, height))

# Overflowed gcell edges from the global router's report
report = open(arguments.report).read()
pattern = r"violation type: (\w+) congestion\n.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
edges = [(kind, *map(float, box)) for kind, *box in re.findall(pattern, report, re.S)]
declared = report.count("violation type:")
if len(edges) != declared:
    fail(f"read {len(edges)} of {declared} entries of {arguments.report}")
print(f"congestion_image: {len(macros)} macros, {len(edges)} overflowed gcell edges")

# Draw outline, macros and edges
layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell("congestion")
layers = {
    "die": layout.layer(1, 0),
    "macro": layout.layer(2, 0),
    "Horizontal": layout.layer(3, 0),
    "Vertical": layout.layer(4, 0),
}


def box(x0, y0, x1, y1):
    return kdb.DBox(x0, y0, x1, y1)


cell.shapes(layers["die"]).insert(box(*die_box))
for x, y, width, height in macros:
    cell.shapes(layers["macro"]).insert(box(x, y, x + width, y + height))
for kind, x0, y0, x1, y1 in edges:
    # Grow each gcell so that a single one still shows at the picture's scale
    grow = 0.002 * (die_box[2] - die_box[0])
    cell.shapes(layers[kind]).insert(box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

# Render
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
styles = [
    ("die", 0x000000, 0xffffff, 1),
    ("macro", 0x808080, 0xd0d0d0, 0),
    ("Horizontal", 0xd00000, 0xff0000, 0),
    ("Vertical", 0x0000d0, 0x0000ff, 0),
]
for name, frame, fill, dither in styles:
    node = klay.LayerPropertiesNode()
    node.source_layer_index = layers[name]
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
height = int(arguments.width * (die_box[3] - die_box[1]) / (die_box[2] - die_box[0]))
view.save_image(arguments.out, arguments.width, height)
print(f"congestion_image: wrote {arguments.out}")
