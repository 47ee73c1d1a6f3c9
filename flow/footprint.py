#!/usr/bin/env python3
# ============================================================================
# footprint.py : outline, pins and top straps of a routed DEF
# ============================================================================
"""Writes the part of a routed DEF that sign-off's frozen check compares:
die area, rows, pins, and the supply wires and vias on the layers given.
The check reads a netlist from it too and wants one cell at least, so the
macros, which every layout places alike, are kept as well."""

import argparse
import hashlib
import re
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")


def sections(lines):
    """Yields (name, lines) for each DEF section, header lines one by one."""
    index = 0
    while index < len(lines):
        line = lines[index]
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word in ("VIAS", "PINS", "SPECIALNETS", "COMPONENTS", "NETS", "BLOCKAGES",
                    "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"):
            end = index + 1
            while not lines[end].startswith("END " + word):
                end += 1
            yield word, lines[index:end + 1]
            index = end + 1
        else:
            yield word, [line]
            index += 1


def via_layers(vias):
    """Layers of each via definition, by name."""
    layers = {}
    for line in vias[1:-1]:
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            continue
        found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
        if found:
            layers[match.group(1)] = {found.group(1), found.group(2)}
        else:
            layers[match.group(1)] = set(re.findall(r"\+ RECT (M\d+)", line))
    return layers


def special_wires(block, keep, via_names):
    """The special nets with only their wires and vias on the kept layers."""
    nets = []
    net = None
    for line in block[1:-1]:
        header = re.match(r"\s*- (\S+) (.*)", line)
        if header:
            net = {"head": line.rstrip(), "wires": [], "use": ""}
            nets.append(net)
            continue
        if net is None:
            raise ValueError(f"special wire outside a net: {line.strip()}")
        use = re.search(r"\+ USE (\w+)", line)
        if use and not re.search(r"(ROUTED|NEW)", line):
            net["use"] = use.group(0)
            continue
        shape = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+) (.*?)\s*;?\s*$", line)
        if not shape:
            raise ValueError(f"unread special wire: {line.strip()}")
        layer, width, rest = shape.groups()
        via = re.search(r"\)\s+(\S+)$", rest)
        if via and via.group(1) in via_names:
            kept = bool(via_names[via.group(1)] & keep)
        else:
            kept = layer in keep
        if kept:
            net["wires"].append(f"{layer} {width} {rest}")
    out = [f"SPECIALNETS {len(nets)} ;"]
    for net in nets:
        out.append(net["head"])
        for number, wire in enumerate(net["wires"]):
            out.append(("      + ROUTED " if number == 0 else "      NEW ") + wire)
        out[-1] += " ;"
    out.append("END SPECIALNETS")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--cells", nargs="+", default=["fakeram_256x64"],
                        help="masters whose instances are kept, since the check wants some cell")
    parser.add_argument("--command", default="", help="command line recorded in the file")
    args = parser.parse_args()

    with open(args.source, "rb") as handle:
        data = handle.read()
    digest = hashlib.sha256(data).hexdigest()
    lines = data.decode().splitlines()
    keep = set(args.layers)

    kept = []
    vias = []
    special = None
    pins = None
    components = []
    for word, block in sections(lines):
        if word in HEADER:
            kept.extend(block)
        elif word == "VIAS":
            vias = block
        elif word == "PINS":
            pins = block
        elif word == "SPECIALNETS":
            special = block
        elif word == "COMPONENTS":
            components = [line for line in block[1:-1]
                          if re.match(r"\s*- \S+ (\S+)", line)
                          and re.match(r"\s*- \S+ (\S+)", line).group(1) in args.cells]
    if pins is None or special is None or not vias:
        sys.exit(f"{args.source}: no PINS, SPECIALNETS or VIAS section")
    if not any(line.startswith("DIEAREA") for line in kept):
        sys.exit(f"{args.source}: no DIEAREA")
    if not components:
        sys.exit(f"{args.source}: no instance of {' '.join(args.cells)}")
    component_block = [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]

    layers = via_layers(vias)
    wires = special_wires(special, keep, layers)
    used = {name for name in layers if any(line.endswith(" " + name) or line.endswith(" " + name + " ;")
                                           for line in wires)}
    via_block = [f"VIAS {len(used)} ;"]
    via_block += [line for line in vias[1:-1]
                  if re.match(r"\s*- (\S+)", line) and re.match(r"\s*- (\S+)", line).group(1) in used]
    via_block.append("END VIAS")

    head = [
        "# Generated by flow/footprint.py; do not edit.",
        f"# Command: {args.command}" if args.command else "# Command: python3 flow/footprint.py",
        f"# Source: {args.source}, sha256 {digest}",
        f"# Kept: die area, rows, pins, the supply wires and vias on {' '.join(args.layers)},",
        f"# and the instances of {' '.join(args.cells)}",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(head + kept + via_block + component_block + pins + wires + ["END DESIGN"]) + "\n")
    counted = sum(1 for line in wires if "ROUTED" in line or "NEW" in line)
    print(f"footprint: {len(components)} instances, {len(pins) - 2} pin lines, {counted} supply wires and vias on "
          f"{' '.join(args.layers)}, from {args.source} (sha256 {digest[:8]})")


if __name__ == "__main__":
    main()
