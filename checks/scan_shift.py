#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift patterns through every scan chain of a netlist
# ============================================================================
# Each chain is traced in the netlist from scan_out back to scan_in, through
# the scan flip-flops (SI to QN, inverting) and the buffers and inverters
# that repair put on the links, which gives its length and polarity. The
# netlist is then simulated in shift mode with a pseudo-random pattern at
# every scan_in, and each scan_out must give its pattern back after exactly
# the chain's length in cycles, with the chain's polarity. In four states an
# unknown bit at scan_out after that many cycles fails too.

import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

CHAINS = 17
EXTRA_CYCLES = 256
MATCH_BITS = 128
TOP = "meknes_lce"
BENCH = "scan_shift_tb"

SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*$")
LIBERTY_GROUPS = [
    "AO_{}_TT_nldm_211120.lib.gz",
    "INVBUF_{}_TT_nldm_220122.lib.gz",
    "OA_{}_TT_nldm_211120.lib.gz",
    "SIMPLE_{}_TT_nldm_211120.lib.gz",
    "SEQ_{}_TT_nldm_220123.lib",
]
FLAVOURS = ["LVT", "RVT", "SLVT"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if modules != [TOP]:
        raise CheckError(f"{path}: expected the one module {TOP}, found {modules}")
    ports, aliases, instances = {}, {}, []
    port_pattern = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*$", re.S)
    assign_pattern = re.compile(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
    instance_pattern = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")

    statements = text.split(";")
    for statement in statements[1:]:
        if not statement.strip() or statement.strip() == "endmodule":
            continue
        if re.match(r"\s*wire\b", statement):
            continue
        found = port_pattern.match(statement)
        if found:
            direction, high, low, name = found.groups()
            ports[name] = (direction, int(high) if high else None, int(low) if low else None)
            continue
        found = assign_pattern.match(statement)
        if found:
            aliases[found.group(1)] = found.group(2)
            continue
        found = instance_pattern.match(statement)
        if found:
            cell, name, connections = found.groups()
            pins = {pin: net.strip() for pin, net in pin_pattern.findall(connections)}
            instances.append((cell, name, pins))
            continue
        raise CheckError(f"{path}: unparsed statement '{' '.join(statement.split())[:120]}'")
    return ports, aliases, instances


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's Liberty gives functional models of its logic cells and flip-flops;
# the clock gate and the SRAM come from the bench models, and physical-only
# cells are empty modules.
def make_models(instances, platform, models, build):
    liberty_dir = os.path.join(platform, "lib", "NLDM")
    reads = []
    for flavour in FLAVOURS:
        for group in LIBERTY_GROUPS:
            path = os.path.join(liberty_dir, "asap7sc7p5t_" + group.format(flavour))
            if not os.path.exists(path):
                raise CheckError(f"missing Liberty {path}")
            reads.append(f"read_liberty -ignore_miss_func {path}")
    library = os.path.join(build, "cells.v")
    script = "; ".join(reads + [f"write_verilog -noattr {library}"])
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError("yosys could not write the cell models:\n" + run.stderr[-2000:])

    sources = [library] + models
    directions, bodies = {}, {}
    for source in sources:
        text = open(source).read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            outputs = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
            inputs = set(re.findall(r"\binput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
            directions[name] = (inputs, outputs)
            bodies[name] = body

    physical = sorted({cell for cell, _, _ in instances if PHYSICAL.match(cell) and cell not in directions})
    with open(os.path.join(build, "physical_cells.v"), "w") as out:
        for cell in physical:
            out.write(f"module {cell};\nendmodule\n")
    missing = sorted({cell for cell, _, _ in instances if cell not in directions and cell not in physical})
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")

    # Single-input cells without state are buffers or inverters.
    kinds = {}
    for name, (inputs, outputs) in directions.items():
        body = bodies[name]
        if len(inputs) == 1 and len(outputs) == 1 and "always" not in body:
            kinds[name] = "inverter" if body.count("~") % 2 else "buffer"
    return sources + [os.path.join(build, "physical_cells.v")], directions, kinds


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def trace_chains(ports, aliases, instances, directions, kinds):
    drivers = {}
    for index, (cell, name, pins) in enumerate(instances):
        outputs = directions.get(cell, (set(), set()))[1]
        for pin, net in pins.items():
            if pin in outputs and net and not net.startswith("{"):
                if net in drivers:
                    raise CheckError(f"net {net} has two drivers")
                drivers[net] = (index, pin)

    chains = {}
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        flops, inversions, seen, error = [], 0, set(), None
        while error is None:
            if net == start:
                break
            if net in aliases:
                net = aliases[net]
                continue
            if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
                error = f"reaches port {net} instead of {start}"
                break
            if net not in drivers:
                error = f"net {net} has no driver"
                break
            index, pin = drivers[net]
            cell, name, pins = instances[index]
            if index in seen:
                error = f"loops at {name}"
                break
            seen.add(index)
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif kinds.get(cell) in ("buffer", "inverter"):
                inversions += kinds[cell] == "inverter"
                net = list(pins[p] for p in pins if p in directions[cell][0])[0]
            else:
                error = f"{name} ({cell}, pin {pin}) drives the chain"
        if error is None and not flops:
            error = "holds no scan flip-flop"
        chains[chain] = {"flops": flops[::-1], "inverted": inversions % 2 == 1, "error": error}
    return chains


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------
def write_harness(ports, build, cycles):
    held = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "scan_mode", "scan_in"}
    for name in held | {"scan_out"}:
        if name not in ports:
            raise CheckError(f"the netlist has no port {name}")
    lines = [
        "`timescale 1ns/1ps",
        f"module {BENCH};",
        "    reg core_clk = 1'b0;",
        "    reg ring_clk = 1'b0;",
        "    reg core_rst_n = 1'b1;",
        "    reg ring_rst_n = 1'b1;",
        "    reg scan_en = 1'b1;",
        "    reg scan_mode = 1'b1;",
        f"    reg [{CHAINS - 1}:0] scan_in = {CHAINS}'d0;",
        f"    wire [{CHAINS - 1}:0] scan_out;",
    ]
    connections = []
    for name, (direction, high, low) in sorted(ports.items()):
        width = f"[{high}:{low}] " if high is not None else ""
        if direction == "input" and name not in held:
            lines.append(f"    reg {width}{name} = 0;")
        connections.append(f"        .{name}({name if direction == 'input' or name == 'scan_out' else ''})")
    lines += [
        f"    {TOP} dut (",
        ",\n".join(connections),
        "    );",
        "",
        "    // 100 MHz shift clocks",
        "    always #5 core_clk = ~core_clk;",
        "    always #5 ring_clk = ~ring_clk;",
        "",
        f"    reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
        "    integer cycle;",
        "",
        "    // Scan data changes and is sampled at the falling edge.",
        "    initial begin",
        '        $readmemb("patterns.txt", pattern);',
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            @(negedge core_clk);",
        '            $display("SHIFT %0d %b", cycle, scan_out);',
        "            scan_in = pattern[cycle];",
        "        end",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    harness = os.path.join(build, f"{BENCH}.v")
    with open(harness, "w") as out:
        out.write("\n".join(lines) + "\n")
    return harness


def simulate(sources, build, simulator, seed, timeout):
    if simulator != "verilator":
        filelist = os.path.join(build, "files.f")
        with open(filelist, "w") as out:
            out.write("\n".join(sources) + "\n")
        command = shlex.split(simulator) + ["-f", filelist, "--top", BENCH, "--seed", str(seed)]
        run = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=timeout)
        return run.returncode, run.stdout, run.stderr

    # Verilator starts every register at a random value instead of X, and
    # takes some minutes to build a netlist of this size.
    objects = os.path.join(build, "verilated")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-LATCH",
               "--top-module", BENCH, "--Mdir", objects, "-o", BENCH,
               "--build-jobs", "4"] + sources
    build_run = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=timeout)
    if build_run.returncode != 0:
        return build_run.returncode, build_run.stdout, build_run.stderr
    run = subprocess.run([os.path.join(objects, BENCH), f"+verilator+seed+{seed}"],
                         cwd=build, capture_output=True, text=True, timeout=timeout)
    return run.returncode, run.stdout, run.stderr


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def compare(trace, pattern, observed):
    # Where the pattern's start comes back, and whether inverted.
    found = None
    head = pattern[:MATCH_BITS]
    for inverted in (False, True):
        at = observed.find(invert(head) if inverted else head)
        if at >= 0 and (found is None or at < found[0]):
            found = (at, inverted)
    seen = "not returned" if found is None else \
        f"returned after {found[0]} cycles{' inverted' if found[1] else ''}"
    if trace["error"]:
        return False, seen
    length = len(trace["flops"])
    expected = pattern[:len(pattern) - length]
    if trace["inverted"]:
        expected = invert(expected)
    tail = observed[length:]
    if tail == expected:
        return True, seen
    wrong = sum(1 for a, b in zip(tail, expected) if a != b)
    unknown = sum(1 for a in tail if a not in "01")
    return False, f"{seen}; {wrong} of {len(tail)} bits differ, {unknown} unknown"


def check(netlist, platform, models, build, simulator, seed, timeout, quiet=False):
    started = time.time()
    os.makedirs(build, exist_ok=True)
    ports, aliases, instances = read_netlist(netlist)
    sources, directions, kinds = make_models(instances, platform, models, build)
    chains = trace_chains(ports, aliases, instances, directions, kinds)

    flops = {name for cell, name, _ in instances if SCAN_FLOP.match(cell)}
    on_chains = [name for trace in chains.values() for name in trace["flops"]]
    traced = [len(trace["flops"]) for trace in chains.values() if not trace["error"]]
    if not flops or not traced:
        raise CheckError(f"{netlist}: no scan flip-flops or no chain traced")
    cycles = max(traced) + EXTRA_CYCLES

    generator = random.Random(seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(CHAINS)]
    with open(os.path.join(build, "patterns.txt"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(patterns[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")
    sources = sources + [os.path.abspath(netlist), write_harness(ports, build, cycles)]
    built = time.time()

    status, stdout, stderr = simulate(sources, build, simulator, seed, timeout)
    with open(os.path.join(build, "simulation.log"), "w") as out:
        out.write(stdout + stderr)
    rows = re.findall(r"^SHIFT (\d+) ([01xzXZ]+)\s*$", stdout, re.M)
    if status != 0 or len(rows) != cycles:
        raise CheckError(f"simulation ended with status {status} after {len(rows)} of {cycles} cycles:\n"
                         + (stderr or stdout)[-2000:])
    observed = ["".join(row[1][CHAINS - 1 - chain].lower() for row in rows) for chain in range(CHAINS)]

    results = {}
    engine = "Verilator" if simulator == "verilator" else "the simulator"
    print(f"netlist {netlist}: {len(flops)} scan flip-flops, {len(on_chains)} on chains, "
          f"{cycles} shift cycles in {engine} (model {built - started:.0f} s, simulation {time.time() - built:.0f} s)")
    for chain in range(CHAINS):
        trace = chains[chain]
        passed, seen = compare(trace, patterns[chain], observed[chain])
        if trace["error"]:
            figure = f"trace: {trace['error']}"
        else:
            polarity = "inverted" if trace["inverted"] else "true"
            figure = f"length {len(trace['flops'])}, {polarity}"
        results[chain] = {"passed": passed, "trace": trace, "seen": seen}
        if not quiet or not passed:
            print(f"  chain {chain:2d}: {figure}; pattern {seen}  {'pass' if passed else 'FAIL'}")

    # Every scan flip-flop on exactly one chain
    doubled = len(on_chains) - len(set(on_chains))
    left = len(flops - set(on_chains))
    if left or doubled:
        print(f"  {left} scan flip-flops on no chain, {doubled} on two  FAIL")
    results["coverage"] = {"passed": left == 0 and doubled == 0}
    return results


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A copy of the netlist gets two broken links: in one chain a flip-flop's SI
# leaves the chain for its own D net, and in another a flip-flop's SE is
# tied low, which only the simulation can see.
def selftest(netlist, platform, models, build, simulator, seed, timeout):
    os.makedirs(build, exist_ok=True)
    ports, aliases, instances = read_netlist(netlist)
    sources, directions, kinds = make_models(instances, platform, models, build)
    chains = trace_chains(ports, aliases, instances, directions, kinds)
    broken_chain, tied_chain = 3, 9
    for chain in (broken_chain, tied_chain):
        if chains[chain]["error"] or len(chains[chain]["flops"]) < 4:
            raise CheckError(f"chain {chain} of {netlist} does not trace, nothing to damage")
    broken = chains[broken_chain]["flops"][len(chains[broken_chain]["flops"]) // 2]
    tied = chains[tied_chain]["flops"][len(chains[tied_chain]["flops"]) // 2]

    text = open(netlist).read()
    for name, pin in ((broken, "SI"), (tied, "SE")):
        start = text.find(" " + name + " ")
        if start < 0:
            raise CheckError(f"instance {name} not found in the text of {netlist}")
        end = text.index(";", start)
        statement = text[start:end]
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", statement))
        replacement = pins["D"] if pin == "SI" else "1'b0"
        changed = re.sub(r"\." + pin + r"\s*\(\s*(?:\\\S+\s|[^()\\])*?\s*\)", f".{pin}({replacement})", statement)
        text = text[:start] + changed + text[end:]
    copy = os.path.join(build, "damaged.v")
    with open(copy, "w") as out:
        out.write(text)
    print(f"self-test: {broken} (chain {broken_chain}) takes SI from its D, "
          f"{tied} (chain {tied_chain}) has SE tied low")

    results = check(copy, platform, models, os.path.join(build, "damaged"), simulator, seed, timeout, quiet=True)
    seen_broken = not results[broken_chain]["passed"]
    seen_tied = not results[tied_chain]["passed"] and not results[tied_chain]["trace"]["error"]
    others = all(results[chain]["passed"] for chain in range(CHAINS) if chain not in (broken_chain, tied_chain))
    return [
        (f"broken SI link in chain {broken_chain} seen", seen_broken),
        (f"SE tied low in chain {tied_chain} seen in simulation", seen_tied),
        ("undamaged chains pass", others),
    ]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("--netlist", default=None)
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--models", default="tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--simulate", required=True, help="simulator command, or verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--selftest", action="store_true")
    options = parser.parse_args()

    netlist = options.netlist
    if netlist is None:
        for stage in ("6_final.v", "3_place.v"):
            if os.path.exists(os.path.join(options.flow, stage)):
                netlist = os.path.join(options.flow, stage)
                break
    models = [os.path.abspath(model) for model in options.models.split()]
    build = os.path.abspath(options.out)
    passed = failed = 0
    try:
        if netlist is None or not os.path.exists(netlist):
            raise CheckError(f"netlist {netlist or options.flow + '/6_final.v or 3_place.v'} not found")
        for model in models:
            if not os.path.exists(model):
                raise CheckError(f"missing model {model}")
        if options.selftest:
            for label, seen in selftest(netlist, options.platform, models, os.path.join(build, "selftest"),
                                        options.simulate, options.seed, options.timeout):
                print(f"  {label}: {'yes' if seen else 'NO'}")
                passed += seen
                failed += not seen
        else:
            results = check(netlist, options.platform, models, build, options.simulate,
                            options.seed, options.timeout)
            passed = sum(1 for result in results.values() if result["passed"])
            failed = len(results) - passed
    except (CheckError, OSError, subprocess.TimeoutExpired) as problem:
        print(f"scan shift could not run: {problem}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
