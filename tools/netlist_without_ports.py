#!/usr/bin/env python3
# ============================================================================
# netlist_without_ports.py : drop output ports from a flat netlist copy
# ============================================================================
# The equivalence checker compares the netlist without the scan outputs,
# which the RTL ties low. Each named output port becomes a plain wire of the
# same width, so that the cells that drove it stay connected.

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: netlist_without_ports.py IN OUT PORT [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    for port in ports:
        declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;")
        found = declaration.search(text)
        if not found:
            sys.exit(f"no output declaration of {port} in {source}")
        text = declaration.sub(lambda m: "wire " + (m.group(1) or "") + port + ";", text, count=1)

        headers = [h for h in re.finditer(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
                   if h.start() < found.start()]
        header = headers[-1]
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"{port} is not in the module's port list")
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
