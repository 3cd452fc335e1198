# ECO cell changes on a routed level

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def fail(text):
    print(f"eco_cells_image: FAIL {text}")
    sys.exit(1)


# Arguments
parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the level before the ECO")
parser.add_argument("--final", required=True, help="DEF of the level after it")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--zoom", help="second picture of the added cells' surroundings")
parser.add_argument("--counts")
parser.add_argument("--lane", default="oac_lane", help="master of the lane partitions")
parser.add_argument("--fill", default=r"^sg13g2_(fill|decap)_", help="masters of fill, which the ECO places anew")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--marker", type=float, default=5.0, help="smallest drawn size of a changed cell (pixels)")
arguments = parser.parse_args()
fill = re.compile(arguments.fill)

# Master sizes from the LEF files
sizes = {}
for lef in arguments.lef:
    try:
        text = open(lef).read()
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        body = match.group(2)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            fail(f"macro {match.group(1)} of {lef} has no size")
        block = re.search(r"\bCLASS\s+BLOCK\b", body) is not None
        sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), block)
if not sizes:
    fail("no macro in the LEF files, give the standard cell, macro and lane LEF files")

# Header and components of a DEF, read as a stream
component_pattern = re.compile(r"-\s+(\S+)\s+(\S+)")
place_pattern = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")


class Level:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.cells = {}
        self.fill = 0
        self.read()

    def add(self, statement, line_number):
        match = component_pattern.match(statement)
        if not match:
            fail(f"{self.path} line {line_number}: cannot read component {statement[:80]}")
        name, master = match.groups()
        if fill.search(master):
            self.fill += 1
            return
        place = place_pattern.search(statement)
        if not place:
            fail(f"{self.path} line {line_number}: component {name} is not placed")
        x, y, orient = place.groups()
        self.cells[name] = (master, int(x) / self.units, int(y) / self.units, orient)

    def read(self):
        try:
            stream = open(self.path)
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        section = False
        statement = None
        with stream:
            for line_number, line in enumerate(stream, 1):
                stripped = line.strip()
                if not section:
                    if stripped.startswith("DESIGN "):
                        self.design = stripped.split()[1]
                    elif stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        self.die = tuple(int(value) for value in re.findall(r"-?\d+", stripped))
                    elif re.match(r"COMPONENTS\s+\d+\s*;", stripped):
                        if self.units is None or self.die is None:
                            fail(f"{self.path} has no units or die area ahead of its COMPONENTS")
                        section = True
                    elif stripped.startswith("END DESIGN"):
                        break
                    continue
                if stripped == "END COMPONENTS":
                    if statement is not None:
                        fail(f"{self.path} line {line_number}: last component is not closed")
                    section = None
                    break
                if not stripped or stripped.startswith("#"):
                    continue
                if stripped.startswith("-"):
                    if statement is not None:
                        fail(f"{self.path} line {line_number}: component starts before the last one closed")
                    statement = stripped
                elif statement is None:
                    fail(f"{self.path} line {line_number}: cannot read {stripped[:80]}")
                else:
                    statement += " " + stripped
                if statement.endswith(";"):
                    self.add(statement, line_number)
                    statement = None
        if section is not None:
            fail(f"{self.path} has no COMPONENTS section" if not section else f"{self.path} ends inside COMPONENTS")
        if self.design is None:
            fail(f"{self.path} has no DESIGN name")
        if len(self.die) < 4 or len(self.die) % 2:
            fail(f"{self.path} has a die area that is not a list of points")
        if not self.cells:
            fail(f"{self.path} has no components other than fill")
        points = [(self.die[index] / self.units, self.die[index + 1] / self.units) for index in range(0, len(self.die), 2)]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(min(x0, x1), min(y0, y1)), (min(x0, x1), max(y0, y1)), (max(x0, x1), max(y0, y1)), (max(x0, x1), min(y0, y1))]
        self.die_points = points
        print(f"eco_cells_image: {self.path}: design {self.design}, {len(self.cells)} cells, {self.fill} fill cells")


start = Level(arguments.start)
final = Level(arguments.final)

# Same design and die
if start.design != final.design:
    fail(f"the designs differ, {start.design} in {start.path} and {final.design} in {final.path}")
if start.die_points != final.die_points:
    corners = [" ".join(f"({x:g} {y:g})" for x, y in level.die_points) for level in (start, final)]
    fail(f"the die areas differ, {corners[0]} um in {start.path} and {corners[1]} um in {final.path}")
