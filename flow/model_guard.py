# ============================================================================
# model_guard.py : timing model output arcs held to sign-off's arrivals
# ============================================================================
# The router writes each clock to output arc as a sparse table, with clock
# slews as far apart as 0 and 40 ps, from its own timer. Sign-off's timer
# also passes the slews of pins that case analysis holds (the scan_mode
# tree) into the gates they share with output paths, which made one flat
# output path 0.7 ps slower than the router's. views_probe.tcl measures the
# arrival at every output in sign-off's timer over a range of clock slews.
# Each late table is raised, and each early table lowered, by the largest
# amount that it misses a measured arrival by, rounded up to 0.01 ps.

import argparse
import bisect
import math
import re
import sys

# A table that misses its arrival by more than this is taken to be timed
# against another path than its arc, and stops the script.
LIMIT_PS = 10.0


def group_end(text, start):
    depth = 1
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\"\\]+", text) if value]


def interpolate(x, points, values):
    """Linear in one index, extrapolated past the ends, as the timer reads a table."""
    if len(points) == 1:
        return values[0]
    low = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    share = (x - points[low]) / (points[low + 1] - points[low])
    return values[low] + share * (values[low + 1] - values[low])


def decimal(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def derates(path):
    text = open(path).read()
    found = dict(re.findall(r"^set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", text, re.M))
    if set(found) != {"early", "late"}:
        sys.exit(f"model_guard: no design-wide early and late derate in {path}")
    return {"min": float(found["early"]), "max": float(found["late"])}


def output_load(path):
    found = re.findall(r"^set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[all_outputs\]\s*$", open(path).read(), re.M)
    if len(found) != 1:
        sys.exit(f"model_guard: no single load on all outputs in {path}")
    return float(found[0])


def read_probes(path):
    probes = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 7 or fields[0] != "probe":
            sys.exit(f"model_guard: unparsed probe line: {line.strip()[:100]}")
        slew, port = float(fields[1]), fields[2]
        for (side, edge), value in zip((("min", "rise"), ("min", "fall"), ("max", "rise"), ("max", "fall")),
                                       fields[3:]):
            probes.setdefault((port, side, edge), []).append((slew, float(value)))
    return probes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty of the router's timing model")
    parser.add_argument("--probes", required=True, help="output arrivals written by views.tcl")
    parser.add_argument("--sdc", required=True, help="constraints that the model was written under")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.model).read()
    derate = derates(args.sdc)
    load = output_load(args.sdc)
    probes = read_probes(args.probes)
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = dict(re.findall(r'(index_\d)\("([^"]*)"\)', match.group(2)))
        templates[match.group(1)] = [numbers(indices[name]) for name in sorted(indices)]

    edits = []
    guards = {"min": [], "max": []}
    for pin in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        pin_end = group_end(text, pin.end())
        body = text[pin.end():pin_end]
        if not re.search(r"direction\s*:\s*output", body):
            continue
        capacitance = float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", body).group(1))
        for arc in re.finditer(r"\btiming\(\)\s*\{", body):
            arc_end = group_end(body, arc.end())
            group = body[arc.end():arc_end]
            if not re.search(r"timing_type\s*:\s*(rising|falling)_edge", group):
                continue
            side = "min" if "sdf_cond" in group else "max"
            for table in re.finditer(r"\bcell_(rise|fall)\((\w+)\)\s*\{\s*values\((.*?)\);", group, re.S):
                edge, template = table.group(1), table.group(2)
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.group(3))]
                if len(templates[template]) != 2:
                    sys.exit(f"model_guard: {pin.group(1)} cell_{edge} has no slew and load index ({template})")
                slews, loads = templates[template]
                if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                    sys.exit(f"model_guard: {pin.group(1)} cell_{edge} does not fit {template}")
                measured = probes.get((pin.group(1), side, edge))
                if not measured:
                    sys.exit(f"model_guard: no arrival of {pin.group(1)} {side} {edge}")

                # Late tables must reach every arrival, early ones stay under it.
                misses = []
                for slew, arrival in measured:
                    value = interpolate(slew, slews, [interpolate(load + capacitance, loads, row) for row in rows])
                    misses.append((arrival / derate[side] - value) * (1 if side == "max" else -1))
                worst = max(misses)
                if worst > LIMIT_PS:
                    sys.exit(f"model_guard: {pin.group(1)} {side} {edge} misses an arrival by {worst:.3f} ps")
                guard = math.ceil(max(worst, 0.0) * 100) / 100
                guards[side].append((guard, pin.group(1), edge))
                if guard > 0:
                    step = guard if side == "max" else -guard
                    values = ",\\\n ".join('"' + ",".join(decimal(value + step) for value in row) + '"'
                                           for row in rows)
                    start = pin.end() + arc.end() + table.start(3)
                    edits.append((start, start + len(table.group(3)), values))

    if not guards["max"] or not guards["min"]:
        sys.exit("model_guard: no clock to output arcs")
    for start, end, values in sorted(edits, reverse=True):
        text = text[:start] + values + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    for side, name in (("max", "late"), ("min", "early")):
        raised = [entry for entry in guards[side] if entry[0] > 0]
        largest = max(guards[side])
        print(f"model_guard: {name} tables moved {len(raised)} of {len(guards[side])}, "
              f"largest {largest[0]:.2f} ps at {largest[1]} {largest[2]}")


if __name__ == "__main__":
    main()
