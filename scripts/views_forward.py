import re
import sys

# Prints, one "index load" pair a line, the loads on the forwarded clock port at which the corner session
# times that arc again. A top reads the model's table at the port's own capacitance plus its neighbour's
# pins, so table index I stands for I minus that capacitance on the block's pin. Indices below the port's
# own capacitance never occur at a top. The port with no load, at the index of its own capacitance, gives
# the offset that they take.


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("views_forward: unbalanced braces")


def main():
    model, port = sys.argv[1:3]
    text = open(model).read()
    start = re.search(rf'\bpin\("{re.escape(port)}"\)\s*{{', text)
    if not start:
        sys.exit(f"views_forward: no pin {port} in {model}")
    body = text[start.start():block_end(text, start.start())]
    capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)", body)
    axis = re.search(r'index_1\("([^"]*)"\)', body)
    if not capacitance or not axis:
        sys.exit(f"views_forward: {port} has no capacitance or no load axis")
    own = float(capacitance.group(1))
    print(f"{own:.5f} 0.00000")
    for index in (float(value) for value in axis.group(1).split(",")):
        if index > own:
            print(f"{index:.5f} {index - own:.5f}")


if __name__ == "__main__":
    main()