missing = sorted({cell[0] for level in (start, final) for cell in level.cells.values()} - set(sizes))
if missing:
    fail(f"no LEF for {len(missing)} masters, such as {missing[0]}")


def box(cell):
    master, x, y, orient = cell
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return kdb.DBox(x, y, x + width, y + height)


# Classify the cells
added = sorted(name for name in final.cells if name not in start.cells)
removed = sorted(name for name in start.cells if name not in final.cells)
kept = [name for name in final.cells if name in start.cells]
moved = [name for name in kept if final.cells[name][1:3] != start.cells[name][1:3]]
resized = [name for name in kept if final.cells[name][0] != start.cells[name][0]]
changed = set(moved) | set(resized)
if not added and not removed and not changed:
    fail(f"no cell changed between {start.path} and {final.path}, apart from fill")

blocks = [(name, box(cell)) for name, cell in final.cells.items() if sizes[cell[0]][2]]
unchanged = [box(final.cells[name]) for name in kept if name not in changed and not sizes[final.cells[name][0]][2]]
added_boxes = [box(final.cells[name]) for name in added]
removed_boxes = [box(start.cells[name]) for name in removed]
changed_boxes = [box(final.cells[name]) for name in sorted(changed)]
added_blocks = [name for name in added if sizes[final.cells[name][0]][2]]
if added_blocks:
    print(f"eco_cells_image: note, the ECO added {len(added_blocks)} macros, such as {added_blocks[0]}")

summary = f"added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}"
print(f"eco_cells_image: {summary}, {len(unchanged)} standard cells unchanged")
extent = None
if added_boxes:
    extent = kdb.DBox()
    for cell_box in added_boxes:
        extent += cell_box
    print(f"eco_cells_image: added cells within {extent.left:.2f} {extent.bottom:.2f} {extent.right:.2f} {extent.top:.2f} um "
          f"({extent.width():.1f} x {extent.height():.1f} um)")

if arguments.counts:
    with open(arguments.counts, "w") as counts:
        counts.write(f"start={start.path}\nfinal={final.path}\n")
        counts.write(f"added={len(added)}\nremoved={len(removed)}\nmoved={len(moved)}\nresized={len(resized)}\n")
        if extent is not None:
            counts.write(f"added_box_um={extent.left:.2f} {extent.bottom:.2f} {extent.right:.2f} {extent.top:.2f}\n")
    print(f"eco_cells_image: wrote {arguments.counts}")

# Colours, drawn in this order so that a later layer covers an earlier one
key = [
    ("unchanged", 0xe0e0e0, 0xe0e0e0, 0, 0, len(unchanged)),
    ("lanes", 0x505050, 0xf0f0f0, 0, 1, None),
    ("macros", 0x303030, 0xbdbdbd, 0, 1, None),
    ("removed", 0x08519c, 0x2171b5, 0, 0, len(removed)),
    ("moved or resized", 0xd47a00, 0xf29e1f, 0, 0, len(changed)),
    ("added", 0xe31a1c, 0xe31a1c, 0, 0, len(added)),
    ("added extent", 0xe31a1c, 0xffffff, 1, 2, None),
]


