#!/usr/bin/env python3
# ============================================================================
# census.py : setup endpoints below a margin, by unit and path class
# ============================================================================

import argparse
import collections
import math
import re
import sys

MACRO = "fakeram_256x64"
CLASSES = ("SRAM to register", "register to SRAM", "input ports", "output ports",
           "match array and classifier", "length scan and packer", "directory compares",
           "decompressor", "other")
SHORT = ("sram>reg", "reg>sram", "in port", "out port", "match", "scan", "directory", "decomp", "other")

# The fetch registers that load the directory's lookup result (hit, pending,
# slot, format, flip) close paths that run through the directory's compares.
LOOKUP_STAGE = re.compile(r"u_fetch\.(read_|memory_request|u_gate_read\.|u_gate_memory\.)")


class CensusError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_endpoints(path):
    settings, rows, ended = {}, {}, None
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as problem:
        raise CensusError(f"cannot read {path}: {problem}")
    if len(lines) < 7 or lines[5] != "endpoint\tstartpoint\tlaunch\tcapture\tslack_ps":
        raise CensusError(f"{path}: no endpoint table header")
    found = re.match(r"# mode (\S+) corner (\S+) core_clk (\S+) period (\S+) margin (\S+)$", lines[0])
    if not found:
        raise CensusError(f"{path}: unparsed first line '{lines[0]}'")
    settings = dict(zip(("mode", "corner", "core_clk", "period", "margin"), found.groups()))
    for key in ("core_clk", "period", "margin"):
        settings[key] = float(settings[key])
    for line in lines[1:5]:
        found = re.match(r"# (database|parasitics|constraints|dangling drivers without parasitics) (.+)$", line)
        if not found:
            raise CensusError(f"{path}: unparsed header line '{line}'")
        settings[found.group(1)] = found.group(2)
    for number, line in enumerate(lines[6:], 7):
        if line.startswith("# end "):
            ended = int(line.split()[2])
            if number != len(lines):
                raise CensusError(f"{path}:{number}: lines after the end mark")
            break
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            endpoint, startpoint, launch, capture, slack = fields[0], fields[1], fields[2], fields[3], float(fields[4])
        except ValueError:
            raise CensusError(f"{path}:{number}: unparsed line '{line[:120]}'")
        # An endpoint can close paths of more than one group; its worst counts.
        if endpoint not in rows or slack < rows[endpoint][3]:
            rows[endpoint] = (startpoint, launch, capture, slack)
    if ended is None:
        raise CensusError(f"{path}: no end mark, the table is cut short")
    if ended != len(lines) - 7:
        raise CensusError(f"{path}: end mark counts {ended} paths, the table holds {len(lines) - 7}")
    if not rows:
        raise CensusError(f"{path}: no endpoint")
    return settings, rows


def read_signoff(path):
    slacks, ended = {}, False
    try:
        table = open(path)
    except OSError as problem:
        raise CensusError(f"cannot read sign-off's table: {problem}")
    with table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or fields[1] != "max":
                continue
            try:
                if len(fields) != 7:
                    raise ValueError
                slack = float(fields[4]) * 1e3
            except ValueError:
                raise CensusError(f"{path}:{number}: unparsed slack line '{line.strip()[:120]}'")
            slacks[fields[5]] = min(slack, slacks.get(fields[5], math.inf))
    if not ended:
        raise CensusError(f"{path}: no end mark, sign-off's table is cut short")
    if not slacks:
        raise CensusError(f"{path}: no setup slack")
    return slacks


