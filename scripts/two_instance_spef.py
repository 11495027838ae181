import os
import re
import sys
from collections import defaultdict

# Parasitics of the top nets of the two-instance case. read_spef -path annotates the nets inside each
# copy, but a net that leaves a copy through a port belongs to the top, and the timer finds no parasitics
# for it there: the port wires of both copies would be left out of the flat timing. Each top net is built
# here from the port nets of the copies on it, joined at one node where the pins meet, so that the flat
# case sees the same wires as the models. Coupling capacitance is grounded on the net's own node, as
# read_spef does by default.
#
# Values are copied as they stand, so the file declares the block SPEF's own units. They differ between
# sources: OpenRCX writes ns, pF and ohm, and the placement estimate ps, fF and kilohm.
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def read_spef(path):
    names = {}
    ports = set()
    nets = {}
    units = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words or line.startswith("//"):
                continue
            key = words[0]
            if key in UNITS:
                units[key] = " ".join(words[1:])
                continue
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key == "*PORTS":
                section = "ports"
                continue
            if key == "*D_NET":
                net = {"name": words[1], "conn": [], "cap": [], "res": []}
                section = None
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key[1:].lower()
                continue
            if key == "*END":
                nets[net["name"]] = net
                net = None
                section = None
                continue
            if section == "map" and key.startswith("*"):
                names[key] = words[1]
            elif section == "ports" and key.startswith(("*", "\\")) is False:
                ports.add(words[0])
            elif section == "ports":
                ports.add(words[0])
            elif net is not None and section == "conn":
                net["conn"].append(words)
            elif net is not None and section == "cap":
                net["cap"].append(words[1:])
            elif net is not None and section == "res":
                net["res"].append(words[1:])
    return names, ports, nets, units


def resolve(name, names):
    """Replace a name-map index, alone or before ':pin' or ':node'."""
    head, colon, tail = name.partition(":")
    if head in names:
        head = names[head]
    return head + colon + tail


def main():
    block_spef, connections, output = sys.argv[1:4]
    names, _, raw_nets, units = read_spef(block_spef)
    if set(units) != set(UNITS):
        sys.exit(f"two_instance_spef: {block_spef} lacks {', '.join(sorted(set(UNITS) - set(units)))}")
    nets = {resolve(name, names): net for name, net in raw_nets.items()}

    written = 0
    missing = []
    with open(output + ".new", "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "dsc_pair"\n*DATE ""\n*VENDOR ""\n*PROGRAM "two_instance_spef.py"\n')
        out.write('*VERSION ""\n*DESIGN_FLOW "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n')
        out.write("".join(f"{key} {units[key]}\n" for key in UNITS) + "\n")
        for line in open(connections):
            top_net, kind, *pins = line.split()
            junction = top_net if kind == "port" else f"{top_net}:0"
            conn, caps, resistors = [], defaultdict(float), []
            numbers = {}
            for pin in pins:
                copy, port = pin.split("/", 1)
                net = nets.get(port)
                if net is None:
                    missing.append(f"{copy}/{port}")
                    continue

                pins_here = {resolve(words[1], names) for words in net["conn"] if words[0] == "*I"}

                def own(node):
                    node = resolve(node, names)
                    return node == port or node.partition(":")[0] == port or node in pins_here

                def rename(node):
                    node = resolve(node, names)
                    if node == port:
                        return junction
                    head, colon, tail = node.partition(":")
                    if head == port:
                        number = numbers.setdefault((copy, tail), len(numbers) + 1)
                        return f"{top_net}:{number}"
                    return f"{copy}/{node}"

                for words in net["conn"]:
                    if words[0] == "*I":
                        conn.append(f"*I {rename(words[1])} {words[2]}")
                    elif words[0] == "*P" and kind == "port" and not any(item.startswith("*P") for item in conn):
                        conn.insert(0, f"*P {top_net} {words[2]}")
                for words in net["cap"]:
                    node = next((node for node in words[:-1] if own(node)), None)
                    if node is None:
                        sys.exit(f"two_instance_spef: a capacitance of {port} in {block_spef} has no node of that net")
                    caps[rename(node)] += float(words[-1])
                for words in net["res"]:
                    resistors.append((rename(words[0]), rename(words[1]), float(words[2])))
            if not conn:
                continue
            total = sum(caps.values())
            out.write(f"*D_NET {top_net} {total:.6g}\n*CONN\n")
            out.write("\n".join(conn) + "\n*CAP\n")
            for index, (node, value) in enumerate(caps.items(), 1):
                out.write(f"{index} {node} {value:.6g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(resistors, 1):
                out.write(f"{index} {first} {second} {value:.6g}\n")
            out.write("*END\n\n")
            written += 1
    if missing:
        os.remove(output + ".new")
        sys.exit(f"two_instance_spef: no port net in {block_spef} for {', '.join(missing[:5])} and {max(0, len(missing) - 5)} more")
    os.replace(output + ".new", output)
    print(f"two_instance_spef: {written} top nets written to {output}")


if __name__ == "__main__":
    main()
