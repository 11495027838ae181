import re
from collections import Counter
import sys
from pathlib import Path

import klayout.db as db

# Prints the die windows that signoff's drc cut for each run folder given, as seed, column and row, on
# the grid of COLUMNS by ROWS windows that the check's note implies (21 x 15 for dsc, 22 x 16 for dsc8). A
# window's GDS keeps whole every shape that touches it, and straps run across the die, so the window is the
# grid square that holds the centres of most of its shapes. Run with $PYTHON_EXE, which has KLayout's module.

BOUNDARY_LAYER = 235


def window_of(path, width, height, columns, rows):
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
            counts[(int(x // (width / columns)), int(y // (height / rows)))] += 1
    if not counts:
        sys.exit(f"drc_windows: no shapes to place {path}")
    return counts.most_common(1)[0][0]


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: drc_windows.py WIDTH HEIGHT COLUMNS ROWS RUN_FOLDER...")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    print("seed,column,row")
    for folder in sys.argv[5:]:
        seed = re.findall(r"(\d+)$", folder.rstrip("/"))[0]
        windows = sorted(window_of(path, width, height, columns, rows) for path in Path(folder, "drc").glob("window*.gds"))
        if not windows:
            sys.exit(f"drc_windows: {folder} holds no window")
        if len(set(windows)) != len(windows):
            print(f"drc_windows: {folder} gives {len(set(windows))} distinct windows of {len(windows)}", file=sys.stderr)
        for column, row in windows:
            print(f"{seed},{column},{row}")


if __name__ == "__main__":
    main()