def read_paths(path):
    paths, current, ended = {}, None, None
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as problem:
        raise CensusError(f"cannot read {path}: {problem}")
    if not lines or not lines[0].startswith("# mode "):
        raise CensusError(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if line.startswith("# end "):
                ended = int(fields[0].split()[2])
                if number != len(lines):
                    raise CensusError(f"{path}:{number}: lines after the end mark")
            elif fields[0] == "path" and len(fields) == 6:
                current = {"endpoint": fields[1], "startpoint": fields[2], "launch": fields[3],
                           "capture": fields[4], "slack": float(fields[5]), "points": []}
                if current["endpoint"] in paths:
                    raise CensusError(f"{path}:{number}: endpoint {fields[1]} listed twice")
                paths[current["endpoint"]] = current
            elif fields[0] == "point" and len(fields) == 7 and current:
                current["points"].append({"pin": fields[1], "instance": fields[2], "cell": fields[3],
                                          "arrival": float(fields[4]), "x": float(fields[5]), "y": float(fields[6])})
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CensusError(f"{path}:{number}: unparsed line '{line[:120]}'")
    if ended is None:
        raise CensusError(f"{path}: no end mark, the list is cut short")
    if ended != len(paths):
        raise CensusError(f"{path}: end mark counts {ended} paths, the list holds {len(paths)}")
    for name, found in paths.items():
        if len(found["points"]) < 2:
            raise CensusError(f"{path}: path to {name} has fewer than two pins")
    return paths


# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
def unit_of(instance):
    return instance.split(".", 1)[0] if instance.startswith("u_") and "." in instance else "(top)"


def classify(start, end):
    if not start["instance"]:
        return "input ports"
    if not end["instance"]:
        return "output ports"
    if start["cell"] == MACRO:
        return "SRAM to register"
    if end["cell"] == MACRO:
        return "register to SRAM"
    if end["instance"].startswith(("u_compressor.u_match.", "u_compressor.u_class.")):
        return "match array and classifier"
    if end["instance"].startswith(("u_compressor.u_scan.", "u_compressor.u_pack.")):
        return "length scan and packer"
    if (start["instance"].startswith("u_directory.") or end["instance"].startswith("u_directory.")
            or LOOKUP_STAGE.match(end["instance"])):
        return "directory compares"
    if end["instance"].startswith("u_decompressor."):
        return "decompressor"
    return "other"


# Path delay runs from the launching clock pin, or from a port's arrival, to
# the capturing pin. An arc within one instance is cell delay, an arc
# between two is wire delay; depth counts the cells after the launch.
def analyse(found):
    points = found["points"]
    first, last = points[0], points[-1]
    cell = wire = span = 0.0
    depth = 0
    for previous, point in zip(points, points[1:]):
        delay = point["arrival"] - previous["arrival"]
        if point["instance"] and point["instance"] == previous["instance"]:
            cell += delay
            depth += previous is not first or not first["instance"]
        else:
            wire += delay
            span += abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])
    start = points[1] if first["instance"] else first
    return {"start": start, "end": last, "class": classify(start, last), "unit": unit_of(last["instance"]),
            "slack": found["slack"], "depth": depth, "path": last["arrival"] - first["arrival"], "cell": cell,
            "wire": wire, "span": span, "startpoint": found["startpoint"], "endpoint": found["endpoint"],
            "launch": found["launch"], "capture": found["capture"]}


def group_name(pin):
    name = re.sub(r"\[\d+\]", "", pin.rsplit("/", 1)[0] if "/" in pin else pin)
    return re.sub(r"\$\S*", "", name)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def correlate(label, rows, signoff, margin, tolerance):
    mine = {endpoint: row[3] for endpoint, row in rows.items()}
    missing, extra = set(signoff) - set(mine), set(mine) - set(signoff)
    shared = set(mine) & set(signoff)
    gaps = sorted(((mine[name] - signoff[name], name) for name in shared), key=lambda gap: -abs(gap[0]))
    crossed = [name for name in shared if (mine[name] < margin) != (signoff[name] < margin)]
    print(f"Agreement with sign-off's table of {label}: {len(shared)} endpoints in both, "
          f"{len(missing)} only in sign-off's, {len(extra)} only here")
    print(f"  largest difference {gaps[0][0]:+.3f} ps ({gaps[0][1]}), "
          f"{sum(1 for gap, _ in gaps if abs(gap) > tolerance)} beyond {tolerance:g} ps, "
          f"{len(crossed)} on the other side of the margin")
    for gap, name in gaps[:5]:
        if abs(gap) > tolerance:
            print(f"    {gap:+9.3f} ps  {name} (sign-off {signoff[name]:.3f} ps)")
    problems = []
    if missing or extra:
        problems.append(f"{label}: the endpoints differ from sign-off's")
    if abs(gaps[0][0]) > tolerance:
        problems.append(f"{label}: slack differs from sign-off's by up to {abs(gaps[0][0]):.3f} ps")
    return problems


