#!/usr/bin/env python3
# ============================================================================
# reset_check.py : no control output is unknown after reset
# ============================================================================
# Four-state simulation of the RTL: both resets are held low with both
# clocks running and every other input at 0, then released. Every one-bit
# output is then sampled at each rising edge of its clock and must be 0 or 1.
#
# Sampling starts at the fourth edge after the release. Edges 1 and 2 pass
# the release through the two-flop reset synchronizer, edge 3 is the first
# one the registers take out of reset, so the value seen at edge 4 is the
# first one the design computes by itself.

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

BENCH = "reset_check_tb"
FIRST_EDGE = 4
CLOCKS = {"core": "core_clk", "ring": "ring_clk"}
RESETS = {"core_clk": "core_rst_n", "ring_clk": "ring_rst_n"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Ports of the top
# ----------------------------------------------------------------------------
def top_ports(files, top):
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        found = re.search(r"\bmodule\s+" + top + r"\b(.*?)\);", text, re.S)
        if not found:
            continue
        ports = []
        for direction, width, name in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:signed\s+)?(\[[^\]]*\])?\s*(\w+)", found.group(1)):
            bits = 1
            if width:
                bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width)
                if not bounds:
                    raise CheckError(f"port {name} of {top} has a width the check cannot read: {width}")
                bits = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
            ports.append((direction, bits, name))
        if not ports:
            raise CheckError(f"no ports read from module {top} in {path}")
        return ports
    raise CheckError(f"module {top} not found in the design files")


def domain_of(name):
    return "ring" if name.startswith("ring_") else "core"


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------
def write_harness(path, top, ports, periods, hold_ns, run_ns):
    controls = [name for direction, bits, name in ports if direction == "output" and bits == 1]
    names = {name for _, _, name in ports}
    for needed in list(CLOCKS.values()) + list(RESETS.values()):
        if needed not in names:
            raise CheckError(f"{top} has no port {needed}")
    lines = ["`timescale 1ns/1ps", f"module {BENCH};"]
    for clock in CLOCKS.values():
        lines.append(f"    reg {clock} = 1'b0;")
    for reset in RESETS.values():
        lines.append(f"    reg {reset} = 1'b0;")
    connections = []
    for direction, bits, name in ports:
        width = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "input" and name not in CLOCKS.values() and name not in RESETS.values():
            lines.append(f"    reg {width}{name} = {bits}'d0;")
        elif direction != "input":
            lines.append(f"    wire {width}{name};")
        connections.append(f"        .{name}({name})")
    lines += [f"    {top} dut (", ",\n".join(connections), "    );", ""]

    lines.append("    // Clocks at their functional periods")
    for domain, clock in CLOCKS.items():
        lines.append(f"    always #{periods[clock] / 2:.4f} {clock} = ~{clock};")
    lines += [
        "",
        "    // Release between edges of both clocks",
        "    reg released = 1'b0;",
        "    initial begin",
        f"        #{hold_ns:.4f};",
        "        released = 1'b1;",
    ]
    for reset in RESETS.values():
        lines.append(f"        {reset} = 1'b1;")
    lines += [f"        #{run_ns:.4f};", "        $finish;", "    end", ""]

    lines.append("    // Outputs seen at each rising edge, before the edge acts")
    for domain, clock in CLOCKS.items():
        outputs = [name for name in controls if domain_of(name) == domain]
        if not outputs:
            continue
        lines += [
            f"    integer {domain}_edge = 0;",
            f"    always @(posedge {clock}) if (released) begin",
            f"        {domain}_edge = {domain}_edge + 1;",
            f'        $display("EDGE {domain} %0d ' + " ".join("%b" for _ in outputs) + f'", {domain}_edge, '
            + ", ".join(outputs) + ");",
            "    end",
        ]
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return controls


