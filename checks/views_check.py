# ============================================================================
# views_check.py : hand-off views read back by the tools that use them
# ============================================================================
# Runs in KLayout's Python module. Every item runs even after a miss; the
# script ends with one line of counts and exits 1 if any item missed or
# could not run. With --selftest it feeds damaged copies of the views to the
# same reads and fails unless each of them is caught.

import argparse
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

import klayout.db as db

BOX = 266.22
NOTCH = 133.11

# Slack read back against sign-off's, in ps. The SPEF is OpenROAD's
# extraction with sign-off's rules and the SDC is written by OpenROAD, whose
# timer sign-off uses, so the read-back differs only by rounding: 0.0001 ps
# in the SDC and 0.001 ps in sign-off's figures. Another reference register
# for the port budgets moved a port path by 1 ps, so the bound stays well
# under that.
TOLERANCE_PS = 0.1

# Model slack against flat slack at every port, in ps, fixed before the
# first comparison. Apart from that bound, a model slack above the flat one
# is a miss at any size: the model must never be optimistic.
MODEL_BOUND_PS = 2.0

# Longest tool session before it counts as failed, in s
SESSION_LIMIT_S = 1800

# Where views_route.tcl places the block, and the length of its pins on the
# die edge, in um
ROUTE_BLOCK_X = 19.2
PIN_LENGTH = 0.128

HELPERS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "sdc.tcl")
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_clock_groups", "set_disable_timing")

# Slack reads: sign-off figure name, the line of report_worst_slack
SLACKS = (("setup", "max"), ("hold", "min"))


class Items:
    def __init__(self):
        self.rows = []

    def add(self, view, name, ok, figures):
        self.rows.append((view, name, ok, figures))
        print(f"{view:<10} {name:<24} {'pass' if ok else 'MISS'}  {figures}", flush=True)

    def missed(self):
        return [row for row in self.rows if not row[2]]


def run(command, log, env=None):
    """A tool session; a missing tool or a time-out counts as a failed run."""
    started = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                    timeout=SESSION_LIMIT_S).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            out.write(f"\nviews_check: {error}\n")
            status = -1
    return status, open(log).read(), time.time() - started


def tool_env(extra):
    env = dict(os.environ)
    env.update(extra)
    return env


