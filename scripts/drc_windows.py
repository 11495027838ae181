import re
from collections import Counter
import sys
from pathlib import Path

import klayout.db as db

# Prints the die windows that signoff's drc cut for each run folder given, as seed, column and row. A
# window's GDS keeps whole every shape that touches it, and straps run across the die, so the window is the
# grid square that holds the centres of most of its shapes. Run with $PYTHON_EXE, which has KLayout's module.

COLUMNS, ROWS = 21, 15
BOUNDARY_LAYER = 235


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    counts = Counter()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            x = (box.left + box.right) / 2 * layout.dbu
            y = (box.bottom + box.top) / 2 * layout.dbu
            counts[(int(x // (width / COLUMNS)), int(y // (height / ROWS)))] += 1
    if not counts:
        sys.exit(f"drc_windows: no shapes to place {path}")
    return counts.most_common(1)[0][0]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drc_windows.py WIDTH HEIGHT RUN_FOLDER...")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    print("seed,column,row")
    for folder in sys.argv[3:]:
        seed = re.findall(r"(\d+)$", folder.rstrip("/"))[0]
        windows = sorted(window_of(path, width, height) for path in Path(folder, "drc").glob("window*.gds"))
        if not windows:
            sys.exit(f"drc_windows: {folder} holds no window")
        if len(set(windows)) != len(windows):
            print(f"drc_windows: {folder} gives {len(set(windows))} distinct windows of {len(windows)}", file=sys.stderr)
        for column, row in windows:
            print(f"{seed},{column},{row}")


if __name__ == "__main__":
    main()
