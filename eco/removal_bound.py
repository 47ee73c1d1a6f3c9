# ============================================================================
# removal_bound.py : most hold buffer removals within the nets goal
# ============================================================================
# Reads the table of flow/recover_bound.tcl: for each hold buffer of release
# 1.1, its nets, whether a port sits on them, the worst early slack through
# its loads over every mode and corner, and its own stage delay on that
# path (ps). A removal costs one net and each run of removed buffers one
# more, so the removals that the nets goal allows depend on how many removed
# buffers can follow one another on a path.
#
# The bound is generous, so that a goal beyond it is out of reach whatever
# order or choice a recovery makes:
# - a set of buffers on one tree of hold buffers may go together where the
#   least slack among them, less the sum of their stage delays, keeps the
#   recovery's margin and guard (the other buffers of the tree and other
#   paths through the removed ones are not checked);
# - buffers on a net of a port, which the recovery keeps, are candidates,
#   and buffers with no timed path through their loads go at no cost;
# - every net of resized or put-back cells is left out of the count;
# - the choice over trees is the linear relaxation of the knapsack, which is
#   at least the best whole choice.
# The script exits 1 on anything it cannot read.

import argparse
import itertools
import sys
import tomllib

MARGIN_PS = 5.0 + 1.0   # the specification's ECO hold margin and the recovery's guard
DELAY_SHARE = 1.0       # share of a buffer's stage delay that its removal takes off the slack
ENUMERATE = 12          # trees up to this size are searched in full


def fail(text):
    print(f"removal_bound: {text}")
    sys.exit(1)


def goals(path):
    try:
        config = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    bounds = {(goal.get("figure"), key): goal[key] for goal in config.get("goal", []) for key in ("min", "max") if key in goal}
    for wanted in (("cells_removed", "min"), ("nets_rerouted", "max")):
        if wanted not in bounds:
            fail(f"{path} has no {wanted[1]} goal on {wanted[0]}")
    return int(bounds[("cells_removed", "min")]), int(bounds[("nets_rerouted", "max")])


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "in_net", "out_net", "port", "slack_ps", "delay_ps"]:
        fail(f"{path} has no header of the expected columns")
    buffers = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields")
        name, in_net, out_net, port, slack, delay = fields
        try:
            timed = slack != "" and delay != ""
            buffers[name] = (in_net, out_net, port == "1",
                             float(slack) if timed else 1e30, float(delay) if timed else 0.0, timed)
        except ValueError:
            fail(f"{path}:{number}: unreadable figure")
    if not buffers:
        fail(f"no hold buffer in {path}")
    return buffers


def runs_of(members, chosen, parent):
    """Runs among chosen buffers: a chosen buffer whose parent is not chosen starts one."""
    return sum(1 for name in chosen if parent.get(name) not in chosen)


def options(members, buffers, parent):
    """Least runs for each number of removals in one tree, under the generous check."""
    free = members
    best = {0: 0}
    if len(free) <= ENUMERATE:
        for size in range(1, len(free) + 1):
            for chosen in itertools.combinations(free, size):
                slack = min(buffers[name][3] for name in chosen)
                if slack - DELAY_SHARE * sum(buffers[name][4] for name in chosen) < MARGIN_PS:
                    continue
                runs = runs_of(members, set(chosen), parent)
                if size not in best or runs < best[size]:
                    best[size] = runs
        return best, False
    # Larger trees: the buffers in order of delay, each size taken as one run
    order = sorted(free, key=lambda name: buffers[name][4])
    total = 0.0
    least = 1e30
    for size, name in enumerate(order, 1):
        total += DELAY_SHARE * buffers[name][4]
        least = min(least, buffers[name][3])
        if least - total < MARGIN_PS:
            break
        best[size] = 1
    return best, True


def runs_first(trees, buffers, parent, goal_removed, goal_nets, masters):
    """What a recovery that removes whole runs first can reach."""
    runs = []
    singles = []
    for members in trees.values():
        candidates = [name for name in members if not buffers[name][2]]
        best = ()
        best_left = -1e30
        if 2 <= len(candidates) <= ENUMERATE:
            for size in range(len(candidates), 1, -1):
                for chosen in itertools.combinations(candidates, size):
                    if runs_of(members, set(chosen), parent) != 1:
                        continue
                    left = min(buffers[name][3] for name in chosen) - DELAY_SHARE * sum(buffers[name][4] for name in chosen)
                    if left >= MARGIN_PS and left > best_left:
                        best, best_left = chosen, left
                if best:
                    break
        if best:
            runs.append(best)
            continue
        alone = [name for name in candidates
                 if buffers[name][5] and buffers[name][3] - DELAY_SHARE * buffers[name][4] >= MARGIN_PS]
        if alone:
            singles.append(max(alone, key=lambda name: masters.get(name, 0.0)))
    in_runs = sum(len(run) for run in runs)
    singles.sort(key=lambda name: -masters.get(name, 0.0))
    wanted = max(0, goal_removed - in_runs)
    taken = singles[:wanted]
    nets = in_runs + len(runs) + 2 * len(taken)
    print(f"runs first, to {goal_removed} removals")
    rows = [
        ("runs of two or more that timing allows", len(runs)),
        ("buffers in them", in_runs),
        ("trees with a single removal only", len(singles)),
        ("single removals taken", len(taken)),
        ("removals", in_runs + len(taken)),
        ("nets changed by removals", nets),
    ]
    if masters:
        area = sum(masters.get(name, 0.0) for run in runs for name in run) + sum(masters.get(name, 0.0) for name in taken)
        rows.append(("area of removed buffers, um2", round(area)))
    for label, value in rows:
        print(f"{label:<48}{value:>8}")
    if in_runs + len(taken) < goal_removed:
        print(f"removal_bound: runs first reach only {in_runs + len(taken)} removals")
    print(f"removal_bound: runs first need about {nets} nets against the goal of {goal_nets}")


