#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : instances by threshold flavour, SLVT share limit
# ============================================================================
# Reads a flat Verilog netlist or a DEF. A kit cell's flavour is the suffix
# of its name: _L, _R or _SL. Physical-only cells and cells outside the kit
# (the SRAM macros) are listed apart and not counted.

import argparse
import collections
import os
import re
import sys

SLVT_LIMIT = 32.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*$")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "assign", "endmodule")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Instances of a netlist or DEF
# ----------------------------------------------------------------------------
def verilog_cells(path):
    text = open(path).read()
    cells = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not found:
            raise CheckError(f"{path}: unparsed statement '{' '.join(words)[:120]}'")
        cells.append(found.group(1))
    return cells


def def_cells(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    cells = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(cells) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {section.group(1)}, {len(cells)} read")
    return cells


def count(path):
    cells = def_cells(path) if path.endswith(".def") else verilog_cells(path)
    flavours = collections.Counter()
    physical = collections.Counter()
    other = collections.Counter()
    for cell in cells:
        if PHYSICAL.match(cell):
            physical[cell] += 1
            continue
        found = KIT_CELL.match(cell)
        if not found:
            other[cell] += 1
        elif found.group(1) in FLAVOURS:
            flavours[FLAVOURS[found.group(1)]] += 1
        else:
            raise CheckError(f"{path}: kit cell {cell} has no known flavour")
    return flavours, physical, other


def judge(path):
    flavours, physical, other = count(path)
    total = sum(flavours.values())
    print(f"{path}: {total} instances with a flavour")
    if total == 0:
        print("  no instance found  FAIL")
        return False
    for name in FLAVOURS.values():
        print(f"  {name:5s} {flavours[name]:8d}  {100.0 * flavours[name] / total:5.1f}%")
    listed = ", ".join(f"{cell} {number}" for cell, number in sorted(physical.items()))
    print(f"  apart, physical-only: {sum(physical.values())} ({listed or 'none'})")
    listed = ", ".join(f"{cell} {number}" for cell, number in sorted(other.items()))
    print(f"  apart, outside the kit: {sum(other.values())} ({listed or 'none'})")
    share = 100.0 * flavours["SLVT"] / total
    passed = share <= SLVT_LIMIT
    print(f"  SLVT share {share:.1f}% (limit {SLVT_LIMIT:.0f}%)  {'pass' if passed else 'FAIL'}")
    return passed


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A copy turns every second kit logic cell into its SLVT twin.
def damaged_copy(path, out):
    text = open(path).read()
    turn = [0]

    def to_slvt(found):
        if PHYSICAL.match(found.group(1)):
            return found.group(0)
        turn[0] += 1
        if turn[0] % 2:
            return found.group(0)
        return f"{found.group(1)}_ASAP7_75t_SL{found.group(2)}"

    if path.endswith(".def"):
        pattern = re.compile(r"(?<=\s)(\w+)_ASAP7_75t_L(\s+\+)")
    else:
        pattern = re.compile(r"(?<=^ )(\w+)_ASAP7_75t_L(\s+(?:\\\S+|\w+)\s*\()", re.M)
    text = pattern.sub(to_slvt, text)
    if turn[0] < 2:
        raise CheckError(f"{path}: no kit cell to change")
    os.makedirs(out, exist_ok=True)
    copy = os.path.join(out, "slvt_heavy" + os.path.splitext(path)[1])
    with open(copy, "w") as target:
        target.write(text)
    print(f"self-test: {turn[0] // 2} cells turned SLVT in {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Threshold flavour mix of a netlist or DEF.")
    parser.add_argument("--input", default=None, help="netlist (.v) or DEF (.def)")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--out", default="build/vt_mix")
    parser.add_argument("--selftest", action="store_true")
    options = parser.parse_args()

    path = options.input
    if path is None:
        for stage in ("6_final.v", "3_place.v"):
            if os.path.exists(os.path.join(options.flow, stage)):
                path = os.path.join(options.flow, stage)
                break
    passed = failed = 0
    try:
        if path is None or not os.path.exists(path):
            raise CheckError(f"no netlist or DEF found ({path or options.flow})")
        if options.selftest:
            seen = not judge(damaged_copy(path, options.out))
            print(f"  SLVT-heavy copy seen over the limit: {'yes' if seen else 'NO'}")
        else:
            seen = judge(path)
        passed, failed = (1, 0) if seen else (0, 1)
    except (CheckError, OSError, UnicodeDecodeError) as problem:
        print(f"vt mix could not run: {problem}")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
