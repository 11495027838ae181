import re
import sys

# Prints, one "port index load" triple a line, the loads on each clocked output at which the corner session
# times that output again. A top reads the model's table at the port's own capacitance plus its neighbour's
# pins, so table index I stands for I minus that capacitance on the block's pin. Indices below the port's
# own capacitance never occur at a top. The port with no load, at the index of its own capacitance, comes
# first and gives the offset that they take.


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("views_loads: unbalanced braces")


def main():
    model = sys.argv[1]
    text = open(model).read()
    ports = 0
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*{', text):
        body = text[pin.start():block_end(text, pin.start())]
        if not re.search(r"direction\s*:\s*output", body):
            continue
        if not re.search(r"timing_type\s*:\s*(rising|falling)_edge\b", body):
            continue
        capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)", body)
        axes = set(re.findall(r'index_1\("([^"]*)"\)', body))
        if not capacitance or not axes:
            sys.exit(f"views_loads: {pin.group(1)} has no capacitance or no load axis")
        if len(axes) > 1:
            sys.exit(f"views_loads: the tables of {pin.group(1)} have different load axes")
        own = float(capacitance.group(1))
        print(f"{pin.group(1)} {own:.5f} 0.00000")
        for index in (float(value) for value in axes.pop().split(",")):
            if index > own:
                print(f"{pin.group(1)} {index:.5f} {index - own:.5f}")
        ports += 1
    if not ports:
        sys.exit(f"views_loads: no clocked output in {model}")


if __name__ == "__main__":
    main()
