#!/usr/bin/env python3
# ============================================================================
# grade_power.py : power and IR drop of a faster grade, by group
# ============================================================================

import argparse
import collections
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown  # noqa: E402

STANDARD = ("clock network", "registers", "combinational logic")
LIBRARIES = (("AO", "211120", ".lib.gz"), ("OA", "211120", ".lib.gz"), ("SIMPLE", "211120", ".lib.gz"),
             ("INVBUF", "220122", ".lib.gz"), ("SEQ", "220123", ".lib"))
SUFFIX = {"LVT": "L", "SLVT": "SL"}


class EstimateError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty leakage
# ----------------------------------------------------------------------------
# The kit gives leakage by input state only; each cell's figure is the mean
# over its states on VDD, in W.
def cell_leakage(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        text = opener(path, "rt").read()
    except OSError as problem:
        raise EstimateError(f"cannot read {path}: {problem}")
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(p|n|u)W"?', text)
    if not unit:
        raise EstimateError(f"{path}: no leakage power unit")
    scale = {"p": 1e-12, "n": 1e-9, "u": 1e-6}[unit.group(1)]
    cells = {}
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block.split(")", 1)[0].strip().strip('"')
        values = [float(value) for value, rail in
                  re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-\d.eE+]+);[^}]*?related_pg_pin\s*:\s*(\w+)",
                             block) if rail == "VDD"]
        if values:
            cells[name] = scale * sum(values) / len(values)
    if not cells:
        raise EstimateError(f"{path}: no cell leakage")
    return cells


