#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by cell group and by unit
# ============================================================================

import argparse
import collections
import re
import sys

CLOCK_PORTS = ("core_clk", "ring_clk")
MACRO = "fakeram_256x64"
BUFFER = re.compile(r"(BUF|INV|HB\d|CKINVDC)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
THROUGH = {"buffer": ("A", "Y"), "gate": ("CLK", "GCLK")}
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
GROUPS = ("clock network", "registers", "combinational logic", "macros", "fill and tap")
POWERS = ("internal", "switching", "leakage", "total")
TOLERANCE = 1e-9
FLOOR = 1e-12


class BreakdownError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------
def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line '{line.strip()[:120]}'")
            # The timer sums the parts in single precision.
            if abs(sum(values[:3]) - values[3]) > FLOOR + 1e-6 * abs(values[3]):
                raise BreakdownError(f"{path}:{number}: parts do not add up to the total")
            name = plain(fields[0])
            if name in rows:
                raise BreakdownError(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (fields[1], values)
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


# ----------------------------------------------------------------------------
# Netlist and clock network
# ----------------------------------------------------------------------------
def port_bits(statement):
    found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*$", statement)
    if not found:
        raise BreakdownError(f"unparsed port declaration '{' '.join(statement.split())[:120]}'")
    name = plain(found.group(4))
    if found.group(2) is None:
        return [name]
    low, high = sorted((int(found.group(2)), int(found.group(3))))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def read_netlist(path):
    text = open(path).read()
    netlist = {"masters": {}, "pins": {}, "loads": collections.defaultdict(list),
               "aliases": collections.defaultdict(set), "ports": set()}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "wire", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout"):
            netlist["ports"].update(port_bits(statement))
            continue
        if words[0] == "assign":
            found = re.match(r"\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$", statement)
            if not found:
                raise BreakdownError(f"{path}: unparsed assignment '{' '.join(words)[:120]}'")
            left, right = plain(found.group(1)), plain(found.group(2))
            netlist["aliases"][right].add(left)
            netlist["aliases"][left].add(right)
            continue
        found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise BreakdownError(f"{path}: unparsed statement '{' '.join(words)[:120]}'")
        master, name = found.group(1), plain(found.group(2))
        netlist["masters"][name] = master
        connections = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)):
            if nets.startswith("{"):
                nets = nets.strip("{}").split(",")
            else:
                nets = [nets] if nets else []
            for net in nets:
                connections.append((pin, plain(net)))
                netlist["loads"][plain(net)].append((name, pin))
        netlist["pins"][name] = connections
    if not netlist["masters"]:
        raise BreakdownError(f"{path}: no instance")
    return netlist


def kind(master):
    if master == MACRO:
        return "macro"
    if GATE.match(master):
        return "gate"
    if BUFFER.match(master):
        return "buffer"
    if SEQUENTIAL.match(master):
        return "register"
    if PHYSICAL.match(master):
        return "physical"
    return "logic"


# Buffers, inverters and clock gates reached from a clock port through their
# clock input, and the other pins that the clock nets reach.
def clock_network(netlist):
    masters, pins, loads, aliases = (netlist[key] for key in ("masters", "pins", "loads", "aliases"))
    network = set()
    others = collections.Counter()
    waiting = list(CLOCK_PORTS)
    seen = set(waiting)
    while waiting:
        net = waiting.pop()
        for alias in aliases.get(net, ()):
            if alias not in seen:
                seen.add(alias)
                waiting.append(alias)
        for name, pin in loads.get(net, ()):
            role = kind(masters[name])
            if role in THROUGH and pin == THROUGH[role][1]:
                continue
            if role in THROUGH and pin == THROUGH[role][0]:
                network.add(name)
                output = dict(pins[name]).get(THROUGH[role][1])
                if output and output not in seen:
                    seen.add(output)
                    waiting.append(output)
            elif not (role in ("register", "gate", "macro") and pin in ("CLK", "clk")):
                others[f"{masters[name]}/{pin}"] += 1
    if not network:
        raise BreakdownError(f"no clock buffer found from {', '.join(CLOCK_PORTS)}")
    return network, others


# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------
def group_of(name, cell, masters, network):
    if name in network:
        return "clock network"
    if name not in masters and not PHYSICAL.match(cell):
        raise BreakdownError(f"instance {name} ({cell}) is in the power table but not in the netlist")
    if name in masters and masters[name] != cell:
        raise BreakdownError(f"instance {name} is {cell} in the power table and {masters[name]} in the netlist")
    return {"register": "registers", "gate": "registers", "macro": "macros",
            "physical": "fill and tap"}.get(kind(cell), "combinational logic")


def prefix(name):
    return name.split(".", 1)[0] if "." in name else None


