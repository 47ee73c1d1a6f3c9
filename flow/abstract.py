# ============================================================================
# abstract.py : LEF abstract of the L with its notch and free tracks
# ============================================================================
# Reads the routed DEF for the outline, pins and supply straps, and writes a
# block LEF whose obstructions cover the L only. On M6 and M7 the
# obstructions stop a wire's width and spacing short of every reserved track
# and carry the layer's minimum width as their design rule width, so that the
# chip's router can run a minimum wire on each reserved track across the
# block. The notch pins stand 0.144 um inside the outline, so each gets a
# channel through the obstruction of its layer out to the outline, as wide
# as the pin and a spacing on either side; the routed block has no metal of
# another net there.

import argparse
import re
import sys


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    points = list(zip(die[0::2], die[1::2]))

    pins = []
    pins_text = text[text.index("\nPINS"):text.index("END PINS")]
    for block in pins_text.split("\n    - ")[1:]:
        name = block.split()[0]
        direction = re.search(r"DIRECTION (\w+)", block).group(1)
        use = re.search(r"USE (\w+)", block)
        ports = block.split("+ PORT")[1:] or [block]
        for port in ports:
            place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if place is None:
                sys.exit(f"abstract: pin {name} has no placement")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                sys.exit(f"abstract: pin {name} has orientation {orient}, only N is read")
            for layer, x1, y1, x2, y2 in re.findall(
                    r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                pins.append((name, direction, use.group(1) if use else "SIGNAL", layer,
                             x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        tracks.setdefault(layer, []).append((axis, int(start), int(count), int(step)))
    return units, points, pins, tracks


def subtract(rects, cut):
    """Rectangles covering rects less the cut rectangle."""
    cx1, cy1, cx2, cy2 = cut
    pieces = []
    for x1, y1, x2, y2 in rects:
        if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
            pieces.append((x1, y1, x2, y2))
            continue
        if y1 < cy1:
            pieces.append((x1, y1, x2, cy1))
        if cy2 < y2:
            pieces.append((x1, cy2, x2, y2))
        low, high = max(y1, cy1), min(y2, cy2)
        if x1 < cx1:
            pieces.append((x1, low, cx1, high))
        if cx2 < x2:
            pieces.append((cx2, low, x2, high))
    return pieces


def access_channel(pin, edges, spacing):
    """From a pin inside the outline to the nearest edge that faces it, or None."""
    x1, y1, x2, y2 = pin
    best = None
    for axis, position, low, high in edges:
        if axis == "x" and low <= y1 and y2 <= high:
            if position >= x2:
                gap, channel = position - x2, (x2, y1 - spacing, position, y2 + spacing)
            else:
                gap, channel = x1 - position, (position, y1 - spacing, x1, y2 + spacing)
        elif axis == "y" and low <= x1 and x2 <= high:
            if position >= y2:
                gap, channel = position - y2, (x1 - spacing, y2, x2 + spacing, position)
            else:
                gap, channel = y1 - position, (x1 - spacing, position, x2 + spacing, y1)
        else:
            continue
        if best is None or gap < best[0]:
            best = (gap, channel)
    if best is None or best[0] < 1e-6:
        return None
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--box", type=float, nargs=2, required=True, help="box width and height, um")
    parser.add_argument("--notch", type=float, nargs=2, required=True, help="notch width and height, um")
    parser.add_argument("--reserved", nargs="+", required=True,
                        help="LAYER:DIRECTION:FIRST:PERIOD:HALFWIDTH:SPACING in um, "
                             "e.g. M6:H:0.208:0.256:0.016:0.032")
    parser.add_argument("--access", nargs="*", default=[],
                        help="LAYER:MINWIDTH:SPACING in um of the pin layers, e.g. M4:0.024:0.024")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that get obstructions")
    args = parser.parse_args()

    units, points, pins, _ = parse_def(args.def_file)
    width, height = args.box
    notch_width, notch_height = args.notch
    notch_x = width - notch_width
    notch_y = height - notch_height

    # The L as two rectangles: the full-width south half and the north-west arm
    outline = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]

    # Edges of the L: axis of the edge line, its position, and its extent
    edges = [("x", 0.0, 0.0, height), ("y", 0.0, 0.0, width), ("x", width, 0.0, notch_y),
             ("y", height, 0.0, notch_x), ("x", notch_x, notch_y, height), ("y", notch_y, notch_x, width)]

    reserved = {}
    for item in args.reserved:
        layer, direction, first, pitch, half, spacing = item.split(":")
        reserved[layer] = (direction, float(first), float(pitch), float(half), float(spacing))

    lines = []
    lines.append("VERSION 5.8 ;")
    lines.append("BUSBITCHARS \"[]\" ;")
    lines.append("DIVIDERCHAR \"/\" ;")
    lines.append(f"MACRO {args.name}")
    lines.append("  CLASS BLOCK ;")
    lines.append(f"  FOREIGN {args.name} 0 0 ;")
    lines.append("  ORIGIN 0 0 ;")
    lines.append(f"  SIZE {width:.3f} BY {height:.3f} ;")
    lines.append("  SYMMETRY X Y ;")

    # Pins
    by_name = {}
    for pin in pins:
        by_name.setdefault(pin[0], []).append(pin)
    if not by_name:
        sys.exit("abstract: no pins in the DEF")
    for name in sorted(by_name):
        shapes = by_name[name]
        direction = shapes[0][1]
        use = shapes[0][2]
        lines.append(f"  PIN {name}")
        lines.append(f"    DIRECTION {direction} ;")
        lines.append(f"    USE {use} ;")
        lines.append("    PORT")
        for _, _, _, layer, x1, y1, x2, y2 in shapes:
            lines.append(f"      LAYER {layer} ;")
            lines.append(f"        RECT {x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} {y2 / units:.3f} ;")
        lines.append("    END")
        lines.append(f"  END {name}")

    # Obstructions over the L, reserved tracks left open
    lines.append("  OBS")
    access = {}
    for item in args.access:
        layer, minimum, spacing = item.split(":")
        access[layer] = (float(minimum), float(spacing))
    channels = 0
    for layer in args.layers:
        if layer in access:
            minimum, spacing = access[layer]
            rects = list(outline)
            for _, _, _, pin_layer, x1, y1, x2, y2 in pins:
                if pin_layer != layer:
                    continue
                channel = access_channel((x1 / units, y1 / units, x2 / units, y2 / units), edges, spacing)
                if channel:
                    rects = subtract(rects, channel)
                    channels += 1
            lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {minimum:.3f} ;")
            for x1, y1, x2, y2 in rects:
                lines.append(f"      RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
            continue
        if layer not in reserved:
            lines.append(f"    LAYER {layer} ;")
            for x1, y1, x2, y2 in outline:
                lines.append(f"      RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
            continue
        direction, first, pitch, half, spacing = reserved[layer]
        opening = half + spacing
        lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {2 * half:.3f} ;")
        for x1, y1, x2, y2 in outline:
            low, high = (y1, y2) if direction == "H" else (x1, x2)
            cursor = low
            line = first
            while line - opening < high:
                top = line - opening
                if top > cursor:
                    piece = (x1, cursor, x2, min(top, high)) if direction == "H" else (cursor, y1, min(top, high), y2)
                    lines.append("      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*piece))
                cursor = max(cursor, line + opening)
                line += pitch
            if cursor < high:
                piece = (x1, cursor, x2, high) if direction == "H" else (cursor, y1, high, y2)
                lines.append("      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*piece))
    lines.append("  END")
    lines.append(f"END {args.name}")
    lines.append("END LIBRARY")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"abstract: {len(by_name)} pins, {channels} pin access channels, obstructions on {len(args.layers)} layers, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
