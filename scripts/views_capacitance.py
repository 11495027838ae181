import re
import sys

# Gives each input pin of the model a rise and fall capacitance range. The model's capacitance holds the
# input's wire and the largest capacitance of its pins, so the low end is that value less the pins' range
# that the block session wrote out. A top then takes the low end in early analysis, as flat timing does.


def main():
    model, table, output = sys.argv[1:4]
    ranges = {}
    for line in open(table):
        port, low, high = line.split()
        ranges[port] = float(high) - float(low)
    if not ranges:
        sys.exit(f"views_capacitance: {table} is empty")
    text = open(model).read()

    given, largest = 0, (0.0, "")

    def add_range(match):
        nonlocal given, largest
        name, indent, capacitance = match.group(1), match.group(3), float(match.group(4))
        if name not in ranges and capacitance == 0:
            return match.group(0)
        if name not in ranges:
            sys.exit(f"views_capacitance: input {name} is not in {table}")
        spread = ranges[name]
        if spread <= 0:
            return match.group(0)
        if spread > capacitance:
            sys.exit(f"views_capacitance: the pin range of {name} exceeds its capacitance")
        given += 1
        largest = max(largest, (spread, name))
        low = capacitance - spread
        return (match.group(0) + f"\n{indent}rise_capacitance_range({low:.4f}, {capacitance:.4f});"
                + f"\n{indent}fall_capacitance_range({low:.4f}, {capacitance:.4f});")

    text, inputs = re.subn(r'\bpin\("([^"]+)"\)\s*{\s*direction\s*:\s*input\s*;((?:\s*clock\s*:\s*true\s*;)?)'
                           r'\n(\s*)capacitance\s*:\s*([-\d.eE+]+)\s*;', add_range, text)
    if not inputs:
        sys.exit(f"views_capacitance: no input pin with a capacitance in {model}")
    with open(output, "w") as out:
        out.write(text)
    print(f"views_capacitance: {given} of {inputs} inputs given a capacitance range, the widest "
          f"{largest[0]:.4f} fF ({largest[1]})")


if __name__ == "__main__":
    main()
