#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin and strap tables of the routed DEF
# ============================================================================
# Rewrites the text between the marker comments of a document, so that the
# tables there always come from the layout. Every signal pin must sit on one
# of the four edges of the L, or the script stops.

import argparse
import re
import sys
from collections import defaultdict

EDGES = ["west", "south", "notch, vertical", "notch, horizontal"]
EDGE_SLACK = 1.0


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA (.*?);", text)
    if units is None or die is None or "\nPINS" not in text:
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS section")
    units = int(units.group(1))
    numbers = [int(v) for v in re.findall(r"-?\d+", die.group(1))]
    corners = [(x / units, y / units) for x, y in zip(numbers[0::2], numbers[1::2])]

    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        if direction is None:
            raise TableError(f"pin {name}: no direction")
        for port in block.split("+ PORT")[1:] or [block]:
            place = re.search(r"(?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if place is None:
                raise TableError(f"pin {name}: not placed")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise TableError(f"pin {name}: orientation {orient}, only N is read")
            shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not shapes:
                raise TableError(f"pin {name}: a port without shapes")
            for layer, x1, y1, x2, y2 in shapes:
                pins.append({
                    "name": name,
                    "direction": direction.group(1),
                    "use": use.group(1) if use else "SIGNAL",
                    "layer": layer,
                    "box": ((x + int(x1)) / units, (y + int(y1)) / units,
                            (x + int(x2)) / units, (y + int(y2)) / units),
                })
    declared = re.search(r"\nPINS (\d+) ;", text)
    if declared is None or int(declared.group(1)) != len(set(re.findall(r"\n    - (\S+)", section))):
        raise TableError("the PINS count does not match the pins read")
    return corners, pins


# The concave corner of the L is the one corner that lies inside the box.
def notch_corner(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    inner = [(x, y) for x, y in corners if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(corners) != 6 or len(inner) != 1:
        raise TableError(f"the die is not an L: {corners}")
    return inner[0]


def edge_of(box, notch):
    x1, y1, x2, y2 = box
    notch_x, notch_y = notch
    if x1 < EDGE_SLACK:
        return "west", (y1 + y2) / 2, x1
    if y1 < EDGE_SLACK:
        return "south", (x1 + x2) / 2, y1
    if abs(x2 - notch_x) < EDGE_SLACK and y1 > notch_y:
        return "notch, vertical", (y1 + y2) / 2, notch_x - x2
    if abs(y2 - notch_y) < EDGE_SLACK and x1 > notch_x:
        return "notch, horizontal", (x1 + x2) / 2, notch_y - y2
    return None, None, None


def split_bus(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def steps_text(positions):
    if len(positions) < 2:
        return "n/a"
    steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
    if len(steps) == 1:
        return f"{steps[0]:.3f}"
    return f"{steps[0]:.3f} to {steps[-1]:.3f}"


def signal_tables(pins, notch):
    buses = defaultdict(list)
    edges = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, along, setback = edge_of(pin["box"], notch)
        if edge is None:
            raise TableError(f"pin {pin['name']} at {pin['box']} is on no edge of the L")
        base, bit = split_bus(pin["name"])
        x1, y1, x2, y2 = pin["box"]
        buses[base].append((bit, along, edge, pin["layer"], pin["direction"]))
        edges[(edge, pin["layer"])].append((along, setback, round(x2 - x1, 3), round(y2 - y1, 3)))

    summary = []
    for edge in EDGES:
        for (name, layer), found in sorted(edges.items()):
            if name != edge:
                continue
            along = sorted(item[0] for item in found)
            setbacks = sorted({round(item[1], 3) for item in found})
            shapes = sorted({f"{item[2]:.3f} x {item[3]:.3f}" for item in found})
            summary.append([edge, layer, len(found), f"{along[0]:.3f}", f"{along[-1]:.3f}",
                            ", ".join(shapes), ", ".join(f"{value:.3f}" for value in setbacks)])
    if sum(row[2] for row in summary) != sum(len(bits) for bits in buses.values()):
        raise TableError("pins were lost between the edge and port tables")

    ports = []
    for base, bits in buses.items():
        edge_names = {bit[2] for bit in bits}
        layers = {bit[3] for bit in bits}
        directions = {bit[4] for bit in bits}
        if len(edge_names) != 1 or len(layers) != 1 or len(directions) != 1:
            raise TableError(f"port {base} is split over {edge_names} {layers} {directions}")
        indexes = sorted(bit[0] for bit in bits if bit[0] is not None)
        if indexes and indexes != list(range(len(bits))):
            raise TableError(f"port {base} has bits {indexes[:4]}... of {len(bits)}")
        ordered = sorted(bits, key=lambda bit: bit[0] or 0)
        positions = [bit[1] for bit in ordered]
        along = sorted(positions)
        order = "n/a" if len(bits) == 1 else ("rising" if positions == along else
                                             "falling" if positions == along[::-1] else "mixed")
        ports.append([f"``{base}``", len(bits), directions.pop().lower(), edge_names.pop(), layers.pop(),
                      f"{positions[0]:.3f}", f"{positions[-1]:.3f}", order, steps_text(along)])
    ports.sort(key=lambda row: (EDGES.index(row[3]), float(row[5])))
    return summary, ports


def strap_table(pins):
    straps = defaultdict(list)
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps[(pin["name"], pin["layer"])].append(pin["box"])
    if not straps:
        raise TableError("no supply pins in the DEF")
    rows = []
    for (name, layer), boxes in sorted(straps.items()):
        widths = {round(min(x2 - x1, y2 - y1), 3) for x1, y1, x2, y2 in boxes}
        vertical = all(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in boxes)
        centres = sorted(round((x1 + x2) / 2 if vertical else (y1 + y2) / 2, 3) for x1, y1, x2, y2 in boxes)
        spans = sorted({(round(y1 if vertical else x1, 3), round(y2 if vertical else x2, 3))
                        for x1, y1, x2, y2 in boxes})
        rows.append([name, layer, "vertical" if vertical else "horizontal", len(boxes),
                     ", ".join(f"{width:.3f}" for width in sorted(widths)),
                     f"{centres[0]:.3f}", f"{centres[-1]:.3f}", steps_text(centres),
                     "; ".join(f"{low:.3f} to {high:.3f}" for low, high in spans)])
    return rows


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def replace_between(text, marker, lines):
    begin = f".. {marker} begin\n"
    end = f".. {marker} end\n"
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        raise TableError(f"markers '{begin.strip()}' and '{end.strip()}' not found once each, in order")
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    return head + begin + "\n" + "\n".join(lines) + "\n\n" + end + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--doc", required=True, help="document whose marked tables are rewritten")
    args = parser.parse_args()

    try:
        corners, pins = read_def(args.def_file)
        notch = notch_corner(corners)
        summary, ports = signal_tables(pins, notch)
        straps = strap_table(pins)

        edge_lines = rst_table(["Edge", "Layer", "Pins", "First (um)", "Last (um)", "Shape (um)", "Set back (um)"],
                               summary)
        port_lines = rst_table(["Port", "Bits", "Dir", "Edge", "Layer", "Bit 0 (um)", "Last bit (um)", "Order",
                                "Step (um)"], ports)
        strap_lines = rst_table(["Net", "Layer", "Runs", "Straps", "Width (um)", "First (um)", "Last (um)",
                                 "Pitch (um)", "Extent (um)"], straps)

        text = open(args.doc).read()
        text = replace_between(text, "pin edges", edge_lines)
        text = replace_between(text, "pin map", port_lines)
        text = replace_between(text, "supply straps", strap_lines)
    except (OSError, ValueError, TableError) as error:
        sys.exit(f"pin_table: {error}")

    with open(args.doc, "w") as out:
        out.write(text)
    signal = sum(row[2] for row in summary)
    print(f"pin_table: {signal} signal pins in {len(ports)} ports, "
          f"{sum(row[3] for row in straps)} supply straps, from {args.def_file} into {args.doc}")


if __name__ == "__main__":
    main()
