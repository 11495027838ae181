import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

BOUNDARY_LAYER = 235
MARGIN_UM = 1.0  # at least the check's margin; a larger one only adds squares that touch every shape
TAP_SHAPES = 40  # the tap cell has 34 shapes


def boxes_of(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        for found in top.begin_shapes_rec(index).each():
            box = found.shape().bbox().transformed(found.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        sys.exit(f"drc_windows: no shapes in {path}")
    return np.array(boxes, dtype=float) * layout.dbu


# A window's GDS holds whole every shape that touches the window enlarged by the check's margin, and one
# tap cell that may lie outside it. So the window is the one grid square whose enlarged box touches every
# shape but the tap's; a file with no such square, or several, is an error.
def window_of(path, width, height, columns, rows):
    boxes = boxes_of(path)
    xs, ys = np.linspace(0, width, columns + 1), np.linspace(0, height, rows + 1)
    touched = np.zeros((columns, rows), dtype=int)
    for i in range(columns):
        near_x = (boxes[:, 2] >= xs[i] - MARGIN_UM) & (boxes[:, 0] <= xs[i + 1] + MARGIN_UM)
        for j in range(rows):
            touched[i, j] = np.count_nonzero(near_x & (boxes[:, 3] >= ys[j] - MARGIN_UM) & (boxes[:, 1] <= ys[j + 1] + MARGIN_UM))
    full = np.argwhere(touched >= len(boxes) - TAP_SHAPES)
    if len(full) != 1:
        return None, f"{path}: {len(full)} squares touch all of its {len(boxes)} shapes but the tap's"
    return tuple(int(v) for v in full[0]), None


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: drc_windows.py WIDTH HEIGHT COLUMNS ROWS RUN_FOLDER...")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    unknown = []
    print("seed,column,row")
    for folder in sys.argv[5:]:
        seed = re.findall(r"(\d+)$", folder.rstrip("/"))[0]
        paths = sorted(Path(folder, "drc").glob("window*.gds"))
        if not paths:
            sys.exit(f"drc_windows: {folder} holds no window")
        windows = []
        for path in paths:
            window, why = window_of(path, width, height, columns, rows)
            if window is None:
                unknown.append(why)
            else:
                windows.append(window)
        if len(set(windows)) != len(windows):
            unknown.append(f"{folder}: {len(set(windows))} distinct windows of {len(windows)}")
        for column, row in sorted(windows):
            print(f"{seed},{column},{row}")
    if unknown:
        print("\n".join(f"drc_windows: {line}" for line in unknown), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
