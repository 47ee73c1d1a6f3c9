# ============================================================================
# port_nets.py : SPEF copy with the input port nets shorted
# ============================================================================
# The timing model gives each input the whole capacitance of its port net,
# so the chip times its driver into that load lumped. The early side of the
# model must then see the port net lumped as well: a driver reaches the far
# end of an RC net no sooner than it charges the same load lumped, and with
# a slower edge. The copy keeps every capacitance and sets each resistor of
# those nets to 1 mOhm; every other net is copied as it stands, since
# sign-off's timer drops the parasitics of nets that a -min file leaves out.

import argparse
import sys

SHORT_OHM = "0.001"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs = shorted = 0
    net, resistors, section, is_input = [], 0, None, False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if not net and not line.startswith("*D_NET"):
                out.write(line)
                continue
            fields = line.split()
            if line.startswith("*D_NET"):
                net, resistors, section, is_input = [], [], None, False
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = fields[0]
            elif section == "*CONN" and fields[:1] == ["*P"] and fields[2:3] == ["I"]:
                is_input = True
            elif section == "*RES" and len(fields) == 4:
                resistors.append(len(net))
            net.append(line)
            if line.startswith("*END"):
                if is_input:
                    for index in resistors:
                        fields = net[index].split()
                        net[index] = f"{fields[0]} {fields[1]} {fields[2]} {SHORT_OHM}\n"
                    inputs += 1
                    shorted += len(resistors)
                out.writelines(net)
                net = []
    if inputs == 0:
        sys.exit(f"port_nets: no input port net in {args.spef}")
    print(f"port_nets: {inputs} input port nets, {shorted} resistors shorted")


if __name__ == "__main__":
    main()
