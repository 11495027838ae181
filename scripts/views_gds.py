import sys

import klayout.db as db

# Writes the layout again without the time stamps that GDS keeps in its library and cell records, so that
# two writes of one layout are equal byte for byte. Run with $PYTHON_EXE, which has KLayout's module.


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_gds.py IN.gds OUT.gds")
    source, output = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    if len(layout.top_cells()) != 1:
        sys.exit(f"views_gds: {source} has {len(layout.top_cells())} top cells, expected one")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(output, options)
    print(f"views_gds: {output} written, top cell {layout.top_cell().name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