def draw(path, frame, marker_pixels):
    """Draw the level inside frame, with the key in a white panel to its right."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("eco_cells")
    layers = {entry[0]: layout.layer(10 + number, 0) for number, entry in enumerate(key)}
    swatch_layers = {entry[0]: layout.layer(30 + number, 0) for number, entry in enumerate(key)}
    panel_layer = layout.layer(3, 0)
    die_layer = layout.layer(1, 0)
    text_layer = layout.layer(4, 0)

    # Key geometry in pixels, because the view draws text at one size whatever the zoom
    labels = [f"{entry[0]} ({entry[5]})" if entry[5] is not None else entry[0] for entry in key]
    key_pixels = 12 + 24 + 10 + 8 * max(len(label) for label in labels) + 12
    pixel = frame.width() / (arguments.width - 24 - key_pixels)
    margin = 12 * pixel
    swatch = 24 * pixel
    step = 36 * pixel
    key_x = frame.right + margin
    picture = kdb.DBox(frame.left - margin, min(frame.bottom - margin, frame.top - (len(key) * 36 + 12) * pixel),
                       frame.right + key_pixels * pixel, frame.top + margin)
    panel = kdb.DBox(frame.right + 0.5 * margin, picture.bottom - margin, picture.right + margin, picture.top + margin)
    marker = marker_pixels * pixel

    # Enlarge each changed cell to the marker size around its centre, so that one cell shows
    def marked(cell_box):
        grow_x = max(0.0, (marker - cell_box.width()) / 2)
        grow_y = max(0.0, (marker - cell_box.height()) / 2)
        return cell_box.enlarged(grow_x, grow_y)

    # Cells, lanes and macros
    for cell_box in unchanged:
        cell.shapes(layers["unchanged"]).insert(cell_box)
    for name, block_box in blocks:
        layer = layers["lanes" if final.cells[name][0] == arguments.lane else "macros"]
        cell.shapes(layer).insert(block_box)
    for name, boxes in (("removed", removed_boxes), ("moved or resized", changed_boxes), ("added", added_boxes)):
        for cell_box in boxes:
            cell.shapes(layers[name]).insert(marked(cell_box))
    if extent is not None:
        cell.shapes(layers["added extent"]).insert(extent.enlarged(marker, marker))
    cell.shapes(panel_layer).insert(panel)
    cell.shapes(die_layer).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in final.die_points]))

    # Block names, where the block is wide enough for them
    for name, block_box in blocks:
        where = kdb.DPoint(block_box.center().x, block_box.top - 14 * pixel)
        if 8 * len(name) * pixel < 0.9 * block_box.width() and frame.contains(where):
            text = kdb.DText(name, kdb.DTrans(where.x, where.y))
            text.halign = kdb.HAlign.HAlignCenter
            text.valign = kdb.VAlign.VAlignCenter
            cell.shapes(text_layer).insert(text)

    # Key, one swatch a class
    for number, (entry, label) in enumerate(zip(key, labels)):
        top = frame.top - number * step
        cell.shapes(swatch_layers[entry[0]]).insert(kdb.DBox(key_x, top - swatch, key_x + swatch, top))
        text = kdb.DText(label, kdb.DTrans(key_x + swatch + 10 * pixel, top - 0.5 * swatch))
        text.valign = kdb.VAlign.VAlignCenter
        cell.shapes(text_layer).insert(text)

    # Render
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(12 * pixel))
    view.set_config("apply-text-trans", "true")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.max_hier()
    # Drop the layers that the view adds by itself, so that only the styles below are drawn.
    view.clear_layers()
    # The white panel covers the cells right of a zoomed frame, so the key swatches come after it.
    styles = [(layers[name], frame_color, fill_color, dither, width) for name, frame_color, fill_color, dither, width, _ in key]
    styles += [(die_layer, 0x000000, 0xffffff, 1, 2), (panel_layer, 0xffffff, 0xffffff, 0, 0)]
    styles += [(swatch_layers[name], frame_color, fill_color, dither, width) for name, frame_color, fill_color, dither, width, _ in key]
    styles += [(text_layer, 0x000000, 0x000000, 0, 0)]
    for layer, frame_color, fill_color, dither, width in styles:
        node = klay.LayerPropertiesNode()
        node.source_layer_index = layer
        node.frame_color = frame_color
        node.fill_color = fill_color
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(picture)
    height = int(arguments.width * picture.height() / picture.width())
    view.save_image(path, arguments.width, height)
    if not os.path.isfile(path):
        fail(f"no picture written to {path}")
    print(f"eco_cells_image: wrote {path} ({arguments.width} x {height} px, {pixel:.2f} um a pixel)")


die_box = kdb.DBox()
for x, y in final.die_points:
    die_box += kdb.DPoint(x, y)
draw(arguments.out, die_box, arguments.marker)

# Zoom on the added cells, or on the removed ones if none was added
if arguments.zoom:
    focus = extent
    if focus is None:
        focus = kdb.DBox()
        for cell_box in removed_boxes + changed_boxes:
            focus += cell_box
    # Pad a long, thin extent to a third of its length across, so that the picture is not a strip.
    pad = 0.05 * max(focus.width(), focus.height(), 10.0)
    zoom = focus.enlarged(pad, pad)
    if zoom.height() < zoom.width() / 3:
        zoom = zoom.enlarged(0, (zoom.width() / 3 - zoom.height()) / 2)
    elif zoom.width() < zoom.height() / 3:
        zoom = zoom.enlarged((zoom.height() / 3 - zoom.width()) / 2, 0)
    draw(arguments.zoom, zoom & die_box, 3.0)
