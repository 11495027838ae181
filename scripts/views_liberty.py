import re
import sys

# Repairs of the model that write_timing_model writes.
#
# A forwarded clock output gets a rising_edge and a falling_edge arc from its source clock port, and no
# clock passes a clock-to-output arc at the top. The two are replaced by one combinational arc, which
# takes the rise from the rising_edge arc and the fall from the falling_edge arc. Their other halves hold
# no path and are left out.
#
# The forwarded clock's delays are then taken from the session's own timing of that arc at each load, where
# a table of timed arrivals is given. An index below the port's own capacitance keeps its value, moved by
# the difference found at that capacitance.
#
# With ideal clocks (a placed database), the clock ports still get min and max clock_tree_path arcs, taken
# from the unbuffered clock nets, while every other arc counts from an ideal edge. The top subtracts those
# arcs as macro clock tree delay under ideal clocks, so they are removed there.


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("views_liberty: unbalanced braces")


def group(body, name):
    found = re.search(rf"\b{name}\s*\([^)]*\)\s*{{", body)
    if not found:
        return None
    return body[found.start():block_end(body, found.start())]


def drop_clock_tree_arcs(text):
    kept, position, dropped = "", 0, 0
    for match in re.finditer(r"\btiming\(\)\s*{", text):
        if match.start() < position:
            continue
        end = block_end(text, match.start())
        arc = text[match.start():end]
        kept += text[position:match.start()]
        if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\b", arc):
            dropped += 1
        else:
            kept += arc
        position = end
    return kept + text[position:], dropped


def interpolate(axis, values, point):
    right = next((index for index in range(1, len(axis)) if point <= axis[index]), len(axis) - 1)
    x0, x1 = axis[right - 1], axis[right]
    return values[right - 1] + (values[right] - values[right - 1]) * (point - x0) / (x1 - x0)


def retimed(table, timed, column):
    axis = [float(value) for value in re.search(r'index_1\("([^"]*)"\)', table).group(1).split(",")]
    values = [float(value) for value in re.search(r'values\("([^"]*)"\)', table).group(1).split(",")]
    own = min(timed)
    offset = timed[own][column] - interpolate(axis, values, own)
    new = []
    for index, value in zip(axis, values):
        found = [load for load in timed if abs(load - index) < 1e-3]
        if found:
            new.append(timed[found[0]][column])
        elif index < own:
            new.append(value + offset)
        else:
            sys.exit(f"views_liberty: no timed arrival at load index {index}")
    text = ",".join(f"{value:.5f}" for value in new)
    return re.sub(r'values\("[^"]*"\)', f'values("{text}")', table), max(abs(a - b) for a, b in zip(new, values))


def main():
    source, output, forward, clocks = sys.argv[1:5]
    timed = {}
    if len(sys.argv) > 5:
        for line in open(sys.argv[5]):
            index, rise, fall = map(float, line.split())
            timed[index] = (rise, fall)
        if not timed and clocks == "propagated":
            sys.exit(f"views_liberty: {sys.argv[5]} holds no timed arrival")
    out_pin, in_pin = forward.split("=")
    text = open(source).read()
    if clocks == "ideal":
        text, dropped = drop_clock_tree_arcs(text)
        if not dropped:
            sys.exit("views_liberty: no clock_tree_path arc found to remove")
        print(f"views_liberty: {dropped} clock_tree_path arcs removed for ideal clocks")
    elif clocks != "propagated":
        sys.exit("views_liberty: clocks must be ideal or propagated")
    start = re.search(rf'\bpin\("{re.escape(out_pin)}"\)\s*{{', text)
    if not start:
        sys.exit(f"views_liberty: no pin {out_pin} in {source}")
    end = block_end(text, start.start())
    pin = text[start.start():end]

    arcs = {}
    position = 0
    while True:
        found = re.search(r"\btiming\(\)\s*{", pin[position:])
        if not found:
            break
        arc_start = position + found.start()
        arc_end = block_end(pin, arc_start)
        arc = pin[arc_start:arc_end]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        if not related or related.group(1) != in_pin or not kind:
            sys.exit(f"views_liberty: {out_pin} has an arc that is not from {in_pin}")
        arcs[kind.group(1)] = (arc_start, arc_end, arc)
        position = arc_end
    if set(arcs) != {"rising_edge", "falling_edge"}:
        sys.exit(f"views_liberty: {out_pin} has arcs {sorted(arcs)}, expected rising_edge and falling_edge")

    tables = [group(arcs["rising_edge"][2], "cell_rise"), group(arcs["rising_edge"][2], "rise_transition"),
              group(arcs["falling_edge"][2], "cell_fall"), group(arcs["falling_edge"][2], "fall_transition")]
    if None in tables:
        sys.exit(f"views_liberty: a table is missing from the arcs of {out_pin}")
    if timed:
        tables[0], moved_rise = retimed(tables[0], timed, 0)
        tables[2], moved_fall = retimed(tables[2], timed, 1)
        print(f"views_liberty: {out_pin} delays timed again, moved by up to {max(moved_rise, moved_fall):.2f} ps")
    indent = "        "
    combined = ("timing() {\n" + indent + f'related_pin : "{in_pin}";\n' + indent + "timing_sense : positive_unate;\n"
                + indent + "timing_type : combinational;\n"
                + "".join(indent + table.strip() + "\n" for table in tables) + "      }")

    first = min(start for start, _, _ in arcs.values())
    last = max(end for _, end, _ in arcs.values())
    pin = pin[:first] + combined + pin[last:]
    with open(output, "w") as out:
        out.write(text[:start.start()] + pin + text[end:])
    print(f"views_liberty: {out_pin} takes a combinational arc from {in_pin}")


if __name__ == "__main__":
    main()
