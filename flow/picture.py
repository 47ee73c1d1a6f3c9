# ============================================================================
# picture.py : placement picture of the L, coloured by unit
# ============================================================================
# Runs in KLayout's Python module. Routing and power are left out. Synthesis
# keeps unit names on registers only, so every other cell takes the unit of
# the nearest named cell through nets of few pins.

import argparse
import re
import sys
from collections import deque

import klayout.db as db
import klayout.lay as lay

# Units by instance name prefix, first match wins
UNITS = [
    ("Eviction input",                 "#e6194b", ["u_evict_input."]),
    ("Match array, classifier",        "#f58231", ["u_compressor.u_match.", "u_compressor.u_class."]),
    ("Length scan, packer",            "#ffd700", ["u_compressor."]),
    ("Directory",                      "#3cb44b", ["u_directory."]),
    ("Store controller",               "#4363d8", ["u_store_ctrl."]),
    ("Drain",                          "#911eb4", ["u_drain."]),
    ("Fetch",                          "#42d4f4", ["u_fetch."]),
    ("Return input",                   "#f032e6", ["u_return_input."]),
    ("Header decode, unpacker",        "#9a6324", ["u_decompressor.u_header_decode.", "u_decompressor.u_unpacker."]),
    ("Dictionary resolve, fill",       "#800000", ["u_decompressor."]),
    ("Ring node, registers, resets",   "#469990", ["u_ring_node.", "u_regfile.", "u_ring_reset.", "u_core_reset."]),
]
CLOCK_TREE = ("Clock tree",            "#000000", ["clkbuf_", "clkload"])
UNASSIGNED = ("No unit found",         "#a9a9a9", [])
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Nets with more pins than this (clocks, resets, scan enable) carry no unit.
NET_PIN_LIMIT = 16

