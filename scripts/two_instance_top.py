import re
import sys

# Two copies of dsc abutted in a row. Each input on the west edge whose twin (_in for _out) is on the east
# edge is driven by copy 0's twin in copy 1. Clock, resets and scan enables are shared, and every other port
# of each copy becomes a top port with the copy's prefix.
SHARED = {"clk", "rst_n", "ring_rst_n", "scan_en", "scan_en_ring"}


def ports(netlist, module):
    text = open(netlist).read()
    body = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"two_instance_top: no module {module} in {netlist}")
    found = {}
    for direction, msb, lsb, name in re.findall(
        r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;", body.group(1), re.M
    ):
        width = int(msb) - int(lsb) + 1 if msb else 1
        found[name] = (direction, width)
    if not found:
        sys.exit(f"two_instance_top: no ports read from {module}")
    return found


def edges(pin_order):
    found = {}
    with open(pin_order) as table:
        rows = [line.split() for line in table if line.strip() and not line.startswith("#")]
    for edge, _, pin in (row[:3] for row in rows[1:]):
        found.setdefault(pin.split("[")[0], set()).add(edge)
    return found


def twin(name):
    return re.sub(r"_in(_|$)", r"_out\1", name, count=1)


def main():
    netlist, pin_order, output, connections_out = sys.argv[1:5]
    block = ports(netlist, "dsc")
    sides = edges(pin_order)
    links = {name: twin(name) for name, (direction, _) in block.items()
             if direction == "input" and sides.get(name) == {"west"} and sides.get(twin(name)) == {"east"}}
    for west, east in links.items():
        if block[west][1] != block[east][1] or block[east][0] != "output":
            sys.exit(f"two_instance_top: {west} and {east} do not pair")
    unpaired = sorted(name for name, found in sides.items() if found == {"west"} and name not in links)
    if not links or unpaired:
        sys.exit(f"two_instance_top: west ports without an east twin: {', '.join(unpaired) or 'all'}")
    linked_outputs = set(links.values())

    top_ports = []
    wires = []
    connections = {0: [], 1: []}

    def declare(direction, name, width):
        bus = f"[{width - 1}:0] " if width > 1 else ""
        return f"  {direction} {bus}{name};"

    for name, (direction, width) in block.items():
        if name in SHARED:
            top_ports.append(declare(direction, name, width))
            for copy in (0, 1):
                connections[copy].append((name, name))
        elif name in links:
            link = "link_" + name
            wires.append(f"  wire {'[%d:0] ' % (width - 1) if width > 1 else ''}{link};")
            top_ports.append(declare(direction, name, width))
            connections[0].append((name, name))
            connections[1].append((name, link))
        elif name in linked_outputs:
            west = next(w for w, e in links.items() if e == name)
            top_ports.append(declare(direction, name, width))
            connections[0].append((name, "link_" + west))
            connections[1].append((name, name))
        else:
            for copy in (0, 1):
                top_ports.append(declare(direction, f"u{copy}_{name}", width))
                connections[copy].append((name, f"u{copy}_{name}"))

    names = [line.split()[-1].rstrip(";") for line in top_ports]
    with open(output, "w") as out:
        out.write(f"// Written by scripts/two_instance_top.py from {netlist}.\n")
        out.write("module dsc_pair (\n    " + ",\n    ".join(names) + ");\n")
        out.write("\n".join(top_ports + wires) + "\n\n")
        for copy in (0, 1):
            pins = ",\n    ".join(f".{port}({net})" for port, net in connections[copy])
            out.write(f"  dsc u{copy} (\n    {pins});\n\n")
        out.write("endmodule\n")

    # One line a bit: top net, whether it is a top port, and the instance pins on it.
    nets = {}
    ports_at_top = set(names)
    for copy in (0, 1):
        for port, net in connections[copy]:
            width = block[port][1]
            for bit in range(width):
                suffix = f"[{bit}]" if width > 1 else ""
                nets.setdefault(net + suffix, []).append(f"u{copy}/{port}{suffix}")
    with open(connections_out, "w") as out:
        for net in sorted(nets):
            kind = "port" if net.split("[")[0] in ports_at_top else "wire"
            out.write(f"{net} {kind} {' '.join(nets[net])}\n")
    print(f"two_instance_top: {output} written, {len(links)} linked ports, {len(nets)} top nets")


if __name__ == "__main__":
    main()
