# ============================================================================
# rerouted_nets.py : nets changed by the hold buffer removals
# ============================================================================
# Compares the start and final netlists of the recovery. Every removed
# buffer deletes one net, and every run of removed buffers that share a path
# changes one more, the net that now drives the run's loads. A net goal can
# therefore be met at a given number of removals only where enough runs hold
# two or more buffers. The script exits 1 on anything it cannot read.

import argparse
import collections
import re
import sys
import tomllib

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\?[^\s()]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
FILL = ("FILLER", "DECAP", "TAPCELL")


def fail(text):
    print(f"rerouted_nets: {text}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS or cell.startswith(FILL):
            continue
        instances[name] = (cell, dict(PIN.findall(body)))
    if not instances:
        fail(f"no instance in {path}")
    return instances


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the goals")
    args = parser.parse_args()
    goal_removed, goal_nets = goals(args.config)

    start = read_netlist(args.start)
    final = read_netlist(args.final)

    # Hold buffers and their nets
    buffers = {}
    for name, (cell, pins) in start.items():
        if not name.startswith("hold") or not cell.startswith("BUF"):
            continue
        if "A" not in pins or "Y" not in pins:
            fail(f"hold buffer {name} without A or Y")
        buffers[name] = (pins["A"], pins["Y"])
    if not buffers:
        fail("no hold buffer in the start netlist")
    removed = {name for name in buffers if name not in final}
    if not removed:
        fail("no hold buffer removed")
    lost = [name for name in start if name not in final and name not in buffers]
    if lost:
        fail(f"{len(lost)} removed cells are not hold buffers, first {lost[0]}")

    # Runs of removed buffers: a removed buffer joins the run of the removed
    # buffer that drives its input
    driver_of = {output: name for name, (_, output) in buffers.items()}
    run_of = {}
    for name in removed:
        head = name
        while buffers[head][0] in driver_of and driver_of[buffers[head][0]] in removed:
            head = driver_of[buffers[head][0]]
        run_of[name] = buffers[head][0]
    runs = collections.Counter(run_of.values())
    deleted = len(removed)
    joined = len(runs)
    single = sum(1 for count in runs.values() if count == 1)
    longer = joined - single
    in_longer = deleted - single

    # Chains of hold buffers in the start netlist
    chains = collections.Counter()
    for name in buffers:
        head = name
        while buffers[head][0] in driver_of:
            head = driver_of[buffers[head][0]]
        chains[buffers[head][0]] += 1
    sizes = collections.Counter(chains.values())

    # Most removals that the goal on nets allows, with the runs of two or
    # more buffers as found: each single removal then costs two nets
    bound = (goal_nets - in_longer - longer) // 2 + in_longer

    rows = [
        ("hold buffers at the start", len(buffers)),
        ("chains of hold buffers", len(chains)),
        ("removed hold buffers", deleted),
        ("nets deleted", deleted),
        ("nets joined", joined),
        ("nets changed by removals", deleted + joined),
        ("runs of one removed buffer", single),
        ("runs of two or more", longer),
        ("buffers in runs of two or more", in_longer),
        (f"most removals within {goal_nets} nets", bound),
    ]
    for label, value in rows:
        print(f"{label:<40} {value:>8}")
    print("chain length  chains")
    for length in sorted(sizes):
        print(f"{length:>12}  {sizes[length]:>6}")
    if bound >= goal_removed:
        print(f"rerouted_nets: {goal_removed} removals fit within {goal_nets} nets")
    else:
        print(f"rerouted_nets: at most {bound} removals fit within {goal_nets} nets, "
              f"below the goal of {goal_removed}")


if __name__ == "__main__":
    main()