# Synthesis flattened the units, so their logic cells and the repairs'
# buffers carry no prefix. Such a cell is given the unit that most of its
# loads belong to, found through the fan-out up to the named registers and
# macros. The clock network, the port buffers and cells that reach only
# ports stay at the top.
def units_by_fanout(netlist, network):
    masters, pins, loads, aliases, ports = (netlist[key] for key in ("masters", "pins", "loads", "aliases", "ports"))
    units = {}
    for name in masters:
        if prefix(name):
            units[name] = prefix(name)
        elif name in network or any(net in ports or aliases.get(net, set()) & ports for _, net in pins[name]):
            units[name] = "(top)"

    def fanout(name):
        found = []
        for pin, net in pins[name]:
            if pin not in OUTPUTS:
                continue
            for other in [net, *aliases.get(net, ())]:
                found.extend(load for load, load_pin in loads.get(other, ()) if load_pin not in OUTPUTS)
        return found

    for start in masters:
        if start in units:
            continue
        stack = [start]
        opened = {start}
        while stack:
            name = stack[-1]
            waiting = [load for load in fanout(name) if load not in units and load not in opened]
            if waiting:
                opened.update(waiting)
                stack.extend(waiting)
                continue
            stack.pop()
            if name in units:
                continue
            votes = collections.Counter(units[load] for load in fanout(name) if units.get(load, "(top)") != "(top)")
            units[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "(top)"
    return units


def breakdown(rows, masters, network, units_of):
    groups = collections.defaultdict(lambda: [0.0] * 4)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for name, (cell, values) in rows.items():
        group = group_of(name, cell, masters, network)
        counts[group] += 1
        for index, value in enumerate(values):
            groups[group][index] += value
        unit = units_of.get(name, "(top)")
        units[unit][group] += values[3]
        units[unit]["leakage"] += values[2]
        units[unit]["count"] += 1
        if unit != "(top)" and not prefix(name):
            units[unit]["by fan-out"] += 1
    missing = [name for name, master in masters.items() if name not in rows and not PHYSICAL.match(master)]
    if missing:
        raise BreakdownError(f"{len(missing)} netlist instances have no power row, first {missing[0]}")
    return groups, units, counts


def check_totals(rows, groups, units):
    total = sum(values[3] for _, values in rows.values())
    by_group = sum(values[3] for values in groups.values())
    by_unit = sum(sum(row[group] for group in GROUPS) for row in units.values())
    for label, figure in (("groups", by_group), ("units", by_unit)):
        if abs(figure - total) > FLOOR + TOLERANCE * abs(total):
            raise BreakdownError(f"{label} add up to {figure * 1e3:.6f} mW, the file to {total * 1e3:.6f} mW")
    return total


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def milliwatts(value):
    return f"{value * 1e3:10.3f}"


def print_groups(runs, macro_mw):
    print("Power by group (mW)")
    if len(runs) == 1:
        result = runs[0][1]
        print(f"  {'group':20s} {'cells':>7s} " + " ".join(f"{power:>10s}" for power in POWERS) + f" {'share':>7s}")
        for group in GROUPS:
            values = result["groups"][group]
            print(f"  {group:20s} {result['counts'][group]:7d} " + " ".join(milliwatts(value) for value in values)
                  + f" {100 * values[3] / result['total']:6.1f}%")
        sums = [sum(values[index] for values in result["groups"].values()) for index in range(4)]
        print(f"  {'file total':20s} {sum(result['counts'].values()):7d} "
              + " ".join(milliwatts(value) for value in sums))
    else:
        header = " ".join(f"{label + ' ' + power:>17s}" for label, _ in runs for power in ("leakage", "total"))
        print(f"  {'group':20s} {'cells':>15s} {header} {'change':>10s}")
        for group in GROUPS:
            figures = [result["groups"][group] for _, result in runs]
            cells = "/".join(str(result["counts"][group]) for _, result in runs)
            print(f"  {group:20s} {cells:>15s} "
                  + " ".join(f"{milliwatts(values[2]):>17s} {milliwatts(values[3]):>17s}" for values in figures)
                  + f" {milliwatts(figures[1][3] - figures[0][3])}")
        leakages = [sum(values[2] for values in result["groups"].values()) for _, result in runs]
        print(f"  {'file total':20s} {'':>15s} "
              + " ".join(f"{milliwatts(leakage):>17s} {milliwatts(result['total']):>17s}"
                         for leakage, (_, result) in zip(leakages, runs))
              + f" {milliwatts(runs[1][1]['total'] - runs[0][1]['total'])}")
    if macro_mw:
        texts = []
        for label, result in runs:
            added = result["counts"]["macros"] * macro_mw * 1e-3
            texts.append(f"{label} {(result['total'] + added) * 1e3:.3f} mW")
        print(f"  with the {macro_mw:g} mW that sign-off adds for each macro: " + ", ".join(texts))


def print_units(runs):
    first = runs[0][1]["units"]
    names = sorted(set().union(*(result["units"] for _, result in runs)),
                   key=lambda unit: (unit == "(top)", -first.get(unit, {}).get("total", 0.0), unit))
    print("Power by unit (mW)")
    if len(runs) == 1:
        print(f"  {'unit':16s} {'cells':>7s} {'by fan-out':>10s} {'clock':>10s} {'registers':>10s} {'logic':>10s} {'macros':>10s}"
              f" {'leakage':>10s} {'total':>10s}")
        for unit in names:
            row = first[unit]
            print(f"  {unit:16s} {int(row['count']):7d} {int(row['by fan-out']):10d} {milliwatts(row['clock network'])}"
                  f" {milliwatts(row['registers'])}"
                  f" {milliwatts(row['combinational logic'] + row['fill and tap'])} {milliwatts(row['macros'])}"
                  f" {milliwatts(row['leakage'])} {milliwatts(row['total'])}")
    else:
        print(f"  {'unit':16s} {'cells':>15s} " + " ".join(f"{label + ' total':>17s}" for label, _ in runs)
              + f" {'change':>10s}")
        for unit in names:
            rows = [result["units"].get(unit, {}) for _, result in runs]
            cells = "/".join(str(int(row.get("count", 0))) for row in rows)
            figures = [row.get("total", 0.0) for row in rows]
            print(f"  {unit:16s} {cells:>15s} " + " ".join(f"{milliwatts(value):>17s}" for value in figures)
                  + f" {milliwatts(figures[1] - figures[0])}")
    sums = [sum(row["total"] for row in result["units"].values()) for _, result in runs]
    if len(runs) == 1:
        print(f"  {'file total':16s} {'':>18s} " + " ".join(milliwatts(value) for value in sums[:1]))
    else:
        print(f"  {'file total':16s} {'':>15s} " + " ".join(f"{milliwatts(value):>17s}" for value in sums))


def read_repairs(paths):
    groups = collections.defaultdict(set)
    for path in paths:
        with open(path) as table:
            if table.readline().rstrip("\n").split("\t") != ["step", "change", "instance", "before", "after"]:
                raise BreakdownError(f"{path}: not a repair list")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise BreakdownError(f"{path}:{number}: unparsed line '{line.strip()[:120]}'")
                step, change, name = fields[:3]
                if change == "removed":
                    continue
                group = "hold buffers" if step.startswith("hold") and change == "added" else f"{step} {change}"
                groups[group].add(plain(name))
    return groups


def print_repairs(runs, repairs):
    print("Power of repair cells still present (mW)")
    print(f"  {'cells':20s} " + " ".join(f"{label + ' cells':>14s} {label + ' total':>14s} {label + ' leakage':>14s}"
                                          for label, _ in runs))
    for group in sorted(repairs):
        figures = []
        for _, result in runs:
            present = [result["rows"][name][1] for name in repairs[group] if name in result["rows"]]
            figures.append(f"{len(present):14d} {milliwatts(sum(values[3] for values in present)):>14s}"
                           f" {milliwatts(sum(values[2] for values in present)):>14s}")
        print(f"  {group:20s} " + " ".join(figures))


def analyse(path, netlist):
    cells = read_netlist(netlist)
    network, others = clock_network(cells)
    units_of = units_by_fanout(cells, network)
    print(f"{path}: netlist {netlist}")
    print(f"  clock network: {len(network)} cells reached from {' and '.join(CLOCK_PORTS)}")
    print("  other clock loads: " + (", ".join(f"{pin} {count}" for pin, count in sorted(others.items())) or "none"))
    rows = read_instances(path)
    groups, units, counts = breakdown(rows, cells["masters"], network, units_of)
    for row in units.values():
        row["total"] = sum(row[group] for group in GROUPS)
    total = check_totals(rows, groups, units)
    return {"groups": groups, "units": units, "counts": counts, "total": total, "rows": rows}


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cell group and by unit.")
    parser.add_argument("--instances", required=True, help="sign-off power table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--compare", help="a later power table, printed beside the first")
    parser.add_argument("--compare-netlist", help="netlist of the later layout (default: --netlist)")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="power that sign-off adds for each macro outside the table")
    parser.add_argument("--repairs", nargs="*", default=[], help="repair lists whose cells are summed apart")
    parser.add_argument("--expect-mw", type=float,
                        help="sign-off's power figure, checked to 0.01 mW with --macro-mw added")
    options = parser.parse_args()

    try:
        runs = [("before", analyse(options.instances, options.netlist))]
        if options.compare:
            runs.append(("after", analyse(options.compare, options.compare_netlist or options.netlist)))
        print()
        print_groups(runs, options.macro_mw)
        print()
        print_units(runs)
        if options.repairs:
            print()
            print_repairs(runs, read_repairs(options.repairs))
        if options.expect_mw is not None:
            result = runs[0][1]
            figure = (result["total"] + result["counts"]["macros"] * options.macro_mw * 1e-3) * 1e3
            if abs(figure - options.expect_mw) > 0.01:
                raise BreakdownError(f"total {figure:.3f} mW, sign-off's figure {options.expect_mw:.3f} mW")
            print(f"\ntotal {figure:.3f} mW matches sign-off's {options.expect_mw:.2f} mW")
    except (BreakdownError, OSError, UnicodeDecodeError) as problem:
        print(f"power breakdown could not run: {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