def print_units(census):
    units = sorted({path["unit"] for path in census}, key=lambda unit: (unit == "(top)", unit))
    print(f"  {'unit':18s} {'ends':>5s} {'worst':>7s} " + " ".join(f"{short:>9s}" for short in SHORT))
    for unit in units + ["all"]:
        paths = [path for path in census if unit in ("all", path["unit"])]
        counts = collections.Counter(path["class"] for path in paths)
        print(f"  {unit:18s} {len(paths):5d} {min(path['slack'] for path in paths):7.1f} "
              + " ".join(f"{counts[name]:9d}" for name in CLASSES))


def print_classes(census, margin):
    print(f"  {'class':28s} {'ends':>5s} {'worst':>7s} {'grade':>7s} {'TNS grade':>10s}  worst path")
    for name in CLASSES:
        paths = sorted((path for path in census if path["class"] == name), key=lambda path: path["slack"])
        if not paths:
            print(f"  {name:28s} {0:5d} {'-':>7s} {'-':>7s} {'-':>10s}")
            continue
        tns = sum(path["slack"] - margin for path in paths)
        print(f"  {name:28s} {len(paths):5d} {paths[0]['slack']:7.1f} {paths[0]['slack'] - margin:7.1f} {tns:10.1f}"
              f"  {paths[0]['startpoint']} -> {paths[0]['endpoint']}")


def print_ports(census, margin):
    print(f"  {'direction':9s} {'port':24s} {'ends':>5s} {'worst':>7s} {'grade':>7s}  units reached")
    for direction, key, side in (("input", "input ports", "start"), ("output", "output ports", "end")):
        ports = collections.defaultdict(list)
        for path in census:
            if path["class"] == key:
                ports[path[side]["pin"]].append(path)
        if not ports:
            print(f"  {direction:9s} {'(none)':24s} {0:5d}")
        for port, paths in sorted(ports.items(), key=lambda item: min(path["slack"] for path in item[1])):
            worst = min(path["slack"] for path in paths)
            reached = collections.Counter(path["unit"] if side == "start" else unit_of(path["start"]["instance"])
                                          for path in paths)
            print(f"  {direction:9s} {port:24s} {len(paths):5d} {worst:7.1f} {worst - margin:7.1f}  "
                  + ", ".join(f"{unit} {count}" for unit, count in sorted(reached.items())))


def print_groups(census):
    groups = collections.defaultdict(list)
    for path in census:
        groups[(group_name(path["startpoint"]), group_name(path["endpoint"]), path["class"])].append(path["slack"])
    print(f"  {'ends':>5s} {'worst':>7s}  {'class':28s} launch -> capture")
    for (start, end, name), slacks in sorted(groups.items(), key=lambda item: (-len(item[1]), min(item[1]))):
        print(f"  {len(slacks):5d} {min(slacks):7.1f}  {name:28s} {start} -> {end}")


def print_worst(census, margin, count):
    print(f"  {'rank':>4s} {'slack':>7s} {'grade':>7s} {'depth':>5s} {'path':>7s} {'cell':>7s} {'wire':>6s}"
          f" {'wire%':>5s} {'span um':>8s}  {'class':28s} startpoint -> endpoint")
    for rank, path in enumerate(sorted(census, key=lambda path: path["slack"])[:count], 1):
        print(f"  {rank:4d} {path['slack']:7.1f} {path['slack'] - margin:7.1f} {path['depth']:5d} {path['path']:7.1f}"
              f" {path['cell']:7.1f} {path['wire']:6.1f} {100 * path['wire'] / path['path']:5.1f} {path['span']:8.1f}"
              f"  {path['class']:28s} {path['startpoint']} -> {path['endpoint']}")