OUTLINE = "#202020"
MACRO_FILL = "#d8d8d8"
CHANNEL_FILL = "#f4f4c8"
NOTCH_FILL = "#c0c0c0"


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    start = re.search(rf"\n{name} \d+ ;", text)
    end = text.find(f"\nEND {name}")
    if start is None or end < 0:
        raise PictureError(f"no {name} section in the DEF")
    return text[start.end():end]


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
    die = [(x / units, y / units) for x, y in zip(numbers[0::2], numbers[1::2])]

    cells = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for name, master, x, y, orient in pattern.findall(section(text, "COMPONENTS")):
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise PictureError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, width, height)

    nets = []
    for block in section(text, "NETS").split("\n    - ")[1:]:
        head = block.split("+ ", 1)[0]
        members = [name.replace("\\", "") for name, _ in re.findall(r"\( (\S+) (\S+) \)", head) if name != "PIN"]
        nets.append(members)
    return die, cells, nets


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def unit_of_name(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


# Breadth-first from every named cell at once, so each unnamed cell takes the
# unit that reaches it first.
def assign_units(cells, nets, macros):
    unit = {}
    for name in cells:
        if name in macros:
            continue
        if any(name.startswith(prefix) for prefix in CLOCK_TREE[2]):
            unit[name] = "clock"
            continue
        found = unit_of_name(name)
        if found is not None:
            unit[name] = found

    neighbours = {}
    for members in nets:
        if len(members) > NET_PIN_LIMIT:
            continue
        for member in members:
            neighbours.setdefault(member, []).extend(members)

    queue = deque(name for name, value in unit.items() if value != "clock")
    while queue:
        name = queue.popleft()
        for other in neighbours.get(name, []):
            if other in cells and other not in unit and other not in macros:
                unit[other] = unit[name]
                queue.append(other)
    return unit


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# Layer properties go to the view once the layout is shown, drawn in this
# order; dither 0 is solid, 1 hollow.
def add_layer(layout, styles, index, name, fill, frame, dither=0, width=1):
    styles.append((index, name, fill, frame, dither, width))
    return layout.layer(index, 0)


def apply_styles(view, styles):
    view.clear_layers()
    for index, name, fill, frame, dither, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0@1"
        properties.name = name
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


def text(cell, layer, string, x, y, size, halign=0, upright=False):
    rotation = db.DTrans.R90 if upright else db.DTrans.R0
    label = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
    label.size = size
    label.halign = halign
    label.valign = 1
    cell.shapes(layer).insert(label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        die, cells, nets = read_def(args.def_file, sizes)
    except (OSError, AttributeError, PictureError) as error:
        sys.exit(f"picture: {error}")

    macros = {name for name, item in cells.items() if item[0] == "fakeram_256x64"}
    if len(macros) != 16:
        sys.exit(f"picture: expected 16 macros, found {len(macros)}")
    unit = assign_units(cells, nets, macros)

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    width, height = max(xs), max(ys)
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(die) != 6 or len(inner) != 1:
        sys.exit(f"picture: the die is not an L: {die}")
    notch_x, notch_y = inner[0]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = []

    # Background: notch, channels, macros
    notch_layer = add_layer(layout, styles, 1, "notch", NOTCH_FILL, "#808080", dither=5)
    top.shapes(notch_layer).insert(box(notch_x, notch_y, width, height))

    channel_layer = add_layer(layout, styles, 2, "channels", CHANNEL_FILL, "#b0b060", dither=0)
    macro_boxes = sorted((cells[name][1], cells[name][2], cells[name][1] + cells[name][3],
                          cells[name][2] + cells[name][4], name) for name in macros)

    # Cells by unit
    groups = list(UNITS) + [CLOCK_TREE, UNASSIGNED]
    counts = [0] * len(groups)
    unit_layers = []
    for index, (label, colour, _) in enumerate(groups):
        unit_layers.append(add_layer(layout, styles, 10 + index, label, colour, colour, dither=0))
    for name, (master, x, y, cell_width, cell_height) in cells.items():
        if name in macros:
            continue
        value = unit.get(name)
        index = len(UNITS) if value == "clock" else len(groups) - 1 if value is None else value
        counts[index] += 1
        top.shapes(unit_layers[index]).insert(box(x, y, x + cell_width, y + cell_height))

    macro_layer = add_layer(layout, styles, 3, "macros", MACRO_FILL, OUTLINE, dither=0, width=2)
    pin_edge_layer = add_layer(layout, styles, 4, "macro pin edges", OUTLINE, OUTLINE, dither=0)
    label_layer = add_layer(layout, styles, 5, "labels", "#000000", "#000000")
    outline_layer = add_layer(layout, styles, 6, "outline", "#ffffff", OUTLINE, dither=1, width=3)

    for x1, y1, x2, y2, name in macro_boxes:
        top.shapes(macro_layer).insert(box(x1, y1, x2, y2))
        found = re.search(r"bank(\d)_word(\d)", name)
        if found is None:
            sys.exit(f"picture: macro {name} has no bank and word in its name")
        bank, word = found.groups()
        # Words 0 and 2 are mirrored and face their pins east, 1 and 3 west.
        pins_east = int(word) % 2 == 0
        edge = x2 if pins_east else x1
        top.shapes(pin_edge_layer).insert(box(edge - 0.6, y1, edge + 0.6, y2))
        text(top, label_layer, f"B{bank}", (x1 + x2) / 2, (y1 + y2) / 2 + 3, 3.2, 1)
        text(top, label_layer, f"W{word}", (x1 + x2) / 2, (y1 + y2) / 2 - 3, 3.2, 1)

    # Channels: the gap between the facing pin edges of each mirrored pair
    for pair in ("pair0", "pair1"):
        boxes = [item for item in macro_boxes if pair in item[4]]
        for bank in ("bank0", "bank1"):
            row = sorted(item for item in boxes if bank in item[4])
            for left, right in ((row[0], row[1]), (row[2], row[3])):
                top.shapes(channel_layer).insert(box(left[2], left[1], right[0], left[3]))

    # Pair labels outside the die, beside the edge that each pair lines
    pair0 = [item for item in macro_boxes if "pair0" in item[4]]
    pair1 = [item for item in macro_boxes if "pair1" in item[4]]
    text(top, label_layer, "bank pair 0",
         (min(item[0] for item in pair0) + max(item[2] for item in pair0)) / 2, height + 4, 5, 1)
    text(top, label_layer, "bank pair 1", width + 4,
         (min(item[1] for item in pair1) + max(item[3] for item in pair1)) / 2, 5, 1, upright=True)

    top.shapes(outline_layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in die]))
    text(top, label_layer, "notch", (notch_x + width) / 2, (notch_y + height) / 2 + 6, 7, 1)
    text(top, label_layer, "(tag pipeline of the slice)", (notch_x + width) / 2, (notch_y + height) / 2 - 4, 4.5, 1)

    # Legend east of the block
    legend_x = width + 14
    row_y = height - 6
    text(top, label_layer, "Standard cells by unit", legend_x, row_y + 1, 4.5)
    for index, (label, colour, _) in enumerate(groups):
        row_y -= 8.5
        top.shapes(unit_layers[index]).insert(box(legend_x, row_y - 2.5, legend_x + 5, row_y + 2.5))
        text(top, label_layer, f"{label} ({counts[index]:,})", legend_x + 8, row_y, 4)
    row_y -= 12
    top.shapes(macro_layer).insert(box(legend_x, row_y - 2.5, legend_x + 5, row_y + 2.5))
    top.shapes(pin_edge_layer).insert(box(legend_x + 4.4, row_y - 2.5, legend_x + 5, row_y + 2.5))
    text(top, label_layer, "SRAM macro (pin edge dark)", legend_x + 8, row_y, 4)
    row_y -= 8.5
    top.shapes(channel_layer).insert(box(legend_x, row_y - 2.5, legend_x + 5, row_y + 2.5))
    text(top, label_layer, "pin channel", legend_x + 8, row_y, 4)

    # Scale bar
    bar_y = -8
    top.shapes(macro_layer).insert(box(0, bar_y - 0.8, 50, bar_y + 0.8))
    text(top, label_layer, "50 um", 25, bar_y - 4, 4, 1)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    apply_styles(view, styles)
    view.max_hier()
    extent = db.DBox(-6, -18, width + 140, height + 10)
    pixels_x = int(extent.width() * args.pixels_per_um)
    pixels_y = int(extent.height() * args.pixels_per_um)
    view.save_image_with_options(args.out, pixels_x, pixels_y, 0, 1, 0, extent, False)

    placed = sum(counts)
    print(f"picture: {placed} cells, {len(macros)} macros; "
          + ", ".join(f"{label} {count}" for (label, _, _), count in zip(groups, counts)))
    print(f"picture: {pixels_x} x {pixels_y} pixels written to {args.out}")


if __name__ == "__main__":
    main()
