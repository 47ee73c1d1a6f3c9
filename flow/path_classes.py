#!/usr/bin/env python3
# ============================================================================
# path_classes.py : failing endpoints counted by path class and unit
# ============================================================================

import collections
import sys

UNITS = [
    ("u_compressor.u_match", "match array"),
    ("u_compressor.u_class", "classifier"),
    ("u_compressor.u_length", "length scan"),
    ("u_compressor.u_pack", "packer"),
    ("u_compressor", "compressor"),
    ("u_decompressor", "decompressor"),
    ("u_directory", "directory"),
    ("u_store_ctrl", "store controller"),
    ("u_drain", "drain"),
    ("u_store", "store"),
    ("u_fetch", "fetch unit"),
    ("u_evict", "eviction input"),
    ("u_return", "return input"),
    ("u_regfile", "register file"),
    ("u_ring", "ring node"),
]


def unit(name):
    if "." not in name and "/" not in name:
        return "port"
    if "/" in name and "sram" in name.lower() and "$" not in name:
        return "SRAM"
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    return name.split(".")[0]


def main():
    rows = []
    with open(sys.argv[1]) as table:
        next(table)
        for line in table:
            slack, start, end, depth, cell, wire = line.rstrip("\n").split("\t")
            rows.append((float(slack), start, end, int(depth), float(cell), float(wire)))
    if not rows:
        print("no failing endpoint")
        return
    classes = collections.defaultdict(list)
    for row in rows:
        classes[(unit(row[1]), unit(row[2]))].append(row)
    print(f"{len(rows)} failing endpoints, TNS {sum(r[0] for r in rows):.1f} ps")
    print(f"{'from':18s} {'to':18s} {'ends':>6s} {'worst':>8s} {'TNS':>10s} {'depth':>6s} {'wire':>6s}")
    for key, members in sorted(classes.items(), key=lambda item: sum(r[0] for r in item[1])):
        worst = min(members)
        wire = sum(r[5] for r in members) / sum(r[4] + r[5] for r in members)
        print(f"{key[0]:18s} {key[1]:18s} {len(members):6d} {worst[0]:8.1f} {sum(r[0] for r in members):10.1f} "
              f"{worst[3]:6d} {100 * wire:5.0f}%")
    print("worst endpoints:")
    for row in sorted(rows)[:20]:
        print(f"  {row[0]:7.1f}  {row[1]} -> {row[2]}  depth {row[3]}, cell {row[4]:.0f} ps, wire {row[5]:.0f} ps")


if __name__ == "__main__":
    main()