# ----------------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------------
def run_check(files, top, simulator, build, seed, hold_ns, run_ns, periods, timeout):
    os.makedirs(build, exist_ok=True)
    ports = top_ports(files, top)
    harness = os.path.join(build, f"{BENCH}.v")
    controls = write_harness(harness, top, ports, periods, hold_ns, run_ns)
    if not controls:
        raise CheckError(f"{top} has no one-bit output")
    filelist = os.path.join(build, "files.f")
    with open(filelist, "w") as out:
        out.write("\n".join(files + [harness]) + "\n")

    command = shlex.split(simulator) + ["-f", filelist, "--top", BENCH, "--seed", str(seed)]
    run = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(build, "simulation.log"), "w") as out:
        out.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckError(f"the simulator ended with status {run.returncode}:\n" + (run.stderr or run.stdout)[-2000:])

    samples = {name: [] for name in controls}
    for domain in CLOCKS:
        outputs = [name for name in controls if domain_of(name) == domain]
        for line in re.findall(rf"^EDGE {domain} (\d+) (.*)$", run.stdout, re.M):
            edge, values = int(line[0]), line[1].split()
            if len(values) != len(outputs):
                raise CheckError(f"unparsed line 'EDGE {domain} {line[0]} {line[1]}'")
            if edge >= FIRST_EDGE:
                for name, value in zip(outputs, values):
                    samples[name].append((edge, value.lower()))

    results = {}
    for name in controls:
        seen = samples[name]
        clock = CLOCKS[domain_of(name)]
        if not seen:
            results[name] = (False, f"{clock}, no edge sampled")
            continue
        unknown = [edge for edge, value in seen if value not in ("0", "1")]
        values = sorted({value for _, value in seen})
        changes = sum(1 for a, b in zip(seen, seen[1:]) if a[1] != b[1])
        span = f"edges {seen[0][0]} to {seen[-1][0]}"
        if unknown:
            figure = f"{clock}, {len(unknown)} of {len(seen)} {span} unknown, first at edge {unknown[0]}, values {'/'.join(values)}"
        else:
            figure = f"{clock}, {seen[0][1]} at edge {seen[0][0]}, {changes} changes, known at all {len(seen)} {span}"
        results[name] = (not unknown, figure)
    return results


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The copy of the RTL loses the reset of one output register: its line in
# the reset branch goes, so the register keeps its unknown start.
def damage_copy(files, target, copy_dir):
    pattern = re.compile(r"(if\s*\(\s*\w*reset\w*\s*\)\s*begin\s*\n)(\s*" + re.escape(target) + r"\s*<=\s*[^;]+;[^\n]*\n)")
    copies, hits = [], 0
    shutil.rmtree(copy_dir, ignore_errors=True)
    os.makedirs(copy_dir)
    for path in files:
        text = open(path).read()
        found = len(pattern.findall(text))
        if found:
            text = pattern.sub(r"\1", text)
            hits += found
            print(f"self-test: reset of {target} removed in a copy of {path}")
        copy = os.path.join(copy_dir, os.path.basename(path))
        with open(copy, "w") as out:
            out.write(text)
        copies.append(copy)
    if hits != 1:
        raise CheckError(f"the reset of {target} was found {hits} times in the RTL, not once")
    return copies


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the RTL.")
    parser.add_argument("--simulate", required=True, help="simulator command")
    parser.add_argument("--models", default="tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/reset_check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold-ns", type=float, default=100.3)
    parser.add_argument("--run-ns", type=float, default=200.0)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--damage", default="write_valid", help="register that loses its reset")
    parser.add_argument("--damage-output", default="mc_write_valid", help="output that the damaged register drives")
    options = parser.parse_args()

    passed = failed = 0
    try:
        design = json.load(open(options.design))
        # Sources are named from the project's root, as sign-off reads them.
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        files = [os.path.join(root, path) for path in design["files"]] + \
                [os.path.abspath(model) for model in options.models.split()]
        for path in files:
            if not os.path.exists(path):
                raise CheckError(f"missing file {path}")
        periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
        for clock in CLOCKS.values():
            if clock not in periods:
                raise CheckError(f"design.json gives no period for {clock}")
        build = os.path.abspath(options.out)
        if options.selftest:
            build = os.path.join(build, "selftest")
            files = damage_copy(files, options.damage, os.path.join(build, "rtl"))

        results = run_check(files, design["top"], options.simulate, build, options.seed,
                            options.hold_ns, options.run_ns, periods, options.timeout)
        label = "damaged RTL copy" if options.selftest else "RTL"
        print(f"{label} of {design['top']}, seed {options.seed}, resets released at {options.hold_ns} ns, "
              f"sampled from edge {FIRST_EDGE} after release for {options.run_ns} ns:")
        for name, (known, figure) in results.items():
            print(f"  {name:20s} {figure}  {'pass' if known else 'FAIL'}")
        if options.selftest:
            seen = options.damage_output in results and not results[options.damage_output][0]
            print(f"  unknown {options.damage_output} seen: {'yes' if seen else 'NO'}")
            passed, failed = (1, 0) if seen else (0, 1)
        else:
            passed = sum(1 for known, _ in results.values() if known)
            failed = len(results) - passed
    except (CheckError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as problem:
        print(f"reset check could not run: {problem}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