def census_of(folder, mode, clock):
    settings, rows = read_endpoints(f"{folder}/census_{mode}_endpoints.tsv")
    paths = read_paths(f"{folder}/census_{mode}_paths.tsv")
    margin = settings["margin"]
    below = {name for name, row in rows.items() if row[3] < margin}
    listed = {name for name in paths if paths[name]["slack"] < margin}
    if below != listed:
        raise CensusError(f"{mode}: {len(below)} endpoints below the margin in the table, "
                          f"{len(listed)} full paths in the report")
    census, steady = [], []
    for name in sorted(below):
        path = analyse(paths[name])
        if abs(path["slack"] - rows[name][3]) > 0.001:
            raise CensusError(f"{mode}: slack of {name} differs between the table and the report")
        # Paths within ring_clk keep their 10 ns period in the grade.
        (census if clock in (path["launch"], path["capture"]) else steady).append(path)
    return settings, rows, census, steady


def main():
    parser = argparse.ArgumentParser(description="Setup endpoints below a margin, by unit and path class.")
    parser.add_argument("--dir", required=True, help="folder of census.tcl's tables")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the same database")
    parser.add_argument("--modes", nargs="+", default=["func"], help="the census mode first, then modes compared")
    parser.add_argument("--clock", default="core_clk", help="the clock whose period shrinks")
    parser.add_argument("--worst", type=int, default=20, help="paths listed in full")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps allowed between the timing and sign-off's")
    options = parser.parse_args()

    problems = []
    try:
        results, signoff = {}, {}
        for mode in options.modes:
            results[mode] = census_of(options.dir, mode, options.clock)
            signoff[mode] = read_signoff(f"{options.signoff}/timing/{mode}/{results[mode][0]['corner']}/sta.tsv")
        settings, rows, census, steady = results[options.modes[0]]
        margin = settings["margin"]
        if not census:
            raise CensusError(f"no endpoint of {options.clock} below the margin")

        print(f"Setup census of {settings['mode']} at {settings['corner']}: {options.clock} "
              f"{settings['core_clk']:g} ps, grade {settings['period']:g} ps, margin {margin:.1f} ps")
        for key in ("database", "parasitics", "constraints"):
            print(f"  {key}: {settings[key]}")
        print(f"  drivers without parasitics: {settings['dangling drivers without parasitics']}, none with a load")
        print(f"  endpoints timed {len(rows)}, below the margin {len(census)}, "
              f"of ring_clk alone (unchanged) {len(steady)}")
        print(f"  worst slack {min(path['slack'] for path in census):.1f} ps, "
              f"{min(path['slack'] for path in census) - margin:.1f} ps at the grade; total at the grade "
              f"{sum(path['slack'] - margin for path in census):.1f} ps")
        print()
        for mode in options.modes:
            problems += correlate(f"{mode} {results[mode][0]['corner']}", results[mode][1], signoff[mode],
                                  results[mode][0]["margin"], options.tolerance)
        print()
        print("Endpoints below the margin by capturing unit and path class")
        print_units(census)
        print()
        print("By path class (slack at the grade is the slack less the margin)")
        print_classes(census, margin)
        print()
        print("Ports")
        print_ports(census, margin)
        print()
        print("Launch and capture registers, bits folded")
        print_groups(census)
        print()
        print(f"Worst {options.worst} paths (ps; depth counts the cells after the launch, span the pin distance)")
        print_worst(census, margin, options.worst)
        for mode in options.modes[1:]:
            other = {path["endpoint"] for path in results[mode][2]}
            own = {path["endpoint"] for path in census}
            print()
            print(f"Mode {mode}: {len(other)} endpoints below the margin, {len(other - own)} not in "
                  f"{options.modes[0]}, {len(own - other)} of {options.modes[0]} not in {mode}")
            for name in sorted(other - own):
                print(f"  added   {name}")
            for name in sorted(own - other):
                print(f"  absent  {name}")
    except CensusError as problem:
        print(f"census could not run: {problem}")
        sys.exit(1)
    if problems:
        print()
        for problem in problems:
            print(f"census: {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