def read_masters(path):
    """Area of each hold buffer from a netlist, in um2."""
    import re
    sizes = {"BUFx2_ASAP7_75t_L": 0.324 * 0.27, "BUFx3_ASAP7_75t_L": 0.378 * 0.27, "BUFx4_ASAP7_75t_L": 0.432 * 0.27}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    masters = {}
    for cell, name in re.findall(r"^\s*(BUF\w+)\s+(hold\w+)\s*\(", text, re.M):
        if cell not in sizes:
            fail(f"{path}: no area for {cell}")
        masters[name] = sizes[cell]
    if not masters:
        fail(f"no hold buffer in {path}")
    return masters


def main():
    global MARGIN_PS, DELAY_SHARE
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the goals")
    parser.add_argument("--margin", type=float, default=MARGIN_PS, help="slack kept after the removals, ps")
    parser.add_argument("--delay-share", type=float, default=DELAY_SHARE,
                        help="share of the stage delay that a removal takes off the slack")
    parser.add_argument("--runs-first", action="store_true",
                        help="also estimate a recovery that removes whole runs first, to the removals goal")
    parser.add_argument("--netlist", help="netlist of the start, for the area of the removed buffers")
    args = parser.parse_args()
    MARGIN_PS, DELAY_SHARE = args.margin, args.delay_share
    goal_removed, goal_nets = goals(args.config)
    buffers = read_table(args.table)

    driver = {out_net: name for name, (_, out_net, _, _, _, _) in buffers.items()}
    parent = {name: driver[in_net] for name, (in_net, _, _, _, _, _) in buffers.items() if in_net in driver}
    trees = {}
    for name in buffers:
        root = name
        seen = set()
        while root in parent:
            if root in seen:
                fail(f"loop of hold buffers at {root}")
            seen.add(root)
            root = parent[root]
        trees.setdefault(root, []).append(name)

    # Upper concave hull of removals against nets in each tree, as segments
    segments = []
    alone = 0
    most = 0
    large = 0
    for members in trees.values():
        best, generous = options(members, buffers, parent)
        large += generous
        points = sorted((size + runs, size) for size, runs in best.items())
        most += max(best)
        if max(best) == 1:
            alone += 1
        hull = [points[0]]
        for point in points[1:]:
            if point[1] <= hull[-1][1]:
                continue
            while len(hull) >= 2:
                (c1, k1), (c2, k2) = hull[-2], hull[-1]
                if (k2 - k1) * (point[0] - c1) <= (point[1] - k1) * (c2 - c1):
                    hull.pop()
                else:
                    break
            hull.append(point)
        for (c1, k1), (c2, k2) in zip(hull, hull[1:]):
            segments.append(((k2 - k1) / (c2 - c1), c2 - c1, k2 - k1))

    segments.sort(key=lambda segment: -segment[0])
    budget = float(goal_nets)
    removals = 0.0
    for slope, cost, gain in segments:
        if budget <= 0:
            break
        take = min(1.0, budget / cost)
        removals += take * gain
        budget -= take * cost

    untimed = sum(1 for value in buffers.values() if not value[5])
    ports = sum(1 for value in buffers.values() if value[2])
    rows = [
        ("hold buffers in the table", len(buffers)),
        ("on a net of a port", ports),
        ("with no timed path through their loads", untimed),
        ("trees of hold buffers", len(trees)),
        ("trees searched by delay order only", large),
        ("trees where at most one buffer can go", alone),
        ("removals that timing allows, with no nets goal", most),
        (f"most removals within {goal_nets} nets", int(removals)),
    ]
    print(f"margin {MARGIN_PS} ps, {DELAY_SHARE:.0%} of each stage delay")
    for label, value in rows:
        print(f"{label:<48}{value:>8}")
    if args.runs_first:
        runs_first(trees, buffers, parent, goal_removed, goal_nets, read_masters(args.netlist) if args.netlist else {})
    if removals < goal_removed:
        print(f"removal_bound: at most {int(removals)} removals fit within {goal_nets} nets, below the goal of {goal_removed}")
    else:
        print(f"removal_bound: up to {int(removals)} removals may fit within {goal_nets} nets, at or above the goal of {goal_removed}")


if __name__ == "__main__":
    main()
