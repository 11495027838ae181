import re
import sys

# Repairs of the model that write_timing_model writes.
#
# Every clocked output arc takes the arrivals and transitions at the pin that the corner session timed at
# each load. An index below the port's own capacitance keeps its value, moved by the difference found at
# that capacitance.
#
# A forwarded clock output gets a rising_edge and a falling_edge arc from its source clock port, and no
# clock passes a clock-to-output arc at the top. The two are replaced by one combinational arc, which
# takes the rise from the rising_edge arc and the fall from the falling_edge arc. Their other halves hold
# no path and are left out.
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


def retimed(table, points, name):
    axis = [float(value) for value in re.search(r'index_1\("([^"]*)"\)', table).group(1).split(",")]
    values = [float(value) for value in re.search(r'values\("([^"]*)"\)', table).group(1).split(",")]
    own = min(points)
    offset = points[own] - interpolate(axis, values, own)
    new = []
    for index, value in zip(axis, values):
        found = [load for load in points if abs(load - index) < 1e-3]
        if found:
            new.append(points[found[0]])
        elif index < own:
            new.append(value + offset)
        else:
            sys.exit(f"views_liberty: {name} has no timed value at load index {index}")
    text = ",".join(f"{value:.5f}" for value in new)
    return re.sub(r'values\("[^"]*"\)', f'values("{text}")', table), max(abs(a - b) for a, b in zip(new, values))


def read_timed(path):
    timed = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"views_liberty: unparsed line in {path}: {line.rstrip()}")
        port, index, source, edge, rf, arrival, slew = fields
        timed.setdefault((port, source, edge, rf), {})[float(index)] = (float(arrival), float(slew))
    if not timed:
        sys.exit(f"views_liberty: {path} holds no timed output")
    return timed


def retime_outputs(text, timed, forward_out, clocks):
    result, position, tables = "", 0, 0
    largest = {"cell": (0.0, ""), "transition": (0.0, "")}
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*{', text):
        if pin.start() < position:
            continue
        pin_end = block_end(text, pin.start())
        body = text[pin.start():pin_end]
        name = pin.group(1)
        if not re.search(r"direction\s*:\s*output", body) or (name == forward_out and clocks == "ideal"):
            continue
        new_body, arc_position = "", 0
        for arc_match in re.finditer(r"\btiming\(\)\s*{", body):
            arc_end = block_end(body, arc_match.start())
            arc = body[arc_match.start():arc_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc).group(1)
            if kind in ("rising_edge", "falling_edge"):
                related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc).group(1)
                edge = "rise" if kind == "rising_edge" else "fall"
                for rf in ("rise", "fall"):
                    points = timed.get((name, related, edge, rf))
                    if points is None and name == forward_out and rf != edge:
                        continue
                    if points is None:
                        sys.exit(f"views_liberty: no timed {rf} arrival of {name} from the {edge} edge of {related}")
                    for table_name, column, group_name in ((f"cell_{rf}", 0, "cell"), (f"{rf}_transition", 1, "transition")):
                        table = group(arc, table_name)
                        if table is None:
                            sys.exit(f"views_liberty: no {table_name} table in an arc of {name}")
                        new_table, moved = retimed(table, {index: values[column] for index, values in points.items()},
                                                   f"{name} {table_name}")
                        arc = arc.replace(table, new_table, 1)
                        tables += 1
                        largest[group_name] = max(largest[group_name], (moved, f"{name} {table_name}"))
            new_body += body[arc_position:arc_match.start()] + arc
            arc_position = arc_end
        result += text[position:pin.start()] + new_body + body[arc_position:]
        position = pin_end
    if not tables:
        sys.exit("views_liberty: no clocked output arc was timed again")
    print(f"views_liberty: {tables} output tables timed again, delays moved by up to {largest['cell'][0]:.2f} ps"
          f" ({largest['cell'][1]}), transitions by up to {largest['transition'][0]:.2f} ps ({largest['transition'][1]})")
    return result + text[position:]


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: views_liberty.py RAW_MODEL OUTPUT OUT_PIN=IN_PIN ideal|propagated TIMED_OUTPUTS")
    source, output, forward, clocks, timed_path = sys.argv[1:6]
    timed = read_timed(timed_path)
    out_pin, in_pin = forward.split("=")
    text = open(source).read()
    if clocks == "ideal":
        text, dropped = drop_clock_tree_arcs(text)
        if not dropped:
            sys.exit("views_liberty: no clock_tree_path arc found to remove")
        print(f"views_liberty: {dropped} clock_tree_path arcs removed for ideal clocks")
    elif clocks != "propagated":
        sys.exit("views_liberty: clocks must be ideal or propagated")
    text = retime_outputs(text, timed, out_pin, clocks)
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
