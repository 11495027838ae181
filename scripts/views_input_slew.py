import re
import sys

# A west input of one copy is driven by the east twin of the copy beside it. Writes, one pair a line, each
# west input that has an east twin, the twin, and the input's capacitance in a first model of the same
# corner (its wire inside the copy and its largest pin capacitance). The corner session times the twin
# with that load and sets the transition found at the twin's pin on the input. The other inputs keep an
# ideal edge.


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("views_input_slew: unbalanced braces")


def pin_body(text, name):
    start = re.search(rf'\bpin\("{re.escape(name)}"\)\s*{{', text)
    if not start:
        sys.exit(f"views_input_slew: no pin {name} in the model")
    return text[start.start():block_end(text, start.start())]


def capacitance(body, name):
    found = re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)", body)
    if not found:
        sys.exit(f"views_input_slew: {name} has no capacitance")
    return float(found.group(1))


def main():
    model, pin_order, output = sys.argv[1:4]
    text = open(model).read()
    edges = {}
    with open(pin_order) as table:
        rows = [line.split() for line in table if line.strip() and not line.startswith("#")]
    for edge, _, pin in (row[:3] for row in rows[1:]):
        edges[pin] = edge
    lines = []
    for pin, edge in sorted(edges.items()):
        twin = re.sub(r"_in(_|$|\[)", lambda match: "_out" + match.group(1), pin, count=1)
        if edge != "west" or edges.get(twin) != "east":
            continue
        pin_body(text, twin)
        lines.append(f"{pin} {twin} {capacitance(pin_body(text, pin), pin):.4f}")
    if not lines:
        sys.exit("views_input_slew: no west input with an east twin")
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"views_input_slew: {len(lines)} west inputs to take their twin's transition")


if __name__ == "__main__":
    main()