def warnings(text):
    return [line for line in text.splitlines() if re.search(r"\[WARNING|^Warning|\[ERROR|^Error", line)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# LEF and Liberty pins
# ----------------------------------------------------------------------------
def lef_pins(path):
    text = open(path).read()
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        use = re.search(r"USE (\w+)", body)
        pins[name] = (direction, use.group(1) if use else "SIGNAL")
    return pins


def liberty_pins(path):
    text = open(path).read()
    widths = {}
    for name, body in re.findall(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            widths[name] = (int(start.group(1)), int(end.group(1)))
    pins = set()
    for name, body in re.findall(r"\bbus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)\n\s*pin", text, re.S):
        kind = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", body)
        if not kind or kind.group(1) not in widths:
            continue
        low, high = sorted(widths[kind.group(1)])
        pins.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    for name in re.findall(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text, re.M):
        if "[" in name or not any(pin.startswith(name + "[") for pin in pins):
            pins.add(name)
    return pins


def top_netlist(pins, path):
    """A top with one instance of the block, each signal pin on a port of the same name."""
    buses = {}
    scalars = []
    for name, (direction, use) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        word = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[direction]
        bit = re.match(r"(\w+)\[(\d+)\]$", name)
        if bit:
            buses.setdefault(bit.group(1), [word, []])[1].append(int(bit.group(2)))
        else:
            scalars.append((name, word))
    ports = [name for name, _ in scalars] + sorted(buses)
    lines = [f"module views_top ({', '.join(ports)});"]
    for name, word in scalars:
        lines.append(f"  {word} {name};")
    for name, (word, bits) in sorted(buses.items()):
        lines.append(f"  {word} [{max(bits)}:{min(bits)}] {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  meknes_lce u_lane (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def route_netlist(path):
    with open(path, "w") as out:
        out.write("module views_route (m6_west, m6_east, m7_south, m7_north);\n"
                  "  input m6_west, m7_south;\n  output m6_east, m7_north;\n"
                  "  assign m6_east = m6_west;\n  assign m7_north = m7_south;\n"
                  "  meknes_lce u_lane ();\nendmodule\n")


# ----------------------------------------------------------------------------
# Reads
# ----------------------------------------------------------------------------
def read_block(items, args, lef, lib, corner, out, label="block"):
    """LEF and one corner's Liberty in a router session with one instance."""
    try:
        pins = lef_pins(lef)
        signal = {name for name, (_, use) in pins.items() if use not in ("POWER", "GROUND")}
        timed = liberty_pins(lib)
    except (OSError, AttributeError) as error:
        items.add(label, f"pins {corner}", False, f"cannot read the views: {error}")
        return
    only_lef = sorted(signal - timed)
    only_lib = sorted(timed - signal)
    items.add(label, f"pins {corner}", not only_lef and not only_lib and len(signal) > 0,
              f"LEF {len(signal)} signal pins, Liberty {len(timed)}; only in LEF {only_lef[:3]}, only in Liberty {only_lib[:3]}")

    netlist = os.path.join(out, f"top_{corner}.v")
    top_netlist(pins, netlist)
    log = os.path.join(out, f"block_{corner}.log")
    status, text, seconds = run(shlex.split(args.pnr) + [os.path.join(args.checks, "views_block.tcl")], log,
                                env=tool_env({"CHECK_LEF_DIR": args.lef_dir, "CHECK_BLOCK_LEF": os.path.abspath(lef),
                                              "CHECK_BLOCK_LIB": os.path.abspath(lib),
                                              "CHECK_TOP_NETLIST": os.path.abspath(netlist)}))
    placed = re.search(r"^result placed (\S+) (\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text, re.M)
    connected = re.search(r"^result pins (\d+)", text, re.M)
    arcs = re.search(r"^result arcs (\d+)", text, re.M)
    slacks = re.findall(r"^worst slack (max|min) (\S+)", text, re.M)
    faults = warnings(text)
    if status != 0 or not (placed and connected and arcs) or len(slacks) != 2:
        items.add(label, f"router {corner}", False, f"session ended {status} without its results ({log})")
        return
    size = (float(placed.group(5)) - float(placed.group(3)), float(placed.group(6)) - float(placed.group(4)))
    ok = (not faults and int(arcs.group(1)) > 0 and int(connected.group(1)) == len(signal)
          and all(abs(side - BOX) < 0.001 for side in size))
    items.add(label, f"router {corner}", ok,
              f"{placed.group(1)} {placed.group(2)} {size[0]:.3f} x {size[1]:.3f} um, {connected.group(1)} pins linked, "
              f"{arcs.group(1)} arcs, worst {slacks[0][1]} / {slacks[1][1]} ps through it, {len(faults)} warnings"
              + (f": {faults[0].strip()[:100]}" if faults else "") + f" ({seconds:.0f} s)")


def read_route(items, args, lef, out, label="lef"):
    """Two chip nets routed across the block on reserved M6 and M7 tracks."""
    netlist = os.path.join(out, "route.v")
    route_netlist(netlist)
    drc = os.path.join(out, "route_drc.rpt")
    if os.path.exists(drc):
        os.remove(drc)
    log = os.path.join(out, "route.log")
    status, text, seconds = run(shlex.split(args.pnr) + [os.path.join(args.checks, "views_route.tcl")], log,
                                env=tool_env({"CHECK_LEF_DIR": args.lef_dir, "CHECK_BLOCK_LEF": os.path.abspath(lef),
                                              "CHECK_TOP_NETLIST": os.path.abspath(netlist), "CHECK_DRC": drc}))
    tracks = re.search(r"^result tracks m6_y ([\d.]+) m7_x ([\d.]+)", text, re.M)
    routes = {name: [float(value) for value in values]
              for name, values in re.findall(r"^result route (\S+) M[67] (\S+ \S+ \S+ \S+)", text, re.M)
              for values in [values.split()]}
    if status != 0 or not tracks:
        items.add(label, "reserved tracks", False, f"router session ended {status} without its results ({log})")
        return
    m6_y, m7_x = float(tracks.group(1)), float(tracks.group(2))
    if not os.path.exists(drc):
        items.add(label, "reserved tracks", False, f"the router wrote no DRC report ({log})")
        return
    violations = len(re.findall(r"violation type", open(drc).read()))
    findings = []
    ok = violations == 0
    # The M6 net must run straight over the full width of the block, the M7
    # net over its full height from pin to pin, each centred on its reserved
    # track. The session has no Liberty and leaves the block's pins open, so
    # its warnings say nothing of the LEF and are not counted.
    m6 = routes.get("m6_west")
    if m6 and m6[0] <= ROUTE_BLOCK_X and m6[2] >= ROUTE_BLOCK_X + BOX and abs((m6[1] + m6[3]) / 2 - m6_y) < 0.001:
        findings.append(f"M6 net on y {m6_y:.3f} from x {m6[0]:.3f} to {m6[2]:.3f}")
    else:
        ok = False
        findings.append(f"M6 net not across on y {m6_y:.3f} (longest M6 piece {m6})")
    m7 = routes.get("m7_south")
    if m7 and m7[1] <= PIN_LENGTH and m7[3] >= BOX - PIN_LENGTH and abs((m7[0] + m7[2]) / 2 - m7_x) < 0.001:
        findings.append(f"M7 net on x {m7_x:.3f} from y {m7[1]:.3f} to {m7[3]:.3f}")
    else:
        ok = False
        findings.append(f"M7 net not across on x {m7_x:.3f} (longest M7 piece {m7})")
    findings.append(f"{violations} router DRC markers")
    items.add(label, "reserved tracks", ok, ", ".join(findings) + f" ({seconds:.0f} s)")


def read_pins(items, args, lef, lib, out, label="lef"):
    """Every block pin routed from a port on the die's edge."""
    try:
        pins = lef_pins(lef)
    except (OSError, AttributeError) as error:
        items.add(label, "pin access", False, f"cannot read {lef}: {error}")
        return
    netlist = os.path.join(out, "pins.v")
    top_netlist(pins, netlist)
    drc = os.path.join(out, "pins_drc.rpt")
    if os.path.exists(drc):
        os.remove(drc)
    log = os.path.join(out, "pins.log")
    status, text, seconds = run(shlex.split(args.pnr) + [os.path.join(args.checks, "views_pins.tcl")], log,
                                env=tool_env({"CHECK_LEF_DIR": args.lef_dir, "CHECK_BLOCK_LEF": os.path.abspath(lef),
                                              "CHECK_BLOCK_LIB": os.path.abspath(lib),
                                              "CHECK_TOP_NETLIST": os.path.abspath(netlist), "CHECK_DRC": drc}))
    counts = re.search(r"^result nets (\d+) routed (\d+)", text, re.M)
    if status != 0 or not counts or not os.path.exists(drc):
        items.add(label, "pin access", False, f"router session ended {status} without its results ({log})")
        return
    markers = re.findall(r"violation type: (\S+)\n\s*srcs:.*\n\s*bbox = .* on Layer (\S+)", open(drc).read())
    kinds = {}
    for kind, layer in markers:
        kinds[f"{kind} on {layer}"] = kinds.get(f"{kind} on {layer}", 0) + 1
    signal = sum(1 for _, use in pins.values() if use not in ("POWER", "GROUND"))
    ok = not markers and int(counts.group(1)) == signal and counts.group(1) == counts.group(2)
    items.add(label, "pin access", ok, f"{counts.group(2)} of {counts.group(1)} nets routed to the block's {signal} pins, "
                                       f"{len(markers)} router DRC markers {kinds or ''} ({seconds:.0f} s)")


def read_sdc_text(items, path, committed, label):
    """The written SDC stands alone and keeps the mode's clocks, cases and exceptions."""
    try:
        text = open(path).read()
        source = open(committed).read()
    except OSError as error:
        items.add("sdc", label, False, f"cannot read: {error}")
        return
    # The committed SDC may name a number by a variable that it sets itself
    # ("set core_period 937.5"); the written SDC gives numbers only. Each
    # such variable is put back as its number, and any other stays as
    # written, so that the comparisons below miss on it.
    values = dict(re.findall(r"^\s*set\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$", source, re.M))
    source = re.sub(r"\$\{?(\w+)\}?", lambda m: values.get(m.group(1), m.group(0)), source)
    commands = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    body = "\n".join(commands)
    findings = []
    ok = True

    sourced = [line for line in commands if re.match(r"\s*source\b", line)]
    helpers = [name for name in HELPERS if name in body]
    if sourced or helpers:
        ok = False
    findings.append(f"{len(sourced)} source, helpers {helpers or 'none'}")

    delays = re.findall(r"^set_(?:input|output)_delay\s+(\S+)", body, re.M)
    bad = [value for value in delays if not re.fullmatch(r"-?\d+(\.\d+)?", value)]
    if not delays or bad or "[expr" in body:
        ok = False
    findings.append(f"{len(delays)} port delays, {len(bad)} not a number")

    def cases(sdc):
        return dict((port, value) for value, port in
                    re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", sdc, re.M))
    if cases(body) != cases(source) or not cases(source):
        ok = False
    findings.append(f"cases {cases(body)} against {cases(source)}")

    def exceptions(sdc):
        counts = {name: len(re.findall(rf"^\s*{name}\b", sdc, re.M)) for name in EXCEPTIONS}
        counts["ignore_clock_latency"] = len(re.findall(r"-ignore_clock_latency", sdc))
        joined = sdc.replace("\\\n", " ")
        delays = []
        for line in re.findall(r"^\s*set_max_delay\b(.*)$", joined, re.M):
            found = re.search(r"(?<![\w\[.$])(\d+(?:\.\d+)?)(?![\w\].])", line)
            delays.append(float(found.group(1)) if found else f"unread: {line.strip()}")
        counts["max_delays"] = sorted(delays, key=str)
        return counts
    written, wanted = exceptions(body), exceptions(re.sub(r"#.*", "", source))
    if written != wanted:
        ok = False
        findings.append(f"exceptions {written} against {wanted}")
    else:
        findings.append(f"exceptions as committed ({sum(count for name, count in wanted.items() if name in EXCEPTIONS)})")

    def clocks(sdc):
        return sorted((name, float(period)) for name, period in
                      re.findall(r"create_clock\s+-name\s+\{?(\w+)\}?\s+-period\s+([\d.]+)", sdc))
    propagated = re.findall(r"set_propagated_clock\s+\[get_clocks\s+\{?(\w+)\}?\]", body)
    if clocks(body) != clocks(source) or sorted(propagated) != sorted(name for name, _ in clocks(source)):
        ok = False
    findings.append(f"clocks {clocks(body)}, propagated {sorted(propagated)}")

    def margins(sdc):
        uncertainty = sorted((side, float(value)) for side, value in
                             re.findall(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)", sdc))
        derates = sorted(set((side, float(value)) for side, value in
                             re.findall(r"set_timing_derate\b[^\n]*?-(early|late)\s+(\d\.\d+)", sdc)))
        return sorted(set(uncertainty)), derates
    if margins(body) != margins(source):
        ok = False
        findings.append(f"uncertainty and derates {margins(body)} against {margins(source)}")
    else:
        findings.append("uncertainty and derates as committed")
    items.add("sdc", label, ok, "; ".join(findings))


def loaded_drivers(netlist, pins):
    """Of the drivers that the SPEF leaves out, those whose net reaches another pin."""
    text = open(netlist).read()
    loaded = []
    for pin in pins:
        instance, _, port = pin.rpartition("/")
        cell = re.search(r"\s\\?" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
        if not cell:
            loaded.append(pin)
            continue

        # An output left out of the instance's connections drives nothing.
        net = re.search(r"\." + re.escape(port) + r"\(([^()]*)\)", cell.group(1))
        if not net:
            continue
        name = net.group(1).strip()
        if len(re.findall(r"[(,{\s]" + re.escape(name) + r"[\s,)}]", text)) > 1:
            loaded.append(pin)
    return loaded


def read_timing(items, args, figures, mode, corner, sdc, out, label="sdc"):
    """Netlist, SPEF and SDC of one corner in OpenSTA, against sign-off's slack."""
    libs = args.libs.replace("CORNER", corner)
    netlist = os.path.join(args.views, f"{args.design}.v")
    spef = os.path.join(args.views, f"{args.design}.{corner}.spef")
    log = os.path.join(out, f"timing_{mode}_{corner}.log")
    status, text, seconds = run(shlex.split(args.sta) + [os.path.join(args.checks, "views_timing.tcl")], log,
                                env=tool_env({"CHECK_LIBS": libs, "CHECK_NETLIST": netlist, "CHECK_SPEF": spef,
                                              "CHECK_SDC": os.path.abspath(sdc), "CHECK_TOP": args.design}))
    read = dict(re.findall(r"^worst slack (max|min) (\S+)", text, re.M))
    faults = warnings(text)
    annotation = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)Found (\d+) partially unannotated drivers",
                           text, re.M)
    if not annotation:
        faults.append("no parasitic annotation report")
    else:
        loaded = loaded_drivers(netlist, annotation.group(2).split())
        if loaded or int(annotation.group(3)):
            faults.append(f"SPEF leaves loaded drivers unannotated: {loaded[:3]}, {annotation.group(3)} partially")
    unloaded = int(annotation.group(1)) if annotation else 0
    for check, side in SLACKS:
        key = f"{check}_slack_{mode}_{corner}_ns"
        name = f"{check} {mode} {corner}"
        if status != 0 or side not in read:
            items.add(label, name, False, f"OpenSTA ended {status} without a worst slack ({log})")
            continue
        if figures is None or key not in figures:
            items.add(label, name, False, f"{float(read[side]):.4f} ps read, no sign-off figure {key}")
            continue
        ours = float(read[side])
        theirs = figures[key] * 1000.0
        ok = abs(ours - theirs) <= TOLERANCE_PS and not faults
        items.add(label, name, ok, f"{ours:.4f} ps against sign-off's {theirs:.3f} ps (difference {ours - theirs:+.4f}, "
                                   f"bound {TOLERANCE_PS}), {unloaded} drivers without load or SPEF, {len(faults)} warnings"
                                   + (f": {faults[0].strip()[:100]}" if faults else "") + f" ({seconds:.0f} s)")


# ----------------------------------------------------------------------------
# Timing models against flat timing
# ----------------------------------------------------------------------------
PORT_LINE = re.compile(r"^port (\S+) (input|output|inout) (\S+) (\S+)$")
DELAY_LINE = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay "
                        r"-reference_pin \[get_pins \{(.+?)\}\] (\[get_ports \{[^}]+\}\])$")


def slack_value(text):
    return None if text == "none" else float(text)


def port_slacks(text):
    """Setup and hold slack of each port, from the "port" lines of views_model.tcl."""
    ports = {}
    for line in text.splitlines():
        if line.startswith("port "):
            match = PORT_LINE.match(line)
            if not match:
                raise ValueError(f"unparsed line: {line[:100]}")
            name, direction, setup, hold = match.groups()
            ports[name] = (direction, slack_value(setup), slack_value(hold))
    if not re.search(r"^ports done$", text, re.M):
        raise ValueError("the port list is cut off")
    return ports


def reference_pins(sdc):
    return sorted({match.group(5) for match in map(DELAY_LINE.match, open(sdc).read().splitlines()) if match})


def model_constraints(sdc, references, path):
    """The flat SDC with each port delay counted from the clock port instead of its reference pin."""
    lines = []
    for line in open(sdc).read().splitlines():
        if line.startswith("current_design"):
            continue
        match = DELAY_LINE.match(line)
        if match:
            kind, value, clock, side, pin, ports = match.groups()
            late, early = references[pin]
            arrival = late if side == "max" else early

            # An input starts that much later; an output is required that
            # much later, so its delay outside shrinks by the same amount.
            shifted = float(value) + (arrival if kind == "input" else -arrival)
            line = f"set_{kind}_delay {shifted:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay {ports}"
        elif re.search(r"get_pins|get_cells|get_nets|reference_pin", line):
            raise ValueError(f"names an object inside the block: {line[:100]}")
        lines.append(line)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def flat_ports(args, mode, corner, out):
    """Port slack and reference arrivals of the netlist with its SPEF; raises where the session fails."""
    sdc = os.path.join(args.views, f"{args.design}.{mode}.{corner}.sdc")
    pins = reference_pins(sdc)
    log = os.path.join(out, f"model_flat_{mode}_{corner}.log")
    status, text, seconds = run(shlex.split(args.sta) + [os.path.join(args.checks, "views_model.tcl")], log,
                                env=tool_env({"CHECK_SIDE": "flat", "CHECK_LIBS": args.libs.replace("CORNER", corner),
                                              "CHECK_NETLIST": os.path.join(args.views, f"{args.design}.v"),
                                              "CHECK_SPEF": os.path.join(args.views, f"{args.design}.{corner}.spef"),
                                              "CHECK_SDC": sdc, "CHECK_TOP": args.design,
                                              "CHECK_REFERENCE_PINS": " ".join(f"{{{pin}}}" for pin in pins)}))
    if status != 0:
        raise ValueError(f"flat session ended {status} ({log})")
    references = {pin: (float(late), float(early))
                  for pin, late, early in re.findall(r"^reference (\S+) (\S+) (\S+)$", text, re.M)}
    if not pins or sorted(references) != pins:
        raise ValueError(f"reference arrivals {sorted(references)} for pins {pins} ({log})")
    return {"sdc": sdc, "ports": port_slacks(text), "references": references, "faults": warnings(text),
            "seconds": seconds}


def model_ports(args, mode, corner, model, flat, out, tag=""):
    """Port slack of one model instance under the flat run's constraints; raises where the session fails."""
    netlist = os.path.join(out, "model_top.v")
    top_netlist(lef_pins(os.path.join(args.views, f"{args.design}.lef")), netlist)
    sdc = os.path.join(out, f"model_{mode}_{corner}{tag}.sdc")
    model_constraints(flat["sdc"], flat["references"], sdc)
    log = os.path.join(out, f"model_{mode}_{corner}{tag}.log")
    status, text, seconds = run(shlex.split(args.sta) + [os.path.join(args.checks, "views_model.tcl")], log,
                                env=tool_env({"CHECK_SIDE": "model",
                                              "CHECK_LIBS": args.libs.replace("CORNER", corner) + " " + os.path.abspath(model),
                                              "CHECK_NETLIST": netlist, "CHECK_SDC": sdc, "CHECK_TOP": "views_top"}))
    if status != 0:
        raise ValueError(f"model session ended {status} ({log})")
    return {"ports": port_slacks(text), "faults": warnings(text), "seconds": seconds}


def compare_ports(flat, model):
    """Model slack less flat slack of every port and check, and what kept a port from comparison."""
    rows = []
    faults = []
    untimed = 0
    for name, (direction, *ours) in sorted(flat.items()):
        if name not in model:
            faults.append(f"{name} not in the model run")
            continue
        for check, flat_slack, model_slack in zip(("setup", "hold"), ours, model[name][1:]):
            if flat_slack is None and model_slack is None:
                untimed += 1
            elif flat_slack is None or model_slack is None:
                faults.append(f"{name} {check} timed in the {'model' if flat_slack is None else 'flat'} run only")
            else:
                rows.append((name, direction, check, flat_slack, model_slack, model_slack - flat_slack))
    faults.extend(f"{name} not in the flat run" for name in sorted(set(model) - set(flat)))
    return rows, faults, untimed


def write_comparison(rows, path):
    with open(path, "w") as out:
        out.write(f"{'port':<28} {'direction':<9} {'check':<5} {'flat (ps)':>11} {'model (ps)':>11} {'difference':>10}\n")
        for name, direction, check, flat_slack, model_slack, difference in \
                sorted(rows, key=lambda row: -abs(row[5])):
            out.write(f"{name:<28} {direction:<9} {check:<5} {flat_slack:>11.4f} {model_slack:>11.4f} {difference:>+10.4f}\n")


def read_model(items, args, mode, corner, model, out, flat=None, label="model", tag=""):
    """Model slack against flat slack at every port; returns the compared rows."""
    name = f"{mode} {corner}"
    try:
        flat = flat or flat_ports(args, mode, corner, out)
        modelled = model_ports(args, mode, corner, model, flat, out, tag)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        items.add(label, name, False, f"cannot compare: {error}")
        return None
    rows, faults, untimed = compare_ports(flat["ports"], modelled["ports"])
    write_comparison(rows, os.path.join(out, f"model_{mode}_{corner}{tag}.rpt"))
    faults = flat["faults"] + modelled["faults"] + faults
    worst = {}
    for check in ("setup", "hold"):
        checked = [row for row in rows if row[2] == check]
        worst[check] = max(checked, key=lambda row: abs(row[5])) if checked else None
    over = [row for row in rows if abs(row[5]) > MODEL_BOUND_PS]
    optimistic = sorted((row for row in rows if row[5] > 0), key=lambda row: -row[5])
    ok = not faults and not over and not optimistic and all(worst.values())
    figures = [f"{len(flat['ports'])} ports, {len(rows)} slacks compared, {untimed} untimed in both runs"]
    for check, row in worst.items():
        if row:
            figures.append(f"worst {check} {row[5]:+.3f} ps at {row[0]} ({row[3]:.3f} flat, {row[4]:.3f} model)")
    figures.append(f"{len(over)} over {MODEL_BOUND_PS} ps")
    figures.append(f"{len(optimistic)} optimistic"
                   + (f", most {optimistic[0][5]:+.3f} ps at {optimistic[0][0]} {optimistic[0][2]}" if optimistic else ""))
    figures.append(f"{len(faults)} faults" + (f": {faults[0].strip()[:100]}" if faults else ""))
    items.add(label, name, ok, ", ".join(figures) + f" ({flat['seconds']:.0f} + {modelled['seconds']:.0f} s)")
    return rows


def read_gds(items, path, design, label="gds"):
    try:
        layout = db.Layout()
        layout.read(path)
    except Exception as error:
        items.add(label, "KLayout", False, f"cannot read {path}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        items.add(label, "KLayout", False, f"top cells {tops[:5]}, expected {design} alone")
        return
    top = layout.cell(design)
    box = top.dbbox()
    layers = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    # Anything drawn inside the notch; the L outline itself only borders it
    notch = db.DBox(BOX - NOTCH, BOX - NOTCH, BOX, BOX).enlarged(-0.001).to_itype(layout.dbu)
    in_notch = 0
    for index in layers:
        shapes = top.begin_shapes_rec_overlapping(index, notch)
        while not shapes.at_end():
            polygon = shapes.shape().polygon or db.Polygon(shapes.shape().bbox())
            shape = db.Region(polygon.transformed(shapes.trans()))
            if not (shape & db.Region(notch)).is_empty():
                in_notch += 1
            shapes.next()
    size_ok = (abs(box.left) < 0.001 and abs(box.bottom) < 0.001
               and abs(box.right - BOX) < 0.001 and abs(box.top - BOX) < 0.001)
    items.add(label, "KLayout", size_ok and in_notch == 0 and len(layers) > 0,
              f"top {design}, {len(layers)} layers with shapes, box ({box.left:.3f}, {box.bottom:.3f}) to "
              f"({box.right:.3f}, {box.top:.3f}), {in_notch} shapes inside the notch")


def read_rules(items, path, label="rules"):
    try:
        text = open(path).read()
    except OSError as error:
        items.add(label, "report", False, f"cannot read: {error}")
        return
    reserved = re.search(r"^reserved_tracks\s+(\S+)\s.*on reserved tracks: M6 (\d+), M7 (\d+)", text, re.M)
    padding = re.search(r"^padding\s+(\S+)\s.*?, (\d+) faults", text, re.M)
    trunks = re.search(r"^clock_trunks\s+(\S+)\s.*leaving pin access aside ([\d.]+) um and (\d+) via landings", text, re.M)
    closing = re.search(r"^(\d+) passed, (\d+) failed", text, re.M)
    if not (reserved and padding and trunks and closing):
        items.add(label, "report", False, "a rule line or the closing count is missing")
        return
    counts = {"reserved track hits": int(reserved.group(2)) + int(reserved.group(3)),
              "padding faults": int(padding.group(2)),
              "trunk via landings off pins": int(trunks.group(3))}
    trunk_length = float(trunks.group(2))
    ok = (all(value == 0 for value in counts.values()) and trunk_length == 0.0
          and closing.group(1) == "3" and closing.group(2) == "0"
          and [reserved.group(1), padding.group(1), trunks.group(1)] == ["pass"] * 3)
    items.add(label, "report", ok, ", ".join(f"{name} {value}" for name, value in counts.items())
              + f", trunk wire off pins {trunk_length} um; {closing.group(1)} passed, {closing.group(2)} failed")


def signoff_figures(items, args):
    try:
        report = json.load(open(args.signoff))
    except (OSError, ValueError) as error:
        items.add("signoff", "report", False, f"cannot read {args.signoff}: {error}")
        return None
    inputs = report.get("inputs", {})
    ours = {"def": sha256(args.def_file)}
    ours.update({os.path.basename(path): sha256(path) for path in args.committed})
    # A configuration with a [frozen] start lists two DEFs; the one that
    # counts is the DEF of these views.
    theirs = {"def": next((digest for name, digest in inputs.items()
                           if name.endswith(".def") and os.path.realpath(name) == os.path.realpath(args.def_file)),
                          None)}
    theirs.update({os.path.basename(name): digest for name, digest in inputs.items() if name.endswith(".sdc")})
    same = all(theirs.get(key) == value for key, value in ours.items())
    items.add("signoff", "report", same and "figures" in report,
              f"{args.signoff}: {report.get('verdict')}, made from {'this' if same else 'another'} DEF and constraints")
    return report.get("figures") if same else None


# ----------------------------------------------------------------------------
# Chip bound of the reset ports
# ----------------------------------------------------------------------------
RESETS = ("core_rst_n", "ring_rst_n")


def reset_bound(args, out):
    """Flat setup slack of each reset port at every corner; the least, rounded down, is the chip's bound."""
    slacks = {reset: {} for reset in RESETS}
    failed = False
    for corner in args.corners:
        try:
            flat = flat_ports(args, "func", corner, out)
        except (OSError, ValueError, KeyError) as error:
            print(f"reset      {corner}  cannot time the netlist: {error}", flush=True)
            failed = True
            continue
        if flat["faults"]:
            print(f"reset      {corner}  {len(flat['faults'])} warnings: {flat['faults'][0].strip()[:100]}", flush=True)
            failed = True
        for reset in RESETS:
            setup = flat["ports"].get(reset, (None, None, None))[1]
            if setup is None:
                print(f"reset      {reset:<12} {corner}  no timed path", flush=True)
                failed = True
                continue
            slacks[reset][corner] = setup
            print(f"reset      {reset:<12} {corner}  flat setup slack {setup:.3f} ps ({flat['seconds']:.0f} s)", flush=True)
    if failed:
        print("no bound: a corner or a reset port was not timed")
        return 1
    for reset, corners in slacks.items():
        corner = min(corners, key=corners.get)
        print(f"bound      {reset:<12} {math.floor(corners[corner])} ps, from {corners[corner]:.3f} ps at {corner} "
              f"of {' '.join(args.corners)}")
    return 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def shift_arc(text, pin, timing_type, tables, shift, early=False):
    """A Liberty text with every value of the named tables of one pin's arc moved by shift.

    The model gives an output's early clock-to-output times in a second arc
    that carries an sdf_cond; early picks that arc.
    """
    start = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{", text)
    if not start:
        raise ValueError(f"no pin {pin}")
    end = group_end(text, start.end())
    body = text[start.end():end]
    for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        arc_end = group_end(body, arc.end())
        group = body[arc.end():arc_end]
        if not re.search(r"timing_type\s*:\s*\"?" + timing_type + r"\b", group) or ("sdf_cond" in group) != early:
            continue

        def move(match):
            numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                             lambda number: f"{float(number.group(0)) + shift:.6g}", match.group(2))
            return match.group(1) + numbers + match.group(3)
        pattern = r"(\b(?:" + "|".join(tables) + r")\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))"
        moved, count = re.subn(pattern, move, group)
        if count != len(tables):
            raise ValueError(f"{pin} {timing_type}: {count} of {len(tables)} tables found")
        body = body[:arc.end()] + moved + body[arc_end:]
        return text[:start.end()] + body + text[end:]
    raise ValueError(f"no {timing_type} arc on {pin}")


def group_end(text, position):
    """Index of the brace that closes the group opened just before position."""
    depth = 1
    for match in re.compile(r"[{}]").finditer(text, position):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced braces")


def selftest_models(args, out, expect, caught):
    """Arcs of the SS model moved by 10 ps must move the port's difference by as much, derated, and a
    hold arc moved 1 ps down must show as optimistic though within the bound."""
    lib = os.path.join(args.views, f"{args.design}.SS.lib")
    try:
        flat = flat_ports(args, "func", "SS", out)
    except (OSError, ValueError, KeyError) as error:
        print(f"selftest flat SS session failed: {error}", flush=True)
        caught.append(("flat SS session", False))
        return
    baseline = {(row[0], row[2]): row[5] for row in read_model(Items(), args, "func", "SS", lib, out, flat=flat) or []}

    # The 5% derates of the functional constraints scale the clock-to-output
    # arcs, so 10 ps there moves setup by 10.5 ps and hold by 9.5 ps. The
    # setup and hold arcs take no derate.
    text = open(lib).read()
    damages = (("setup arc of cache_fill_ready 10 ps up", "cache_fill_ready", "setup_rising",
                ("rise_constraint", "fall_constraint"), False, 10.0, {"setup": -10.0}),
               ("late clock to cache_evict_ready 10 ps up", "cache_evict_ready", "rising_edge",
                ("cell_rise", "cell_fall"), False, 10.0, {"setup": -10.5}),
               ("early clock to cache_evict_ready 10 ps up", "cache_evict_ready", "rising_edge",
                ("cell_rise", "cell_fall"), True, 10.0, {"hold": 9.5}),
               ("hold arc of cache_fill_ready to +0.5 ps", "cache_fill_ready", "hold_rising",
                ("rise_constraint", "fall_constraint"), False, None, {"hold": None}))
    for number, (name, pin, timing_type, tables, early, shift, moves) in enumerate(damages):
        # The last damage lowers the hold arc until the model is 0.5 ps
        # optimistic there, inside the bound.
        small = shift is None
        if small:
            shift = min(baseline.get((pin, "hold"), 0.0), 0.0) - 0.5
            moves = {"hold": -shift}
        damaged = os.path.join(out, f"SS_damaged_{number}.lib")
        with open(damaged, "w") as copy:
            copy.write(shift_arc(text, pin, timing_type, tables, shift, early))
        probe = Items()
        rows = read_model(probe, args, "func", "SS", damaged, out, flat=flat, tag=f"_damaged_{number}")
        after = {(row[0], row[2]): row[5] for row in rows or []}
        moved = {check: after.get((pin, check), 0.0) - baseline.get((pin, check), 0.0) for check in moves}

        # A small move is caught only as a new optimistic slack: the
        # baseline must have been pessimistic there, and the one slack that
        # turned must be the damaged one.
        if small:
            turned = sorted(key for key, value in after.items() if value > 0 and baseline.get(key, 1.0) <= 0)
            shown = (turned == [(pin, check) for check in moves]
                     and all(0 < after[pin, check] <= MODEL_BOUND_PS for check in moves))
        else:
            shown = all(abs(after.get((pin, check), 0.0)) > MODEL_BOUND_PS for check in moves)
        found = (bool(probe.missed()) and bool(baseline) and shown
                 and all(abs(moved[check] - value) < 0.5 for check, value in moves.items()))
        caught.append((name, found))
        print(f"selftest {name:<41} {'caught' if found else 'NOT CAUGHT'}, difference moved "
              + ", ".join(f"{check} {value:+.3f} ps to {after.get((pin, check), 0.0):+.3f} ps"
                          for check, value in moved.items()), flush=True)

    truncated = os.path.join(out, "SS_truncated.lib")
    with open(truncated, "w") as copy:
        copy.write(text[:len(text) // 2])
    expect("model cut off halfway", lambda probe: read_model(probe, args, "func", "SS", truncated, out, flat=flat,
                                                             tag="_truncated"))


def selftest_capture(args, out, committed, figures, expect, caught):
    """Capture SDC without its reset cases, and sign-off's capture figures at SS one moved by 1 ps and one
    taken out."""
    written = os.path.join(args.views, f"{args.design}.capture.SS.sdc")
    uncased = os.path.join(out, "capture_SS_uncased.sdc")
    with open(uncased, "w") as copy:
        copy.write(re.sub(r"^set_case_analysis 1 \[get_ports \{(core|ring)_rst_n\}\]\n", "", open(written).read(),
                          flags=re.M))
    expect("capture SDC without the reset cases",
           lambda probe: read_sdc_text(probe, uncased, committed, "capture SS"))

    # Both figures go wrong in one session. Each must miss for its own reason:
    # the moved one by its difference, the missing one by its absence.
    setup, hold = "setup_slack_capture_SS_ns", "hold_slack_capture_SS_ns"
    damaged = dict(figures)
    if setup in damaged:
        damaged[setup] += 0.001
    damaged.pop(hold, None)
    probe = Items()
    read_timing(probe, args, damaged, "capture", "SS", written, out)
    rows = {row[1]: row for row in probe.rows}
    moved = rows.get("setup capture SS")
    difference = re.search(r"\(difference ([-+][\d.]+)", moved[3]) if moved else None
    for name, found in (("capture setup figure 1 ps off",
                         setup in figures and difference is not None and not moved[2]
                         and abs(abs(float(difference.group(1))) - 1.0) < 0.1),
                        ("capture hold figure missing",
                         "hold capture SS" in rows and not rows["hold capture SS"][2]
                         and "no sign-off figure" in rows["hold capture SS"][3])):
        caught.append((name, found))
        print(f"selftest {name:<36} {'caught' if found else 'NOT CAUGHT'}", flush=True)


def selftest(args, out, models_only=False):
    """Each damaged copy must be caught by the read that it aims at."""
    caught = []
    os.makedirs(out, exist_ok=True)

    def expect(name, run_read):
        probe = Items()
        run_read(probe)
        found = bool(probe.missed())
        caught.append((name, found))
        print(f"selftest {name:<36} {'caught' if found else 'NOT CAUGHT'}", flush=True)

    selftest_models(args, out, expect, caught)
    if models_only:
        missed = [name for name, found in caught if not found]
        print(f"{len(caught) - len(missed)} passed, {len(missed)} failed")
        return 1 if missed else 0

    committed = {os.path.basename(path).split(".")[0]: path for path in args.committed}
    expect("committed SDC as hand-off", lambda probe: read_sdc_text(probe, committed["func"], committed["func"], "func"))

    written = os.path.join(args.views, f"{args.design}.func.SS.sdc")
    stripped = os.path.join(out, "func_SS_stripped.sdc")
    with open(stripped, "w") as copy:
        text = open(written).read()
        text = re.sub(r"^set_case_analysis 0 \[get_ports \{scan_mode\}\]\n", "", text, flags=re.M)
        copy.write(re.sub(r"^set_false_path -hold\\\n(?:    .*\\\n)*    .*\n", "", text, count=1, flags=re.M))
    expect("SDC without a case and a false path",
           lambda probe: read_sdc_text(probe, stripped, committed["func"], "func SS"))

    looser = os.path.join(out, "func_SS_uncertainty.sdc")
    with open(looser, "w") as copy:
        copy.write(re.sub(r"set_clock_uncertainty -setup 28(\.0+)?", "set_clock_uncertainty -setup 38", open(written).read()))
    figures = json.load(open(args.signoff)).get("figures", {})
    expect("setup uncertainty 10 ps more",
           lambda probe: read_timing(probe, args, figures, "func", "SS", looser, out))

    if "capture" in committed:
        selftest_capture(args, out, committed["capture"], figures, expect, caught)

    lef = os.path.join(args.views, f"{args.design}.lef")
    text = open(lef).read()
    short = os.path.join(out, "pin_missing.lef")
    with open(short, "w") as copy:
        copy.write(re.sub(r"^  PIN cache_fill_ready\n.*?^  END cache_fill_ready\n", "", text, count=1, flags=re.M | re.S))
    expect("LEF without cache_fill_ready",
           lambda probe: read_block(probe, args, short, os.path.join(args.views, f"{args.design}.SS.lib"), "SS", out))

    def cover(match):
        return (f"    LAYER {match.group(1)} ;\n      RECT 0.000 0.000 {BOX:.3f} {BOX - NOTCH:.3f} ;\n"
                f"      RECT 0.000 {BOX - NOTCH:.3f} {BOX - NOTCH:.3f} {BOX:.3f} ;\n")
    closed = os.path.join(out, "tracks_closed.lef")
    with open(closed, "w") as copy:
        copy.write(re.sub(r"^    LAYER (M[67]) DESIGNRULEWIDTH [\d.]+ ;\n(?:      RECT .*\n)+", cover, text, flags=re.M))
    expect("LEF with reserved tracks closed", lambda probe: read_route(probe, args, closed, out))

    covered = os.path.join(out, "pins_covered.lef")
    with open(covered, "w") as copy:
        copy.write(re.sub(r"^    LAYER (M[45]) DESIGNRULEWIDTH [\d.]+ ;\n(?:      RECT .*\n)+", cover, text, flags=re.M))
    expect("LEF without pin access channels",
           lambda probe: read_pins(probe, args, covered, os.path.join(args.views, f"{args.design}.SS.lib"), out))

    small = os.path.join(out, "small.gds")
    layout = db.Layout()
    cell = layout.create_cell(args.design)
    cell.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 100, 100))
    layout.write(small)
    expect("GDS of 100 um", lambda probe: read_gds(probe, small, args.design))

    report = os.path.join(out, "rules_hit.rpt")
    with open(report, "w") as copy:
        copy.write(open(os.path.join(args.views, f"{args.design}.rules.rpt")).read()
                   .replace("on reserved tracks: M6 0,", "on reserved tracks: M6 3,"))
    expect("rule report with 3 hits", lambda probe: read_rules(probe, report))

    missed = [name for name, found in caught if not found]
    print(f"{len(caught) - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--committed", nargs="+", required=True, help="the committed SDC of each mode")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the views come from")
    parser.add_argument("--signoff", required=True, help="report.json of sign-off's slack run on that DEF")
    parser.add_argument("--libs", required=True, help="Liberty files of a corner, CORNER standing for its name")
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    parser.add_argument("--pnr", required=True, help="router command line")
    parser.add_argument("--sta", required=True, help="OpenSTA command line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--models", action="store_true", help="only the timing models against flat timing")
    parser.add_argument("--reset-bound", action="store_true", help="only the chip's bound of each reset port")
    args = parser.parse_args()
    args.checks = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(args.out, exist_ok=True)

    if args.reset_bound:
        sys.exit(reset_bound(args, args.out))
    if args.selftest:
        sys.exit(selftest(args, os.path.join(args.out, "selftest"), args.models))

    items = Items()
    view = lambda suffix: os.path.join(args.views, f"{args.design}.{suffix}")

    if not args.models:
        figures = signoff_figures(items, args)
        read_gds(items, view("gds"), args.design)
        read_rules(items, view("rules.rpt"))
        read_route(items, args, view("lef"), args.out)
        read_pins(items, args, view("lef"), view(f"{args.corners[0]}.lib"), args.out)
        for corner in args.corners:
            read_block(items, args, view("lef"), view(f"{corner}.lib"), corner, args.out)
        for mode, committed in zip(args.modes, args.committed):
            for corner in args.corners:
                read_sdc_text(items, view(f"{mode}.{corner}.sdc"), committed, f"{mode} {corner}")
        for mode in args.modes:
            for corner in args.corners:
                read_timing(items, args, figures, mode, corner, view(f"{mode}.{corner}.sdc"), args.out)

    # The models are written from the functional constraints alone.
    for corner in args.corners:
        read_model(items, args, "func", corner, view(f"{corner}.lib"), args.out)

    missed = items.missed()
    print(f"{len(items.rows) - len(missed)} passed, {len(missed)} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