def kit_leakage(lib_dir, vt, corner):
    cells = {}
    for group, date, extension in LIBRARIES:
        cells.update(cell_leakage(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{extension}"))
    return cells


def base_name(cell):
    found = re.match(r"(.+_ASAP7_75t)_(L|SL|R)$", cell)
    return found.group(1) if found else None


# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
def read_drops(report):
    try:
        items = json.load(open(report))["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as problem:
        raise EstimateError(f"cannot read the IR items of {report}: {problem}")
    drops = {}
    for item in items:
        found = re.match(r"drop/(\w+)$", item.get("name", ""))
        figure = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item.get("text", ""))
        if found and figure:
            drops[found.group(1)] = tuple(float(value) for value in figure.groups())
        elif found:
            raise EstimateError(f"{report}: unparsed IR item '{item.get('text', '')}'")
    if not drops:
        raise EstimateError(f"{report}: no rail drop")
    return drops


# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------
def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power and IR drop of a faster grade, by sign-off's groups.")
    parser.add_argument("--instances", required=True, help="sign-off's power table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--report", required=True, help="sign-off's report.json, for the IR drop")
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--period", type=float, required=True, help="period of the signed-off power, ps")
    parser.add_argument("--grade-period", type=float, required=True, help="period of the grade, ps")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="power that sign-off adds for each macro")
    parser.add_argument("--slvt-share", type=float, default=0.25, help="share of standard-cell instances at SLVT")
    parser.add_argument("--power-corner", default="TT", help="corner of sign-off's power")
    options = parser.parse_args()

    try:
        run = power_breakdown.analyse(options.instances, options.netlist)
        groups, counts = run["groups"], run["counts"]
        rows = run["rows"]
        scale = options.period / options.grade_period
        added = counts["macros"] * options.macro_mw * 1e-3

        print()
        print(f"Sign-off's power by group at {options.period:g} ps (mW)")
        print(f"  {'group':22s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
        for group in STANDARD + ("macros",):
            values = groups[group]
            print(f"  {group:22s} {counts[group]:7d} " + " ".join(milliwatts(value) for value in values))
        standard = [sum(groups[group][index] for group in STANDARD) for index in range(4)]
        print(f"  {'standard cells':22s} {sum(counts[group] for group in STANDARD):7d} "
              + " ".join(milliwatts(value) for value in standard))
        print(f"  {'added for the macros':22s} {counts['macros']:7d} {'':9s} {'':9s} {'':9s} {milliwatts(added)}")
        print(f"  {'sign-off total':22s} {'':7s} {'':9s} {'':9s} {'':9s} {milliwatts(run['total'] + added)}")

        print()
        print(f"Grade at {options.grade_period:g} ps: dynamic power times {scale:.4f}, leakage as signed off (mW)")
        print(f"  {'group':22s} {'dynamic':>9s} {'leakage':>9s} {'total':>9s} {'signed off':>10s} {'change':>9s}")
        estimate = {}
        for group in STANDARD + ("macros",):
            internal, switching, leakage, total = groups[group]
            estimate[group] = (internal + switching) * scale + leakage
            print(f"  {group:22s} {milliwatts((internal + switching) * scale)} {milliwatts(leakage)} "
                  f"{milliwatts(estimate[group])} {milliwatts(total):>10s} {milliwatts(estimate[group] - total)}")
        grade_standard = sum(estimate[group] for group in STANDARD)
        grade_total = grade_standard + estimate["macros"] + added
        print(f"  {'standard cells':22s} {milliwatts((standard[0] + standard[1]) * scale)} {milliwatts(standard[2])} "
              f"{milliwatts(grade_standard)} {milliwatts(standard[3]):>10s} {milliwatts(grade_standard - standard[3])}")
        print(f"  {'added for the macros':22s} {'':9s} {'':9s} {milliwatts(added)} {milliwatts(added):>10s}"
              f" {milliwatts(0.0)}")
        print(f"  {'total':22s} {'':9s} {'':9s} {milliwatts(grade_total)} {milliwatts(run['total'] + added):>10s}"
              f" {milliwatts(grade_total - run['total'] - added)}")

        # Leakage of the standard cells if a share of them moves from LVT to
        # SLVT, the cells taken alike, from the kit's mean leakage by cell.
        kit = {(vt, corner): kit_leakage(options.lib_dir, vt, corner)
               for vt in SUFFIX for corner in (options.power_corner, "SS")}
        standard_rows = [(name, cell, values) for name, (cell, values) in rows.items()
                         if power_breakdown.kind(cell) not in ("physical", "macro")]
        weights = collections.Counter()
        missing = set()
        for name, cell, values in standard_rows:
            base = base_name(cell)
            keys = {vt: f"{base}_{SUFFIX[vt]}" for vt in SUFFIX}
            if base is None or any(keys[vt] not in kit[(vt, corner)] or kit[(vt, corner)][keys[vt]] <= 0
                                   for vt in SUFFIX for corner in (options.power_corner, "SS")):
                missing.add(cell)
                continue
            leakage = values[2]
            lvt_now = kit[("LVT", options.power_corner)][keys["LVT"]]
            weights["table"] += leakage
            weights["slvt"] += leakage * kit[("SLVT", options.power_corner)][keys["SLVT"]] / lvt_now
            weights["lvt kit"] += lvt_now
            weights["lvt kit SS"] += kit[("LVT", "SS")][keys["LVT"]]
            weights["slvt kit"] += kit[("SLVT", options.power_corner)][keys["SLVT"]]
            weights["slvt kit SS"] += kit[("SLVT", "SS")][keys["SLVT"]]
            weights["cells"] += 1
        if missing:
            raise EstimateError(f"no LVT and SLVT leakage in the kit for {', '.join(sorted(missing)[:5])}")
        ratio = weights["slvt"] / weights["table"]
        hot = weights["lvt kit SS"] / weights["lvt kit"]
        hot_slvt = weights["slvt kit SS"] / weights["slvt kit"]
        extra = options.slvt_share * (weights["slvt"] - weights["table"])
        print()
        print(f"Standard-cell leakage with {100 * options.slvt_share:g}% of {weights['cells']} cells moved from LVT to SLVT"
              f" (mW; SLVT over LVT {ratio:.2f} at {options.power_corner} by the design's cells,"
              f" SS over {options.power_corner} {hot:.2f} for LVT and {hot_slvt:.2f} for SLVT)")
        print(f"  {'corner':6s} {'LVT':>9s} {'added':>9s} {'total':>9s}")
        print(f"  {options.power_corner:6s} {milliwatts(standard[2])} {milliwatts(extra)} {milliwatts(standard[2] + extra)}")
        print(f"  {'SS':6s} {milliwatts(standard[2] * hot)} {milliwatts(extra * hot_slvt)}"
              f" {milliwatts(standard[2] * hot + extra * hot_slvt)}")
        print(f"  grade total at {options.power_corner} with the added leakage {milliwatts(grade_total + extra)}")

        # Static drop is taken to grow with the whole power, the macros' added
        # figure included, as sign-off's analysis draws it.
        drops = read_drops(options.report)
        signed = run["total"] + added
        print()
        print(f"Static IR drop, scaled by the total power ({(grade_total + extra) / signed:.4f} with the"
              f" added leakage), and the whole drop times {scale:.4f} as a bound")
        print(f"  {'rail':6s} {'signed off':>10s} {'mV':>6s} {'grade':>7s} {'bound':>7s} {'limit':>6s}")
        for rail, (percent, limit, millivolts) in sorted(drops.items()):
            print(f"  {rail:6s} {percent:9.2f}% {millivolts:6.1f} {percent * (grade_total + extra) / signed:6.2f}%"
                  f" {percent * scale:6.2f}% {limit:5.1f}%")
    except (EstimateError, power_breakdown.BreakdownError, OSError, UnicodeDecodeError) as problem:
        print(f"grade estimate could not run: {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
