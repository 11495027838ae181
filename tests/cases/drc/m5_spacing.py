import sys

import klayout.db as db

M5 = (50, 0)
WIDTH_UM, SPACE_UM, LENGTH_UM = 0.024, 0.010, 2.0  # M5.S.1 asks for 24 nm


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: m5_spacing.py IN.gds OUT.gds X Y")
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    x, y = float(sys.argv[3]), float(sys.argv[4])
    shapes = top.shapes(layout.layer(*M5))
    for left in (x, x + WIDTH_UM + SPACE_UM):
        shapes.insert(db.DBox(left, y, left + WIDTH_UM, y + LENGTH_UM))
    layout.write(sys.argv[2])


main()
