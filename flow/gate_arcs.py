# ============================================================================
# gate_arcs.py : Liberty copy with clock gate arcs always enabled
# ============================================================================
# OpenSTA passes no clock edge through an ICG whose enable or test enable is
# held at 1, so in shift mode every register behind a clock gate would go
# unclocked and drop out of the mean clock arrival that the port budgets
# count from. The copy takes the enabling condition off the gate's clock to
# GCLK arc, as sign-off's timing does; every other arc and condition stays.

import argparse
import re

ENABLING = 'when : "(ENA) + (!ENA * SE)";'


def strip_enabling(text):
    lines = []
    groups = []
    removed = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if groups and groups[-1][0] == "pin" and re.match(r"clock_gate_out_pin\s*:\s*true", stripped):
            groups[-1][1] = True
        if len(groups) >= 2 and groups[-1][0] == "timing" and groups[-2][1] and stripped == ENABLING:
            removed += 1
            continue
        opening = re.match(r"(\w+)\s*\(.*\)\s*\{", stripped)
        if opening:
            groups.append([opening.group(1), False])
        elif stripped.startswith("}") and groups:
            groups.pop()
        lines.append(line)
    return "".join(lines), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    text, removed = strip_enabling(open(args.source).read())
    if removed == 0:
        raise SystemExit(f"gate_arcs: no clock gate arc with '{ENABLING}' in {args.source}")
    with open(args.copy, "w") as out:
        out.write(text)
    print(f"gate_arcs: {removed} clock gate arcs enabled in {args.copy}")


if __name__ == "__main__":
    main()
